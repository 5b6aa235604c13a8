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

The best of these, slice-r3-4, is 18.665 mW against the goal of 17.228 mW, 2.5% under release 2.1,
and release run rel30-1 gave 18.664 mW. What limits it is the registers: their clock pins and
data are 10.4 mW and load in every cycle of the virus, and the tree that feeds them is 2.9 mW,
most of it the clock pins' own load.

Slice, header pairs
-------------------

Of the six 512-bit header stages, two carry the header unchanged: the head stage takes the landing
register's header, and the template stage takes the walk's. Each of these neighbours now keeps
its headers in one pair of registers (``slice_header_pair``). The second stage takes the first
stage's header by moving a pointer, and a new header goes to the register that the second stage
leaves free, so at the virus one register of each pair loads and the other holds. A template that
holds for the members of a chain is not clocked again either. The price is a two-way read mux
on every bit of ``head_header`` and ``template_header`` and its select, which toggles in every
cycle of the virus. The locked bench passes on the changed RTL.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - slice cells (synthesis)
     - standard cells
     - setup / hold after routing
   * - slice-r3-5
     - both pairs, muxes from OAI22x1
     - 2,786 um2, outline 108.864 um wide
     - 17.041 mW (sign-off)
     - +16.4 / +2.6 ps
   * - slice-r3-6
     - walk and template pair alone
     - 2,753 um2, outline 108.864 um wide
     -
     - +17.9 / +3.6 ps
   * - slice-r3-7
     - both pairs, muxes from AOI22xp5 and OAI22xp5
     - 2,631 um2, outline 105.408 um wide
     - 16.501 mW (sign-off)
     - +13.5 / +2.9 ps
   * - slice-r3-7b
     - hold buffers made faster by Vt at global routing, to 26 ps of setup
     - as slice-r3-7
     -
     - +17.4 / +3.4 ps
   * - slice-r3-7c
     - slice-r3-7b with a hold margin of 13 ps
     - as slice-r3-7
     -
     - +20.0 / -2.4 ps
   * - slice-r3-7d
     - slice-r3-7b with the balance again after routing (24 ps of setup, 7 ps of hold)
     - as slice-r3-7
     -
     - +23.4 / +3.4 ps
   * - slice-r3-7e
     - slice-r3-7d with the hold buffer cut at 20 ps
     - as slice-r3-7
     -
     - +21.4 / +2.7 ps
   * - slice-r3-7f
     - slice-r3-7d with one SLVT hold buffer on landing ends under the hold margin at global routing
     - as slice-r3-7
     -
     - +17.2 / +5.2 ps
   * - slice-r3-7g
     - slice-r3-7d with faster Vt flops on landing ends under the hold floor after routing
     - as slice-r3-7
     -
     - +23.4 / +4.4 ps (sign-off +23.2 / +3.77 ps)

Against rel30-1's slice, the four stages' registers drew 2.90 mW in the two pairs instead of
5.30 mW, and the tree 0.85 mW less. Repeaters, mostly the trees of the read muxes' selects, took
0.97 mW more, hold buffers 0.42 mW more and logic 0.30 mW more (slice-r3-5). A wider outline is
over the slice's area goal, and the walk and template pair alone keeps less than half of the
saving, so both pairs stay and the muxes are built from the half-size xp5 cells, which synthesis
otherwise bars. That also made the rest of the slice smaller, so the outline rule gives a
105.408 um wide slice, one step narrower than release 2.1's (slice-r3-7).

The landing registers now drive two flops a bit, and the landing setup at detailed routing fell to
+13.5 ps. Their window between setup at SS and hold at FF is about 30 ps (rel30-1: 37 ps), and a
hold buffer is a step of about 28 ps at SS and 13 ps at FF, so an end that needed part of its last
step lost the whole of it in setup. The flow now balances hold buffers by threshold voltage, at
global routing and again on the routed parasitics, where a swap keeps the cell's footprint and
its wires (slice-r3-7d). A larger hold margin instead crowded 907 hold buffers into the landing
rows and lost hold (slice-r3-7c), and a cut at 20 ps kept buffers that cost setup (slice-r3-7e).

Release run rel30-2 (section Release runs in the run record Release 3.0) signed slice-r3-7d's
layout off at +23.4 ps of setup and +2.96 ps of hold at FF, under release 2.1's +3.6 ps, on
landing ends with about 40 ps of setup (``bcast_header[78]``, ``[86]`` and ``[403]``). Their hold
buffers sit before the fork to the pair's two registers and were already RVT, so the balance had
nothing to slow down. One SLVT hold buffer on such ends at global routing went onto one register
of a pair and left the other, so setup fell to +17.2 ps (slice-r3-7f). A faster Vt flop of the
same footprint has a shorter hold time at FF: 27 landing registers took LVT flops after routing,
and sign-off's slack on that layout read +23.2 ps and +3.77 ps (slice-r3-7g). SLVT flops gave no
more.

Top with the header pairs
-------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - standard cells
     - setup / hold after routing
   * - top-r3-8
     - release 3.0 flow with slice-r3-7d views
     -
     - +32.1 / +9.9 ps
   * - top-r3-8b
     - slice with ``copy_ready`` among its quiet inputs
     -
     - +19.0 / +7.9 ps
   * - top-r3-8c
     - top-r3-8 with the hold buffer balance after routing (45 ps of setup, 10 ps of hold)
     - 32.07 mW (sign-off, without the slices)
     - +45.3 / +9.9 ps

The slice's input buffer on ``copy_ready`` became a faster SLVT cell with the pairs, so the slice
view asks 10 ps more hold at ``copy_ready`` and the top's quiet-input step put a second hold buffer
in front of each slice, which cost 15 ps of setup there (top-r3-8). Padding ``copy_ready`` inside
the slice moved its setup arc as well (top-r3-8b). The balance after routing made the top's hold
buffers on those paths faster (top-r3-8c). The top's global routing ended with 24 gcell edges over
the adjusted capacity after repair (top-r3-7: 18).

Top with the release 3.0 spares
-------------------------------

Release run rel30-4 signed off both levels, but the own floorplan check failed at the top's
placement: the spare cells took 3.14% of the placed standard-cell area against the 3% cap. The
narrower slice left the bay 6.912 um wider, and that width goes to the compare column east of the
key RAMs (HOLLOW-MGB specification, Floorplan). The column's line of groups grew from 7 to 9, and
the greedy cover of what the lines leave in the bay from 6 to 9, so the top had 61 groups against
rel30-1's 57. A line of groups along a region narrower than the reach was spaced by twice the
reach less the region's width, as if the groups were points. Reach is measured to a group's
outline, so a line covers the group's width and height more than that. Counted with the outline,
the spine band takes 11 groups (12 before), the register interface 5 (6), the compare column 8
(9) and the top 57 in all. The slice's lattice has no lines, and its spare stage wrote the same
database as before.

The new placement moved the top's timing (top-r3-9). Sign-off read +30.5 ps of setup, on
``in_valid`` into the ingress skid buffer's clock gate, and +1.4 ps of hold at FF, on
``in_meta[46]`` into ``u_ingress.skid_meta[10]``, under release 2.1's +38.9 and +4.9 ps, and the
own flat timing read +13.8 and +0.8 ps.

* Setup. The tree puts each clock gate at the root of its branch, 184 ps (rel30-4) to 199 ps
  (top-r3-9) ahead of the registers' mean arrival, against which the ports' budgets count. With
  ideal clocks at placement the enable path from ``in_valid`` looked easy, and placement took its
  AND and OA gates to the compare column at x = 65 um, 60 um from the pin and the gate (rel30-4
  had them at x = 3 um). The gates' clock pins now take a latency of -180 ps during global
  placement, so that timing-driven placement sees those paths as they will be.
* Hold. From global to detailed routing the ingress inputs lost up to 14 ps of hold on the flow's
  parasitics (the worst end went from 14.7 to 5.3 ps), and sign-off read 1.4 ps on the same path.
  Their ends now get a BUFx2 beside the pin at global routing until they keep 24 ps, unless the
  buffer takes setup under the 35 ps repair margin. That put 801 buffers on nets that toggle in
  the virus (top-r3-9b).
* With both, the worst setup was ``copy_ready`` into the slices, +37.4 ps behind two quiet-input
  buffers, with 38.5 ps of hold at FF. The quiet margin of ``copy_ready`` is now 25 ps, and the scan
  inputs keep 40 ps (top-r3-9c).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - spare area at placement
     - sign-off setup / hold
     - flat setup / hold
     - standard cells (sign-off)
     - global-route overflow
   * - top-r3-9
     - spare lines spaced with the group's outline, 57 groups
     - 2.89%
     - +30.5 / +1.4 ps
     - +13.8 / +0.8 ps
     -
     - 17 edges
   * - top-r3-9b
     - clock gates led by 180 ps at placement, ingress inputs kept to 24 ps of hold at global routing
     - 2.90%
     - +37.4 / +11.0 ps
     - +27.4 / +7.5 ps
     - 33.528 mW
     - 20 edges
   * - top-r3-9c
     - ``copy_ready`` at a quiet margin of 25 ps
     - 2.90%
     - +49.1 / +10.2 ps
     - +37.8 / +7.5 ps
     - 33.529 mW
     - 20 edges
   * - top-r3-9d
     - top-r3-9c with slice-r3-8's views (below)
     - 2.91%
     - +52.0 / +6.7 ps
     - +44.6 / -10.5 ps
     - 37.555 mW
     - 13 edges

Sign-off figures here come from ``signoff run ... --only slack,power`` (``--only timing`` for
top-r3-9) on each trial's layout, and the flat figures from ``make check-flat-timing``. Release run
rel30-5 built top-r3-9c's flow from a clean checkout.

Slice IR drop
-------------

Release run rel30-4's slice read 0.585% on VDD at the virus, within its 0.8% share but over release
2.1's 0.510%. Its worst spots are the head pair's select tree, its clock buffers and the landing
hold buffers in the rows beside the south edge, each 2.3 to 2.9 um from the nearest M5 strap, which
the slice runs at the kit's 5.4 um. Trial slice-r3-8 ran the slice's M5 straps at 2.7 um.

.. list-table::
   :header-rows: 1

   * - trial
     - IR drop, worst rail
     - standard cells
     - sign-off setup / hold
     - global-route overflow
   * - rel30-4 (slice)
     - 0.585% (VDD)
     - 16.538 mW
     - +23.2 / +3.8 ps
     - 0 edges
   * - slice-r3-8
     - 0.448% (VSS; VDD 0.348%)
     - 16.545 mW
     - +21.6 / +4.4 ps
     - 1 edge

The slice alone met release 2.1's IR drop, but its views moved the top. Its copy outputs left the
slice earlier at FF (mean of the minimum clock-to-output arcs 184.2 ps against 189.1 ps, and 226.9
against 239.2 ps on ``copy_valid``), and the trunk took one delay buffer instead of two, so the
slices' registers stood 15 ps ahead of the top's at FF. The copy ports meet hold at global routing
close to the margin, and top-r3-9d's hold repair there put 8,007 buffers on the copy ports against
none in top-r3-9c, on nets that toggle in the virus (49,393 cells against 41,795), and the top's
own cells drew 37.555 mW, over the goal of 34.320 mW. Its flat hold at FF failed at -10.5 ps, on
``in_valid`` into ``u_reg_engine.header_counted``.

Two more trials kept slice-r3-8's slice and changed the top's flow after release run rel30-5 had
started. Neither is in rel30-5's flow or in the committed scripts.

* top-r3-9e: the trunk also takes delay on the slices' side while the slices stand more than 12 ps
  ahead of the top's registers at FF (rel30-5: 11.9 ps, with no hold buffer on the copy ports). It
  took two delay buffers, but global routing still put 4,283 hold buffers on the copy ports.
* The copy ports' hold grows from global to detailed routing: in rel30-5 their worst end read
  25.7 ps on placement parasitics and 34.2 ps after routing without a buffer, and sign-off read
  58.6 ps at FF, while top-r3-9d's global-route estimate had them under the 14 ps margin. In
  top-r3-9f the copy ports leave the hold repair at global routing (a hold false path to them
  only while that repair runs) and keep the clock-tree stage's repair. Global routing then put
  198 hold buffers in all, none on the copy ports, whose worst end read 24.2 ps after routing.

.. list-table::
   :header-rows: 1

   * - trial
     - top's own cells (sign-off)
     - sign-off setup / hold
     - flat setup / hold
     - cells
     - global-route overflow
   * - rel30-5 (release, rel30-4's slice)
     - 33.529 mW
     - +49.1 / +10.2 ps
     - +37.8 / +7.5 ps
     - 41,795
     - 20 edges
   * - top-r3-9d
     - 37.555 mW
     - +52.0 / +6.7 ps
     - +44.6 / -10.5 ps
     - 49,393
     - 13 edges
   * - top-r3-9e
     - 35.282 mW
     - +53.3 / +11.8 ps
     - +41.5 / +7.6 ps
     - 45,578
     - 7 edges
   * - top-r3-9f
     - 33.185 mW
     - +52.3 / +11.7 ps
     - +42.7 / +7.6 ps
     - 41,311
     - 7 edges

With slice-r3-8's slice, top-r3-9f meets the power goal and release 2.1's setup, hold and flat
figures, and its floorplan check passes at placement and on the final layout. Its top-level IR
run counted the slices only by their Liberty power (58.558 mW for the level, against 348.272 mW
in rel30-5) beside slice-r3-8's partial sign-off of power and IR alone, so the top's IR drop with
that slice was not judged. Only ``--only slack,power`` and ``--only power,ir`` of sign-off, the flat timing
and the floorplan checks ran on it; a whole sign-off of both levels and the other own checks did not, so release 3.0 keeps
rel30-5's slice and its IR drop of 0.585%. A later release run can take the three changes: the
slice's M5 straps at 2.7 um, the trunk's 12 ps floor at FF, and the copy ports out of the hold
repair at global routing.
