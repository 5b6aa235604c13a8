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

Release 2.0
-----------

Release 2.0 carries release 1.1's RTL and bench in ``rtl/`` and ``tb/``, and both design
descriptions list its twelve runs. We ran ``make bench-slice`` and then ``make bench-top``
(``signoff run ... --only lock,design,bench,coverage,mutants -j 4``) on commit ebe8486, and again
after the bench gained the ``DISCARD`` edge check of commit 10d00fc. The RTL is the same in both,
so the draws hold the same mutants.

.. list-table::
   :header-rows: 1

   * - check
     - slice, ebe8486
     - slice, 10d00fc
     - top, ebe8486
     - top, 10d00fc
   * - bench
     - 15 of 15
     - 15 of 15
     - 16 of 16
     - 16 of 16
   * - line coverage
     - 357 of 358
     - 357 of 358
     - 664 of 667
     - 664 of 667
   * - branch coverage
     - 165 of 166
     - 165 of 166
     - 300 of 302
     - 300 of 302
   * - mutants, all (bar 26 of 30)
     - 29 of 30 (survivor 17)
     - 29 of 30 (survivor 17)
     - 29 of 30 (survivor 25)
     - 29 of 30 (survivor 25)
   * - mutants, control (bar 14 of 20)
     - 19 of 20 (survivor 99)
     - 19 of 20 (survivor 99)
     - 20 of 20
     - 20 of 20
   * - twelve runs, sum of the simulator's wall times
     - 31.5 s
     - 33.9 s
     - 31.5 s
     - 28.3 s

The survivors are the ones listed above, with the same reasons: slice 17 is the node row's word
select, whose negative index the bench's simulator folds back to the right word, 99 is the
redundant ``fits_two`` term, and top 25 is the ``leaving_two`` term that ``wanted_in_reach`` makes
redundant. The uncovered lines are two ``default`` arms that no input reaches from the block's
ports. The L3 kind case of ``slice_rewrite`` (line 112) needs L3 kind 3, and the top drops such
a header as a miss before any slice sees it. The state case of ``mgb_reg_engine`` (lines 227 and
228) needs a state code that the engine never assigns.

The run times were taken on a shared machine under a load of 10 to 18, and they move by several
seconds between runs of the same binary. The stand-alone slice below adds work to every run, even
though its clock stops outside its own test: on run ``drain``, callgrind counted 3.58 G
instructions against 3.14 G before (14% more). The twelve runs stayed under the 40 s aim in both
sign-off runs above, but one ``--only design,bench`` run of the slice took 40.2 s and printed
``note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow``, and so did the
clean bench of the slice's fault check, which runs beside the faulted one.

DISCARD edge check
~~~~~~~~~~~~~~~~~~

The release 1.1 bench could not see the core edge at which a ``PORT`` write acts, because the
register port crosses into the core through a synchronizer whose latency the interface does not
fix. We confirmed the gap with a scratch copy of ``slice_out`` in which ``DISCARD`` reaches the
output stage through one more flop, so that a set or a clear at edge w acts from w + 2. All
twelve runs ended with ``BENCH PASS`` on it.

The first check was an assertion module bound into ``slice_config``, which holds ``PORT``. It read
the output stage by an upward name and compared ``copy_valid``, the skid entry and both count
events at every edge with what ``DISCARD`` before that edge gives. It caught the scratch copy in
runs ``discard`` and ``discard_reset``::

   %Error: discard_edge_check.sv:48: Assertion failed in hollow_mgb_tb.dut.u_slice1.u_config.u_discard_edge_check.report: DISCARD edge check: copy offered with DISCARD in effect (DISCARD before the edge 1, valid 1 ready 0 skid 1 arriving 0, then valid 1)

Sign-off's design check refuses every ``bind`` in the bench, into the slice's units, into
``mgb_slice`` and into ``hollow_mgb`` alike::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/discard_edge_check.sv:126 bind slice_config

The check was therefore rebuilt at slice ports. The bench now holds a slice of its own,
``edge_slice``, next to ``dut``. Run ``discard`` loads a 32-node chain into it through its
configuration bus, sends four headers on its broadcast inputs and sets and clears ``DISCARD`` once
each with ``copy_ready`` low and high. The edge that raises ``cfg_done`` for the write is edge w.
Each set must leave the offered copy in place after w and remove it after w + 1. Each clear falls
in the middle of a discarded chain, where the walk gives a copy at every edge, so no copy may be
offered after w and one must be offered after w + 1. ``COPIES`` must equal the transfers seen and
``COPIES`` + ``DISCARDS`` the 256 copies given. The slice's inputs change at falling edges only. A
first version drove ``copy_ready`` from a task right after a rising edge, and the simulator then
counted a transfer that the valid flops had not taken (``COPIES`` 97 + ``DISCARDS`` 160 of 256).

The scratch copy is kept as the sign-off fault ``tests/faults/discard_one_edge_late.patch``,
listed in both configurations with ``fails = "bench:run/test=discard,seed=1"``. ``signoff run
signoff/mgb_slice.toml --only faults`` and the same for ``hollow_mgb.toml`` both passed the fault
check, with run ``discard`` failing at all four writes (``BENCH FAIL with 4 errors``) after::

   ERROR cycle 122435 (101988355): stand-alone slice, ready low: copy still offered at the first edge after the DISCARD write

A copy in which only the clear acts late, built and run by hand, failed at the two clears::

   ERROR cycle 122957 (102423181): stand-alone slice, ready high: no copy offered at the first edge after DISCARD was cleared

With the check in place, both draws gave the same verdicts as before, so the survivors above
stay listed. No gate-level run (sign-off's ``gatesim``) was made with the new bench, since no
netlist was built for this work. The stand-alone slice uses the slice's ports alone, so a slice
netlist can stand in for it there.

Release 2.1
-----------

Release 2.1 adds ``DRAIN.WAITING`` and ``PORT.DISCARDED`` in ``mgb_reg_engine`` and
``slice_config`` (specification, Release 2.1). The bench's model predicts both bits. Every read of
``DRAIN`` and of a slice's ``PORT`` in the twelve runs checks that the reserved bits read 0 and,
where the model knows the status bit at both ends of the read, the bit itself. The model does not
know ``WAITING`` from a ``DRAIN`` write until the ingress has had room for the marker at two edges
after the acknowledge, unless the run holds the lookup stalled, and it does not know ``DISCARDED``
on a port that may still have discards it has not resolved. Directed cases of the interface's list
where requests meet are placed in runs ``drain``, ``discard``, ``discard_reset`` and
``reset_traffic``. The exact edges cannot be seen through the register port's crossing, so they
are checked on the stand-alone slice in run ``discard`` and on a stand-alone ``mgb_reg_engine`` in
run ``drain``, both driven at their own ports:

* ``DISCARDED`` is set at the edge at which ``DISCARDS`` takes a discard, at every edge of a
  14-edge window around one discard, and for two copies discarded at one edge.
* A ``PORT`` write with bit 1 at 1 at that edge loses to the discard, and one edge later it wins.
* A ``DISCARDS`` write at that edge wins in ``DISCARDS`` (single and double discard), and
  ``DISCARDED`` still reads 1.
* ``WAITING`` rises at the edge that stores the number and falls at the edge at which the marker
  enters. A ``DRAIN`` write at the entry edge leaves the marker requested with the new number
  while the entering marker carries the old one.

The stand-alone engine's rule that a read shows the state from before the edge that raises done
is the bench's own. The interface only says that the read data register holds while done is high.
A top-level ``DRAIN`` write meets a marker's entry only by chance, so ``waiting_entry_wins`` passes
run ``discard`` and fails run ``drain`` on the engine.

We ran ``make bench-slice`` and ``make bench-top`` on commit 4d88d0c, with the RTL of commit
afa4d3f unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - bench
     - 15 of 15
     - 16 of 16
   * - line coverage
     - 364 of 365
     - 671 of 674
   * - branch coverage
     - 169 of 170
     - 304 of 306
   * - mutants, all (bar 26 of 30)
     - 29 of 30 (survivor 17)
     - 29 of 30 (survivor 25)
   * - mutants, control (bar 14 of 20)
     - 19 of 20 (survivor 99)
     - 20 of 20

The survivors are release 2.0's, with the reasons given above, and the uncovered lines are the
same ``default`` arms. Neither draw holds a mutant of the new logic, since the draw comes from
each expression's own text and the two bits add only a few expressions. The nine fault patches in
``tests/faults`` stand in for them, and each fails its run (Project checks, Bench fault patches).
No gate-level run was made.

Run times
~~~~~~~~~

The machine carried a load of 8 to 17 from layout runs throughout, and single runs of the same
binary moved by up to 30% between passes. Sign-off's bench check summed the twelve runs to
45.2 s at the slice and 41.6 s at the top, and printed ``note: the runs took 45 s in all; over
40 s makes gatesim and mutants slow``. To separate the bench's cost from the load, we ran release
2.0's bench on release 2.0's RTL (ee52213) and the release 2.1 bench on the release 2.1 RTL one
after the other, run by run, under a load of about 9:

.. list-table::
   :header-rows: 1

   * - run
     - 2.0, CPU s
     - 2.1, CPU s
   * - ``line_rate+latency``
     - 3.12
     - 2.89
   * - ``workload``
     - 5.54
     - 6.49
   * - ``backpressure``
     - 3.88
     - 3.64
   * - ``table_traffic``
     - 4.91
     - 5.63
   * - ``table_update``
     - 5.12
     - 6.79
   * - ``long_chain``
     - 2.52
     - 1.64
   * - ``mixed``
     - 1.56
     - 1.61
   * - ``reset_traffic``
     - 2.07
     - 1.65
   * - ``reset_min+reset_handshake``
     - 3.51
     - 2.56
   * - ``drain``
     - 1.10
     - 0.91
   * - ``discard``
     - 4.02
     - 4.33
   * - ``discard_reset``
     - 1.61
     - 1.80
   * - sum
     - 38.96
     - 39.94

The sums differ by 2.5%, inside the spread between passes. Runs ``discard`` and ``drain``
simulate 108 and 39 us against release 2.0's 102 and 35 us, and the other runs the same time
within 2 us. On a lightly
loaded machine (load about 3) the twelve runs of an earlier build of this bench took about 32 s.

Release 3.0 header pairs
------------------------

The header pairs change ``slice_head``, ``slice_landing``, ``slice_walk`` and ``slice_template``,
so the draws on the RTL of commit a8601f8 hold different mutants. In CI on commit 7e614a7
(``.ci/run``) and in release runs rel30-4 and rel30-5 the slice's draw caught 29 of 30 and 19 of 20 control mutants, with survivors 18 and
99, and the top's draw 28 of 30 and 20 of 20, with survivors 0 and 26. Slice 18 is mutant 17 above
(the node row's word select), 99 is the same mutant as before, and top 26 is the earlier top 25,
each renumbered and with its reason above. Top 0 is new::

   note: survivor 0 (all): rtl/slice/slice_head.sv:66: u_slice0.u_head.head_valid stuck at 1 in 'head_valid && buffer_full', in the logic of u_slice0.u_config.head_access_allowed

The mutant lets a chain head access go ahead while the buffer is full and the head stage is
empty, and a header that lands then is held back one edge by the access. At the top it changes
nothing: the register engine holds the lookup at the edge at which it sends the command, so the
last header lands before the access can be pending, and a header behind a held head stage waits
in both designs. The specification now says which goes first (section Table access and drain),
and ``tests/head_access_tb.sv`` runs the slice alone with the header launched one edge after the
command, which the top never does. It checks at every edge that the header enters the empty head
stage first and the access follows, for a write and, after a core reset, for a read, and that all
120 copies leave. The test passes on the RTL (``make check-head-access``, 0.1 s). On a copy of
the RTL with the mutant (``tests/cases/head_access_early.patch``, ``make
check-head-access-case``) it fails::

   ERROR: tests/head_access_tb.sv:90: 339.031 ns: write: the chain head access was taken ahead of the header waiting for the empty head stage

Both targets run in CI, and ``check-head-access`` is one of ``make checks``. Sign-off's draw runs
the locked bench only, so mutant 0 stays a survivor there.

In release run rel30-6 (commit 63bd3ee, the same RTL) the slice's draw was the same, and sign-off
set top mutant 0 aside by its rule and drew another in its place (``all: set aside by rule,
without proof, and redrawn: 0, 22``), so the top caught 29 of 30 and 20 of 20 with survivor 26.
The mutant itself is unchanged, and ``make check-head-access-case`` still fails on it.

Undriven slice scan outputs
---------------------------

A one-line fault outside sign-off's draws passed every test in CI on commit 6a34c63: the line of
``rtl/slice/mgb_slice.sv`` that ties ``scan_out`` low removed. In the RTL the slice's 24 scan
outputs are then undriven, and bits 0 to 191 of the block's ``scan_out`` are Z. No test looked at
them: the locked bench leaves ``scan_out`` unread, and the four-state reset check listed unknown
scan outputs without judging them, and was not in CI.

The reset X check now judges every ``scan_out`` bit a known 0 at every falling ``core_clk`` edge
on the RTL (``+scan_out_low``), as the interface specification's Ports section has the RTL drive
them, and lists them unjudged on netlists as before. ``make check-scan-out-case`` runs it on the
RTL (from X and from three random starts, all passing) and on a copy with the fault
(``tests/cases/scan_out_undriven.patch``), where it must fail::

   0.833 ns: scan_out is not low in the RTL, bits 0-191 (192 of them unknown)

The same check on a copy with the top's line that ties ``scan_out[209:192]`` low removed, run by
hand and not kept as a case, fails with ``bits 192-209 (18 of them unknown)``.

No netlist or layout output can show the slice's fault. The slice synthesized with the line
removed (``make synth-slice`` in a copy) is byte-identical to that of 6a34c63, since synthesis ties
the undriven outputs low there too, and the scan stitch takes a tied or undriven scan output as a
chain's end in either case.

``.ci/run`` on a clean clone of e6c6723 with an empty ``HOME`` passed in 689 s. The same run on a
clone with the fault applied failed in 680 s, at ``check-reset-x`` alone.
