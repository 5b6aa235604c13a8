Slice sign-off, first pass
==========================

The first whole sign-off run of ``mgb_slice`` on its routed layout (flow run slice-8, RTL at the commit that armed the assertions after reset) ended in SIGNOFF PASS. It was run with ``--record``, which wrote ``runs/signoff.csv``.

Two earlier runs on the same layout had failed. The first failed every check that runs the bench, because the bench did not build at the time. The second failed gate-level simulation, power and IR. In gate-level simulation the RTL around the slice netlist starts from random states, and the register engine's ``single_command`` assertion fired before the first reset. The assertions now wait for three cycles of reset, which leaves the netlists unchanged. Power and IR had named the workload run without its seed.

Verdicts, as printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  lvs          7 of 7 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 113 s
   PASS  electrical   13 of 13 items passed, 113 s
   PASS  corners      11 of 11 items passed, 113 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  crossings    2 of 2 items passed, 146 s
   PASS  routing      5 of 5 items passed, 219 s
   PASS  rtl          6 of 6 items passed, 409 s
   PASS  exceptions   3 of 3 items passed, 470 s
   PASS  clocks       10 of 10 items passed, 470 s
   PASS  constrained  19 of 19 items passed, 470 s
   PASS  sdc          20 of 20 items passed, 472 s
   PASS  bench        15 of 15 items passed, 492 s
   PASS  power        3 of 3 items passed, 533 s
   PASS  coverage     3 of 3 items passed, 537 s
   PASS  ir           2 of 2 items passed, 652 s
   PASS  macros       15 of 15 items passed, 780 s
   PASS  drc          3 of 3 items passed, 812 s
   PASS  gatesim      24 of 24 items passed, 846 s
   PASS  mutants      2 of 2 items passed, 958 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mgb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Main figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``setup_slack_func_SS_ns``
     - 0.02328
   * - ``hold_slack_func_FF_ns``
     - 0.004585
   * - ``setup_slack_shift_SS_ns``
     - 4.674
   * - ``clock_skew_ns``
     - 0.02014
   * - ``clock_latency_ns``
     - 0.1929
   * - ``clock_slew_ps``
     - 33.16
   * - ``power_mw``
     - 27.11
   * - ``ir_drop_pct``
     - 0.542
   * - ``ir_drop_mv``
     - 3.794
   * - ``synth_cells``
     - 15801
   * - ``placed_cells``
     - 21975
   * - ``utilisation_pct``
     - 64.82
   * - ``lines_percent``
     - 99.7
   * - ``branches_percent``
     - 99.34
   * - ``mutants_percent``
     - 93.33
   * - ``control_mutants_percent``
     - 90
   * - ``drc_violations``
     - 0
   * - ``router_violations``
     - 0

IR was judged with the slice fed over all its M7 pins. A later run feeds it only where the top's straps land, which is the realistic case (see the IR record).
