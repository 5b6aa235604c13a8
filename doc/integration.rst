HOLLOW-MGB integration notes
============================

HOLLOW-MGB is handed to chip integration as one hard block, ``hollow_mgb``, 539.136 by 259.2 um in ASAP7 (floorplan of top-4 to top-13). It contains eight placements of the hardened slice ``mgb_slice`` and 27 SRAM macros. Signals are routed up to M7 and M8 and M9 carry the supply mesh, so the chip routes no signal across the block. The parser sits on its west side, the edit engines of ports 0 to 3 on its north side and those of ports 4 to 7 on its south side, and the register host on its east side.

The block is signed off: release run rel-1, ``make signoff`` on a clean checkout of commit f4901d2 (layouts slice-10 and top-13), gave SIGNOFF PASS at both levels, and rel-2 repeated it with the release bars (run record Release 1.0). The top's global-route overflow stays listed as the project's own item. Every figure below names the run that made it or is marked as an estimate, and each is given once.

Release 1.1 adds port discard, made as an ECO of the slice and the top on the release 1.0 layouts. A slice can drop its port's copies while the port's link is down, and a ``DRAIN`` write no longer waits for its marker (see Link loss and port discard). The slice keeps its pins, so the pins, bumps, clocks and port budgets below stay as they are. The figures in these notes are those of release 1.0.

``make views`` builds the hand-off views of both levels (see Hand-off views). Release 1.1's views came from its ECO levels and their own sign-off runs (run record Release 1.1), and rebuild from its own commit.

Release 2.0
-----------

Release 2.0 is a new layout of the base layers with release 1.1's function in the RTL and spare cells at both levels (HOLLOW-MGB specification, Release 2.0). For chip integration the following changes from release 1.1:

* The outline is 544.320 by 259.2 um, 5.184 um wider, within the outline of 141,150 um2 fixed at RTL freeze. The extra width lies in the bay, so the slices, the north and south copy and scan pins above and below them, the ``core_clk`` pin and the east edge's pins all move 5.184 um east. The west pins keep their places, and every pin keeps its layer, edge and order. The slice's outline and pins are those of release 1.1.
* Bumps stay on the 50 um grid from (25, 25) um, 11 columns by 5 rows, as before.
* Every view is rebuilt from the release 2.0 layouts. The netlists hold the spare cells (``spare_*``): their flops are clocked and on no scan chain, and every spare input is tied. The scan chains, their lengths and their ports are those of release 1.1's chain lists, made again by the stitch of the new placement.
* The slice's timing views change with its new layout, so the top's and the chip's timing must be read from the release 2.0 views.

Release 2.0's views were built by ``make activity`` and ``make views`` on the build of release run rel20-1: 39 files listed in ``MANIFEST``, every written SDC read back clean at SS and FF (slice 3,788 commands, top 17,159), and the virus activity with a header toggle rate of 0.498 per bit and cycle and a copy rate of 0.997 on every port. The figures in the sections below are those of release 1.0 unless they name a release 2.0 run.

Release 2.1
-----------

Release 2.1 adds two status bits for software, ``DRAIN.WAITING`` at the top and ``PORT.DISCARDED`` in each slice, as a metal-only ECO of release 2.0 (HOLLOW-MGB specification, Release 2.1). For chip integration the following changes from release 2.0:

* Nothing changes at the pins, ports, clocks, modes or port budgets. The outline, the pin places, the bumps and the supply pins are those of release 2.0, and so are the constraints.
* The base layers are those of release 2.0, so the masks below the metal layers are reused. The ECO connects release 2.0's spare cells by metal and moves no cell.
* The netlists, SPEF, GDS, LEF and timing views are new at both levels and replace release 2.0's. The netlists connect 12 spare cells in each slice and 5 at the top that release 2.0 left tied. The LEF abstract is expected to keep release 2.0's shapes, since the outline and pins stay and every layer in use is blocked over the whole outline, but it is delivered again from the release 2.1 layout.
* Chain 11 of each slice (``scan_in`` and ``scan_out`` bits 24K + 11) is one flop longer, 263 flops, and the chain list changes. The new flop takes position 210, and the flops behind it move one place on, so their polarity in the list changes with their parity. A spare inverter in front of the chain's output buffer keeps the chain non-inverting as a whole. The chain list comes with the new netlist, and the test patterns of chain 11 must follow it.
* Software sees the two new bits, bit 8 of the top's ``DRAIN`` (0x0002) and bit 1 of each slice's ``PORT`` (0x8000 + 0x1000K + 0xC04). Both read as zero in release 2.0, so software that writes reserved bits as zero runs unchanged. The HOLLOW-MGB interface (Status bits) gives their use.

Release 3.0
-----------

Release 3.0 is a new layout of the base layers with release 2.1's function, made to draw less power at the power virus (HOLLOW-MGB specification, Release 3.0). For chip integration the following changes from release 2.1:

* Nothing changes at the pins, ports, clocks, modes or register map. The block's outline, pin places, bumps and supply pins are those of release 2.1, and software sees no change. The port budgets are release 2.1's, and ``scan_en`` now has one of its own in the shift mode, where it was held at 1 before (see Port budgets and Scan).
* Every layer is new, and every view is rebuilt and replaces release 2.1's. Inside the block the slice is 105.408 um wide against 107.136 um, so the bay beside the slices is 6.912 um wider, and the slice's header stages keep their headers in pairs of registers. The top's trunk to the slices is set again from the slice's new timing views. The mean clock arrival at the top's registers is 375 ps at SS and 235 ps at FF (flow figures of release run rel30-6), against which the port budgets count.
* The scan chains are those that the stitch makes on the new placement, and the chain lists come with the netlists. A header pair's register holds its header for two stages, so a scan dump shows each header once where release 2.1 showed it in two stage registers.
* The block draws less at the power virus. The figures are in the README's targets table and the run record Release 3.0.

Hand-off views
--------------

``make views`` builds the views of both levels into ``build/views/LEVEL/`` from the layout that sign-off judged. It first checks that ``final.def`` and ``final.gds`` are exactly the files named in that level's sign-off report and copies the report's verdict into ``signoff.txt``. A layout changed since sign-off stops the level there, because its parasitics would no longer match. After an ECO round, ``VIEWS_LAYOUT_LEVEL`` and ``VIEWS_SIGNOFF_LEVEL`` point the target at ``build/LEVEL/eco`` and at the ECO's own sign-off run.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
     - what it leaves out
   * - GDS
     - ``LEVEL.gds``
     - copy of the signed-off GDS, merged with the kit's cells (the top also contains the slice's GDS)
     - the SRAMs, which have no layout in the kit and stay empty cells
   * - LEF abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
     - antenna data, and any routing over the block, since every layer in use is blocked over the whole die
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` from the routed database
     - fill, decap and tap cells, which have no timing view, and supply connections. The top instantiates ``mgb_slice`` from the slice's netlist.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - copies of sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef``
     - the slices' nets at the top, which come from the slice's own SPEF
   * - Liberty (slice only)
     - ``mgb_slice_slow.lib``, ``mgb_slice_typical.lib``, ``mgb_slice_fast.lib``
     - ``write_timing_model``, one corner per session, with that corner's SPEF and the ``func`` constraints read without driving cells (``VIEWS`` set) and with ``scan_en`` left free
     - see Timing abstracts
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the committed constraints read with both corners loaded and written back by ``write_sdc``, with ``set_units`` added and the library name taken out of the driving cells
     - nothing that the committed constraints set, but the port budgets count from one named register
   * - power-virus activity
     - ``activity/``
     - copy of ``build/activity/``
     -
   * - IR report
     - ``ir_report.rst``
     - copy of the IR report
     -

The SPEF is taken from sign-off rather than extracted again by the router. These are the parasitics that the signed-off timing used, with sign-off's via resistances, while the router's own extraction predates fill. ASAP7 has one set of extraction rules, so the three corner files are identical and the corners differ in their cells only. For flat timing, the top's SPEF is read for the top and the slice's SPEF with ``-path`` for each slice.

Each Liberty view is written in a session of its own, since with several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the top. The driving cell is left out of the constraints because ``write_timing_model`` would count it into every arc. The timing views are boundary models, so the top's timing through them leaves out paths inside the slice.

The written SDC calls none of sign-off's helper procedures. Each port budget is written as a plain delay with ``-reference_pin`` on the register whose clock arrival lies nearest the mean at both SS and FF. Sign-off chooses that register once per corner, so a budget read from the written SDC can differ from sign-off's by that register's distance from the mean, which was not measured. The constraints are written in OpenROAD from the DEF, because the router's timer passes the clock through a clock gate whose test enable is held at 1. In ``shift`` it chose a register behind such a gate, and in sta, which passes no edge through that gate, the budgets that counted from it were untimed (729 endpoints more than with the committed constraints).

``make views`` reads every written SDC back in a plain sta session with the netlist and the Liberty of the kit, the RAMs and the slice, at SS and FF. A warning or error while reading, a call to sign-off's helpers, or a different number of unconstrained endpoints than the committed constraints give fails the target. ``make views-cases`` shows each of these failures on a broken input. In ``shift`` sta also leaves the registers behind clock gates unconstrained (10,713 endpoints in the slice, 11,126 at the top), as with the committed constraints, because of the same clock-gate behaviour. Sign-off times them.

A missing activity folder or IR report fails the target with a message naming it. The target then checks that every view exists and is not empty, and lists all files with their SHA-256 in ``MANIFEST``. ``make -k views`` reports every missing item at once.

The following are estimates:

* every arc of the slice's Liberty and every top path through an SRAM, since the macros have typical-only timing, read at every corner with a 10% derate,
* the port budgets of the written SDC, to within the reference register's distance from the mean arrival,
* the IR report, which rests on estimated macro power.

What was run (``make -k views`` on the build of release run rel-1, after ``make activity``): every view of both levels was built, 39 files listed in ``MANIFEST``. Each written SDC read back clean at SS and FF, with the same number of unconstrained endpoints as the committed constraints (slice 3,788 commands, 0 in ``func`` and 10,713 in ``shift``; top 17,159 commands, 2 in ``func`` and 11,126 in ``shift``).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``in_valid``, ``in_ready``, ``in_header[511:0]``, ``in_meta[63:0]``, ``core_rst_n``, ``scan_in`` and ``scan_out`` bits 193 to 209
     - 613
     - M4, M6
   * - north
     - ``copy0`` to ``copy3`` in slice order from west to east, each with its slice's 24 scan inputs and outputs, and ``core_clk`` between ``copy1`` and ``copy2``
     - 4 x 626 + 1
     - M3, M5
   * - south
     - ``copy4`` to ``copy7`` in slice order from west to east, each with its slice's 24 scan inputs and outputs
     - 4 x 626
     - M3, M5
   * - east
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``scan_en``, ``scan_in`` and ``scan_out`` bit 192
     - 88
     - M4, M6

Pins alternate between their two layers and lie in bus order along their edge. The west and east pins are spread over the whole edge between the port strips. Each copy port's pins, and its slice's scan pins, lie straight above or below its slice, over the 70 um from 1.1 um east of the slice's west edge. The pin counts and the positions below are those of top-12.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - position (um)
     - layer
   * - ``core_clk``
     - north
     - x = 305.868
     - M5
   * - ``core_rst_n``
     - west
     - y = 240.780
     - M4
   * - ``reg_clk``
     - east
     - y = 54.160
     - M6
   * - ``reg_rst_n``
     - east
     - y = 150.928
     - M6
   * - ``scan_en``
     - east
     - y = 247.760
     - M6

Bumps and supply pins
---------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The gateway's bumps sit on a 50 um grid from (25, 25) um of the block's origin, VDD at the first and the nets alternating along rows and columns. Over the block that is 11 columns by 5 rows, 55 bumps (28 VDD and 27 VSS).

The supply pins are the block's M9 straps. VDD and VSS straps, 2.0 um wide, alternate with their centres 3.125 um apart across the whole width and run the full height, and M8 carries the same mesh at right angles with straps 1.6 um wide. A bump lands on every M9 strap of its net under its pad. The package plan gives no pad size, and the analysis takes a 16 um square pad (estimate). The drop in the package and in the bumps themselves is the chip's.

Clocks
------

``core_clk`` enters on the north edge over the channel between slices 1 and 2 and drops to the centre of the spine band, where a balanced trunk feeds the eight slices and the top's own tree. ``reg_clk`` enters on the east edge and clocks only the register interface.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - run
   * - ``core_clk`` insertion to every flop in the block, flat skew check
     - 355 to 381 ps
     - 214 to 238 ps
     - rel-1 (``make checks``)
   * - mean ``core_clk`` insertion at the top's registers, sign-off
     - 370 ps
     - 229 ps
     - rel-1
   * - mean ``reg_clk`` insertion at its registers, sign-off
     - 128 ps
     - 77 ps
     - rel-1
   * - ``core_clk`` skew over the block (limit 100 ps)
     - 26.5 ps
     - 24.1 ps
     - rel-1 (``make checks``)

The insertion moves by several ps with each placement. The chip's tree must clock the registers that face the block this much later than the block's ``core_clk`` pin, because the port budgets below count from the block's port registers. ``core_clk`` runs at 1.2 GHz in the functional mode and at 100 MHz in scan shift. ``reg_clk`` runs at 100 MHz and is asynchronous to ``core_clk``.

Port budgets
------------

Each budget is the time taken outside the block, counted from the mean clock arrival at the block's port registers. All ports are registered inside the block behind one buffer. Each port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load, and the neighbours must drive and load no worse. Hold is timed with no time outside the block (a minimum delay of 0 ps).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget outside the block
   * - parser ingress
     - ``in_valid``, ``in_header``, ``in_meta`` in, ``in_ready`` out
     - ``core_clk``
     - 375 ps
   * - copies
     - ``copyK_valid``, ``copyK_header``, ``copyK_meta`` out, ``copyK_ready`` in
     - ``core_clk``
     - 333 ps
   * - register port
     - ``reg_*``
     - ``reg_clk``
     - 5 ns
   * - scan, functional mode
     - ``scan_in``, ``scan_out`` except bit 192
     - ``core_clk``
     - 333 ps
   * - scan, shift mode
     - ``scan_in``, ``scan_out``
     - ``core_clk``, bit 192 on ``reg_clk``
     - 5 ns
   * - scan enable, shift mode
     - ``scan_en`` in
     - ``core_clk`` and ``reg_clk``
     - 5 ns

The functional ports keep their budgets in the shift mode. Sign-off found the top's port registers within 8.2 ps of their mean arrival in rel-1, against its limit of 41.65 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - condition
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - ``core_clk`` running
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - ``core_clk`` running

Both resets are active low and asynchronous, and each is synchronized inside the block for assertion and release. Either can be asserted alone, and their effects are given in the HOLLOW-MGB interface (Resets). The register port reset needs ``core_clk`` because the acknowledge path is cleared through the core. The two resets may be asserted and released in any order.

Bring-up:

#. Start both clocks.
#. Assert both resets for at least their minimum lengths and release them.
#. The host may start a register access at the first ``reg_clk`` edge after the register port reset ends. Reading ``ID`` returns 0x4D474201.
#. Software writes all rows of the 27 RAMs, because their contents are unknown at power-up.
#. Software sets ``CTRL.ENABLE`` and traffic starts.

.. list-table::
   :header-rows: 1

   * - RAM
     - rows
     - words per row
     - writes
   * - key A, key B
     - 2 x 256
     - 8
     - 4,096
   * - MLID
     - 256
     - 2
     - 512
   * - chain head, 8 slices
     - 8 x 256
     - 2
     - 4,096
   * - chain node, 8 slices
     - 8 x 256
     - 4
     - 8,192
   * - template, 8 slices
     - 8 x 64
     - 8
     - 4,096
   * - total
     -
     -
     - 20,992

At about 10 ``reg_clk`` cycles per access the load takes about 2.1 ms (estimate, set by the host's handshake).

RAM contents survive both resets. After a core reset alone, software sets ``CTRL.ENABLE`` again before traffic resumes. Tables are changed during traffic by the drain procedure of the HOLLOW-MGB interface (Where requests meet).

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``reg_clk`` with a 16-bit word address and 32-bit data, specified in the HOLLOW-MGB interface (Register port). The host sets the address, write flag and data, raises ``reg_req`` and holds them all until it sees ``reg_ack`` high. It then lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next request. Read data is valid while ``reg_ack`` is high. The HOLLOW-MGB interface (Register port) bounds the acknowledge. Unmapped addresses are acknowledged, read as zero and ignore writes.

In release 1.0 a ``DRAIN`` write is acknowledged only once its marker has entered the lookup pipeline, so a port that stops taking copies stalls the lookup and with it the register port. From release 1.1 the write is acknowledged once the number is stored. The marker waits in the core, and the register port stays free for the ``PORT`` write that lets the lookup move again.

Link loss and port discard
--------------------------

From release 1.1 each slice has a ``PORT`` register (slice local address 0xC04) whose bit 0, ``DISCARD``, makes the slice drop its copies instead of offering them, and a ``DISCARDS`` counter (0xC05) of the copies dropped. A port whose link is down otherwise holds ``copyK_valid`` high, fills its slice and stalls the lookup for all eight ports. A discarding slice takes one copy per cycle from its walk, so the other seven ports run at their normal rate. The exact cycle behaviour is in the HOLLOW-MGB interface (Port discard).

The MAC tells software of the link loss. On a link loss at port K, software:

#. Writes a new number N to the top's ``DRAIN`` (0x0002). The write is acknowledged even while the lookup is stalled.
#. Writes 1 to ``PORT`` of slice K (0x8000 + 0x1000K + 0xC04). From the next edge the slice drops the copy that waits on ``copyK``, unless the port takes it at that edge, and every copy after it. ``copyK_valid`` stays low.
#. Waits until ``DRAIN`` of every slice (0x8000 + 0x1000K + 0xC03 for K = 0 to 7) reads N. Every header taken before step 1 has then passed every walk. Its copies for port K leave the slice within a few cycles, each either taken by the port and counted in ``COPIES`` or dropped and counted in ``DISCARDS``.
#. Reads ``COPIES`` and ``DISCARDS`` of slice K if it keeps account of the copies lost.

While port K is down its groups can be changed as usual, with the drain procedure of the HOLLOW-MGB interface (Where requests meet).

When the link returns, software:

#. Writes 0 to ``PORT`` of slice K. From the next edge the slice offers the next copy that its walk gives. No copy is offered twice, and none is lost without being counted.
#. Reads ``DISCARDS`` of slice K, and writes 0 to it and to ``COPIES`` if it counts per link period. A copy that moves while a counter write is in progress may or may not be counted, so exact figures come from counters written while the slice is idle.

From release 2.1 ``PORT.DISCARDED`` of slice K tells software whether the slice has dropped a copy since software last cleared the bit, and ``DRAIN.WAITING`` whether the marker of step 1 still waits to enter the lookup (HOLLOW-MGB interface, Status bits).

A core reset clears ``PORT``, ``DISCARDS`` and a ``DRAIN`` marker that still waits, so after the reset software repeats step 2 of the link loss for every port that is still down. The number written to ``DRAIN`` in step 1 is lost with the marker, and a drain in progress is started again with a new write.

Scan
----

The block has 210 scan chains of at most 300 flops.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - owner
     - clock
     - edge
     - flops per chain
   * - ``24K`` to ``24K+23``
     - slice K
     - ``core_clk``
     - north for K = 0 to 3, south for K = 4 to 7, beside ``copyK``
     - 260 to 261
   * - 192
     - top
     - ``reg_clk``
     - east
     - 84
   * - 193 to 209
     - top
     - ``core_clk``
     - west
     - 243

The chain lengths are those of slice-10 and top-13.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
   * - functional (``func``)
     - 0
     - ``core_clk`` 1.2 GHz, ``reg_clk`` 100 MHz
   * - shift (``shift``)
     - 1
     - both at 100 MHz
   * - capture
     - 0
     - functional clock, timed as ``func``

In the shift mode ``scan_en`` has the budget of the other scan ports against both clocks (see Port budgets), so it may change up to 5 ns after a clock edge counted from the mean arrival at the block's registers. From the pin it reaches the last scan-enable or test-enable pin in the block 2.71 ns later at SS (1.39 ns at FF), a test-enable pin of a slice's staging gate and a scan flop of a slice's rewrite stage, so ``scan_en`` must settle at the pin at least 2.95 ns before the first capture edge. The figures come from the project's scan-enable report on release run rel30-6, flat with the slices on the routed parasitics, and sign-off passed the same paths at SS and FF.

Both reset pins are held high during shift and capture. Both stages of each reset synchronizer and the first stage of the request and done synchronizers are not on the chains. The chains are stitched by location in the layout, so their order changes with each placement, and the chain lists come with the netlist.

Timing abstracts
----------------

Each level's views are written from its routed database and its extracted parasitics. The LEF view blocks every layer that the level uses over its whole outline (M1 to M7 for the slice). The Liberty views, one per corner, model each port's setup, hold and clock-to-output arcs and the clock pin's insertion. They are written from the functional constraints with ``scan_en`` left free, so ``scan_en`` has setup and hold arcs to ``core_clk`` for the shift mode. Shift timing is also checked by the project's flat timing check, which times both levels flat in both modes. The views leave out:

* Power. The views have no power or leakage tables, and the block's power comes from the power-virus run (see Power).
* The spread of the clock inside the level. The clock pin carries one insertion, its minimum and maximum, and the skew behind it is checked by the project's skew check.
* The drivers named in the constraints. Arcs start at the pin, and the chip's own driver is timed against them.
* Noise. The views hold delay tables only.

Arcs through an SRAM are estimates, as the hand-off views note.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - block power at virus activity (``workload_single``), TT (0.7 V), eight slices included
     - 364.0 mW
     - rel-1
   * - slice power at virus activity, TT
     - 37.75 mW
     - rel-1
   * - static drop at the top, worst rail
     - 1.532% (VDD)
     - rel-1
   * - static drop in a slice, worst rail
     - 0.577% (VDD)
     - rel-1

The levels' drops add, and their sum (2.109%) stays within the 2.4% that the block may lose at virus power (3% at 1.25 times it), counted from the bumps. The block draws about 520 mA from 0.7 V, about 19 mA a VDD bump on average (estimate). The macros have no power model, and sign-off counts each RAM twice, once from the kit's Liberty and once from the specification's estimate of one read a cycle. The figures are therefore conservative against that estimate (HOLLOW-MGB specification, Power). The HOLLOW-MGB power-virus IR report gives the worst spots.

Estimates
---------

The following rest on assumptions rather than on a measurement of this block:

* Macro power, and with it the block's power and IR drop.
* Timing through the SRAMs, which rests on the macros' typical-only views.
* The bump pad size, which the package plan does not give.
* The per-bump current and the table load time.

Known limits
------------

* Timing and power through the SRAMs rest on typical-only views and on estimated macro power.
* RAM contents are unknown at power-up. A row read before it is written returns unknown data, and traffic before the tables are written gives unknown copies.
* Software must not build a loop of chain nodes. A looped chain holds its slice and, through the slice's flow control, the ingress.
* A group index, node or template is reused safely only after the drain procedure.
* From release 1.1 a drain marker waits while the lookup is stalled, so the drain procedure ends only when every port takes copies again or has its slice discarding.
* While ``DISCARD`` is 1 the port's copies are lost, and only its slice's ``DISCARDS`` records how many.
* Fields at byte 64 and beyond are not rewritten. With an Ethernet layout and a GRH, the DETH Q_Key lies there, and with VLAN tags also parts of the BTH. ICRC and FCS are recomputed downstream.
* Key, MLID and chain head accesses stop the lookup pipeline for a fixed number of edges each, given in the HOLLOW-MGB interface (Where requests meet), and a node or template access holds one slice's walk for two edges.
* A register port reset can cut a request, which is then performed at most once with no acknowledge and loses its read data.
* Two-member groups rotating over the ports reach 82.2% of the ingress rate against the bound of 8/9 (testbench run ``mixed``). The interface promises no figure for that case.
* The top's drop rests on 16 um pads (1.532% against its 1.6% share in rel-1). Smaller pads need the analysis again.
