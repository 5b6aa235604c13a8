Release 1.0
===========

Release 1.0 is the design at layouts slice-10 and top-13. It rests on three runs of
``make signoff``, each of which builds what is missing, runs ``signoff run`` on the slice and then
on the top, and then ``make checks CHECK_STAGE=final``:

* rel-1: a fresh clone of f4901d2 with an empty build folder, with ``--record``. Its figures are
  in runs/signoff.csv.
* rel-2: ``make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release`` on a clone of 5c2ab21 with
  rel-1's build (the flow found every stage up to date), so that sign-off applied the release
  bars and compared its figures with the recorded ones. The clone was brought to f75a6c5 before
  its top-level run, for the top's recorded figures, and to c3e777f before its own checks.
* rel-3: a fresh clone of 322e198 with an empty build folder, with ``--record``. A first try
  with ``SIGNOFF_FLAGS=--release`` as well stopped both levels at once with ``SIGNOFF ERROR: CI
  and releases compare figures with the record; write it in a run of your own``, and its own
  checks then passed on the layouts it had built. The build folder was emptied and the run
  started again without the release bars.

Between f4901d2 and 322e198 only documents, records, the key of the pending row, the activity
run's stop time and the own floorplan check changed, so the three runs judged the same layouts.

The layouts of rel-1 are identical, file for file, to the flow runs of the same commit that chose
them (the DEF of both levels has the same SHA-256).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - verdict
   * - rel-1
     - ``mgb_slice``
     - SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - rel-1
     - ``hollow_mgb``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - rel-1
     - own checks
     - failed: the floorplan check on the routed top (see below); the skew and flat timing
       checks did not start. At c3e777f, ``make -k checks CHECK_STAGE=final`` on rel-1's build
       passed every check.
   * - rel-2
     - ``mgb_slice``
     - SIGNOFF PASS: 29 passed (record 20 of 20); not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - rel-2
     - ``hollow_mgb``
     - SIGNOFF PASS: 30 passed (record 21 of 21, levels 1 of 1); not applicable: frozen, antenna, rebuilt, faults
   * - rel-2
     - own checks
     - passed: floorplan and synchronizers at every stage, SLVT 2.3% of the block, scan shift through every chain, four-state reset on RTL and netlists, flat skew, flat timing in both modes; ``make`` ended with exit status 0
   * - rel-3
     - ``mgb_slice``
     - SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; its recorded figures equal rel-1's, so runs/signoff.csv did not change
   * - rel-3
     - ``hollow_mgb``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; runs/signoff.csv did not change
   * - rel-3
     - own checks
     - passed every check; ``make`` ended with exit status 0

The own checks of rel-1 stopped at the floorplan check of the routed top::

   FAIL synchronizer u_reset.u_core_sync.u_sync.first_stage$_DFF_P_ stages 1.215 um apart (bound 5.0), joining net of 2 pins, wire only: 0

The stages stand 1.215 um apart and are joined by wire alone, but the clock tree put them on two
leaf nets of ``core_clk``, and the check compared the clock nets, which holds only before the
tree. It now traces each clock pin through the tree's buffers and inverters to its port or gate
(commit c3e777f), and a new case with the second stage moved to ``reg_clk`` fails it.

The top's global-route overflow (22 edges of one track on top-13, all with free tracks) stays
in signoff/pending as the project's own row. Detailed routing of both levels ended with no
violation.

Worst paths
-----------

Slice, setup at SS (func), +17.3 ps::

   Startpoint: bcast_header[479] (input port clocked by core_clk)
   Endpoint: u_landing.landing_header[479]$_DFF_P_
                              0.6080    0.8218 v input external delay
                    0.0150    0.0000    0.9447 v u_landing.landing_header[479]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        0.9620   data required time
                                        0.0173   slack (MET)

Slice, hold at FF, +3.7 ps, from ``scan_in[19]`` to ``u_out.copy_meta[8]``.

Top, setup at SS (func), +49.9 ps, from ``in_header[13]`` to ``u_ingress.head_header[13]``;
the next are other header bits and ``copy7_ready`` into ``u_slice7`` (+50.5 ps).

Top, hold at FF, +10.3 ps, from ``reg_wdata[1]`` to ``u_reg_front.request_wdata[1]``.

Lines of rel-1's top-level run::

   PASS  slack        36 of 36 items passed, 426 s
   PASS  power        4 of 4 items passed, 514 s
           note: each mgb_slice counts with the 37.75 mW of its own run
   PASS  lvs          7 of 7 items passed, 564 s
   PASS  ir           2 of 2 items passed, 971 s
           note: static, with ideal supplies: VDD at the 420 points of power.sources; VSS at the 405 points of power.sources
   PASS  drc          3 of 3 items passed, 4962 s
   figures: ... power_mw=363.99 period_ns=0.833 setup_slack_ns=0.049873 hold_slack_ns=0.010324 ...
   SIGNOFF PASS hollow_mgb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and of its own checks, after the fix::

   hollow_mgb final: 5 passed, 0 failed
   block: 4802 SLVT of 206917 cells, 2.3% (limit 35%)
   SCAN SHIFT PASS: 24 chains, 389 cycles at 100 MHz
   SCAN SHIFT PASS: 18 chains, 371 cycles at 100 MHz
   core_clk  slow  die        54198    354.9    381.3     26.5    100  pass
   core_clk  fast  die        54198    213.7    237.8     24.1    100  pass
   func setup slow: worst slack 19.4 ps, worst across a slice boundary 49.5 ps, pass
   func hold fast: worst slack 8.6 ps, worst across a slice boundary 12.4 ps, pass
   FLAT TIMING PASS: shift

Targets
-------

The README's table of targets gives rel-1's figures. CI (``.ci/run``) passed on bc9531d.

What was run and what was not
-----------------------------

* Both levels ran every sign-off check. Antenna is not applicable (the kit has no antenna
  rules), and LVS traces metal and vias to the cells' pins, since the kit has no LVS deck.
* ``make checks`` ran the four-state reset simulation on RTL and netlist, the scan shift through
  every chain of both levels, the SLVT count, flat skew and flat timing across the hierarchy, and
  the floorplan and synchronizer check on the final layouts.
* ``make activity`` and ``make views`` ran after rel-1 on its build (see the IR report and the
  integration notes).
* Not run: dynamic IR drop, electromigration against a limit, and drop at the SS and FF supplies.
