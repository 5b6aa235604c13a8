Slice clock tree and routing
============================

The slice's tree is built from LVT BUFx12f buffers with clock wires priced on M5. The three RAM
clock pins are taken off the clock net before the build, because the tree builder would otherwise
give them a macro tree of their own, clocked well ahead of the flops. The open question was where
to hang them afterwards.

RAM clock on a leaf
-------------------

In the first run each RAM clock pin went straight onto the output of the nearest register leaf.
A RAM clock pin is 25 fF, as much as fifty flops, and the nearest "leaf" was a mid-level buffer
that also fed the rest of its branch. Its slew went to 68 ps, every register behind it came late,
and the slice space flag lost its budget (run slice-5)::

   clkbuf_leaf_2_core_clk/Y (BUFx12f_ASAP7_75t_L)    6   53.3   68.1   42.6  159.0
   clkbuf_2_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)    3   12.0   21.5   57.4  216.4
   ...
   slice_space (out)                                                     346.5
                                      slack (VIOLATED)                    -4.7

Each RAM now gets a buffer of its own beside its pin, of the leaf's cell and fed from the net that
feeds the leaf, so the RAM is clocked at the registers' level and no leaf carries its load.

Which leaf
----------

With a buffer of its own the walk RAM still came 60 ps ahead of the registers around it
(run slice-6, 151 ps against 205 ps at SS). Its nearest leaf drove clock gates, and the tree clocks
a gate early by the depth of the tree behind it. A leaf now counts only if it drives flops and
nothing else. The RAMs then sit at the late end of the register spread (the walk RAM is 69 um
from its leaf).

Hold margin
-----------

The first routed slice (run slice-7) met hold at FF by 6.0 ps in the flow. Sign-off, with its own
extraction, read 2.0 ps on the same layout::

   hold/func/FF  0.001972 ns (at least 0), bcast_valid to u_landing.landing_valid$_SDFFE_PP0P_/D

The hold margin of every repair went from 5 to 10 ps. That took about 1,000 more hold buffers,
mostly at the broadcast inputs, whose budget starts at 0 ps, and 3 ps of setup at SS.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
   * - slice-5, RAM on the leaf
     - clock tree
     - -3.4
     - 6.9 (worst corner)
     -
   * - slice-6, own buffer, any leaf
     - clock tree
     - +15.7
     - 6.4 (worst corner)
     -
   * - slice-7, own buffer, flop leaf
     - routed
     - +22.5
     - +6.0
     - 22,244
   * - slice-8, hold margin 10 ps
     - routed
     - +19.5
     - +8.8
     - 23,211

Figures of slice-8 by stage (flow timing, extracted after routing):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - flop skew SS
   * - placed
     - +31.5
     - +16.7
     -
     -
     -
   * - clock tree
     - +16.0
     - +13.4
     - +73.0
     - +9.5
     - 36 ps
   * - global route
     - +15.6
     - +28.4
     - +77.2
     - +11.9
     -
   * - routed
     - +19.5
     - +24.3
     - +79.3
     - +8.8
     - 34 ps

Global routing leaves no overflow after its repair (the first pass ends with 2 gcell edges over
the 25% derated capacity, both with free tracks), and detailed routing ends with no violation.
The mean flop latency is 194 ps at SS and 111 ps at FF.

Sign-off's placement, grid, routing, macro, parasitics, timing, clock, electrical, DRC and LVS
checks pass on slice-8::

   setup/func/SS  0.023283 ns, u_config.copies[0]$_SDFFE_PP0P_/QN to u_config.copies[29]$_SDFFE_PP0P_/D
   hold/func/FF   0.004585 ns, scan_in[9] to u_rewrite.rewrite_window[274]$_DFF_P_/SI
   slew/func/TT   33.164 ps (at most 60); 0 of 6258 pins over
   drc            21448 markers lie in 11 rules that stock blocks break too, and are not judged

Not checked
-----------

* Power, IR drop, the decks' density rules and the logic checks were not run on the routed slice.
* The DRC deck ran on 36 of the slice's 121 windows, as sign-off draws them.
