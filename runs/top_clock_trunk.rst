Top clock trunk
===============

At the top, core_clk reaches the top's own registers (the bay, the spine and the core side of
the register port, 4,137 flops), three RAMs and the clock pins of the eight slices. A slice's
registers sit about 190 ps behind its clock pin at SS, which the slice views give as their clock
tree paths. The slice pins must therefore be clocked that much ahead of the top's registers.

The stock tree
--------------

With the slice pins left on the clock net, the tree builder balanced the top's registers against
the latest slice and left the slices themselves 100 ps apart (run top-6). Its sinks ranged from
164 to 492 ps at SS. Two of the slice pins, early and late arrival at SS::

   slice 3 (core_clk ^) r 148.6:171.9
   slice 1 (core_clk ^) r 213.4:245.3

It took 17 levels of buffers to hold the top's registers back to 470 ps, and hold repair added
7,174 buffers against a total hold miss of 33.7 ns.

The hand-built trunk
--------------------

The slice pins now come off the net before the tree is built, as the RAM pins do, and the tree is
built for the top's own sinks alone. A script then lays an H-tree of LVT BUFx12f buffers from the
clock pin over the slice 1-2 channel: one buffer at the pin, one at the spine centre, one
each at the middle of the slice pairs 0-1 and 2-3, and one in each slice column on the spine's
centre line, which drives the clock pins of the slice above and the slice below. Every level has
equal wires and loads. The stock tree's root buffer, which stood at the clock pin, is replaced
by a buffer at the spine centre. A chain of delay buffers ahead of either branch then brings the
slices' registers (pin arrival plus the view's clock tree path) level with the top's.

In the first trunk the root of the top's tree stayed at the pin, so the spine centre fed it back
up the channel (473 ps to the top's registers), and the delay chain ended in a BUFx4f that drove
the 113 um branches at a slew of 137 ps. With the root at the centre and the chain ahead of a
strong buffer, the top's registers came to 392 ps (run top-7).

Threshold voltage of the tree
-----------------------------

SLVT clock buffers at the top cut the insertion to 360 ps at SS, but the slice's tree is LVT, and
the two scale differently between corners. Balanced at SS, the slices' registers came 22 ps ahead
of the top's at FF, which costs hold on every path out of a slice. Both levels now use LVT, and the
trunk check prints both corners::

   trunk slow: slice registers 392.6 ps, top registers 391.4 ps
   trunk fast: slice registers 243.5 ps, top registers 245.0 ps
   trunk: 0 delay buffers, gap 1.2 ps

Repair at global route
----------------------

Design repair after global routing also buffers every net into or over a slice against
crosstalk, which no sign-off limit asks for. It found 7,768 such nets and put 9,992 buffers on
them, which took the top from 40,000 to 54,000 cells and left 545 gcell edges over the derated
capacity. Design repair at that stage now runs only where a net breaks a slew, load or fanout
limit, and none does.

Sign-off findings
-----------------

A partial sign-off of the first routed top (run top-8) passed setup (+9.5 ps) and hold (+8.5 ps)
in every mode and corner, and failed two checks:

* The trunk's nets had the names of their buffers, and the extraction left them without
  parasitics. They are now named after the buffer with ``_out``.
* ``in_valid`` drove logic with no buffer, since setup repair had taken its port buffer out at
  placement. Every stage now restores a port buffer that repair removed.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - top register latency at SS (ps)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
   * - top-6, stock tree
     - clock tree
     - 470
     - -76.7
     - -25.2
     - 43,274
   * - top-7, trunk, LVT
     - clock tree
     - 392
     - +26.3
     - +5.0
     - 39,694
   * - top-8, trunk, hold margin 10 ps
     - routed
     - 359
     - +55.5
     - +6.0
     - 47,641
   * - top-9, names and port buffers
     - routed
     - 357
     - +63.1
     - +3.6
     - 44,573

Figures of top-9 by stage (flow timing, extracted after routing):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - overflow (gcell edges)
   * - placed
     - +35.0
     - +21.5
     -
     -
     -
   * - clock tree
     - +39.2
     - +34.0
     - +188.2
     - +10.0
     -
   * - global route
     - +38.4
     - +33.1
     - +219.3
     - +10.3
     - 12
   * - routed
     - +63.1
     - +29.6
     - +236.9
     - +3.6
     - 0 violations

The 12 gcell edges are over the 25% derated capacity, in the spine band next to the bay and at
the bay's compare strip, and all of them have free tracks. The derating equals the spine band's
own spare share (the band is sized at 75% of the M4 and M6 tracks), so the band reads full at
global route. Detailed routing finished with no violation in 16 s, so the floorplan was left as
it is.

Skew across the hierarchy
-------------------------

The project's skew check times both levels flat, with each slice's routed netlist and parasitics
in place of its view. On top-9 it reads 29.6 ps over the whole die at SS (348 to 378 ps) and
32.5 ps at FF, and 20.8 ps inside each slice. The eight slice clock pins arrive within 1 ps of
each other. The insertion is about 360 ps at SS, against the 300 ps of the plan, because the top's
own registers span the die from the bay to the register port.

Sign-off of top-9
-----------------

Sign-off's placement, grid, routing, macro, parasitics, timing, clock, electrical, DRC and LVS
checks pass on top-9, with the slices timed by their views (the decks in a run of their own)::

   setup/func/SS  0.062747 ns, u_key_table.u_key_b.u_macro/rd_out[242] to u_key_table.look_launch$_DFFE_PP_/D
   hold/func/FF   0.00502 ns, scan_in[105] to u_slice4/scan_in[9]
   port_skew/func/SS/core_clk  0.01667 ns (at most 0.04165); 0 of 1107 port registers over

The hold-critical paths at FF are the top's scan inputs into the slices, whose budget starts at
0 ps in the functional mode. The project's flat timing check agrees: in the functional mode the
worst setup slack is 19.7 ps at SS (70.8 ps across a slice boundary) and the worst hold slack
4.1 ps at FF, from ``scan_in[105]`` to a scan input of slice 4.

Not checked
-----------

* Power, IR drop, the decks' density rules and the logic checks were not run.
* The DRC deck ran on 281 of the top's 1,404 windows, as sign-off draws them.
