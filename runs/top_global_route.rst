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

