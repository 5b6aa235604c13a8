HOLLOW-MGB integration notes
============================

HOLLOW-MGB is handed to chip integration as one hard block, ``hollow_mgb``, 539.136 by 259.2 um in ASAP7 (floorplan of top-4 to top-11). It contains eight placements of the hardened slice ``mgb_slice`` and 27 SRAM macros. Signals are routed up to M7 and M8 and M9 carry the supply mesh, so the chip routes no signal across the block. The parser sits on its west side, the edit engines of ports 0 to 3 on its north side and those of ports 4 to 7 on its south side, and the register host on its east side.

The block is not signed off. The slice passed its whole sign-off run on slice-8. The top's whole run on top-10 failed only the check of the levels, which it made before the slice's run had ended. The top was then rebuilt with a denser bump mesh (top-11), and its whole run has not been repeated on that layout. Every figure below names the run that made it or is marked as an estimate, and each is given once.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - corners or modes
     - status
   * - GDS
     - top with the slices merged, slice
     -
     - not yet produced
   * - LEF abstract
     - top, slice
     -
     - not yet produced
   * - Liberty
     - top, slice
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C), TT (0.7 V, 25 C)
     - not yet produced
   * - netlist
     - top, slice
     -
     - not yet produced
   * - SPEF
     - top, slice
     - SS, FF
     - not yet produced
   * - SDC
     - top
     - ``func``, ``shift``
     - not yet produced
   * - power-virus activity and IR report
     - top, slice
     - TT
     - not yet produced

The Makefile builds each view from a clean checkout. Each Liberty view is written with one corner loaded and from the ``func`` constraints. Arcs through an SRAM rest on the macros' typical-only timing with a 10% derate, so they are estimates.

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

Pins alternate between their two layers and lie in bus order along their edge. The west and east pins are spread over the whole edge between the port strips. Each copy port's pins, and its slice's scan pins, lie straight above or below its slice, over the 70 um from 1.1 um east of the slice's west edge. The pin counts and the positions below are those of top-11.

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

The supply pins are the block's M9 straps. VDD and VSS straps, 1.6 um wide, alternate 3.125 um apart across the whole width and run the full height, and M8 carries the same mesh at right angles. A bump lands on every M9 strap of its net under its pad. The package plan gives no pad size, and the analysis takes a 16 um square pad (estimate). The drop in the package and in the bumps themselves is the chip's.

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
     - 348 to 378 ps
     - 207 to 240 ps
     - top-9
   * - mean ``core_clk`` insertion at the top's registers, sign-off
     - 394 ps
     - 253 ps
     - top-10
   * - mean ``reg_clk`` insertion at its registers, sign-off
     - 138 ps
     - 82 ps
     - top-10
   * - ``core_clk`` skew over the block (limit 100 ps)
     - 29.6 ps
     - 32.5 ps
     - top-9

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

The functional ports keep their budgets in the shift mode. Sign-off found the port registers of top-9 within 16.7 ps of their mean arrival at SS, against its limit of 41.65 ps.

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

The register port is a four-phase request and acknowledge handshake on ``reg_clk`` with a 16-bit word address and 32-bit data, specified in the HOLLOW-MGB interface (Register port). The host sets the address, write flag and data, raises ``reg_req`` and holds them all until it sees ``reg_ack`` high. It then lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next request. Read data is valid while ``reg_ack`` is high. An access takes a few ``reg_clk`` cycles and is not starved by traffic. Unmapped addresses are acknowledged, read as zero and ignore writes.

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
     - 85
   * - 193 to 209
     - top
     - ``core_clk``
     - west
     - 243 to 244

The chain lengths are those of slice-8 and top-11.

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

Both reset pins are held high during shift and capture. Synchronizer flops are not on the chains. The chains are stitched by location in the layout, so their order changes with each placement, and the chain lists come with the netlist.

Timing abstracts
----------------

Each level's views are written from its routed database and its extracted parasitics. The LEF view blocks every layer that the level uses over its whole outline (M1 to M7 for the slice). The Liberty views, one per corner, model each port's setup, hold and clock-to-output arcs and the clock pin's insertion. They leave out:

* The shift mode. The views are written from the functional constraints with ``scan_en`` at 0, so ``scan_en`` has no arc. Shift timing is checked by sign-off on each level and by the project's flat timing check, which times both levels flat in both modes.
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
   * - block power at virus activity, TT (0.7 V), eight slices included
     - 249.1 mW
     - ir-6
   * - slice power at virus activity, TT
     - 27.11 mW
     - ir-5
   * - static drop at the top, worst rail
     - 1.271% (VDD)
     - ir-6
   * - static drop in a slice, worst rail
     - 0.574% (VDD)
     - ir-5

The levels' drops add, and their sum stays within the 2.4% that the block may lose at virus power (3% at 1.25 times it), counted from the bumps. The block draws about 356 mA from 0.7 V, about 13 mA a bump on average (estimate). The macros have no power model, and sign-off counts each RAM twice, once from the kit's Liberty and once from the specification's estimate of one read a cycle. The figures are therefore conservative against that estimate (HOLLOW-MGB specification, Power).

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
* Fields at byte 64 and beyond are not rewritten. With an Ethernet layout and a GRH, the DETH Q_Key lies there, and with VLAN tags also parts of the BTH. ICRC and FCS are recomputed downstream.
* A key or MLID access costs the ingress two cycles, a chain head access stops launches for a few cycles, and a node or template access holds one slice for two cycles.
* A register port reset can cut a request, which is then performed at most once with no acknowledge and loses its read data.
* Two-member groups rotating over the ports reach 82.2% of the ingress rate against the bound of 8/9 (testbench run ``mixed``). The interface promises no figure for that case.
* With 8 um pads in place of 16 um, the top-10 grid read 1.62% at the top in a scratch run of the same analysis, over the top's 1.6% share. Smaller pads need the analysis again.
