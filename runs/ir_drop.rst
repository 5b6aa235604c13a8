Power-virus IR drop
===================

The static drop is judged by sign-off on the routed layouts at the typical corner (0.7 V), with the
activity of the bench run ``test=workload,seed=1`` over its traffic window and the macro power of
the specification. The limits are 0.8% at the slice and 1.6% at the top. We ran
``signoff run signoff/LEVEL.toml --only power,ir`` at each level, the slice first, since the top
counts each slice with the power of the slice's own run. The slice run also had ``lvs``, which
records the slice GDS that the top looks for.

Feeds
-----

The top is fed at the bumps, 55 of them on the 50 um grid from (25, 25) um with VDD at the first
and the nets alternating along rows and columns. ``scripts/bumps.py`` writes the ``sources`` lists
from the die size and that plan, with each pad taken as 16 um square and given as five points along
every M9 strap of its net that runs under it. It reads the top's DEF and fails when a point lies on
no strap of its net or a bump finds none.

The slice is fed where the top drops vias from its M8 straps onto the slice's M7 pins. The same
script writes those points from the top's DEF (``--instance``). The two rows of slices lie under
the M8 straps at different heights, and u_slice4's feed gave the higher drop in a scratch run of
the same analysis (0.610% against 0.598%), so it stands for all eight. Fed over its whole M7 pins,
as sign-off does without sources, the slice read only 0.542%.

First runs
----------

Both levels failed (runs ir-1 and ir-2). The slice drew 27.11 mW and read::

   fail drop/VDD: 0.82143 % (at most 0.8), 5.75 mV at clkbuf_leaf_11__06721_ (63.288, 103.95)

The top was analysed on top-9, the layout from before its scan ports moved west, which has the
same grid. It drew 248.2 mW with its eight slices and read::

   fail drop/VDD: 4.6449 % (at most 1.6), 32.5 mV at u_slice5 (249.56, 58.32)
   fail drop/VSS: 4.511 % (at most 1.6), 31.6 mV at u_slice5 (248.536, 58.32)

Worst ten spots of the slice, from ``scripts/ir_spots.py``::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD     63.288  103.950  M1       5.750    0.821  clkbuf_leaf_11__06721_              M5 x 65.724 (2.4 um)
   VDD     32.562  102.870  M1       5.401    0.772  clkbuf_leaf_3__06721_               M5 x 33.324 (0.7 um)
   VDD     56.727  107.190  M1       5.365    0.766  output1904                          M5 x 54.924 (1.7 um)
   VSS     41.580   98.280  M1       5.247    0.750  clkbuf_0__06721_                    M5 x 43.932 (2.3 um)
   VDD     46.224   72.090  M1       5.234    0.748  clkbuf_0__06723_                    M5 x 44.124 (2.0 um)
   VDD     90.079   83.952  M1       5.231    0.747  u_template.u_ram.u_macro            M5 x 89.266 (0.8 um)
   VDD     25.974  101.790  M1       5.213    0.745  clkbuf_leaf_2__06721_               M5 x 27.924 (1.9 um)
   VDD     41.580   98.010  M1       5.210    0.744  clkbuf_0__06721_                    M5 x 44.124 (2.5 um)
   VDD     20.790   94.770  M1       5.120    0.731  clkbuf_ram2408                      M5 x 22.524 (1.7 um)
   VSS     98.344   22.944  M1       5.058    0.723  u_head.u_ram.u_macro                M5 x 99.124 (0.7 um)

Worst ten spots of the top::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD    249.560   58.320  M1      32.514    4.645  u_slice5                            M9 x 251.800 (1.4 um)
   VDD    363.608   58.320  M1      32.385    4.626  u_slice6                            M8 y 51.800 (5.7 um)
   VSS    248.536   58.320  M1      31.577    4.511  u_slice5                            M9 x 248.200 (0.0 um)
   VSS    134.488   58.320  M1      31.388    4.484  u_slice4                            M8 y 48.200 (9.3 um)
   VSS    362.584   58.320  M1      31.326    4.475  u_slice6                            M8 y 48.200 (9.3 um)
   VDD    135.512   58.320  M1      31.135    4.448  u_slice4                            M8 y 51.800 (5.7 um)
   VDD    477.656   58.320  M1      30.136    4.305  u_slice7                            M9 x 476.800 (0.1 um)
   VSS    476.632   58.320  M1      29.954    4.279  u_slice7                            M9 x 473.200 (2.6 um)
   VDD     20.456   90.288  M1      29.861    4.266  u_key_table.u_mlid.u_macro          M5 x 21.428 (0.9 um)
   VSS    362.584  200.880  M1      28.241    4.034  u_slice2                            M8 y 198.200 (1.9 um)

Cause
-----

* The top's mesh had one M8 and one M9 pair every 25 um, so each bump reached a single 1.6 um strap
  of its net. Each bump carries about 13 mA, and M8 and M9 have 0.4 ohm a square in sign-off, so
  the spread from the bumps took most of the 32 mV. Every slice read 3.3 to 4.6%, which no local
  strap could mend.
* The analysis takes a slice's current at the middle of each of its M7 pins, so a slice reads as one
  spot at its centre. With the first mesh the nearest M8 crossing lay up to 10 um from that point,
  and each pin carries about 3 mA along it.
* The MLID RAM (29.9 mV) drew its current through the core's M6, one pair every 21.6 um.
* In the slice, the outer 20 um of the south row lay beyond the last M8 crossing and were fed along
  the M7 pins from one side. The remaining spots are the BUFx12f clock buffers, about 30 uW each,
  2 um along the rails from the nearest M5 via stack.

Fix
---

* The top's M8 and M9 now carry VDD and VSS straps of 1.6 um in turn, 3.125 um apart, so a 16 um
  pad lands on three straps of its net, and the middle of a slice's pin is at most 3.1 um from an
  M8 crossing of its net. Both layers carry power only, so no signal track is lost.
* M8 stops 2 um short of the port strips, where the grid generator joins the short M7 straps with
  narrower M8 of its own. In the first rebuild (top-10) it stopped 1 um short, and the generator
  then drew those two straps on the south side 0.4 um wide and 80 nm apart, which the deck marks
  (M8.S.6, M8.S.8). With 2 um they are 0.8 um wide and 0.56 um apart, as before the change.
* The RAM grid of the top has M6 at 5.4 um over the three RAMs, with vias up to M7.
* The slice grid is unchanged. Fed every 6.25 um by the new mesh, its worst spot dropped from 5.75
  to 4.02 mV without a change of its own.

Scratch runs of the same analysis on the routed database, with the grid rebuilt in place, chose
these steps. The mesh alone gave 1.80% at the top, with the MLID RAM at 12.6 mV. The top-10 grid
with 8 um pads in place of 16 um gave 1.62% in such a run.

The top was rebuilt from its grid stage on, first as top-10 and then as top-11. The slice was not
rebuilt.

After
-----

The figures are those of top-11 (runs ir-5 and ir-6). Top-10 read 0.567% and 0.526% at the slice
and 1.199% and 1.227% at the top (runs ir-3 and ir-4).

.. list-table::
   :header-rows: 1

   * - level
     - net
     - before (mV)
     - before (%)
     - after (mV)
     - after (%)
     - limit (%)
   * - slice
     - VDD
     - 5.75
     - 0.821
     - 4.02
     - 0.574
     - 0.8
   * - slice
     - VSS
     - 5.25
     - 0.750
     - 3.66
     - 0.522
     - 0.8
   * - top
     - VDD
     - 32.51
     - 4.645
     - 8.89
     - 1.271
     - 1.6
   * - top
     - VSS
     - 31.58
     - 4.511
     - 8.23
     - 1.176
     - 1.6

Power was 27.11 mW for the slice (19.64 mW of it in the RAMs) and 249.1 mW for the top. The two
levels add to 1.85% at virus power, against 2.4%.

Worst ten spots of the slice::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD     46.224   72.090  M1       4.017    0.574  clkbuf_0__06723_                    M5 x 44.124 (2.0 um)
   VSS     41.580   98.280  M1       3.656    0.522  clkbuf_0__06721_                    M5 x 43.932 (2.3 um)
   VSS     52.056   79.380  M1       3.441    0.492  clkbuf_leaf_8__06723_               M5 x 54.732 (2.6 um)
   VSS     46.224   71.820  M1       3.386    0.484  clkbuf_0__06723_                    M5 x 43.932 (2.2 um)
   VSS     98.344   22.944  M1       3.238    0.463  u_head.u_ram.u_macro                M5 x 99.124 (0.7 um)
   VDD     52.056   79.110  M1       3.211    0.459  clkbuf_leaf_8__06723_               M5 x 49.524 (2.5 um)
   VDD     29.376   71.550  M1       3.052    0.436  clkbuf_leaf_0__06723_               M5 x 27.924 (1.4 um)
   VDD     20.790   94.770  M1       3.050    0.436  clkbuf_ram2408                      M5 x 22.524 (1.7 um)
   VSS     20.115   94.500  M1       3.027    0.432  u_out.copy_header[78]$_DFF_P_       M5 x 22.332 (2.2 um)
   VSS     47.736   46.440  M1       3.025    0.432  clkbuf_leaf_4__06708_               M5 x 49.332 (1.5 um)

Worst ten spots of the top. All are slices, and the top's own worst is the MLID RAM at 7.26 mV
(1.04%)::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD    249.560  200.880  M1       8.895    1.271  u_slice1                            M9 x 251.563 (1.2 um)
   VDD    363.608  200.880  M1       8.870    1.267  u_slice2                            M9 x 364.063 (0.0 um)
   VDD    477.656  200.880  M1       8.688    1.241  u_slice3                            M9 x 476.563 (0.3 um)
   VDD    135.512  200.880  M1       8.502    1.215  u_slice0                            M8 y 202.915 (1.2 um)
   VSS    248.536   58.320  M1       8.231    1.176  u_slice5                            M9 x 248.438 (0.0 um)
   VSS    134.488   58.320  M1       8.031    1.147  u_slice4                            M9 x 135.938 (0.6 um)
   VSS    362.584   58.320  M1       8.026    1.147  u_slice6                            M9 x 360.938 (0.8 um)
   VSS    476.632   58.320  M1       7.774    1.111  u_slice7                            M8 y 56.040 (1.5 um)
   VSS    248.536  200.880  M1       7.537    1.077  u_slice1                            M9 x 248.438 (0.0 um)
   VSS    362.584  200.880  M1       7.499    1.071  u_slice2                            M8 y 199.790 (0.3 um)

The rebuilt top met timing in the flow at 55.9 ps of setup at SS and 6.1 ps of hold at FF (52.7
and 3.3 ps before the change), and routed with no violation. Sign-off's ``slack`` and
``electrical`` passed on it in both modes, with 54.4 ps of setup and 1.4 ps of hold. Top-10 had
11.1 ps of hold there, so the margin moves by several ps with each placement. Global routing ended
with 21 overflowing tracks against 18.

The grid generator reports rail rows beside each of the three RAMs with no via up over stretches
of up to 38 um on VSS. These rows were the same before the change, and the worst cell on them
reads 2.4 mV.

SRAM power
----------

The slice's power run (ir-5) puts 19.64 mW in its three RAMs, while the specification's figures for them add to 9 mW (2.5 + 4 + 2.5 mW at one read a cycle). Sign-off takes each macro's power from the kit's Liberty with the run's activity, and then adds the ``macro_mw`` figure of the ``[power]`` table to each instance of that macro (sign-off help, layout, power). Our limits carry the specification's figures there. The run's instance table holds the Liberty part alone, in watts::

   instance                  cell              internal_w  switching_w  leakage_w  total_w
   u_head.u_ram.u_macro      fakeram_256x64    0.0032318   0.0000127    0.0001289  0.0033733
   u_walk.u_ram.u_macro      fakeram_256x128   0.0032449   0.0002349    0.0001289  0.0036088
   u_template.u_ram.u_macro  fakeram7_64x256   0.0032294   0.0002974    0.0001289  0.0036556

The three add to 10.638 mW, and 10.638 + 9.0 = 19.638 mW is the run's ``macro_power_mw``. The whole slice reads 27.113 mW, 9.0 mW above the sum of its instance table.

The Liberty of all four fakeram sizes gives the clock pin 1.345 pJ for a rise and 1.345 pJ for a fall, with no condition on ``ce_in`` or ``we_in``. The energy unit is that of its 1 pF load unit at 1 V.

The RAM clocks toggle in every cycle of the traffic window (2.401e9 transitions a second at 1.2 GHz). The clock pin alone then takes 1.345 pJ x 2.401e9 /s = 3.229 mW in each RAM, whether it is read or not. ``ce_in`` adds 0.013 pJ a transition, the ``rd_out`` nets' switching is charged to the RAM, and each RAM leaks 128.9 uW. The address and data pins also carry 0.013 pJ tables, which the analysis leaves out (at most 0.09 mW, in the template RAM).

.. list-table::
   :header-rows: 1

   * - RAM
     - clock pin (mW)
     - ``ce_in`` (mW)
     - ``rd_out`` switching (mW)
     - leakage (mW)
     - Liberty (mW)
     - specification (mW)
     - total (mW)
   * - chain head 256x64
     - 3.229
     - 0.002
     - 0.013
     - 0.129
     - 3.373
     - 2.5
     - 5.873
   * - chain node 256x128
     - 3.229
     - 0.016
     - 0.235
     - 0.129
     - 3.609
     - 4.0
     - 7.609
   * - template 64x256
     - 3.229
     - 0.000
     - 0.297
     - 0.129
     - 3.656
     - 2.5
     - 6.156
   * - slice
     - 9.688
     - 0.018
     - 0.545
     - 0.387
     - 10.638
     - 9.0
     - 19.638

This reproduces the run's 19.64 mW to the last digit. The ``ce_in`` figures follow from its toggle rates in the activity (1.84e8 a second in the head RAM, 1.20e9 in the node RAM, almost none in the template RAM).

Each RAM is therefore counted more than once a cycle. The Liberty charges a whole access at both clock edges, so two accesses a cycle, and in cycles with ``ce_in`` low too (the head RAM is enabled 84% of the window, the node RAM 50%, the template RAM nearly always). Sign-off then adds the specification's figure, which already stands for one read in every cycle. The top does the same with its own RAMs (ir-6: 10.12 mW from the Liberty and 14.5 mW from the specification, 24.62 mW), and it counts each slice at the slice run's 27.11 mW.

.. list-table::
   :header-rows: 1

   * - level
     - RAM power, specification
     - RAM power, sign-off
     - excess
     - level's power, sign-off
     - run
   * - slice
     - 9.0 mW
     - 19.64 mW
     - 10.64 mW
     - 27.11 mW
     - ir-5
   * - top with eight slices
     - 86.5 mW
     - 181.7 mW
     - 95.2 mW
     - 249.1 mW
     - ir-6

The result is conservative against the specification's assumption: about 39% of the slice's power and 38% of the block's is the second count. The IR figures above include it, so the drops at the specification's power would be lower. We keep the figures as they stand, since the macro figures sit in the locked limits and sign-off adds them to the Liberty by design. The margin holds only against the specification's estimate. The macros have no power model of their own, and the fakeram Liberty is no measurement of a real macro either.

Power virus with a key hit in every cycle
-----------------------------------------

The figures above come from the bench run ``workload`` as it stood then (now
``workload_shared``), in which each header held every slice for 10 to 16 copies. The key table
therefore hit once in about 13 cycles and the header bus toggled at that rate, while the
requirements' virus has the key table hit in every cycle. No run can also give every slice long
chains on every header, since a header then holds a slice for more than one cycle. The bench now
has two runs that hit the key table in every cycle with one copy per cycle on every port
(specification, Power virus): ``workload``, whose groups each have an eight-member chain on one
port and follow each other over the ports, and ``workload_single``, with one member of each group
on every port.

We ran sign-off's ``power`` and ``ir`` on slice-9 and top-12 with each workload, in scratch
configurations that differ from the committed ones only in ``power.workload`` and, at the top,
in the slice's power (runs ir-7 to ir-10). The slice's figure was that of the matching slice run.

.. list-table::
   :header-rows: 1

   * - run
     - workload
     - slice power (mW)
     - top power with eight slices (mW)
     - slice drop
     - top drop, VDD
   * - slice-9 sign-off, top-11 ir-6
     - ``workload_shared``
     - 27.06
     - 249.1
     - 0.574%
     - 1.271%
   * - ir-7, ir-8
     - ``workload``
     - 32.54
     - 317.5
     - 0.601%
     - 4.888%
   * - ir-9, ir-10
     - ``workload_single``
     - 37.74
     - 364.5
     - 0.669%
     - 4.906%

``workload_single`` draws the most at both levels, since every slice stores and walks every
header, so sign-off now analyses IR with it. The top failed by three times its share. Its worst
ten spots (ir-10)::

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

and the slice's (ir-9), within its share::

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

Cause
~~~~~

* The drop at the top forms one broad hump over the west end of the spine band (x 80 to 160 um,
  y 100 to 150 um), where the header pipeline's flops and the bus repeaters toggle in every cycle
  with the virus. Every cell there read 26 to 34 mV, so the loss lay in the grid above the cells,
  not at a cell. The top's M6 ran at 21.6 um, so each M5 strap (0.12 um) fed the rows up to
  10.8 um either side of an M6 crossing, and each M5 to M6 crossing fed 117 um2 of cells.
* The slices read 11 to 12 mV at their centres, the points where the analysis takes each slice's
  current, one point at the middle of each M7 pin. Each of the 13 VDD pins then carries about
  4 mA through the M7 and the V7 cuts of the two nearest M8 crossings.
* At the slice the worst spots are the clock tree's root and leaf buffers, as before, within the
  slice's share.

Scratch analyses
~~~~~~~~~~~~~~~~

We rebuilt the top's grid in place on the routed database of top-12 and ran sign-off's own IR
script on it with the instance power of ir-10, VDD only. Routing was not redone, so these runs
judge the grid alone.

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop (mV)
   * - as built (M6 at 21.6 um, M8 and M9 1.6 um)
     - 34.3
   * - M6 at 10.8 um
     - 13.0
   * - M6 at 5.4 um
     - 12.4
   * - M6 at 10.8 um, M8 and M9 2.0 um
     - 12.6
   * - M6 at 10.8 um, M5 0.216 um, M8 and M9 2.0 um
     - 11.5
   * - M6 at 5.4 um, M8 and M9 2.0 um
     - 11.5
   * - as the last, with the slices' M7 pins 2 um wide
     - 9.98
   * - M6 at 10.8 um, M5 0.216 um, M8 and M9 2.0 um, slices' M7 pins 2 um wide
     - 10.2

With M6 at 5.4 um the band's hump fell to about 7 mV, and the slices' centres then gave the worst
spots. The kit allows no M7 wider than 0.544 um, so the wide pins of the scratch run stand for
more pins of the kit's width: the slice routes no signal on M7, and its straps can stand as
close as the spacing rule allows.

Fix
~~~

* Top: M6 over the top's own cells at 5.4 um, the pitch it already had over the RAMs.
* Top: M9 straps 2.0 um wide, the kit's widest. The first rebuild also made M8 2.0 um wide; the
  grid generator then drew its narrower pair along each port strip 1.0 um wide and 0.52 um
  apart, which the router marked twice as a spacing violation, so M8 stays at 1.6 um.
* Slice: M7 pins every 2.16 um a pair instead of every 8.64 um, four times as many pins.
* A further top with M6 at 10.8 um and M5 0.216 um wide, which costs M5 rather than M6 tracks,
  left 54 global-route edges over capacity against 22, and its GDS merge stopped on a via that
  the top and the slice define differently under one name, so it was not kept.

The bumps and the activity are unchanged. The slice was rebuilt as slice-10 and the top as
top-13.

Worst-spot script
-----------------

``scripts/ir_spots.py`` reads ``ir/NET.voltage.csv`` of a sign-off output folder for each supply
net and prints the ten worst spots, where a spot hides the points within 5 um of it. We gave it a
copy of the slice's VDD file cut after its fifth column. It stopped with an exit code of 1::

   FAIL: build/ir/bad/ir/VDD.voltage.csv has no column Voltage

A missing file stops it the same way.

Not checked
-----------

* The pad size (16 um) is ours, since the package plan gives none. With 8 um pads the top-10 grid
  read 1.62% in a scratch run, over its limit.
* The macro power is the specification's estimate on top of Liberty (see SRAM power), and glitch
  power is left out, so all figures are estimates.
* On top-11, sign-off's ``grid``, ``routing``, ``lvs`` and ``drc`` passed. The deck ran on 281 of
  the die's 1,404 windows, as sign-off samples them. It still marks the narrow M8 pairs that the
  generator draws along both port strips (M8.S.6, M8.S.8), as on the grid before the change.
  Sign-off counts those rules among the ones that stock blocks break.
* Antennas were not run, since the kit has no antenna rules.
* Hold at the top is 1.4 ps in sign-off. It was 11.1 ps on top-10, so the next placement can move
  it either way.
* The slice's clock buffers were not spread. At 4.02 mV they are within the limit.

Release 2.0
-----------

Release 2.0 rebuilds both levels with the spares, and the target for the top is 1.45% on each
rail at virus power, 0.15 points under its share, with the slice within 0.8%. Release 1.1 left the
top at 1.53% on VDD (rel11-1), at the ingress pipeline's clock buffers in the column between the
west edge and the key RAMs.

Cause
~~~~~

The column is 12 um wide beside the MLID RAM and lies under the bump column at x = 25 um, whose
VDD bumps stand at y = 25, 125 and 225 um. A point of the column is 13 to 56 um from VDD, and the
drop forms a broad hump over y = 50 to 110 um (7 to 8 mV on small cells in release 1.1). On top
of it the cells next to the MLID RAM read 1.5 to 3 mV more. The RAM's halo cuts the M5 pair at
x = 11.5 um along the RAM, so the cells east of the pair at 6.1 um, the RAM's clock buffer, its
hold buffers and several leaf buffers among them, were fed by the rails alone, over up to 5 um.
M6 stopped at 6.4 um there, and the column had one VDD M7 strap and one VDD M9 strap.

Fix
~~~

* Local straps and vias in the column (grid script, INGRESS COLUMN): two more M5 pairs, so M5
  runs at 2.7 um across the column, a second M7 pair at its middle, which feeds M6 from the mesh
  there, and a 1 um VDD M9 strap west of the first mesh pair. The grid generator drops that strap
  at any width above 1 um. Every cell beside the MLID RAM now has an M5 strap within 2.7 um.
* Clock buffers (trunk script, INGRESS COLUMN): every clock tree buffer of the column farther than
  25 um in y from the nearer VDD bump moves to half that distance, so all stand within 25 um of it
  (38 buffers on top-r2-8). The RAMs' own clock buffers stay by their pins.
* Rows under the RAMs (floorplan, top-r2-8): the rail on the halo's edge of the row under each
  RAM had no via up along the RAM, as the grid generator warned. A repeater at its far end beside
  the MLID RAM read 11.5 mV on VSS (1.64%) on top-r2-7. Those rows are cut along the RAM and its
  halo, and the warnings are gone.

The bumps and the activity stay as they were.

Results
~~~~~~~

``signoff run signoff/LEVEL.toml --only power,ir``, the slice first. The top's figures count each
slice at the slice run's own power, which the top finds only from a slice run that also ran
``lvs`` (run build/signoff/mgb_slice, ``--only power,ir,lvs``).

.. list-table::
   :header-rows: 1

   * - level, layout
     - power (mW)
     - VDD
     - VSS
     - share
   * - slice, slice-r2-0 (release 2.0 RTL, no spares)
     - 38.39
     - 3.89 mV, 0.555%
     - 3.86 mV, 0.551%
     - 0.8%
   * - slice, slice-r2-3 (spares)
     - 38.24
     - 3.64 mV, 0.520%
     - 4.12 mV, 0.589%
     - 0.8%
   * - top, release 1.1 (rel11-1, with the slices)
     - 365.5
     - 10.7 mV, 1.53%
     - 10.0 mV, 1.43%
     - 1.45%
   * - top, top-r2-0 (release 2.0 RTL, no spares, the slices at no power)
     - 64.18
     - 10.23 mV, 1.462%
     - 8.98 mV, 1.283%
     - 1.45%
   * - top, top-r2-7 (spares and the column fix, the slices at no power)
     - 65.55
     - 7.54 mV, 1.077%
     - 11.50 mV, 1.643%
     - 1.45%
   * - top, top-r2-8 (top-r2-7 with the rows under the RAMs cut, with the slices)
     - 370.91
     - 7.81 mV, 1.116%
     - 7.14 mV, 1.020%
     - 1.45%

Both rails of the top are within 1.45%, and the levels add to 1.64% on VDD and 1.61% on VSS at
virus power (2.05% and 2.01% at 1.25 times), against 3%. The two top runs with the slices at no
power are not sign-off figures: the slice runs that they found had not run ``lvs``, so the top
took the slices' Liberty power, which is nothing. They compare the top's own drop before and after
the column fix, with the same bumps and activity.

Worst ten spots
~~~~~~~~~~~~~~~

Slice before, slice-r2-0 (build/signoff/ir_slice_base)::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD     48.060    4.050  M1       3.886    0.555  clkbuf_leaf_9__06755_               M5 x 49.524 (1.4 um)
   VSS     20.412    6.480  M1       3.860    0.551  FILLER_22_369                       M5 x 22.332 (1.9 um)
   VSS     36.126    5.400  M1       3.821    0.546  clkbuf_leaf_5__06751_               M5 x 38.532 (2.3 um)
   VSS     55.890    4.320  M1       3.810    0.544  clkbuf_leaf_11__06755_              M5 x 54.732 (1.1 um)
   VDD     20.358    6.210  M1       3.789    0.541  clkbuf_leaf_0__06751_               M5 x 22.524 (2.1 um)
   VDD     56.727    4.590  M1       3.706    0.529  hold3586                            M5 x 54.924 (1.7 um)
   VDD     36.153    5.670  M1       3.698    0.528  _24960_                             M5 x 38.724 (2.5 um)
   VSS     44.982    3.240  M1       3.535    0.505  clkbuf_leaf_8__06755_               M5 x 43.932 (1.0 um)
   VDD     30.132  102.870  M1       3.518    0.503  clkbuf_2_0__f__06756_               M5 x 27.924 (2.1 um)
   VDD     14.580    4.590  M1       3.381    0.483  clkbuf_leaf_0__06755_               M5 x 17.124 (2.5 um)

Slice after, slice-r2-3 (build/signoff/mgb_slice)::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VSS      7.074    8.640  M1       4.122    0.589  FILLER_29_112                       M5 x 6.132 (1.0 um)
   VSS      1.134    8.640  M1       4.122    0.589  FILLER_29_2                         M5 x 0.732 (0.6 um)
   VSS     13.014    8.640  M1       4.122    0.589  FILLER_29_222                       M5 x 11.532 (1.5 um)
   VSS     18.036    8.640  M1       4.012    0.573  FILLER_29_324                       M5 x 16.932 (1.2 um)
   VDD     19.926   96.930  M1       3.640    0.520  clkbuf_leaf_1__06756_               M5 x 22.524 (2.5 um)
   VSS     34.614    7.020  M1       3.415    0.488  clkbuf_leaf_3__06751_               M5 x 33.132 (1.4 um)
   VSS     45.198    2.700  M1       3.408    0.487  clkbuf_leaf_5__06755_               M5 x 43.932 (1.2 um)
   VSS     51.948   45.360  M1       3.390    0.484  FILLER_166_952                      M5 x 49.332 (2.6 um)
   VSS     56.457    3.780  M1       3.383    0.483  hold4660                            M5 x 54.732 (1.7 um)
   VSS     51.948   78.840  M1       3.342    0.477  clkbuf_leaf_10__06758_              M5 x 49.332 (2.6 um)

Top before, top-r2-0 with the slices at no power (build/signoff/ir_top_base)::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD      8.802   96.930  M1      10.233    1.462  clkbuf_leaf_5__05078_               M5 x 6.324 (2.4 um)
   VDD     10.314  103.950  M1       9.123    1.303  FILLER_382_176                      M5 x 12.788 (2.4 um)
   VDD     10.125   85.590  M1       9.009    1.287  u_key_table.key_header[6]$_DFF_P_   M5 x 12.788 (2.6 um)
   VSS     10.422  110.700  M1       8.983    1.283  clkbuf_ram15127                     M5 x 11.532 (1.9 um)
   VDD      3.780   96.930  M1       8.660    1.237  FILLER_357_61                       M5 x 6.324 (2.5 um)
   VDD     10.314  110.430  M1       8.650    1.236  FILLER_406_178                      M5 x 12.788 (2.4 um)
   VSS     45.549  147.960  M1       8.509    1.216  rebuffer7279                        M5 x 46.596 (1.5 um)
   VDD      5.049   85.590  M1       8.486    1.212  FILLER_315_85                       M5 x 6.324 (1.2 um)
   VDD     10.530   79.110  M1       8.327    1.190  FILLER_290_182                      M5 x 12.788 (2.2 um)
   VSS     10.422  104.220  M1       8.234    1.176  clkbuf_leaf_7__05079_               M5 x 12.596 (2.1 um)

Top after, top-r2-8 with the slices (build/signoff/ir_top)::

   net       x_um     y_um  layer  drop_mv drop_pct  instance                            nearest strap
   VDD     85.914  114.210  M1       7.811    1.116  FILLER_420_1578                     M5 x 87.324 (1.4 um)
   VDD     20.456   90.288  M1       7.676    1.097  u_key_table.u_mlid.u_macro          M5 x 21.428 (0.9 um)
   VDD     79.812  116.370  M1       7.597    1.085  clkbuf_leaf_13__05079_              M5 x 81.924 (2.1 um)
   VDD     84.888  146.610  M1       7.525    1.075  load_slew14116                      M5 x 81.924 (2.9 um)
   VDD     78.516  122.310  M1       7.497    1.071  clkbuf_7_2__f_core_clk              M5 x 76.524 (1.9 um)
   VDD    107.082  119.070  M1       7.152    1.022  clkbuf_leaf_5__05088_               M5 x 108.924 (1.8 um)
   VSS     10.422  111.240  M1       7.139    1.020  clkbuf_leaf_5__05079_               M5 x 11.532 (1.5 um)
   VDD    101.196  119.070  M1       7.138    1.020  rebuffer2947                        M5 x 103.524 (2.3 um)
   VDD    198.774  239.490  M1       6.986    0.998  clkbuf_1_0_0_core_clk               M5 x 195.324 (3.4 um)
   VSS    333.126  119.340  M1       6.969    0.996  rebuffer3082                        M5 x 335.532 (2.3 um)

The column's spots of top-r2-0 (x = 3.8 to 10.5 um, y = 79 to 111 um) are gone: the column now
reads at most 7.1 mV on VSS at the MLID RAM's clock feed (x = 10.4 um, y = 111.2 um). The worst
VDD spots of top-r2-8 lie at the bay's east end beside the band (x = 79 to 86 um), where the
compare logic and the band's first repeaters stand. The slice's worst VSS spots are the fillers of
the row under the node RAM's halo (y = 8.64 um), 0.21 points under its share.

Timing
~~~~~~

``signoff run signoff/hollow_mgb.toml --only slack,clocks,electrical`` on top-r2-8 passed all
three checks, with setup at +60.6 ps (SS, ``func``) against +23.6 in release 1.1 and +49.9 in
release 1.0, and hold at +2.3 ps (FF) against +9.9. The worst hold paths run from ``in_meta`` and
``in_header`` into the ingress skid registers, whose clock buffers stand in the column:

.. code-block:: text

   0.0023 in_meta[0] -> u_ingress.skid_meta[0]$_DFF_P_
   0.0038 in_meta[53] -> u_ingress.skid_meta[17]$_DFF_P_
   0.0048 in_header[30] -> u_ingress.skid_header[30]$_DFF_P_

These paths were already the tightest for hold before the change (flow hold +5.7 ps on
``skid_header[45]``, top-r2-0). The buffers that moved towards the bumps clock the skid registers
later, which costs their input paths hold. The skid registers load only while the lookup is
stalled, so their clock gate is shut through the power virus, and those buffers drew no power in
release 1.1's analysis. Keeping them in place is the next step, and it was not run.

The slice (slice-r2-3, with the spares and the soft blockage of the run record Top global-route
overflow) passed ``slack`` with setup at +5.3 ps (SS) against +17.0 in release 1.1, on the
``bcast_header`` input paths, and hold at +7.2 ps (FF) against +3.9. Its ``electrical`` check
failed on 34 pins at SS whose slew is 342 ps against the 320 ps limit:

.. code-block:: text

   fail slew/func/SS: 34 pins over; worst rebuffer2279/A 0.3421 ns (at most 0.32), rebuffer93/A 0.342 ns (at most 0.32)

The flow's own check after routing found no violator on its estimate, so no net of the slice got
repeaters at global route. These misses were not worked on.

Not run
~~~~~~~

* The top before the fix with the slices at their own power: the rerun needs a slice run with
  ``lvs`` on the release 2.0 slice without spares and a top run after it, which did not fit.
  Release 1.1's 1.53% (rel11-1) is the figure with the slices.
* Dynamic drop and current density, as in the earlier releases.
