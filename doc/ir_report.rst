HOLLOW-MGB power-virus IR report
================================

This report gives the static IR drop of both levels of HOLLOW-MGB at power-virus activity, on the
final layouts slice-10 and top-13, as sign-off analysed it in the release run rel-1 (commit
f4901d2). The run record Power-virus IR drop holds every earlier run.

Release 2.0's layouts are a new build of both levels, and section Release 2.0 gives their figures
and worst spots from release run rel20-1 against release 1.1's. The sections before it are those of
releases 1.0 and 1.1.

Analysis
--------

Sign-off analyses each level at the typical corner (TT, 0.7 V, 25 C) over the traffic window of
the bench run ``workload_single``, on the final netlist with the extracted parasitics (HOLLOW-MGB
specification, Power virus). Its power check gives each instance's power from the Liberty views
and that activity, and adds the specification's power estimate to each SRAM (``macro_mw``). Its
IR check solves the static drop on VDD and on VSS with the kit's resistances.

* The top is fed at its 55 bumps (28 VDD, 27 VSS) on the 50 um grid from (25, 25) um, each
  taken as a 16 um pad landing on every M9 strap of its net under it (points from
  ``scripts/bumps.py``, from the routed DEF).
* The slice is fed where the top's M8 straps drop their vias on the slice's M7 pins in the
  placement of ``u_slice4``, whose row gave the higher drop of the two (run record Power-virus
  IR drop, Feeds).
* **How each slice's current enters the top.** In the top's analysis a slice is a macro: its
  power is the slice's own sign-off power (37.75 mW), drawn at the middle of each of its M7
  supply pins, 50 per net. The top's figure thus holds the drop from the bumps to the slice's
  pins, and the slice's own figure the drop from its pins to its cells. The two add.

Limits: 3% per rail at 1.25 times virus power, that is 2.4% at virus power, shared as 1.6% for
the top and 0.8% for the slice (specification, Power).

Power virus
-----------

``workload_single`` sends 18,000 random headers, one in every cycle, so the key table hits in
every cycle, and each slice emits one copy per cycle from chains of one member, each copy with
another template than the copy before it. The requirements also ask for long chains; the run
``workload``, which has them, meets every clause of the virus but draws less (32.5 mW against
37.7 mW a slice on slice-9), so sign-off analyses ``workload_single`` (specification, Power
virus).

``make activity`` writes the virus activity of each level from its final netlist (SAIF, over
the same window as sign-off) and measured:

.. list-table::
   :header-rows: 1

   * - level
     - window
     - header toggle rate
     - copy rate
   * - slice (``u_slice0``)
     - 18,053 cycles
     - 0.498 per bit per cycle (``bcast_header``, 512 bits)
     - 0.997 per cycle
   * - top
     - 18,053 cycles
     - 0.498 per bit per cycle (``in_header``, 512 bits)
     - 0.997 per cycle on each of the eight ports

The window holds the 18,000 headers and 144,000 copies of the run, so the key table hits in
18,000 of its 18,053 cycles; the rest are the pipeline's fill and drain.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - power
     - rail
     - drop at virus power
     - at 1.25 times
     - share at virus power
   * - slice
     - 37.75 mW
     - VDD
     - 4.04 mV, 0.577%
     - 0.721%
     - 0.8%
   * - slice
     - 37.75 mW
     - VSS
     - 3.88 mV, 0.554%
     - 0.693%
     - 0.8%
   * - top with eight slices
     - 364.0 mW
     - VDD
     - 10.72 mV, 1.532%
     - 1.915%
     - 1.6%
   * - top with eight slices
     - 364.0 mW
     - VSS
     - 10.03 mV, 1.433%
     - 1.791%
     - 1.6%

The drops of the two levels add. On VDD they come to 2.109% at virus power and 2.636% at 1.25
times it, and on VSS to 1.987% and 2.484%, against 3% per rail. Both levels pass sign-off's IR
check with their shares as limits.

Worst ten spots
---------------

"Before" is the first analysis with a key hit in every cycle, on slice-9 and top-12 (runs ir-9
and ir-10, scratch configurations with ``power.workload`` set to this run). "After" is the
release run on slice-10 and top-13. ``scripts/ir_spots.py`` lists them; a spot hides the points
within 5 um of it.

Slice, before (ir-9, 37.74 mW)::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD     46.224   72.090  M1       4.686    0.669  clkbuf_0__06723_                    M5 x 44.124 (2.0 um)
   VSS     52.056   79.380  M1       4.346    0.621  clkbuf_leaf_8__06723_               M5 x 54.732 (2.6 um)
   VDD     31.644    6.210  M1       4.231    0.604  clkbuf_leaf_3__06716_               M5 x 33.324 (1.6 um)
   VDD     37.908    2.970  M1       4.166    0.595  clkbuf_leaf_3__06720_               M5 x 38.724 (0.8 um)
   VSS     40.716    7.020  M1       4.123    0.589  clkbuf_leaf_4__06716_               M5 x 38.532 (2.1 um)
   VSS     45.630   71.280  M1       4.088    0.584  clkbuf_leaf_6__06723_               M5 x 43.932 (1.6 um)
   VDD     52.056   79.110  M1       4.086    0.584  clkbuf_leaf_8__06723_               M5 x 49.524 (2.5 um)
   VSS     47.736   46.440  M1       4.075    0.582  clkbuf_leaf_4__06708_               M5 x 49.332 (1.5 um)
   VSS     31.482    6.480  M1       4.065    0.581  FILLER_22_573                       M5 x 33.132 (1.6 um)
   VDD     47.736   46.710  M1       4.039    0.577  clkbuf_leaf_4__06708_               M5 x 49.524 (1.7 um)

Slice, after (rel-1, 37.75 mW)::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD     31.644    6.210  M1       4.042    0.577  clkbuf_leaf_3__06716_               M5 x 33.324 (1.6 um)
   VDD     46.224   72.090  M1       3.927    0.561  clkbuf_0__06723_                    M5 x 44.124 (2.0 um)
   VSS     52.056   79.380  M1       3.877    0.554  clkbuf_leaf_8__06723_               M5 x 54.732 (2.6 um)
   VSS     46.224   71.820  M1       3.873    0.553  clkbuf_0__06723_                    M5 x 43.932 (2.2 um)
   VSS     31.644    6.480  M1       3.863    0.552  clkbuf_leaf_3__06716_               M5 x 33.132 (1.4 um)
   VSS     47.655   46.440  M1       3.831    0.547  _20991_                             M5 x 49.332 (1.6 um)
   VSS     61.344    2.700  M1       3.647    0.521  clkbuf_leaf_6__06720_               M5 x 60.132 (1.2 um)
   VSS     40.716    7.020  M1       3.587    0.512  clkbuf_leaf_4__06716_               M5 x 38.532 (2.1 um)
   VSS     41.580   98.280  M1       3.573    0.510  clkbuf_0__06721_                    M5 x 43.932 (2.3 um)
   VDD     47.736   46.710  M1       3.556    0.508  clkbuf_leaf_4__06708_               M5 x 49.524 (1.7 um)

Top, before (ir-10, 364.5 mW)::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD    100.980  113.670  M1      34.341    4.906  max_length13845                     M5 x 103.524 (2.5 um)
   VDD    105.840  115.290  M1      33.996    4.857  load_slew14334                      M5 x 103.524 (2.3 um)
   VDD     95.904  113.670  M1      33.122    4.732  load_slew14088                      M5 x 98.124 (2.2 um)
   VDD    110.727  114.210  M1      32.919    4.703  u_bcast.bcast_header[126]$_DFF_P_   M5 x 108.924 (1.7 um)
   VDD    115.749  114.210  M1      31.348    4.478  hold20285                           M5 x 114.324 (1.4 um)
   VDD    102.519  119.070  M1      31.035    4.434  u_key_table.key_header[184]$_DFF_P_ M5 x 103.524 (0.9 um)
   VSS    105.408  115.020  M1      30.781    4.397  rebuffer3494                        M5 x 103.332 (2.0 um)
   VSS    100.494  113.940  M1      30.620    4.374  rebuffer3236                        M5 x 97.932 (2.5 um)
   VDD    112.212  119.070  M1      30.372    4.339  FILLER_438_2069                     M5 x 114.324 (2.1 um)
   VDD    107.325  120.690  M1      30.157    4.308  _16611_                             M5 x 108.924 (1.5 um)

Top, after (rel-1, 364.0 mW)::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD     10.422  110.970  M1      10.723    1.532  clkbuf_leaf_1__05090_               M5 x 11.724 (2.0 um)
   VSS     35.694  147.960  M1      10.034    1.433  clkbuf_7_0__f_core_clk              M5 x 35.796 (1.1 um)
   VDD     10.233   93.150  M1       9.436    1.348  u_ingress.head_header[45]$_DFF_P_   M5 x 12.788 (2.5 um)
   VSS     10.422  110.700  M1       9.312    1.330  clkbuf_ram16142                     M5 x 11.532 (1.9 um)
   VSS     41.634  147.960  M1       9.231    1.319  FILLER_545_752                      M5 x 42.276 (1.2 um)
   VDD     10.611   86.130  M1       9.134    1.305  rebuffer1260                        M5 x 12.788 (2.1 um)
   VDD     10.260   78.570  M1       9.123    1.303  rebuffer1358                        M5 x 12.788 (2.5 um)
   VDD      4.968   80.730  M1       8.946    1.278  clkbuf_2_0__f__05089_               M5 x 6.324 (1.3 um)
   VDD      5.400   91.530  M1       8.935    1.276  clkbuf_leaf_5__05089_               M5 x 6.324 (0.9 um)
   VDD      5.076   74.250  M1       8.698    1.243  clkbuf_leaf_3__05089_               M5 x 6.324 (1.2 um)

Causes and clearing
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - spots
     - cause
     - how cleared
   * - top, west end of the spine band (x 80 to 160 um, y 100 to 150 um), 26 to 34 mV
     - The header pipeline's flops and the bus repeaters toggle in every cycle under the virus.
       The top's M6 ran at 21.6 um, so each 0.12 um M5 strap fed the rows up to 10.8 um either
       side of an M6 crossing. Every cell of the area read within 8 mV of the worst, so the loss
       lay in the straps above the cells.
     - Local straps: M6 over the top's own cells at 5.4 um, the pitch it already had over the
       RAMs. A scratch analysis on the same instance power gave about 7 mV there.
   * - top, the slices' centres, 11 to 12 mV
     - The analysis draws each slice's current at the middle of each M7 pin, 13 pins per net at
       8.64 um, about 4 mA a pin through the V7 cuts of its two nearest M8 crossings.
     - Local straps and vias: the slice's M7 pins stand every 2.16 um a pair, four times as many
       (the kit allows no wider M7), each with its own M8 crossings. The top's M9 straps are
       2 um wide, the kit's widest, which lowers the spread from each bump.
   * - top after clearing, the ingress column west of the key RAMs (x 4 to 11 um, y 74 to
       111 um) and the bay's clock buffers, 8.7 to 10.7 mV
     - The column is 12 um wide between the die's west edge and the key RAMs, so it holds one
       VDD M7 strap, and its cells stand 20 to 40 um from the nearest VDD bumps at (25, 75) and (25, 125)
       um. Its worst cells are the ingress pipeline's clock buffers.
     - Within the top's share (1.532% against 1.6%); not cleared further. Spreading the
       column's clock buffers is the next step if the margin is needed.
   * - slice, clock root and leaf buffers, 4.0 to 4.7 mV
     - The BUFx12f clock buffers draw about 30 uW each, 1.5 to 2.6 um along the rails from the
       nearest M5 via stack.
     - Within the slice's share before and after; the buffers were not spread.

No bump was moved and the activity was not lowered.

Estimates
---------

* The SRAMs have no power model. Each SRAM's power is the kit's Liberty power from the activity
  plus the specification's estimate of one read a cycle (``macro_mw``), so each is counted about
  twice, and the figures are conservative against that estimate (run record Power-virus IR drop,
  SRAM power).
* The SRAMs' Liberty views are typical only. IR is analysed at the typical corner, where they
  apply; the timing through them at SS and FF is an estimate, as every sign-off timing report
  notes.
* The 16 um pad is ours, since the package plan gives no pad size.
* The activity comes from a run without cell delays, so glitch power is left out.
* The slice's figure stands for all eight slices, from the feed of ``u_slice4``.

Timing after the last grid change
---------------------------------

The grid of both levels changed for this report (slice-10, top-13), and each level was placed,
clock-tree synthesised and routed again. The release run then timed both levels in both modes
(``func`` and ``shift``) at SS and FF:

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - setup at SS, ``func``
     - +17.3 ps
     - +49.9 ps
   * - setup at SS, ``shift``
     - +4,685 ps
     - +261.5 ps
   * - hold at FF, both modes
     - +3.7 ps
     - +10.3 ps
   * - flat timing across the hierarchy, setup at SS / hold at FF, both modes
     -
     - +19.4 ps / +8.6 ps
   * - ``core_clk`` skew, flat
     - 21.4 ps
     - 26.5 ps (SS), 24.1 ps (FF)

The level figures are sign-off's ``slack`` check in rel-1. The flat figures come from ``make checks``
on rel-1's layouts (flat timing and flat skew, both routed netlists with the flow's extracted parasitics),
run after the floorplan check was corrected in commit c3e777f. Every check passed.

Release 1.1
-----------

Release 1.1 changes the slice and the top by an ECO (HOLLOW-MGB specification, Release 1.1),
which leaves the power grid, the bumps and the slice's M7 pins as they are. Sign-off analysed
both ECO levels again in release run rel11-1 (commit 460fe06), with the same power virus
(``workload_single``, in which ``DISCARD`` stays 0) and the same sources.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - VDD drop
     - VSS drop
     - share at virus power
   * - slice, release 1.0 (rel-1)
     - 37.75
     - 0.577%
     - 0.554%
     - 0.8%
   * - slice, release 1.1 (rel11-1)
     - 37.94
     - 0.578% (4.04 mV)
     - 0.557%
     - 0.8%
   * - top, release 1.0 (rel-1)
     - 364.0
     - 1.532%
     - 1.433%
     - 1.6%
   * - top, release 1.1 (rel11-1)
     - 365.5
     - 1.53% (10.7 mV)
     - 1.43% (10.0 mV)
     - 1.6%

The two levels add to 2.11% on VDD at virus power, 2.64% at 1.25 times, against the 3% limit.
The slice's worst VDD spot is release 1.0's, at ``clkbuf_leaf_3__06716_`` (31.644, 6.21 um), now
4.04 mV against 4.042 mV. The worst-ten tables above were not made again for release 1.1. The
top's margin under its share stays at 0.07 points.

Release 2.0
-----------

Release 2.0 is a new layout of both levels with spare cells (HOLLOW-MGB specification, Release
2.0). The top's target is 1.45% on each rail at virus power, 0.15 points under its share, and the
slice stays within 0.8%. Sign-off analysed both levels in release run rel20-1 (commit 070be43)
with the same power virus (``workload_single``, ``DISCARD`` at 0), the same bumps and the same
way of feeding the slice. The ingress column, which held release 1.1's worst spots, has M5 at
2.7 um, a second M7 pair and a VDD M9 strap of its own, and its clock buffers stand within 25 um
in y of a VDD bump. The rows under each RAM's halo edge, whose rails had no via up, are cut (run
record Power-virus IR drop, Release 2.0).

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - VDD drop
     - VSS drop
     - share at virus power
   * - slice, release 1.1 (rel11-1)
     - 37.94
     - 0.578% (4.04 mV)
     - 0.557% (3.90 mV)
     - 0.8%
   * - slice, release 2.0 (rel20-1)
     - 38.69
     - 0.505% (3.53 mV)
     - 0.510% (3.57 mV)
     - 0.8%
   * - top, release 1.1 (rel11-1)
     - 365.5
     - 1.532% (10.72 mV)
     - 1.434% (10.04 mV)
     - 1.6%, release 2.0 target 1.45%
   * - top, release 2.0 (rel20-1)
     - 372.98
     - 1.182% (8.28 mV)
     - 1.084% (7.59 mV)
     - 1.6%, release 2.0 target 1.45%

The two levels add to 1.69% on VDD at virus power, 2.11% at 1.25 times, against the 3% limit.
The top has 0.42 points of margin under its share where release 1.1 had 0.07.

Worst ten spots
~~~~~~~~~~~~~~~

From ``scripts/ir_spots.py`` on each sign-off run's voltage files, a spot hiding others within
5 um. Release 1.1's come from its sign-off run on the ECO layouts, whose worst figures are those of
rel11-1.

Slice, release 1.1::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD     31.644    6.210  M1       4.043    0.578  clkbuf_leaf_3__06716_               M5 x 33.324 (1.6 um)
   VDD     46.224   72.090  M1       3.929    0.561  clkbuf_0__06723_                    M5 x 44.124 (2.0 um)
   VSS     47.655   46.440  M1       3.901    0.557  _20991_                             M5 x 49.332 (1.6 um)
   VSS     52.056   79.380  M1       3.877    0.554  clkbuf_leaf_8__06723_               M5 x 54.732 (2.6 um)
   VSS     46.224   71.820  M1       3.876    0.554  clkbuf_0__06723_                    M5 x 43.932 (2.2 um)
   VSS     31.644    6.480  M1       3.864    0.552  clkbuf_leaf_3__06716_               M5 x 33.132 (1.4 um)
   VSS     61.344    2.700  M1       3.648    0.521  clkbuf_leaf_6__06720_               M5 x 60.132 (1.2 um)
   VDD     47.736   46.710  M1       3.620    0.517  clkbuf_leaf_4__06708_               M5 x 49.524 (1.7 um)
   VSS     40.716    7.020  M1       3.588    0.513  clkbuf_leaf_4__06716_               M5 x 38.532 (2.1 um)
   VSS     41.580   98.280  M1       3.571    0.510  clkbuf_0__06721_                    M5 x 43.932 (2.3 um)

Slice, release 2.0 (rel20-1)::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VSS     72.684    2.700  M1       3.570    0.510  clkbuf_leaf_14__06755_              M5 x 70.932 (1.7 um)
   VDD     49.302    3.510  M1       3.533    0.505  clkbuf_0__06755_                    M5 x 49.524 (0.2 um)
   VDD     20.115   94.770  M1       3.521    0.503  u_out.copy_header[16]$_DFF_P_       M5 x 22.524 (2.3 um)
   VSS     42.174    2.700  M1       3.487    0.498  clkbuf_leaf_7__06755_               M5 x 43.932 (1.7 um)
   VDD     42.174    2.430  M1       3.476    0.497  clkbuf_leaf_7__06755_               M5 x 44.124 (1.9 um)
   VSS     49.302    3.780  M1       3.468    0.495  clkbuf_0__06755_                    M5 x 49.332 (0.0 um)
   VDD     68.850    3.510  M1       3.454    0.493  clkbuf_leaf_13__06755_              M5 x 71.124 (2.2 um)
   VSS     13.608    3.780  M1       3.366    0.481  clkbuf_leaf_0__06755_               M5 x 11.532 (2.0 um)
   VDD     34.992    3.510  M1       3.363    0.480  clkbuf_leaf_5__06755_               M5 x 33.324 (1.6 um)
   VSS     34.992    3.240  M1       3.317    0.474  clkbuf_leaf_5__06755_               M5 x 33.132 (1.8 um)

Top, release 1.1::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD     10.422  110.970  M1      10.724    1.532  clkbuf_leaf_1__05090_               M5 x 11.724 (2.0 um)
   VSS     35.694  147.960  M1      10.036    1.434  clkbuf_7_0__f_core_clk              M5 x 35.796 (1.1 um)
   VDD     10.233   93.150  M1       9.437    1.348  u_ingress.head_header[45]$_DFF_P_   M5 x 12.788 (2.5 um)
   VSS     10.422  110.700  M1       9.313    1.330  clkbuf_ram16142                     M5 x 11.532 (1.9 um)
   VSS     41.634  147.960  M1       9.233    1.319  FILLER_545_752                      M5 x 42.276 (1.2 um)
   VDD     10.611   86.130  M1       9.135    1.305  rebuffer1260                        M5 x 12.788 (2.1 um)
   VDD     10.260   78.570  M1       9.124    1.303  rebuffer1358                        M5 x 12.788 (2.5 um)
   VDD      4.968   80.730  M1       8.947    1.278  clkbuf_2_0__f__05089_               M5 x 6.324 (1.3 um)
   VDD      5.400   91.530  M1       8.936    1.277  clkbuf_leaf_5__05089_               M5 x 6.324 (0.9 um)
   VDD      5.076   74.250  M1       8.699    1.243  clkbuf_leaf_3__05089_               M5 x 6.324 (1.2 um)

Top, release 2.0 (rel20-1)::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD    198.774  213.570  M1       8.276    1.182  clkbuf_1_0_0_core_clk               M5 x 195.324 (3.4 um)
   VDD     86.184  144.450  M1       7.731    1.104  _16818_                             M5 x 87.324 (2.7 um)
   VDD     20.456   90.288  M1       7.682    1.097  u_key_table.u_mlid.u_macro          M5 x 21.428 (0.9 um)
   VSS    198.774  213.300  M1       7.587    1.084  clkbuf_1_0_0_core_clk               M5 x 195.132 (3.6 um)
   VDD     85.428  122.850  M1       7.443    1.063  clkbuf_leaf_14__05078_              M5 x 87.324 (1.8 um)
   VDD     84.726  110.970  M1       7.360    1.051  rebuffer3115                        M5 x 81.924 (2.7 um)
   VDD     79.380  123.930  M1       7.139    1.020  clkbuf_leaf_16__05078_              M5 x 81.924 (2.5 um)
   VDD     90.450  122.850  M1       7.081    1.012  FILLER_452_1660                     M5 x 92.724 (2.2 um)
   VDD     10.692   93.690  M1       6.913    0.988  rebuffer1234                        M5 x 9.024 (1.6 um)
   VDD     86.265  116.910  M1       6.909    0.987  FILLER_431_1589                     M5 x 87.324 (1.0 um)

Release 1.1's top spots lay in the ingress column (x = 5 to 11 um, y = 74 to 111 um) and at the
key A corner of the band. In release 2.0 the column reads at most 6.9 mV (``rebuffer1234``,
0.988%), and the worst spot is a trunk buffer of ``core_clk`` in the channel between slices 0 and
1 (``clkbuf_1_0_0_core_clk``, 8.28 mV), followed by the compare logic and the band's first
repeaters at the bay's east end. The slice's worst spots are the leaf buffers of the landing and
header stages along its spine edge.

Release 2.1
-----------

Release 2.1 connects 12 spare cells in the slice and 5 at the top and routes 30 and 12 nets again,
on release 2.0's base layers (HOLLOW-MGB specification, Release 2.1). The grid, the cells and
their places are release 2.0's, so only the activity of the new logic and the new wires can move
the drop. Sign-off analysed both ECO levels in release run rel21-1 (commit 79363ba) with the same
power virus, bumps and slice feed as release 2.0.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - VDD drop
     - VSS drop
     - share at virus power
   * - slice, release 2.0 (rel20-1)
     - 38.69
     - 0.505% (3.53 mV)
     - 0.510% (3.57 mV)
     - 0.8%
   * - slice, release 2.1 (rel21-1)
     - 38.69
     - 0.505% (3.53 mV)
     - 0.510% (3.57 mV)
     - 0.8%
   * - top, release 2.0 (rel20-1)
     - 372.98
     - 1.182% (8.28 mV)
     - 1.084% (7.59 mV)
     - 1.6%
   * - top, release 2.1 (rel21-1)
     - 372.99
     - 1.182% (8.28 mV)
     - 1.084% (7.59 mV)
     - 1.6%

The two levels still add to 1.69% on VDD at virus power, 2.11% at 1.25 times, against the 3%
limit. ``scripts/ir_spots.py`` on rel21-1's voltage files gives the same ten worst spots at both
levels as release 2.0's (section Release 2.0, Worst ten spots), instance for instance and to the
microvolt. None of the spare groups used lies within 5 um of a listed spot.

Release 3.0
-----------

Release 3.0 is a new layout of both levels for lower power at the power virus, on release 2.1's
grid and bumps (HOLLOW-MGB specification, Release 3.0). The slice is 105.408 um wide against
107.136 um, so the top feeds it through one column of M7 pins fewer, and ``scripts/bumps.py``
wrote its feed points again from the release 3.0 top. Sign-off analysed both levels in release
run rel30-6 (commit 63bd3ee), which laid the block out again once ``scan_en`` was timed in shift
mode, with the same power virus. Release run rel30-5 (commit acd40ff) is the layout before that
change.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - VDD drop
     - VSS drop
     - share at virus power
   * - slice, release 2.1 (rel21-1)
     - 38.69
     - 0.505% (3.53 mV)
     - 0.510% (3.57 mV)
     - 0.8%
   * - slice, release 3.0 (rel30-5)
     - 36.17
     - 0.585% (4.09 mV)
     - 0.534% (3.74 mV)
     - 0.8%
   * - slice, release 3.0 (rel30-6)
     - 36.17
     - 0.586% (4.10 mV)
     - 0.535% (3.75 mV)
     - 0.8%
   * - top, release 2.1 (rel21-1)
     - 372.99
     - 1.182% (8.28 mV)
     - 1.084% (7.59 mV)
     - 1.6%
   * - top, release 3.0 (rel30-5)
     - 348.27
     - 1.130% (7.91 mV)
     - 1.137% (7.96 mV)
     - 1.6%
   * - top, release 3.0 (rel30-6)
     - 348.11
     - 1.223% (8.56 mV)
     - 1.021% (7.15 mV)
     - 1.6%

On VDD the two levels add to 1.81% (0.586% and 1.223%) at virus power, 2.26% at 1.25 times,
against the 3% limit (release 2.1: 1.69% and 2.11%); on VSS to 1.56%. The top's drop is 0.041
points over release 2.1's and 0.093 over rel30-5's. Its worst spot is ``rebuffer3585``, a
repeater beside the key table's compare column at x = 92 um, where rel30-5's third spot was, 0.9 um
from the nearest M5 strap; the MLID RAM's corner follows, as in rel30-5. The top's layout changed
from global placement on, since the slice's views now carry ``scan_en``'s arcs, and no attempt at
the spot was made in that round (run record Scan enable in shift mode). The slice's drop is 0.076
points over release 2.1's although its power fell by 2.5 mW, and within its 0.8% share. Its worst
spot is ``rebuffer1288``, a BUFx8 in the tree of the head pair's read select, which toggles in
every cycle of the virus, in the landing rows beside the south edge. The pair's clock buffers and
the landing's hold buffers beside it make the next spots. Trial slice-r3-8 ran the slice's M5
straps at 2.7 um and read 0.448%, but its timing views put 8,007 hold buffers on the top's copy
ports. Trial top-r3-9f changed the top's flow so that it takes that slice, without a whole
sign-off, so the release keeps the kit's 5.4 um (run record Release 3.0 power, Slice IR drop).
``scripts/ir_spots.py`` on rel30-6's voltage files gives:

Top::

   VDD: worst 8.56 mV (1.223%) over 163040 instances
   VSS: worst 7.15 mV (1.021%) over 163040 instances
   
   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD     91.935  113.130  M1       8.563    1.223  rebuffer3585                        M5 x 92.724 (0.9 um)
   VDD     20.456   90.288  M1       7.666    1.095  u_key_table.u_mlid.u_macro          M5 x 21.428 (0.9 um)
   VDD     91.746  106.110  M1       7.408    1.058  FILLER_391_1686                     M5 x 87.324 (4.4 um)
   VDD     92.070  148.230  M1       7.342    1.049  FILLER_546_1696                     M5 x 92.724 (2.7 um)
   VDD     95.499  119.070  M1       7.238    1.034  load_slew14170                      M5 x 98.124 (2.6 um)
   VSS     92.718  113.400  M1       7.150    1.021  _13963_                             M5 x 92.532 (0.5 um)
   VSS     93.069  145.800  M1       7.108    1.015  load_slew14913                      M5 x 92.532 (0.7 um)
   VDD    100.764  119.070  M1       7.100    1.014  rebuffer7721                        M5 x 98.124 (2.6 um)
   VDD    105.921  119.070  M1       6.766    0.967  _16603_                             M5 x 103.524 (2.3 um)
   VDD     10.719   94.230  M1       6.635    0.948  FILLER_346_190                      M5 x 9.024 (1.6 um)

Slice::

   VDD: worst 4.10 mV (0.586%) over 48750 instances
   VSS: worst 3.75 mV (0.535%) over 48750 instances
   
   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD     62.640    7.290  M1       4.100    0.586  rebuffer1288                        M5 x 60.324 (2.3 um)
   VDD     46.656   71.550  M1       3.968    0.567  clkbuf_0__06763_                    M5 x 44.124 (2.5 um)
   VSS     85.779    4.320  M1       3.748    0.535  hold5445                            M5 x 88.756 (2.9 um)
   VSS     46.656   71.280  M1       3.665    0.524  clkbuf_0__06763_                    M5 x 49.332 (2.6 um)
   VSS     14.688    5.400  M1       3.640    0.520  clkbuf_leaf_0__06768_               M5 x 16.932 (2.2 um)
   VDD     85.779    4.050  M1       3.639    0.520  hold5445                            M5 x 88.948 (3.1 um)
   VSS     62.640    7.020  M1       3.421    0.489  rebuffer1288                        M5 x 60.132 (2.4 um)
   VDD     24.138    5.670  M1       3.418    0.488  clkbuf_leaf_1__06768_               M5 x 22.524 (1.6 um)
   VSS     19.710    5.400  M1       3.355    0.479  _22004_                             M5 x 22.332 (2.6 um)
   VDD     18.306    5.130  M1       3.350    0.479  rebuffer1292                        M5 x 17.124 (1.1 um)

Release run rel30-1, before the header pairs, read 0.516% and 0.537% in the slice and 1.103% and
0.897% at the top (commit c3bed86).

What was not run
----------------

* Dynamic (vectored) drop and electromigration were not judged; sign-off writes each segment's
  current, which was not checked against a limit, since the kit gives none.
* Drop at SS and FF supplies was not analysed.
