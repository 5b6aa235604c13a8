Release 1.1 ECO
===============

Release 1.1 (port discard) was made as a functional ECO of release 1.0's routed slice (slice-10)
and top (top-13). This record gives the count that set the ECO's targets, what the ECO stages
measured against them, the frozen check's figures and the timing before and after. The sign-off
figures are those of release run rel11-1 (run record Release 1.1), whose ECO layouts are identical,
file for file, to the development builds described here (the same SHA-256 for both levels' DEF).

Count and targets
-----------------

``scripts/eco_cones.py`` compares the patched RTL's synthesis with release 1.0's, takes the
registers listed in ``eco/LEVEL.changed`` and the new ones, and counts against release 1.0's
routed netlist before any layout step runs (``build/eco/tree/build/LEVEL/reports/eco_cones.txt``)::

   mgb_slice                                      hollow_mgb
   changed register and macro inputs        34    changed register and macro inputs         5
   new registers                            35    new registers                             0
   cells of the new cones                  657    cells of the new cones                   48
   nets of the new cones                  1300    nets of the new cones                    67
   cells of the changed registers'
     released cones                        427      ...                                    80
   repeaters in those cones                 14    repeaters in those cones                 26
   released cells left dead                298    released cells left dead                 16
   released nets that gain or lose a pin  1046    released nets that gain or lose a pin    62

The ECO adds the new cones, the new registers and as many repeaters as the released cones hold,
and reroutes the touched nets, the new cones' nets and one net for each repeater, with a quarter
more for repair and for the neighbours that the router moves. The targets stand in each level's
ECO sign-off configuration as goals.

.. list-table::
   :header-rows: 1

   * - figure
     - slice target
     - slice rel11-1
     - top target
     - top rel11-1
   * - ``cells_added``
     - 883
     - 786
     - 93
     - 85
   * - ``cells_removed``
     - 298
     - 298
     - 16
     - 16
   * - ``cells_moved``
     - 0
     - 0
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 2,950
     - 2,319
     - 194
     - 171

The first targets were set from the synthesized cones alone (cells of the new cones and new
registers, released nets touched and new nets, a quarter more), which gave 865 cells and 2,717
nets at the slice and 60 cells and 145 nets at the top. The top missed them in its first ECO
build: 101 cells added and 188 nets rerouted. The changed registers of the top's register engine
stand up to 460 um apart along the spine (``state[2]`` at x = 76 um, the request synchronizer at
x = 535 um), so their cones need repeaters, which the released cones hold (26 of their 80 cells)
and the first count left out, and setup repair then added 17 buffers for a path at 9.9 ps against
the flow's 10 ps margin. The count was extended to the released cones' repeaters and to the
boundary nets that gain a pin, and the ECO's setup repair keeps 5 ps in hand instead of 10, since
sign-off read setup 3 to 6 ps above the flow on every routed layout of both levels (rel-1, and
the development runs of the ECO levels). The first targets are not met at the top: this is
listed under Open items in the README.

Frozen check
------------

Each ECO configuration starts ``[frozen]`` from the release 1.0 DEF and keeps ports, pins, pin
order, outline and placement, with the layers that carry only the power grid (V6 and M7 in the
slice, V7 to M9 at the top). The removed cells are the count's dead cells, listed in
``signoff/LEVEL_eco.removed.toml``, which ``[[rebuilt]]`` compares with the list that the ECO
wrote. From rel11-1::

   mgb_slice_eco   PASS  frozen   8 of 8 items passed     placement: frozen.except allows 298 changes
   hollow_mgb_eco  PASS  frozen  10 of 10 items passed    placement: frozen.except allows 16 changes

Fill cells are not counted by the check. The power grid below M7 in the slice and below V7 at the
top shares its layers with signal wires, so the layer comparison does not cover it. The ECO
scripts never edit special nets: they only connect the new cells' supply pins.

What the development builds found
---------------------------------

* Repair shifted 8 to 9 start cells of the slice by one site although they carried dont_touch
  (sign-off: ``placement: 9 changes``). Repair now runs with the router's option that keeps cells in place (set in the tool layer), and the repair
  stage puts every start cell back where it stood before legalizing.
* Scan shift failed on 5 of the slice's 24 chains (every output bit inverted): each scan flop
  inverts and release 1.0 ends a chain on an inverter or a buffer by its length, so a chain that
  took an odd number of new flops shifted inverted. Such a chain now gets an inverter in front of
  the cell that drives its port, and all 24 chains pass.
* A new cell and a new net had the same name, which the netlist reader refused. Cells and nets of
  the new cones are now named apart.
* The first slice sign-off read +0.75 ps of hold on an input path into a leaf that had taken 20 of
  the 35 new flops. A leaf now takes at most four new flops, and hold at FF came back to +3.9 ps.
* One round of setup repair left the slice at -26.6 ps (the ``DISCARDS`` carry chain and the new
  read mux); a second pass, and a second round after rerouting, close it.
* An RTL with a new ``done_rdata`` load condition at the top gave a cone of about 540 cells and
  -468 ps that repair could not close. The release 1.1 RTL keeps that register's load condition,
  so its cone stays in place.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (rel-1)
     - release 1.1 (rel11-1)
   * - slice setup at SS, sign-off
     - +17.3 ps
     - +17.0 ps
   * - slice hold at FF, sign-off
     - +3.7 ps
     - +3.9 ps
   * - slice flow, setup and hold (final stage)
     - +14.1 / +8.5 ps
     - +8.6 / +8.3 ps
   * - top setup at SS, sign-off
     - +49.9 ps
     - +23.6 ps
   * - top hold at FF, sign-off
     - +10.3 ps
     - +9.9 ps
   * - top flow, setup and hold (final stage)
     - +45.7 / +11.7 ps
     - +17.8 / +9.7 ps
   * - both levels flat (own check), setup and hold
     - +19.4 / +8.6 ps
     - +8.9 / +8.3 ps

The top's setup slack fell from +49.9 to +23.6 ps with the ECO slice's views and the new register
engine cones, and the flat check's worst path from +19.4 to +8.9 ps. Both stay above zero.

The ECO slice's layout picture is ``doc/images/mgb_slice_eco.png`` (``make picture-eco``).
