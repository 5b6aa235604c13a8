Top global-route overflow
=========================

Every routed top so far reached detailed routing with a few global-route edges over the
capacity that the 25% layer adjustment leaves (12 to 31 edges, runs top-8 to top-11, all with
free tracks), and detailed routing then routed clean. We looked for the cause on run top-12,
the first with the synchronizers placed together (run record Synchronizer placement). Its
global route left 30 edges after the first pass and 10 after the incremental route that follows
repair::

   [INFO GRT-9010] 30 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.
   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.

Where the overflow lies
-----------------------

The congestion report places every overflowed edge in one of two spots:

* the spine band, 0.5 to 6 um from a slice edge, over the slice columns (horizontal edges);
* the bay, at the corners where the pin edges of key A (its south end) and key B (its north end)
  meet the band (vertical edges, x = 63.8 to 69.5 um).

The router gives no heat map that the flow can draw, so we wrote the route guides and counted
the horizontal M4 tracks that each 0.57 um gcell of the band carries over the slice columns. The
band is far from evenly used. Its outer rows carry twice the tracks of its centre:

.. list-table::
   :header-rows: 1

   * - band rows (um)
     - top-12, M4 tracks per gcell (mean / max)
     - outer 6.48 um kept free of cells
   * - 112-116 (south slice edge)
     - 5.4 / 11
     - 4.8 / 10
   * - 116-120
     - 6.0 / 11
     - 5.1 / 10
   * - 132-136 (centre)
     - 1.2 / 10
     - 3.1 / 11
   * - 140-144
     - 6.9 / 12
     - 5.2 / 10
   * - 144-148 (north slice edge)
     - 7.3 / 11
     - 4.4 / 9

The raw M4 capacity is 11.9 tracks per gcell and 8.9 after the adjustment. Following the nets
through the overflowed edges showed why. The bus repeaters and pipeline flops in the band sit in
its outer rows, next to the slice pins that they feed, and their long horizontal wires (about
100 um each, for example ``rebuffer3013`` to ``rebuffer3011``) run along the same rows. In the
bay, the edges are crossed by the keys' read and write data (``rd_out``, ``wd_in``) between the
pins on the key's east edge and the compare logic and write-data repeaters in the band. Those
wires funnel along a column a few microns wide beside the pin edge, where the macro and its pins
leave 12 to 16 vertical tracks per gcell against 27 elsewhere.

Attempts
--------

Each attempt was judged at global route, from the same netlist and slice views.

.. list-table::
   :header-rows: 1

   * - attempt
     - edges over (first pass / after repair)
     - setup / hold at SS, FF hold (ps)
     - result
   * - top-12 as built
     - 30 / 10
     - 40.4 / 24.9, 10.5
     - reference
   * - outer 2.16 um of the band kept free of cells (soft blockage, over the slice columns)
     - 15 / 12
     - 46.0 / 29.7, 10.4
     - band overflow moved a few rows in
   * - key compare column 3.456 um wider (die 542.592 um, within the outline goal)
     - 40 / 29
     - 29.9 / 3.8, -6.3
     - worse
   * - routability-driven global placement
     - 30 / 10
     - 40.4 / 24.9, 10.5
     - no change: the placer's own congestion estimate stays below its trigger
   * - outer 6.48 um of the band kept free of cells
     - 20 / 20
     - 52.4 / 22.6, 10.1
     - band overflow gone, all 20 edges at the key corners
   * - outer 8.64 um kept free of cells
     - 12 / 10
     - 12.8 / 26.9, 5.0
     - overflow in the bay and the band centre, setup lost
   * - outer 6.48 um kept free and the wider compare column
     - 17 / 15
     - 30.6 / 28.7, 11.3
     - all at the key corners

The keep-out clears the band, which shows that the band's overflow comes from where the
repeaters stand and not from the band's height. It does not lower the count, because the key
corners then take more, and no attempt reached zero. The band was sized at RTL freeze to 75% of
its M4 and M6 tracks, which is exactly the share that the adjustment leaves, and the outline goal
leaves no room to make it taller. The key corners are set by the macros' single pin edge, which
may only face east or west.

We keep top-12 as built, since no attempt did better. Detailed routing of top-12 finished with
no DRC violation, as on every earlier top. The overflow stays listed in signoff/pending with its
best figure (10 edges, one track each, all with free tracks). Not tried: a narrower write-data
path between the keys (an RTL change), and signal routing on M8, which carries the power mesh.

After the power virus
---------------------

The power virus with a key hit in every cycle needed the top's M6 at 5.4 um over its own cells
instead of 21.6 um (run record Power-virus IR drop). Those straps take M6 tracks in the band,
which carries the spine, and the overflow rose:

.. list-table::
   :header-rows: 1

   * - layout
     - edges over (first pass / after repair)
     - setup at SS / hold at FF (ps), flow
     - detailed routing
   * - top-13a: M6 at 5.4 um, M8 and M9 2.0 um
     - 43 / 41
     - 42.4 / 6.4
     - 2 M8 spacing violations between the generator's pairs along the port strips
   * - top-13: M6 at 5.4 um, M9 2.0 um, M8 1.6 um
     - 31 / 22
     - 45.7 / 11.7
     - no violation
   * - top-13c: M6 at 10.8 um and M5 0.216 um wide, M9 2.0 um
     - 58 / 54
     - 43.4 / 9.1
     - no violation; the GDS merge stopped on a via that the top and the slice define differently under one name

Top-13 is kept. Its overflow, 22 edges of one track each, stays listed in signoff/pending.


Release 2.0 global route
------------------------

Release 2.0 rebuilds both levels from the release 2.0 RTL, so the floorplan may change within the
locked outline goal (141,150 um2). The reference is the RTL without spares, built from commit
ebe8486 with the release 1.0 scripts:

.. code-block:: text

   mgb_slice  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   hollow_mgb [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
   hollow_mgb [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.

The slice's second route, after repair, left no edge over. Every run below was judged at global
route and then routed in detail. Figures are the flow's own, setup at SS and hold at FF after
detailed routing.

Where the top's overflow lay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference top had its horizontal edges in the band, 0.5 to 7 um from a slice edge, and its
vertical edges at the corners where the keys' pin edges (x = 64.2 um) meet the band. Every
horizontal edge of the band stood on a column of M5 straps (x = 60.1, 87.1, 97.9, 119.5 and
270.7 um, on the 5.4 um pitch of the pairs). Under each M5 strap the grid steps down to every rail,
and each step leaves an M4 pad on the rail, so the M4 tracks beside a rail are taken at every
strap column along the band. Counted that way, with the M6 straps of the power virus as well, the
band has 26.8 free M4 and M6 tracks per um of height against the 36.5 that its sizing assumed:

.. code-block:: text

   spine: 882 wires, 26.8 free M4 and M6 tracks per um (36.5 without the grid), band 34.56 um of 45.36 needed, 95% of its free tracks

At the allowed 75% share the band would need 45.36 um, 10.8 um more than the outline goal allows
(at most 2.6 um). Counting the cells of the band by rows showed the other half of the cause. The
band is only about 10% filled, but the bus repeaters and pipeline flops stand in its outer 8 um,
next to the slice pins that they feed (2,200 repeaters in the south rows against 500 in the
middle, top-r2-2), and their long wires run along those rows.

Attempts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges over (first pass / after repair)
     - setup / hold (ps), flow
     - where the overflow lay
   * - reference
     - release 1.0 scripts
     - 10 / 19
     - 46.9 / 5.7
     - band edges on M5 columns, keys' corners
   * - top-r2-1
     - ingress column grid and clock buffers for IR (run record Power-virus IR drop)
     - 26 / 16
     - 26.8 / 8.7
     - as the reference
   * - top-r2-2, attempt 1
     - band sized from its free tracks, up to the outline goal: 36.72 um (die 261.36 um tall)
     - 49 / 47
     - 37.7 / 8.9
     - the band's south rows over the slice columns (M4 19, M2 15, M6 10)
   * - top-r2-3, attempt 2
     - as attempt 1, with the rows of the band's outer 6.48 um cut over the slice columns
     - 24 / 24
     - 25.9 / 5.0
     - the band clear over the slices but one edge; the rest in the compare column (x = 63 to 71 um)
   * - top-r2-4, attempt 3
     - rows cut as in attempt 2; the outline's room to the compare column (+8.64 um), band 32.40 um
     - 14 / 9
     - 21.6 / 6.6
     - seven at the keys' pin edges and corners, two in the band's middle

The band's height is not what limits it. The taller band of attempt 1 overflowed worse, since its
repeaters still lined the rows next to the slices. Cutting those rows cleared the band over every
slice column, as the keep-out of release 1.0 had done, and left the overflow in the compare column
beside the keys' single pin edge. The outline's room serves better there than in the band.

The rows are cut rather than covered by a placement blockage, because the taps, which are placed
before it, stood under the blockage and failed the legalizer's check (DPL-0033).

With the spares
~~~~~~~~~~~~~~~

The spare groups came in before the layout was chosen, and every figure below has them. The first
build with the spares stopped repair after global route from its plan of buffering nothing: one
scan enable net, which setup repair had stretched from the bay to the register engine (400 um,
1,307 ps of slew at FF), broke a limit, so the whole top was repaired and 10,579 buffers went in:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-9972] Found 7308 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 10579 buffers in 8781 nets.

Global route now gives such a net repeaters every 100 um towards its far loads and leaves the rest
of the top alone (4 repeaters on ``net414``).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - edges over (first pass / after repair)
     - setup / hold (ps), flow
   * - top-r2-5
     - attempt 3 with the spares, design repair over the top
     - 29 / 24
     - 4.5 / 4.4
   * - top-r2-6
     - attempt 3 with the spares, repeaters on the one net
     - 29 / 20
     - 46.0 / -4.2
   * - top-r2-7
     - the band kept at 34.56 um, the compare column 5.184 um wider, rows cut as in attempt 2
     - 18 / 17
     - 40.2 / 5.5

Top-r2-7 gave 17 edges, all beside the keys' pin edges, on their horizontal edges over key B's
pins (x = 62.7 to 64.4 um), on the band's rows at x = 65 um and at key A's lower corner. Its
power-virus analysis then found the row under the MLID RAM with no via up along the RAM (run record
Power-virus IR drop, Release 2.0), and top-r2-8 cuts the row under each RAM there. That moved the
placement, and the overflow came back to its range:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - edges over (first pass / after repair)
     - setup / hold (ps), flow
   * - top-r2-8
     - top-r2-7 with the row under each RAM cut along it
     - 25 / 22
     - 56.6 / 5.6

Top-r2-8 is kept: 544.320 x 259.200 um, 141,088 um2 against the goal of 141,150:

.. code-block:: text

   [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
   [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.

Nineteen of its 22 edges lie in the bay beside the keys' pin edges (x = 59 to 68 um) and three in
the band's middle. Detailed routing ended with no violation. Three attempts at the cause missed
zero at the top, so the pending row stays with this figure. The keys' data nets leave the one pin
edge that each key has, and no floorplan change within the outline gave them more room there. Not
tried: compare logic held beside the keys' pins by a region, so that only the results cross the
corners.

Slice
~~~~~

The slice's one edge of the reference lay at (59.9, 61.0) um, a vertical edge on the M5 strap
pair at x = 60.1 um, just west of the template RAM's lower corner. The rails' via stacks under that
pair take M3 tracks, and the rewrite logic beside it packs about 25 pins per um2 (bins of 3 um).
With the spares the slice gave four edges there:

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (60.4, 66.1) (62.7, 68.4) um: 109% of what detailed routing can fill; 0.2% of the die is above 100%.

A soft blockage over x = 54 to 63 um, y = 58 to 70 um keeps global placement from packing that
spot, and legalization may still fill it.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - edges over (first pass / after repair)
     - setup / hold (ps), flow
   * - reference
     - release 1.0 scripts
     - 1 / 0
     - 9.0 / 6.4
   * - slice-r2-1
     - soft blockage, no spares
     - 0 / 0
     - -1.2 / 8.1
   * - slice-r2-2
     - spares, no blockage
     - 4 / 4
     - 0.0 / 7.5
   * - slice-r2-3
     - spares and the soft blockage (kept)
     - 0 / 0
     - 3.8 / 7.7

Both passes of the slice's global route now end without overflow. Its flow setup fell with the
spares, which take 56.5% of the core with the cells, against 9.0 ps on the reference.

Release run
~~~~~~~~~~~

The spare placement changed after top-r2-8 (run record Release 2.0 timing and slew): the band's
groups stand on one line along its middle, and no group stands east of the key RAMs at the band's
height, where the launch register's bus leaves. A group there had raised the overflow to 57 / 52
edges (top-r2-9), all along one gcell column at x = 75.8 um across the bus. The release run
rel20-1 builds the layouts of top-r2-12 and slice-r2-7 from a clean checkout:

.. code-block:: text

   mgb_slice   (no GRT-9010 line: no edge over in either pass)
   hollow_mgb  [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.
               [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.

Of the edges that the congestion report lists after repair, ten lie beside the key RAMs' pin
edges (x = 63 to 70 um) and five in the band's lower kept rows (y = 120 to 127 um). The slice's
overflow is gone, and the top's stays in the pending list with 16 edges, its best figure, after
the three attempts above. Detailed routing of both levels ends with no violation.
