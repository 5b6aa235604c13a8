Release 2.0
===========

Release 2.0 is a new layout of both levels from the RTL, with release 1.1's function in it and
spare cells at both levels (HOLLOW-MGB specification, Release 2.0). It rests on release run
rel20-1: ``make signoff`` in a fresh clone of commit 070be43 with an empty build folder. The run
built both levels from the RTL, ran ``signoff run --record`` on ``mgb_slice`` and then on
``hollow_mgb``, and then the own checks on the final layouts (``make checks CHECK_STAGE=final``).
``make`` ended with exit status 0 after 120 minutes, beside other runs on the same machine.

The slice's layout has slice-r2-7's flow figures, and the top is top-r2-13 (run table). Between 070be43 and the commits
that recorded this run only documents, records and the pending row's text changed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - ``mgb_slice``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, record (written)
   * - ``hollow_mgb``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, record (written)

Both levels passed ``faults``: the bench caught the planted ``DISCARD`` that acts one edge late
(``tests/faults/discard_one_edge_late.patch``). The top's ``levels`` check found the slice's run
on the same GDS and RTL.

Own checks on the final layouts::

   mgb_slice 1_floorplan: 30 passed, 0 failed        (floorplan, spares and synchronizers)
   mgb_slice 6_placed: 39 passed, 0 failed
   mgb_slice final: 10 passed, 0 failed
   hollow_mgb 1_floorplan: 83 passed, 0 failed
   hollow_mgb 6_placed: 42 passed, 0 failed
   hollow_mgb final: 18 passed, 0 failed
   PASS spare area 61.1 um2, 1.84% of 3326.8 um2 of standard cells (cap 2%)           (slice, placed)
   PASS starting utilization with spares 56.58% (target 56%)
   PASS spare reach slice worst 13.878 um at _22143_ (limit 15 um)
   PASS spare area 92.4 um2, 2.90% of 3188.0 um2 of standard cells (cap 3%)           (top, placed)
   PASS spare area 92.4 um2, 2.11% of 4373.6 um2 of standard cells (cap 3%)           (top, final)
   PASS spare reach bay worst 28.134 um at rebuffer7414 (limit 30 um)
   PASS spare reach spine band worst 26.541 um at rebuffer2862 (limit 30 um)
   PASS spare reach register interface worst 21.816 um at u_reg_front.ack_q$_DFF_P_ (limit 30 um)
   PASS spare spacing north strip 9 groups, 0 with flops, longest stretch without one 49.950 um (limit 50 um)
   block: 4908 SLVT of 219941 cells, 2.2% (limit 35%)
   mgb_slice: 24 chains of 262 to 263 flops
   SCAN SHIFT PASS: 24 chains, 391 cycles at 100 MHz
   hollow_mgb: 18 chains of 84 to 243 flops
   SCAN SHIFT PASS: 18 chains, 371 cycles at 100 MHz
   RESET X CHECK PASS                                  (RTL, three random starts, netlists)
   core_clk  slow  u_slice0    6359    404.5    415.9     11.4     80  pass
   core_clk  slow  die        55072    375.9    416.0     40.1    100  pass
   core_clk  fast  die        55072    238.3    262.4     24.0    100  pass
   CLOCK SKEW PASS
   func setup slow: worst slack 16.3 ps, worst across a slice boundary 66.8 ps, pass
   func hold fast: worst slack 6.1 ps, worst across a slice boundary 6.1 ps, pass
   FLAT TIMING PASS: func
   FLAT TIMING PASS: shift

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mgb_slice``
     - ``hollow_mgb``
     - release 1.1 (rel11-1)
   * - setup slack, SS
     - +19.2 ps
     - +38.9 ps
     - +17.0 / +23.6 ps
   * - hold slack, worst corner
     - +3.6 ps (FF)
     - +2.9 ps (SS)
     - +3.9 / +9.9 ps
   * - flat timing, setup / hold
     -
     - +16.3 / +6.1 ps
     - +8.9 / +8.3 ps
   * - power at virus activity
     - 38.69 mW
     - 372.98 mW
     - 37.94 / 365.51 mW
   * - IR drop, worse rail
     - 0.510% (VSS)
     - 1.182% (VDD)
     - 0.578% / 1.532%
   * - global route, edges over after repair
     - 0
     - 16 (21 after the first pass)
     - 2 / 22
   * - outline
     - 11,571 um2
     - 141,088 um2
     - 11,571 / 139,744 um2
   * - cells synthesized
     - 16,162
     - 11,890
     - 16,162 / 11,890
   * - clock skew, sign-off
     - 13.2 ps
     - 24.0 ps (the top's own registers)
     - 26.2 ps / --

Setup is better than release 1.1's at both levels and the top's IR margin under its share grew
from 0.07 to 0.42 points. Hold is 0.3 ps below release 1.1's at the slice and 7.0 ps below at the
top, where the worst path is a ``scan_in`` port into a slice at SS. Both stay positive, and the
run record Release 2.0 timing and slew gives the cause and what was tried. The top's global-route
overflow stays in the pending list (run record Top global-route overflow, Release run).

The release bars
----------------

``signoff run signoff/mgb_slice.toml --release --record`` (asked for with both flags, as the
release plan names it) stops at once, at either level::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the figures were recorded by rel20-1 and committed, and the release bars were then applied in
runs of their own on rel20-1's build, each with its own ``--out``
(``signoff run signoff/LEVEL.toml --release``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``mgb_slice``
     - SIGNOFF PASS: 30 passed (record 22 of 22); not applicable: frozen, antenna, rebuilt, levels
   * - ``hollow_mgb``
     - SIGNOFF PASS: 31 passed (record 23 of 23, levels 1 of 1); not applicable: frozen, antenna, rebuilt

Spares in sign-off and in the own check
---------------------------------------

Before the full flow, sign-off's ``structure``, ``equiv``, ``rtl``, ``crossings`` and
``constrained`` checks ran on the first routed layouts with spares (27 slice groups, 64 top
groups), each level with its own ``--out``::

   mgb_slice   PASS structure 6 of 6, PASS equiv 6 of 6, PASS rtl 6 of 6, PASS crossings 2 of 2, PASS constrained 19 of 19
   hollow_mgb  PASS structure 7 of 7, PASS equiv 6 of 6, PASS rtl 6 of 6, PASS crossings 7 of 7, PASS constrained 19 of 19

The tied inputs and open outputs of the spares raised no item, and no ``spare_`` name appeared in
either level's constraint audit, so no ``[[allow]]`` entry was needed. rel20-1 passed the same
checks on the final spare placement. The placed slice's equivalence proof in CI drops the tap
cells and nothing else.

The floorplan check's spare items fail on the placed slice with the group nearest the core's
centre taken out (``make check-cases``; the case run by hand on slice-r2-7)::

   FAIL spare reach slice worst 19.332 um at _17155_ (limit 15 um)

Releases 1.0 and 1.1 from their commits
---------------------------------------

The README gives the commands. The release 1.1 command was tried in a fresh clone of dd0c1b1
with an empty build folder: ``make signoff`` applied the patch and started release 1.0's build,
and it was stopped by hand during the slice's global routing, about a minute in::

   eco: patched tree in build/eco/tree
   patching file rtl/slice/mgb_slice.sv
   patching file rtl/slice/slice_config.sv
   patching file rtl/slice/slice_out.sv
   patching file rtl/top/mgb_reg_engine.sv
   patching file tb/hollow_mgb_tb.sv
   patching file tb/mgb_model.sv
   ...
   layout mgb_slice: flow/floorplan.tcl
   ...
   layout mgb_slice: flow/global_route.tcl

The release 1.0 command was not tried for release 2.0. Its records are those of rel-1 to rel-3.

CI
--

``.ci/run`` in a fresh clone of dd038b9 (the layout scripts of 070be43) with an empty HOME passed
in 12 minutes 8 seconds, with both benches, coverage and mutants, the slice through placement with
its spares and the floorplan check, equivalence of the placed slice and the early checks. It passed again on 58daec6, after the records, in 13 minutes 1 second.

Hand-off views
--------------

``make activity`` and then ``make views`` on rel20-1's build built both levels' views: 39 files
listed in ``MANIFEST``, after the check that each level's DEF and GDS are the ones in its sign-off
report (``sign-off mgb_slice: PASS``, ``sign-off hollow_mgb: PASS``). Every written SDC read back
clean at SS and FF (slice 3,788 commands, top 17,159). The virus activity on the final netlists
measured a header toggle rate of 0.498 per bit and cycle and a copy rate of 0.997 per cycle on
every port, as in release 1.1. The views' IR report was copied again after the record of this run
was brought into the build's checkout, so it holds the release 2.0 section.

What was not run
----------------

* The release 1.0 command from its commit.
