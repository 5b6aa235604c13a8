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
     - survives, and no assertion can catch it. The mutant turns the word offset into a negative index. The bench's simulator keeps only the low seven bits of that index and returns the right word, while a four-state simulator returns X, and there ``table_update`` fails with reads of ``xxxxxxxx``. The bench already reads every word of node rows whose words differ. See the note on this mutant below.
   * - slice 99
     - ``u_buffer.fits_two`` stuck at 0
     - survives. The term counts only where the places wanted reach ``PLACES + 2``, which the flag rule never allows after reset: an arrival needs the flag to have been high two cycles earlier. The assertion ``wanted_in_reach`` in ``slice_buffer`` now holds every run to ``wanted <= PLACES + 1``. The slice's draw cannot prove it because its broadcast inputs are free there, and it runs without assertions. The term is redundant and is kept as written.

Assertions and the draw
-----------------------

The draw simulates the slice as Yosys reads it, and Yosys drops the assertions, so no assertion kills a drawn mutant. An assertion can only turn a survivor's argument into a check that every run makes.

For mutant 99, ``wanted_in_reach`` was added beside the buffer's other checks, armed by ``reset_cycles`` like them. It holds in all 12 runs. With its bound lowered to ``PLACES`` in a copy, 10 of the 12 runs fail, so ``PLACES + 1`` is reached and the bound is exact::

   [44744000] %Error: slice_buffer.sv:160: Assertion failed in hollow_mgb_tb.dut.u_slice0.u_buffer.wanted_in_reach: 'assert' failed.

For mutant 16, we applied the mutant by hand in a copy (bit 7 of the 8-bit signed offset set, as Yosys has it) and ran ``signoff run signoff/mgb_slice.toml --only lock,design,bench -j 4`` there. Two forms of a range check on the offset were tried:

* With the offset recomputed beside the select (``32*word[1:0] <= 96`` when a node row is read), all 12 runs pass. The check cannot see the select's own index, and the mutant returns the same words as the RTL.
* With the select reading a named signed offset, ``node_word_in_range`` fails in ``table_traffic``, ``table_update``, ``reset_traffic`` and ``reset_handshake``::

   [27564000] %Error: slice_config.sv:238: Assertion failed in hollow_mgb_tb.dut.u_slice6.u_config.node_word_in_range: 'assert' failed.

The second form changes a line of the frozen RTL, and it still would not kill the mutant in the draw, so neither form was kept. Mutant 16 stays a survivor, with the reason above.

The draws after the change, from ``signoff run signoff/mgb_slice.toml --only lock,design,bench,coverage,mutants -j 4`` and the same for ``signoff/hollow_mgb.toml``, are the same mutants with the same verdicts as before:

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - bench
     - 15 of 15
     - 16 of 16
   * - all mutants caught
     - 29 of 30 (survivor 16)
     - 30 of 30
   * - control mutants caught
     - 19 of 20 (survivor 99)
     - 20 of 20
   * - line coverage
     - 336 of 337
     - 640 of 643
   * - branch coverage
     - 153 of 154
     - 286 of 288

Synthesis ignores the assertions. The slice's netlist synthesized with the change is byte-identical to the one from the frozen RTL.

Top mutant 25 in release run rel-2
----------------------------------

The top's draw in rel-2 held a mutant that the earlier top draws did not, and it survived::

   note: survivor 25 (all): rtl/slice/slice_buffer.sv:121: u_slice1.u_buffer.head_drop inverted in 'head_drop && pop', in the logic of u_slice1.u_buffer.leaving_two

It makes ``leaving_two`` equal to ``!head_drop && pop``. That term is read only in
``fits_two && leaving_two`` of ``space_next``. The assertion ``wanted_in_reach``, which every run
checks, holds ``wanted`` at most ``PLACES + 1``, so ``fits_one`` is true whenever ``fits_two`` is,
and the mutated term implies ``pop`` and with it ``leaving_one``. The mutated term is then true
only where ``fits_one && leaving_one`` already is, and ``space_next`` never changes. It survives
for the reason that mutant 99 does: sign-off draws mutants with the assertions removed. It stays
listed. This is reasoning from the RTL; no probe run was made for it.

Release 1.1 bench
-----------------

The release 1.1 bench runs on the patched tree with the configurations ``mgb_slice_eco`` and
``hollow_mgb_eco``. Its twelve runs keep every release 1.0 check: ``line_rate`` runs with
``latency`` and ``reset_min`` with ``reset_handshake`` in one simulation each, so that ``discard``
and ``discard_reset`` fit the list of twelve. The figures below are those of the CI run on commit
460fe06 (``.ci/run``, 946 s).

.. list-table::
   :header-rows: 1

   * - check
     - ``mgb_slice_eco``
     - ``hollow_mgb_eco``
   * - bench
     - 15 of 15
     - 16 of 16
   * - mutants, all (bar 26 of 30)
     - 29 of 30 (survivor 17)
     - 29 of 30 (survivor 25)
   * - mutants, control (bar 14 of 20)
     - 19 of 20 (survivor 99)
     - 20 of 20

Slice survivor 17 is release 1.0's mutant 16 (the node row's word select), renumbered by the new
expressions in ``slice_config``, and 99 and the top's 25 are the release 1.0 survivors above, with
the same reasons. Two survivors of earlier draws on the patched RTL, a ``PORT`` decode stuck at
its region bit and a ``DISCARDS`` address bit in one slice, are caught now that every slice's
``PORT`` and ``DISCARDS`` are written and read through addresses that share their low bits with RAM
words.
