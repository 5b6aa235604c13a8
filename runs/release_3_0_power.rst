Release 3.0 power
=================

Release 3.0 must take at least 10% out of each level's standard-cell power at the power virus
(``workload_single``), with setup and hold no worse than release 2.1's. The goal at each level is
sign-off's ``power_mw`` less ``macro_power_mw`` at most 90% of release 2.1's: 17.228 mW in the
slice (19.142 mW in rel21-1) and 34.320 mW in the top's own cells (38.134 mW). The changes were
taken in the order of the release 2.1 power breakdown (run record Release 2.1 power breakdown).
This record gives the trials that decided the flow. The release figures are in the run record
Release 3.0.

Figures marked "sign-off" are sign-off's own power check (``signoff run ... --only power``) on the
trial's layout. The others are trial figures from ``scripts/power_trial.py`` and
``scripts/power_trial.tcl``: the timing tool's power at sign-off's corner on the trial's netlist
and its routed parasitics from the flow, with the pin activity of a sign-off run of the same
synthesis carried over net by net (buffers and inverters added by repair take their input's
toggle rate). On rel21-1's slice with sign-off's parasitics the trial script gives sign-off's
19.142 mW exactly. With the flow's own parasitics it reads 1.6% (slice) and 2.3% (top) above
sign-off, so trial figures are compared with each other, not with the goal. The script stops when
more than 1% of the pins get no activity, and it did so on the top's activity carried onto the
slice's netlist (5,558 of 85,735 pins).

Top
---

The breakdown put 6,944 hold buffers (5.16 mW) on the paths from the slices' copy outputs to the
``copyK_*`` ports, which sign-off found 72 ps over hold at FF. At global routing these ports met
hold by 14 ps before hold repair, and repair padded them to 47 ps with three buffers, since it also
pads ends that meet the margin narrowly. Hold repair now works only on ends that miss the margin.

The first trials then showed three more causes.

* With the trunk balanced at the slow corner alone, the slices' registers stood 23 ps ahead of the
  top's at FF, and the copy ports' hold fell to 8 ps there, under the margin, so 1,731 ports still
  took buffers (top-r3-1). The trunk is now balanced on the mean of the slow and fast gaps.
* On the ingress input paths, which share no clock path with their reference register, hold
  missed by 73 ps at the slow corner before repair, and repair left them 62 ps over the margin
  with ten buffers each. These are the top's slowest setup paths and toggle in the virus. After
  each hold repair, every hold buffer is taken out again while the worst hold path through it keeps
  the margin at both corners without the buffer's delay.
* Setup repair at global routing sized 4,685 cells of paths that met together with those that
  missed, and hold repair then added 3,103 buffers behind them. It now changes the cells of failing
  paths alone.

The spine's repeaters on the ``bcast_*`` and ``cfg_*`` nets (11.96 mW in release 2.1) met setup by
90 ps and more at global routing. Each is now made the smallest buffer of its threshold voltage
that keeps 60 ps of setup and a 150 ps edge at every pin of its net. The slices' scan inputs and
``copy_ready`` lost up to 30 ps of hold in detailed routing once the trunk moved. They hold still in
the virus, so they get a 40 ps margin of their own at global routing.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers
     - standard cells
     - setup / hold at detailed routing
   * - rel21-1
     - release 2.1
     - 10,803
     - 38.134 mW (sign-off)
     - +37.9 / +2.6 ps
   * - top-r3-1
     - hold repair without padding, slice tree sized by load, top tree from BUFx4f, BUFx6f and BUFx12f
     - 8,137
     -
     - +25.9 / +4.2 ps
   * - top-r3-2
     - trunk on the mean gap, setup repair on failing paths
     - 4,799
     - 32.66 mW (sign-off)
     - +22.2 / -2.6 ps (slice scan inputs at SS)
   * - top-r3-3
     - top tree back to BUFx12f alone
     - 5,059
     - 32.99 mW (trial)
     - +36.3 / +0.6 ps
   * - top-r3-5
     - hold buffer cut at 15 ps, setup margin 35 ps at global routing
     - 4,284
     - 32.99 mW (trial)
     - +62.7 / +3.5 ps (ingress at FF)
   * - top-r3-6
     - hold margin 14 ps, cut at 20 ps
     - 6,910
     - 35.06 mW (trial)
     - +48.0 / +8.1 ps
   * - top-r3-6b
     - spine repeaters sized for the cycle, slice views of a slice whose hold repair left 17 ps of setup, quiet inputs at 25 ps
     -
     -
     - +35.9 / -4.2 ps (slice scan inputs at SS)
   * - top-r3-7
     - as top-r3-6b with release 3.0's slice (1,293 of 3,486 spine repeaters made smaller), quiet inputs at 40 ps
     - 6,910
     - 33.71 mW (trial)
     - +47.3 / +9.7 ps

A tree of BUFx4f, BUFx6f and BUFx12f at the top (top-r3-1, top-r3-2) moved the ingress registers'
clock against their reference register and cost 14 ps of setup on the ports, so the top keeps
release 2.1's tree. The hold margin of 14 ps (top-r3-6) costs about 2,600 buffers and 1.4 mW
against 10 ps (top-r3-5), and keeps the ingress inputs' hold above release 2.1's after routing.

Slice
-----

The slice's standard cells are 72% registers and their clock: the registers' clock pins take 5.07
mW, their data 5.32 mW and the tree 3.15 mW, and every header stage loads in every cycle of the
virus. The reducible items were the tree, the hold buffers (0.86 mW, 0.65 mW of them on the landing
registers, which stay by Design review D-1) and the sizes.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - standard cells
     - setup / hold at detailed routing
   * - rel21-1
     - release 2.1
     - 19.142 mW (sign-off)
     - +17.1 / +3.4 ps
   * - slice-r3-1
     - tree of BUFx4f, BUFx6f and BUFx12f sized by load, hold repair without padding
     - 18.692 mW (sign-off)
     - +22.6 / +2.7 ps
   * - slice-r3-2
     - setup repair on failing paths
     - 18.971 mW (trial)
     - +19.6 / +3.6 ps
   * - slice-r3-3
     - sink clusters of 40 within 60 um, power recovery at 15 ps
     - 18.480 mW (trial)
     - +17.3 / -0.6 ps
   * - slice-r3-3b
     - sink clusters of 30
     - 18.874 mW (trial)
     - +16.9 / +8.1 ps
   * - slice-r3-4
     - default clusters, hold buffer cut at 15 ps, scan inputs at 20 ps
     - 18.665 mW (sign-off)
     - +24.1 / +3.8 ps

Three attempts missed the slice's goal.

* The tree sized by load (slice-r3-1) took 0.30 mW out of the tree and 821 hold buffers out, 2.4%
  in all, and widened the skew inside the slice from 16 to 40 ps.
* Larger sink clusters (slice-r3-3, slice-r3-3b) took up to 0.33 mW more out of the tree, but
  narrowed the landing registers' window between setup and hold: hold missed by 0.6 ps with
  clusters of 40, and setup fell under release 2.1's with clusters of 30.
* Power recovery after the last repair (``repair_timing -recover_power``) gave back nothing at a
  margin of 25 ps (the worst setup was under it) or of 15 ps (the router's repair took the change
  back as saving no area or costing slack). The step is not in the flow.

The best, slice-r3-4, is 18.665 mW against the goal of 17.228 mW, 2.5% under release 2.1. What
limits it is the registers: their clock pins and data are 10.4 mW and load in every cycle of the
virus, and the tree that feeds them is 2.9 mW, most of it the clock pins' own load. Ten percent
needs fewer or quieter registers in the header stages, such as a header stored once and carried
by an index, which the plan leaves to a later revision since its read mux costs area that the
outline goal barely leaves. The goal stays in ``signoff/pending``.
