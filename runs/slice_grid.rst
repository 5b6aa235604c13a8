Slice power grid pitch
======================

The slice's share of the static drop is 0.8% at virus power, which is 5.6 mV on the 0.7 V
typical supply. We estimated the drop on the placed slice with the grid analyzer at the typical
corner, with every net at an activity of 0.5, placement parasitics and the M7 pins as the feed.
The slice then draws 38.5 mW, 10.6 mW of it in the RAMs.

Rails at the die edge
---------------------

In the first layout the core was the die. The rails along the top and bottom edges then lay half
outside the die, and the grid generator dropped their vias, so the top row's VSS rail was fed from
its west end alone::

   Net              : VSS
   Worstcase IR drop: 3.69e-01 V
   Percentage drop  : 52.77 %

The core now stands two rows and eight sites inside the die (0.54 um and 0.432 um), and every rail
gets its vias.

Strap pitch
-----------

With the margin in place we changed the strap pitches one at a time and placed the slice again
for each. Figures are VDD drop in mV over all cell pins (VSS was within 1 mV of them).

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - M7 pitch (um)
     - median
     - 90%
     - 99%
     - worst
     - placed WNS (ps)
   * - 10.8
     - 10.8
     - 8.64
     - 5.8
     - 8.4
     - 12.2
     - 26.9
     - 42.1
   * - 5.4
     - 10.8
     - 8.64
     - 2.9
     - 4.2
     - 6.1
     - 26.5
     - 54.1
   * - 10.8
     - 5.4
     - 8.64
     - 3.3
     - 4.8
     - 10.7
     - 34.7
     - 60.5
   * - 8.1
     - 5.4
     - 8.64
     - 2.7
     - 3.9
     - 7.7
     - 28.5
     - 53.1
   * - 5.4
     - 8.1
     - 8.64
     - 2.1
     - 3.0
     - 4.8
     - 20.9
     - 47.0
   * - 5.4
     - 5.4
     - 8.64
     - 1.5
     - 2.2
     - 4.6
     - 23.6
     - 45.5
   * - 5.4
     - 5.4
     - 4.32
     - 1.3
     - 2.0
     - 4.3
     - 23.3
     - 45.5

The M5 pitch sets the drop, since every rail reaches the straps through the M2 to M5 via stacks.
M7 hardly matters. We keep M5 at the kit's 5.4 um and space M6 out to 8.1 um, which keeps 99% of
the pins under 5.6 mV and leaves the byte-rewrite logic a third more M6 tracks than the kit's grid.
On the 24-chain netlist the same grid gives a median of 2.1 mV and 4.5 mV at 99%.

The worst points (17 to 27 mV) are the clock gates. Before the clock tree each gate drives a few
hundred flops by itself, so these points move once the tree is built.

Not checked
-----------

* The activity of 0.5 on every net stands in for the virus workload, and the RAMs carry their
  Liberty power rather than the 9 mW that the requirements give for the three.
* The analyzer used the technology LEF's resistances. Sign-off uses the kit's.
* The routing cost of the grid was seen only in a trial global route of the placed slice, which
  left 2 overflowing edges.
