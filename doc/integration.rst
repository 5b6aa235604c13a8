HOLLOW-MGB integration notes
============================

HOLLOW-MGB is handed to chip integration as one hard block, ``hollow_mgb``, about 570 by 272 um in ASAP7 (estimate). It contains eight placements of the hardened slice ``mgb_slice`` and 27 SRAM macros. It uses all metal layers from M1 to M9, so the chip routes no signal across it. The parser sits on its west side, the edit engines of ports 0 to 3 on its north side and those of ports 4 to 7 on its south side, and the register host on its east side.

The block is not signed off, and none of the views below has been produced yet. Figures that depend on layout are estimates from the HOLLOW-MGB specification.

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
   * - west
     - ``in_valid``, ``in_ready``, ``in_header[511:0]``, ``in_meta[63:0]``, ``core_rst_n``
   * - north
     - ``copy0`` to ``copy3`` in slice order from west to east, each with its slice's 20 scan inputs and outputs, and ``core_clk`` between ``copy1`` and ``copy2``
   * - south
     - ``copy4`` to ``copy7`` in slice order from west to east, each with its slice's scan inputs and outputs
   * - east
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``scan_en``, scan bits 160 to 177

Pins are on M5 and M3 in turn on the north and south edges and on M4 on the west and east edges, in bus order. Each copy port's pins lie above or below its slice.

Port budgets
------------

Each budget is the time taken outside the block, counted from the mean clock arrival at the block's port registers. All ports are registered inside the block behind one buffer. Each port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load, and the neighbours must drive and load no worse.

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

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - notes
   * - ``core_clk``
     - 1.2 GHz in ``func``, 100 MHz in ``shift``
     - about 300 ps of insertion delay at SS inside the block (estimate)
   * - ``reg_clk``
     - 100 MHz
     - asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 
     - active low, asynchronous, at least 8 ``core_clk`` cycles with ``core_clk`` running
   * - ``reg_rst_n``
     - 
     - active low, asynchronous, at least 8 ``reg_clk`` cycles with ``core_clk`` running

Both resets are synchronized inside the block. Either can be asserted alone, and their effects are given in the HOLLOW-MGB interface (Resets). The register port reset needs ``core_clk`` because the acknowledge path is cleared through the core.

Bring-up:

#. Start both clocks.
#. Assert both resets for at least their minimum lengths, in any order, and release them.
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

The block has 178 scan chains of at most 300 flops. Bits ``20K`` to ``20K+19`` of ``scan_in`` and ``scan_out`` belong to slice K, and bits 160 to 177 to the top. Bit 160 shifts on ``reg_clk`` and all other chains on ``core_clk``.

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

Both reset pins are held high during shift and capture. Synchronizer flops are not on the chains. The chains are stitched by location in the layout, and the chain lists come with the netlist (not yet produced).

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The gateway's bumps sit on a 50 um grid from (25, 25) um of the block's origin, VDD and VSS alternating along rows and columns, 55 bumps in all. The block's M8 and M9 mesh lies under them, and its supply pins are on M9 at the bump sites.

Static IR drop inside the block is limited to 3% per rail at 1.25 times power-virus power, which is 2.4% at virus power, counted from the bumps. The drop in the package and the bumps themselves is the chip's. The macros draw about 86.5 mW at virus activity (estimate, since the macros have no power model). The block's total power comes from the power-virus run, which has not been made yet.

Known limits
------------

* The block is not signed off, and no view has been produced.
* Timing and power through the SRAMs rest on typical-only views and on estimated macro power.
* RAM contents are unknown at power-up. A row read before it is written returns unknown data, and traffic before the tables are written gives unknown copies.
* Software must not build a loop of chain nodes. A looped chain holds its slice and, through the slice's flow control, the ingress.
* A group index, node or template is reused safely only after the drain procedure.
* Fields at byte 64 and beyond are not rewritten. With an Ethernet layout and a GRH, the DETH Q_Key lies there, and with VLAN tags also parts of the BTH. ICRC and FCS are recomputed downstream.
* A key or MLID access costs the ingress two cycles, a chain head access stops launches for a few cycles, and a node or template access holds one slice for two cycles.
* A register port reset can cut a request, which is then performed at most once with no acknowledge and loses its read data.
* The slice's scan chain count has a margin of about 100 flops (estimate). If trial synthesis exceeds it, the scan ports change.
