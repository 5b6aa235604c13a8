Release 1.1
===========

Release 1.1 is release 1.0 (layouts slice-10 and top-13) with port discard, made as an ECO of
both levels. It rests on release run rel11-1: ``make signoff`` in a fresh clone of commit 460fe06
with an empty build folder. The run built release 1.0's layouts, the patched tree
(``build/eco/tree``) and both ECO levels, ran ``signoff run --record`` on ``mgb_slice_eco`` and
then on ``hollow_mgb_eco``, and then the own checks in the patched tree on the ECO layouts
(``make eco-checks``). Its ECO layouts are identical, file for file, to the development builds in
the run record Release 1.1 ECO.

After 460fe06 only documents, records and the place of one router option changed: the ECO repair's
option that keeps cells in place moved into the tool layer (9dce45f). The rebuilt repair databases
and final DEFs of both levels are identical to rel11-1's.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - ``mgb_slice_eco``
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, levels, faults, record (written)
   * - ``hollow_mgb_eco``
     - SIGNOFF PASS
     - 31 passed; not applicable: antenna, faults, record (written)

Own checks on the ECO layouts (``make eco-checks``)::

   mgb_slice 1_floorplan: 30 passed, 0 failed        (floorplan and synchronizers)
   mgb_slice 6_placed: 30 passed, 0 failed
   mgb_slice final: 1 passed, 0 failed
   hollow_mgb 1_floorplan: 83 passed, 0 failed
   hollow_mgb 6_placed: 29 passed, 0 failed
   hollow_mgb final: 5 passed, 0 failed
   block: 5058 SLVT of 210890 cells, 2.4% (limit 35%)
   mgb_slice: 24 chains of 260 to 274 flops
   SCAN SHIFT PASS: 24 chains, 402 cycles at 100 MHz
   hollow_mgb: 18 chains of 84 to 243 flops
   SCAN SHIFT PASS: 18 chains, 371 cycles at 100 MHz
   RESET X CHECK PASS                                  (RTL, three random starts, netlists)
   core_clk  slow  u_slice0    6293    360.4    388.6     28.1     80  pass
   core_clk  slow  die        54478    355.5    388.6     33.2    100  pass
   core_clk  fast  die        54478    214.4    239.2     24.8    100  pass
   CLOCK SKEW PASS
   func setup slow: worst slack 8.9 ps, worst across a slice boundary 22.1 ps, pass
   func hold fast: worst slack 8.3 ps, worst across a slice boundary 10.1 ps, pass
   FLAT TIMING PASS: func
   FLAT TIMING PASS: shift

The run ended with make's exit status 0 after 121 minutes (real time, beside a CI run and an
activity run on the same machine).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mgb_slice_eco``
     - ``hollow_mgb_eco``
   * - setup slack, SS
     - +17.0 ps
     - +23.6 ps
   * - hold slack, worst corner
     - +3.9 ps (FF)
     - +9.9 ps (FF)
   * - power at virus activity
     - 37.94 mW
     - 365.51 mW
   * - IR drop, VDD and VSS
     - 0.578% (4.04 mV), 0.557%
     - 1.532% (10.7 mV), 1.434%
   * - cells synthesized
     - 16,162
     - 11,890
   * - ECO cells added, removed, moved, resized
     - 786, 298, 0, 0
     - 85, 16, 0, 0
   * - ECO nets rerouted
     - 2,319
     - 171

The bench of the patched tree passed on both levels (15 and 16 items), with coverage and mutants
(run record Mutant survivors, Release 1.1 bench). ``discard`` printed
``FIGURE ready_ingress_rate_pct 82.10`` and ``FIGURE discard_ingress_rate_pct 82.10``: with one port
held until the lookup stalled and then discarding, the ingress took the same headers in the same
cycles as with every port ready.

CI
--

``.ci/run`` on a fresh clone of 460fe06 with an empty HOME passed in 946 s, with both releases'
benches, coverage and mutants.

What was not run
----------------

* No release run with ``--release`` and the recorded figures was made for release 1.1.
* ``make signoff-1.0`` was not run again: release 1.0's layouts and configurations are those of
  rel-1 to rel-3.

Hand-off views
--------------

``make views-eco`` in the same clone, brought to d1fc12a, built the ECO levels' views into
``build/views/release_1_1``: 39 files listed in its MANIFEST, every SDC read back at both corners
with the committed constraints' unconstrained endpoints, and the activity of ``workload_single`` on
the ECO netlists (header toggle 0.498 per bit and cycle, copy rate 0.997). Bringing the clone
forward made its ECO repair stages run again after the router option moved into the tool layer;
the views' own check then found the final DEF and GDS of both levels byte for byte as sign-off
had read them.
