Mutant survivors
================

The slice's mutant draw (``signoff run signoff/mgb_slice.toml --only mutants``) first left four survivors, and the top's draw one. Each got a directed test in the bench, or the reason why no test can reach it. The top's draw now catches 30 of 30 and 20 of 20 control mutants, and the slice's 29 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - top 103
     - ``u_slice3.u_head.landing_blocked`` stuck at 0
     - caught by ``table_traffic``: chain-head accesses swept across the walk's phases with one port's ready pulsed, so the landing register must hold for the access. The mutant loses a header.
   * - slice 10
     - template RAM ``addr[1]`` stuck at 0
     - caught by ``table_update``: a 7-member group uses a template and its six one-bit neighbours.
   * - slice 110
     - ``!copy_valid`` stuck at 0 in the output register's load
     - caught by ``latency``: ``copy_ready`` low on every port while a header goes through. The first copy came after 39 edges against the 10 that the specification gives.
   * - slice 16
     - a constant bit inverted in the node row word select of ``slice_config``
     - survives. The mutant turns the word offset into a negative index. The bench's simulator keeps only the low seven bits of that index and returns the right word, while a four-state simulator returns X, and there ``table_update`` fails with reads of ``xxxxxxxx``. The bench already reads every word of node rows whose words differ.
   * - slice 99
     - ``u_buffer.fits_two`` stuck at 0
     - survives. The term counts only where the places wanted reach ``PLACES + 2``, which the flag rule never allows after reset: an arrival needs the flag to have been high two cycles earlier. A probe over 21 traffic runs never saw more than ``PLACES + 1``, and a copy of the RTL with the term at 0 passes every run. The slice's draw cannot prove it because its broadcast inputs are free there. The term is redundant and is kept as written.
