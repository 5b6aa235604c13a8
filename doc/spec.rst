HOLLOW-MGB specification
========================

HOLLOW-MGB is the multicast group bridge of an eight-port InfiniBand-to-Ethernet gateway, built in ASAP7 at 1.2 GHz. It takes one parsed header per cycle from the gateway's parser, finds the header's multicast group in a 4-way key table of 1,024 groups and broadcasts the header with its group index to eight egress slices, one per port. Each slice walks the group's member chain for its port and emits one rewritten copy per cycle.

What is seen at the ports and registers is given in the HOLLOW-MGB interface, which this note does not repeat. A measured figure names the run that made it, as the run table names it (slice-8, top-12, ir-5 and so on). Every other figure is marked as an estimate, and so is every figure that rests on the typical-only SRAM views.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells after synthesis
     - instances after routing
     - SRAMs
   * - top
     - ``hollow_mgb``
     - 1
     - 11,918 outside the slices
     - 42,171 (top-13)
     - 2 x 256x256 (keys), 1 x 256x64 (MLIDs)
   * - slice
     - ``mgb_slice``
     - ``u_slice0`` to ``u_slice7``
     - 15,801 each
     - 23,302 each (slice-10)
     - 256x64 (chain heads), 256x128 (chain nodes), 64x256 (templates)

The synthesized counts are standard cells without the macros, as sign-off's size check counts them on the frozen RTL (runs slice-8 and top-10). The routed counts are all instances of the routed database, so they include taps and the port, clock and hold buffers.

The plan put the block at 174,000 cells (8 x 20,000 + 14,000, estimate). Synthesis gives 8 x 15,801 + 11,918 = 138,326 cells, about 20% fewer, with ``HDR_BUF_DEPTH`` at 3, the top of the 2 to 3 range that the architecture accepts. After routing the block holds 8 x 23,302 + 42,171 = 228,587 instances (slice-10, top-13). We take these measured counts as the block's size. They are what the function needs: no logic was added to come closer to the estimate, and no function was cut. The block holds 27 SRAMs.

The slice is hardened once and placed eight times, so it contains no slice number. The top decodes the slice selects of the configuration bus. Slices 0 to 3 form the north row and are placed R0. Slices 4 to 7 form the south row and are placed MX, so all slices face the spine band with the same edge.

The top contains ``mgb_ingress``, ``mgb_gid_map``, ``mgb_key_table``, ``mgb_bcast``, ``mgb_reg_front`` (``reg_clk`` side of the register port), ``mgb_reg_engine`` (core side) and ``mgb_reset``. The slice contains ``slice_landing``, ``slice_head``, ``slice_buffer``, ``slice_walk``, ``slice_template``, ``slice_rewrite``, ``slice_out`` and ``slice_config``. SRAMs, clock gates and synchronizers sit behind the wrappers ``mgb_sram_256x256``, ``mgb_sram_256x128``, ``mgb_sram_256x64``, ``mgb_sram_64x256``, ``mgb_clock_gate``, ``mgb_sync`` and ``mgb_reset_sync``.

Data flow and pipeline
----------------------

A transfer on the ingress port at edge 0 is followed through the block below. Each row gives the edge at which the register is loaded.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - register loaded
   * - 0
     - ``mgb_ingress``
     - ingress skid buffer (2 entries), registered ``in_ready``
   * - 1
     - ``mgb_gid_map``
     - MGID and the 8-bit set
   * - 2
     - ``mgb_key_table``
     - key A, key B and MLID RAMs read at the set
   * - 3
     - ``mgb_key_table``
     - 4-way compare, hit, way and MLID
   * - 4
     - ``mgb_bcast``
     - launch register at the bay's east side (a miss is dropped and counted here)
   * - 5
     - ``slice_landing``
     - landing register, after one cycle of wire along the spine
   * - 6
     - ``slice_head``
     - chain head RAM read at the set
   * - 7
     - ``slice_walk``
     - chain node RAM read at the first node
   * - 8
     - ``slice_template``
     - template RAM read at the member's template index
   * - 9
     - ``slice_rewrite``
     - first byte-rewrite stage
   * - 10
     - ``slice_out``
     - second byte-rewrite stage into the output register, ``copy_valid`` high

The latency is 10 edges against the limit of 14, as the testbench run ``latency`` measures in the sign-off runs of slice-8 and top-10. The four spare edges would pay for a register added to a path that fails in layout, such as a relay on the broadcast bus. No routed run has needed one.

The broadcast bus carries 548 wires: ``bcast_header`` (512), ``bcast_meta`` (24, the MLID and ``in_meta[7:0]``), ``bcast_group`` (10, ``{set, way}``), ``bcast_valid`` and ``bcast_marker``. The slices read only 24 bits of metadata, so the bus is 38 wires narrower than the 586 bits named in the requirements. It runs once along the spine from the launch register and each slice taps it (Design review, DR-4).

A RAM output is used only in the cycle after its read. The RAM models drive ``rd_out`` to X after a cycle with ``ce_in`` low, so a stage that holds either reads the same address again or has captured the data.

Slice micro-architecture
------------------------

A header and its group travel through the head, walk and template stage registers. The landing register and the buffer hold only headers that wait behind a chain (Design review, DR-1).

From release 3.0 the landing register and the head stage keep their headers in one pair of header registers, and the walk and template stages in another (section Release 3.0). The rest of each stage's fields are its own registers.

* Landing register. It loads whatever the launch register presents at each edge, because the launch register does not wait. A header leaves it at the next edge whenever the head stage can take it. It holds a header only when the flag has made sure that nothing arrives (see Flow control).
* Head stage. The chain head RAM is read, at the set, at the edge that moves a header from the landing register into the head stage. In the head stage's cycle the row is on ``rd_out`` and the stage selects the way's 16 bits. If the stage has to hold, it captures those 16 bits and leaves the RAM free. A header whose head is not valid is dropped here and counted in ``EMPTY``. It takes no buffer entry and no walk cycle (Design review, R2-3). A header with members goes on with its first node.
* Buffer. ``HDR_BUF_DEPTH`` = 3 entries of header, metadata, group, first node and marker flag, in arrival order. The walk takes the oldest entry, or the head stage's header directly when the buffer is empty. The plan had 2 entries. The third keeps ``slice_space`` high when groups with 2, 1 and 0 members on the port arrive in turn, so the ingress keeps its full rate there (testbench run ``mixed``).
* Walk. It takes the next header at the edge at which the current chain ends, so consecutive groups run with no idle cycle. The node RAM loop closes in one cycle, from ``rd_out`` through the next-address mux to ``addr_in``. A node with one valid member gives its copy and reads the next node in the same cycle. A node with two valid members is captured in its first cycle, and the next node is read with the second member. A node with no valid member costs one cycle. The chain ends at the node's end flag (Design review, DR-6). The walk keeps its node address in a register so that it can read the same row again after a hold.
* Template stage. The template RAM is read at the edge that moves a member out of the walk, at the member's template index.
* Rewrite. The first stage shifts the window left by the L3 offset ``o`` so that the L3 header starts at byte 0. It writes the L3, BTH and DETH fields at fixed positions and keeps the rewritten L2 bytes 0 to 21 and the three old IPv4 words for the checksum. The second stage updates the IPv4 checksum, shifts the window back by ``o`` bytes and merges the L2 bytes. Bytes shifted past byte 63 are dropped, which gives the interface's rule for fields beyond the window.
* Output. The output register has one skid entry behind it. ``copy_ready`` reaches only the output register's hold and a ready flop. The walk, template and first rewrite stages advance on the registered ready (skid empty) and hold together on one enable. With ``copy_ready`` high the skid stays empty and one copy leaves per cycle.
* Configuration. ``slice_config`` decodes the configuration bus and holds the 224-bit staging register, the ``COPIES``, ``HEADERS`` and ``EMPTY`` counters and the slice ``DRAIN`` register.

Stages that hold use one ``mgb_clock_gate`` each, with ``scan_en`` on the test pin. Only valid and control flops have a reset. Wide data registers have none, to save area.

Flow control
------------

Top
~~~

The lookup stages (ingress output, GID map, key read and compare) hold together on one stall signal, through one clock gate per stage. The stall is raised while any ``slice_space`` is low, during a key or MLID access hold and while a chain head access is outstanding. The launch register is not held. It delivers to the landing registers at each edge (``bcast_valid`` low when it did not load), and the stall only stops it from loading. The eight flags are used as they leave the slices' flops, with shallow logic behind them, because a register on them would change the counting below.

``in_ready`` comes from a flop in ``mgb_ingress`` whose next state folds in ``CTRL.ENABLE`` and the skid occupancy. It is gated only by the synchronized core reset, so the parser sees the whole 375 ps output budget. The ingress holds two entries, its output register and a skid entry. A header that arrives while the lookup is stalled goes to the skid entry, and ``in_ready`` is low in every cycle in which the skid entry is full. The skid entry empties at the first edge at which the lookup moves. With two entries the ingress takes one header per cycle while the lookup is not stalled.

``in_ready`` is low in a cycle only for these reasons:

* The core is in reset.
* ``CTRL.ENABLE`` is 0. While a write to ``CTRL`` is in progress on the register port, either value may apply.
* A drain marker is inserted. This costs one cycle per marker. In release 1.0 it falls while the ``DRAIN`` write is in progress. From release 1.1 it can fall after the write is acknowledged, in the first cycle with the ingress skid entry free.
* The skid entry is full because the lookup was stalled in the previous cycle, by one of:

  * a key, MLID or chain head access (see Table access and drain),
  * a slice without buffer space, as defined below.

No other cause may hold ``in_ready`` low.

Slice space
~~~~~~~~~~~

The landing register, the head stage and the ``HDR_BUF_DEPTH`` = 3 buffer entries are the slice's places, five in all. A header or marker holds a place from the edge that loads it into the landing register until the edge at which the walk takes it or the head stage drops it. The walk and the stages behind it hold no place.

``slice_space`` is a flop. In each cycle the slice works out how many places will be held after the coming edge. It counts:

* the headers and markers in its places, less the departures already known for that edge (the walk taking a header at a chain end, the head stage dropping an empty group),
* an arrival at that edge if the flag was high in the previous cycle, because the launch register can hold a header only then. This keeps the long spine wire out of the flag logic.

The flag is set for the next cycle when at least 2 places are free while the flag is high, and at least 1 while it is low. While the flag is high, one header may be in the launch register and the top may load one more before it sees the flag fall. While it is low, the launch register is empty.

A slice has buffer space in cycle ``c`` exactly when ``slice_space`` is high in ``c``. Written with the places seen in cycle ``c``, which already reflect the edge that began it, the flag is decided as follows:

* ``held(c)`` = places occupied in ``c``, less 1 if a header or marker arrived at the edge that began ``c``, plus 1 if the flag was high in ``c - 2`` (the arrival that the count allowed for),
* ``slice_space`` is high in ``c`` exactly when ``held(c) + in_flight(c) + 1 <= 5``, where ``in_flight(c)`` is 1 if the flag was high in ``c - 1`` (a header may be in the launch register) and the final 1 is the next header that the top may load.

A slice with the flag low in ``c`` has no place for the next header by this count. A flag that is low while the count leaves a place free breaks the rule. The testbench counts the places from the port transfers and checks, in every cycle in which ``in_ready`` is low, that one of the reasons above holds.

The sizing rule follows from the count:

   landing + head stage + ``HDR_BUF_DEPTH`` >= 2 + R + 1

Here 2 counts the places taken after each edge at line rate (the arrival in the landing register and the header in the head stage), and R + 1 counts the headers that can be on their way when the flag falls, one per register in the flag loop (R) plus the one in the launch register. The flag flop is the only loop register, so 1 + 1 + 3 = 5 meets 2 + 1 + 1 = 4 with one spare place. The RTL asserts in each slice that no place overflows.

At line rate the walk takes one header per edge, so the count is 2 + b, where b is the number of headers waiting in the buffer. The flag stays high while b is at most 1, which is what the spare place buys. A group with two members on a port leaves one header waiting in that slice until the ingress pauses.

If the flag path fails timing across the die, the fallback is one register on the flag (Design review, DR-5). With R = 2 the rule needs 2 + 2 + 1 = 5 places, which the three buffer entries give with no spare place.

Ingress rate with rotating two-member groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the testbench run ``mixed``, eight groups follow each other in turn. Group ``g`` has two members on slice ``g`` and one on each other slice, so every header is a two-member group for exactly one slice, and each slice gets one every 8 headers. A slice needs 9 walk cycles for 8 headers, which bounds the ingress rate at 8/9 = 88.9%.

The count gives a lower rate, with a period of 17 cycles:

* A period starts with every buffer empty. The first two-member group of a slice leaves b = 1 there. The second, 8 headers later, finds one header waiting, so its slice's count reaches 2 + 2 = 4 and the flag falls.
* That group spends one cycle each in the launch register, the landing register, the head stage and the buffer. The count made in its first walk cycle sets the flag low for the next cycle, the sixth, in which the lookup stalls. The launch register holds a new header in each of those six cycles, so the top launches 8 + 6 = 14 headers in a row.
* The next two headers are the second two-member groups of the next two slices. They are already past the launch register, and those slices count them before the gap in arrivals reaches their landing registers, so their flags fall in the next two cycles. The lookup stalls for 3 cycles. The fourth slice counts after the gap and keeps its flag high.
* No header lands for the next 3 cycles, so every slice empties its buffer and the next period starts from the same state.

The ingress rate is therefore 14 / 17 = 82.4%. Run ``mixed`` (seed 1) shows exactly this period after the first stall, and its figure of 82.24% is measured over headers 40 to 679 of the rotation, 639 intervals in 777 cycles, a window that does not hold a whole number of periods. The shortfall against the bound comes from the count, which does not foresee the departures after the coming edge. In the cycle in which the first flag falls, its slice holds 4 places and its walk takes a header at each of the next two edges, so the header that the stall holds back would have found a place.

Table access and drain
----------------------

The register port reaches the tables through ``mgb_reg_engine``, which owns all table and counter state. A table access takes its RAM for one edge and is not starved by traffic. The stage that reads that RAM's output, and the stages before it, hold for the access edge and the next while the held address is read again, so no header sees the register's row (Design review, DR-3).

* Key A, key B and MLID. The compare stage and the stages before it hold. The key RAMs keep ``ce_in`` high with the held address. An access costs the ingress two cycles.
* Chain node and template. The walk, template and first rewrite stages hold. The walk reads its registered node address again.
* Chain head. The slice makes the access at an edge at which no header enters the head stage. The top stops launching from the moment it sends any command to a chain head address, a staging write included, until the slice's ``cfg_done`` returns, so the access is made three edges after the edge that sends the command. Back-pressure on ``copy_ready`` cannot delay it, because a held head stage keeps its captured head. A header that waits in the landing register in front of an empty head stage enters it ahead of the access, even while the header buffer is full.

The macros have no write mask, so a row is written whole from a 224-bit staging register that commits on the row's last word. There is one staging register in the top and one in each slice.

The configuration bus runs along the spine with one ``cfg_select`` per slice and a shared ``cfg_write``, ``cfg_addr`` (12 bits) and ``cfg_wdata`` (32 bits). A command is a one-cycle ``cfg_select`` pulse, and one command is outstanding in the block at a time. The slice answers with a one-cycle ``cfg_done`` pulse and ``cfg_rdata`` valid in that cycle, zero otherwise. The slice registers the bus at its boundary. The few cycles that this adds are hidden behind the 10 ns register clock.

A write to ``DRAIN`` stores the number and places one marker into the lookup pipeline behind the headers taken before the write, as an ingress skid entry in a cycle in which no header is taken. The marker passes the GID and key stages without a RAM read and is not counted as a hit or a miss. It is launched to all slices with ``bcast_marker`` high and its number on ``bcast_group[7:0]``. In a slice it moves through the landing register, head stage, buffer and walk in order like a header, but reads no head and makes no copy. When it leaves the walk the slice's ``DRAIN`` register takes its number. All older headers have then made their last node and template reads in that slice.

Register port and clock crossing
--------------------------------

On ``reg_clk``, ``mgb_reg_front`` takes ``reg_req`` into a request flop that the synchronized register reset clears. It takes ``reg_addr``, ``reg_write`` and ``reg_wdata`` into flops in each cycle in which the request flop is low, so they stay stable while it is high. Only the request crosses to the core, through ``mgb_sync``. The core performs the access once per request while it is out of reset and drives a done level. Done rises only if the synchronized request is still high when the access completes, and falls when the synchronized request is low. It crosses back through ``mgb_sync``, and ``reg_ack`` is the synchronized done gated by the synchronized register reset. ``reg_rdata`` is a ``reg_clk`` register loaded from the core's read data register, which holds still while done is high.

Done and the core's request synchronizer are not cleared by the core reset. A short core reset then cannot repeat an acknowledged access or put ``reg_ack`` out of step (Design review, R2-1). An access cut by the core reset is performed again from the start once the reset ends. The staging register and the read data are not cleared by the core reset either.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - method
     - maximum delay
   * - request
     - ``reg_clk`` flop
     - ``core_clk``
     - ``mgb_sync``
     - 0.833 ns
   * - address, write flag, write data
     - ``reg_clk`` flops
     - core engine
     - stable while the request is high, read after the synchronized request
     - 0.833 ns
   * - done
     - ``core_clk`` flop
     - ``reg_clk``
     - ``mgb_sync``
     - 0.833 ns
   * - read data
     - core read data register
     - ``reg_rdata`` register
     - stable while done is high, read after the synchronized done
     - 0.833 ns
   * - ``core_rst_n``
     - pin
     - ``core_clk``
     - reset synchronizer
     - 0.833 ns
   * - ``reg_rst_n``
     - pin
     - ``reg_clk``
     - reset synchronizer
     - 0.833 ns

Each crossing, in both directions, is bounded by one ``core_clk`` period and has no hold check. The clocks are not declared as asynchronous groups, because that would leave the crossings unbounded. The address and data flops can change at the same ``reg_clk`` edge as the request, and the engine reads them no earlier than two ``core_clk`` edges after the first synchronizer flop can see the request. A bound of one core period leaves a full cycle of margin.

Every two-flop synchronizer in the block (the two reset synchronizers, the request synchronizer and the done synchronizer, four in all, all at the top) has its stages placed side by side in one row. The floorplan finds each synchronizer by its first stage, gives that stage a flop with a true output (``DFFHQx4``) so that no inverter stands between the stages, places both stages and holds them there, and keeps the joining net from repair. The first stages stay off the scan chains. The cell centres of the two stages must be at most 5 um apart, and the joining net must hold exactly the first stage's output and the second stage's ``D`` pin. The floorplan check measures both at the floorplan, after placement and on the routed layout. The reset and done synchronizers stand in the register port region at the east end, and the core reset synchronizer at the centre of the spine band, where its loads are.

Resets
------

Both resets are active-low pins, synchronized for assertion and release by two flops on the clock of their domain (Design review, R2-2). The logic sees only the synchronized resets, which are timed as ordinary synchronous paths.

* The synchronized core reset clears the top's control flops and gates ``in_ready`` and the eight ``copyK_valid`` outputs. It also feeds a two-stage reset pipeline whose second stage has one flop per slice, placed beside its slice, and whose outputs are the slices' synchronous ``core_rst_n``. The slices clear their valid bits, counters, ``DRAIN`` and ``slice_space``.
* The synchronized register reset clears the request flop and gates ``reg_ack``.
* RAM contents and staging registers survive both resets. ``CTRL.ENABLE`` returns to 0, so traffic stops until software sets it again.

No port takes or offers a transfer while the logic behind it is in reset. The minimum lengths are derived below. Both assume that ``core_clk`` runs, since the resets act synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - derivation
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - 1 to sample the asynchronous pin, 2 in the synchronizer, 2 in the reset pipeline and 1 edge at which the slices clear, which is 6. We add 2 cycles of margin.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - 1 to sample the pin, 2 in the synchronizer, 1 to clear the request flop, 1 for the core to see the request fall and lower done (about 3 ``core_clk`` cycles, 2.5 ns) and 2 for done to cross back, which is 7. We add 1 cycle of margin.

The register reset covers the whole request and done round trip because done has no reset. It becomes known at power-up only when the cleared request has crossed and done has crossed back. When the reset ends, the synchronized done is low and the host may start an access at the first edge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - kit macro
     - size (um)
     - count
     - use
   * - ``mgb_sram_256x256``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 2
     - key A (ways 0 and 1), key B (ways 2 and 3), row = set
   * - ``mgb_sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1 + 8
     - MLIDs in the top, chain heads in each slice, row = set
   * - ``mgb_sram_256x128``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - chain nodes, one per slice
   * - ``mgb_sram_64x256``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 8
     - templates, one per slice

The kit's models OR a write into the old row and start as X, and the 64x256 has no model. The project therefore has its own model for all four sizes (Design review, DR-2). A write replaces the row, a read returns the old row, and ``rd_out`` is X after a cycle with ``ce_in`` low. These models are named as the macros' models at sign-off. Contents are unknown at power-up and software writes all rows before it enables traffic.

The macros have a typical view only (0.7 V, 25 C), with 218 ps from clock to ``rd_out``, 50 ps setup and 50 ps hold on each input. They are timed at both corners with a 10% derate, which gives 240 ps and 55 ps at SS. All timing through a macro is an estimate until corner views exist. The 50 ps of hold is met at each corner with buffers beside the macro pins, which sit on the macro's left edge on M4.

The walk loop leaves 833 - 25 - 240 - 55 = 513 ps for the next-address mux and its wire (estimate). The loop starts and ends at the same macro, so it sees no skew.

Clocks and modes
----------------

The core clock is set by the minimum-size frame rate of eight 100 Gb/s ports. A 64-byte frame takes 64 + 20 = 84 bytes on the wire with preamble and gap, so one port carries 100 Gb/s / (84 x 8 bit) = 148.8 M frames per second. Eight ports give 1.19 G headers per second, one every 0.840 ns. The clock runs at 1.2 GHz (0.833 ns), 0.8% faster than the frame rate.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - ``func``
     - 0.833 ns
     - 25 ps
     - 8 ps
   * - ``core_clk``
     - ``shift``
     - 10 ns
     - 25 ps
     - 8 ps
   * - ``reg_clk``
     - ``func``, ``shift``
     - 10 ns, asynchronous to ``core_clk``
     - 300 ps
     - 8 ps

In ``shift``, ``scan_en`` is high and both clocks run at 100 MHz. ``scan_en`` is then timed like the other scan inputs, with 5 ns outside the block against each clock, so its network is timed to every scan-enable and test-enable pin. At the top a flop of either clock takes it within the 10 ns shift period of the other. Capture runs at the functional clock and is timed as ``func``. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), in both modes, with 5% derate on cells and nets and 10% on the typical-only macros.

Clock tree
----------

``core_clk`` enters on the north edge over the channel between slices 1 and 2, on M5. The slices' clock pins and the RAMs' clock pins are taken off the net before the tree builder runs, and the top's tree is built in two parts:

* A trunk of LVT ``BUFx12f`` buffers laid as an H-tree: one buffer at the pin, one at the spine centre, one at the middle of each slice pair (0-1 and 2-3), and one in each slice column on the spine's centre line, which drives the clock pins of the slice above and the slice below. Every level has equal wires and loads.
* The tree builder's tree for the top's own registers, rooted at the spine centre. Each RAM gets a buffer of its own beside its clock pin.

A chain of delay buffers ahead of either branch brings the slices' registers (pin arrival plus the clock tree path of the slice views) level with the top's registers. Both levels use LVT clock buffers. SLVT buffers at the top would scale differently from the slice's LVT tree between corners, and cost hold at FF on every path out of a slice (run record Top clock trunk).

The plan budgeted 300 ps of insertion at SS. The built tree is longer, because the top's own registers span the die from the bay to the register port. There is no limit on insertion. Port budgets count from the mean arrival at the port registers, so insertion costs them nothing, but the chip must clock the neighbours' registers that much later than the pin.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - run
   * - ``core_clk`` arrival at every flop, flat skew check
     - 348 to 378 ps
     - 207 to 240 ps
     - top-9
   * - mean ``core_clk`` arrival at the top's registers, sign-off
     - 394 ps
     - 253 ps
     - top-10
   * - skew over the die (limit 100 ps)
     - 29.6 ps
     - 32.5 ps
     - top-9
   * - skew inside each slice (limit 80 ps)
     - 20.8 ps
     - 20.5 ps
     - top-9

The eight slice clock pins arrive within 1 ps of each other (top-9). Below the spine centre about 225 ps of the tree is not common to a launch and capture pair in different slices (estimate). The 5% derate then costs about 23 ps on the broadcast bus and the flag paths (estimate).

``reg_clk`` enters on the east edge and drives only the register interface, 87 flops (top-9).

Floorplan
---------

The floorplan scripts derive every size below from the netlists and a few set widths, and find the slices, RAMs and ports by query. The slice's sizes have not changed since run slice-4. The top's are those of release 2.0, whose die is 5.184 um wider than top-4 to top-13's (see Release 2.0).

.. code-block:: text

                    copy0       copy1   core_clk   copy2       copy3
    +-------------+--------------------------------------------------+------+
    | key A  (MY) | north strip: copy buffers and pins               |      |
    |             | +--------+  +--------+  +--------+  +--------+   |      |
    |             | | slice0 |  | slice1 |  | slice2 |  | slice3 |   |      |
    |     bay     | |   R0   |  |   R0   |  |   R0   |  |   R0   |   | reg  |
    |             | +--------+  +--------+  +--------+  +--------+   |  if  |
    | ingress     | launch register > spine band, one bus east       |      |
    | pins        | +--------+  +--------+  +--------+  +--------+   |      |
    |             | | slice4 |  | slice5 |  | slice6 |  | slice7 |   |      |
    | MLID  key B | |   MX   |  |   MX   |  |   MX   |  |   MX   |   |      |
    | (R0)  (MY)  | +--------+  +--------+  +--------+  +--------+   |      |
    |             | south strip: copy buffers and pins               |      |
    +-------------+--------------------------------------------------+------+
                    copy4       copy5               copy6       copy7

Slice
~~~~~

The slice outline comes from its macros and its synthesized cell area at the starting utilization of 56%, counted with the macros as placed instances. The script keeps the core square unless the east column (head RAM under template RAM, 97.4 um with their halos) needs more height, snaps it to the row and site grid, and adds a margin of two rows and eight sites (0.54 and 0.432 um) so that the rails at the core edge get their vias (run record Slice power grid pitch).

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - chain head 16.72 x 42.0
     - 702
   * - chain node 16.72 x 84.0
     - 1,404
   * - template 33.25 x 46.8
     - 1,556
   * - macros
     - 3,663
   * - cells of the synthesized netlist
     - 2,675
   * - core at 56%, (3,663 + 2,675) / 0.56
     - 11,318
   * - core as snapped, 106.272 x 106.920 um
     - 11,363
   * - outline with the margin, 107.136 x 108.000 um
     - 11,571

The snapped core gives 55.8% in the floorplan check (slice-4 to slice-8).

The macros stand in two columns at the slice's sides with their pins facing the logic between them. The east column holds the chain head RAM at the spine edge and the template RAM at the outer edge, both R0 with their pins to the west. The west column holds the chain node RAM at mid height, placed MY so that its pins face east, and the walk loop closes along that edge. Halos are 2.16 um. In front of each RAM's pins a 5 um strip is kept at half density for the hold buffers of its inputs. The macros block M1 to M4, and M5 and M6 cross them. A DEF writes R0 as N and MY as FN.

Die
~~~

.. list-table::
   :header-rows: 1

   * - dimension
     - made up of
     - um
   * - height
     - 4.32 strip + 108.0 slice + 34.56 band + 108.0 slice + 4.32 strip
     - 259.2
   * - width
     - 86.400 bay + 4 x 107.136 slices + 3 x 6.912 channels + 8.64 east end
     - 544.320

The bay holds ingress, the GID map, the hash and the key table. Its width is the ingress logic (12.096 um), the MLID RAM, the key RAMs and the compare and launch logic (15.552 um) with their halos, and the room that the outline goal of 141,150 um2 leaves, which goes to the compare column beside the keys' pin edges (5.184 um in release 2.0). Key A stands above the band and key B below it, both placed MY so that their pins face the compare logic to the east. The MLID RAM stands west of key B, placed R0 with its pins facing the hash logic, which gives it its address. The launch register stands at the bay's east side at the height of the band. The top's macros and slices have halos of 1.08 um.

The east end, 8.64 um wide, holds the ``reg_clk`` side of the register port, its request synchronizer and the ``reg_clk`` reset synchronizer in a region of their own, next to the register pins.

The strips along the north and south edges, 4.32 um deep, take the copy port buffers and the die pins, since the slices block M1 to M7 under them (Design review, DR-9). The plain channels between slices are 6.912 um wide, within the 8 um limit. The channel between slices 1 and 2 also carries the clock drop.

Spine band
~~~~~~~~~~

The band runs east-west, and its horizontal layers are M4 and M6, 36.5 tracks per um of height together. The floorplan script counts the nets on the slices' spine pins, each shared net once, adds one track for the clock trunk and makes the band as tall as keeps them within 75% of those tracks.

.. list-table::
   :header-rows: 1

   * - wires
     - count
   * - broadcast bus
     - 548
   * - configuration bus to the slices (8 selects, write flag, 12 address, 32 data)
     - 53
   * - configuration returns, eight separate done and read data sets (8 x 33)
     - 264
   * - ``slice_space`` flags
     - 8
   * - slice resets, one flop per slice
     - 8
   * - clock trunk
     - 1
   * - total
     - 882

The script gives a band of 34.56 um, with the 882 wires on 70% of its 1,260 tracks (top-1 to top-12). Global routing leaves a few gcell edges over the 25% derated capacity in the band and at the bay's compare strip, all with free tracks (12 on top-9, 21 on top-11, 10 on top-12, 22 on top-13 with the denser M6 that the power virus needs), and detailed routing ends with no violation (run record Top global-route overflow). Counted against the tracks that the grid leaves free (the M6 straps at 5.4 um and the M4 pads of the rail vias under every M5 strap, 26.8 tracks per um), the band would need 45.36 um, which the outline goal does not allow, so it keeps 34.56 um. In release 2.0 its rows within 6.48 um of the slices are cut over the slice columns, which cleared the band's overflow, and what remains lies beside the key RAMs' pin edges (Release 2.0). The bus drops to each slice's pins on the vertical layers, and one vertical wire per bit joins the north and south slices of a column, since the mirrored rows put their pins at the same x. Bus repeaters, the reset flops and the flag receivers are placed in the band's rows.

A relay register on the bus would put a second copy of it in the west half, about 1,430 wires, and need a band of about 52 um (estimate). It is not planned.

Pins
~~~~

Copy and slice scan ports sit straight over (slices 0 to 3) or under (slices 4 to 7) the slice pins that they serve, on the same layer and track, so they alternate between M5 and M3. The west and east pins are spread along their edge between the port strips on M4 and M6 in turn, in bus order. The counts are those of top-12.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``in_*``, ``core_rst_n``, the top's ``core_clk`` scan chains (bits 193 to 209)
     - 613
   * - north
     - ``copy0`` to ``copy3`` with slices 0 to 3's scan chains, ``core_clk`` at the slice 1 and 2 channel
     - 4 x 626 + 1
   * - south
     - ``copy4`` to ``copy7`` with slices 4 to 7's scan chains
     - 4 x 626
   * - east
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_en``, the ``reg_clk`` scan chain (bit 192)
     - 88

The slice's signal pins alternate between M5 and M3, so that neighbours sit on different layers. The spine edge carries ``core_clk`` (in the middle), ``core_rst_n``, ``bcast_*``, ``slice_space`` and ``cfg_*``, 630 pins over the 87 um that the chain head RAM leaves free. The outer edge carries ``copy_*``, ``scan_in``, ``scan_out`` and ``scan_en``, 627 pins over the 71 um west of the template RAM. That is one pin every 0.14 um on the spine edge and every 0.11 um on the outer edge (slice-8).

Macros are placed R0, MY, MX or R180, with a halo, on the manufacturing grid. The floorplan check holds the layout to these orientations, to the pin sides and to the utilization.

Power
-----

Bumps sit on a 50 um grid from (25, 25) um, with VDD at the first and the nets alternating along rows and columns. The die holds 11 columns by 5 rows, 55 bumps (28 VDD and 27 VSS). The package plan gives no pad size, and the analysis takes a 16 um square pad (estimate). The slice is placed eight times under different bump positions, so it does not align to bumps.

The top's grid:

* M8 and M9 carry VDD and VSS straps in turn, their centres 3.125 um apart, 1.6 um wide on M8 and 2.0 um on M9, the kit's widest. A 16 um pad then lands on two or three straps of its net wherever it sits on the bump grid, and the middle of each slice's M7 pin is at most 3.1 um from an M8 crossing of its net. The M9 straps are the block's supply pins. Both layers carry power only, so the mesh costs no signal tracks. M8 stays 1.6 um wide because at 2.0 um the generator's narrower pair along each port strip came closer than the spacing rule allows.
* M8 stops 2 um short of the port strips. There the M7 straps are too short to meet a mesh pair, and the grid generator joins them with narrower M8 of its own, which it drew only 80 nm apart when M8 stopped 1 um short.
* M1 and M2 rails, M5 at 5.4 um, M6 at 5.4 um and M7 at 10.8 um feed the top's own cells in the bay, the band, the channels and the strips. Over the three RAMs M5 runs at 2.16 um, because the RAMs draw their current through M6. M6 ran at 21.6 um until the power virus hit the key table in every cycle, when the header pipeline at the west end of the band read 34 mV (run record Power-virus IR drop).
* The M8 straps land on the slices' M7 pins.

The slice has M1 and M2 rails, M5 straps at 5.4 um, M6 at 8.1 um and M7 at 2.16 um, which are its supply pins. The slice routes no signal on M7, so its straps stand as close as the spacing rule allows: the top's analysis takes each pin's current at the pin's middle, and with four times as many pins as at 8.64 um each carries a quarter of the current. M6 is sparser than the kit's grid to leave the byte-rewrite muxes their tracks (run record Slice power grid pitch). Over the RAMs M5 runs at 2.16 um and crosses their M4 supply pins.

Static IR drop is limited to 3% per rail at 1.25 times power-virus power. Drop scales with current, so the limit is 3% / 1.25 = 2.4% at virus power. The drops of the two levels add, and the limit is shared out between them. IR is analysed at the typical supply of 0.7 V.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
   * - top
     - 1.6%
     - 11.2 mV
   * - slice
     - 0.8%
     - 5.6 mV
   * - block at virus power
     - 2.4%
     - 16.8 mV
   * - block at 1.25 times virus power
     - 3.0%
     - 21.0 mV

The top is fed at the bumps. The slice is fed where the top's M8 straps cross its M7 pins, and u_slice4's feed, which gives the higher drop of the two rows, stands for all eight. The top counts each slice at the power of the slice's own run.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - VDD drop
     - VSS drop
     - limit
     - run
   * - slice
     - 37.75 mW
     - 0.577%
     - 0.554%
     - 0.8%
     - rel-1 on slice-10
   * - top with eight slices
     - 364.0 mW
     - 1.532%
     - 1.433%
     - 1.6%
     - rel-1 on top-13

The two levels add to 2.109% at virus power on VDD, against 2.4%. The HOLLOW-MGB power-virus IR report gives the worst spots and their clearing.

The macros have no power model of their own. The requirements give an estimate for each macro read in each cycle at 1.2 GHz, and the sign-off limits carry it:

.. list-table::
   :header-rows: 1

   * - macros
     - count
     - mW each
     - mW
   * - 256x256 (top)
     - 2
     - 6.0
     - 12.0
   * - 256x64 (top)
     - 1
     - 2.5
     - 2.5
   * - 256x128 (slices)
     - 8
     - 4.0
     - 32.0
   * - 256x64 (slices)
     - 8
     - 2.5
     - 20.0
   * - 64x256 (slices)
     - 8
     - 2.5
     - 20.0
   * - total
     - 27
     -
     - 86.5

That is 9 mW in each slice's macros and 14.5 mW in the top's. Sign-off adds these figures to the power that the kit's Liberty gives each macro from the activity, so the analysis counts each RAM twice. The kit's Liberty alone charges an access at both clock edges of every cycle, whether the RAM is enabled or not. The slice's three RAMs therefore draw 19.64 mW in ir-5 (10.64 mW of it from the Liberty) and the top's three 24.62 mW in ir-6 (10.12 mW from the Liberty). Against the table above the analysis draws 10.6 mW more in each slice and 95.2 mW more in the block, which makes the IR figures conservative. The run record Power-virus IR drop (SRAM power) works the figure out.

Power virus
~~~~~~~~~~~

The requirements define the power virus as a testbench run of at most 20,000 cycles in which every slice replicates long chains at one copy per cycle, random headers toggle about half their bits, each copy uses a different template, and the key table hits in every cycle. A header holds a slice for one cycle per member on its port, so the key table can hit in every cycle only while the members per header and port average at most one. Long chains and a hit in every cycle therefore meet only when each group's chain lies on one port and the groups follow each other over the ports. The bench has two runs that keep the key table hitting and every port copying in every cycle:

* ``workload``: sixteen groups in four sets, each with a chain of four full nodes, eight members, on port ``g mod 8`` and no member elsewhere. The headers take the ports in turn, each port's two groups at random, so every slice gets an eight-member group every eighth header. The sixteen templates serve the eight members of each of a slice's two chains, so every copy on a port uses another template than the one before it. It meets every clause of the requirements.
* ``workload_single``: the same sixteen groups with one member each on every port, so every slice stores and walks every header from a chain of one node. The groups are drawn at random, never the same twice in a row, and each member takes its own template.

Both send 18,000 random headers, whose bits toggle at about one half, and both end within 20,000 cycles of their first header. A third run, ``workload_shared``, walks one chain of eight full nodes on every slice for each header and hits the key table once in about 13 cycles; it was the power workload until slice-9 and top-12. Sign-off's bench list holds at most twelve runs, ``workload`` among them. ``make workloads`` runs ``workload_single`` and ``workload_shared`` on the RTL in ``make test``, and sign-off runs ``workload_single`` on the final netlists for power.

.. list-table::
   :header-rows: 1

   * - run
     - slice power
     - block power
     - run
   * - ``workload_shared``
     - 27.06 mW
     - 249.1 mW
     - slice-9 sign-off, ir-6 on top-11
   * - ``workload``
     - 32.54 mW
     - 317.5 mW
     - ir-7, ir-8 on slice-9 and top-12
   * - ``workload_single``
     - 37.74 mW
     - 364.5 mW
     - ir-9, ir-10 on slice-9 and top-12

``workload_single`` draws the most at both levels, so sign-off's power and IR analysis and the hand-off activity use it. The run record Power-virus IR drop (Power virus with a key hit in every cycle) gives the runs.

Hot spots are cleared with local straps and vias and by spreading clock buffers. The bumps and the activity stay as they are.

Scan
----

The block has full scan with chains of at most 300 flops. A chain carries one clock only, and shift runs at 100 MHz on both clock ports. Clock gates take ``scan_en`` on their test pin. Chains are declared as ports in the RTL and driven low there. The layout swaps the flops for scan flops after the floorplan and stitches the chains by location after global placement.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chains
     - capacity
     - flops on chains
     - flops per chain
   * - slice
     - ``core_clk``
     - 24 (port bits ``24K`` to ``24K+23``)
     - 7,200
     - 6,258
     - 260 to 261
   * - top
     - ``core_clk``
     - 17 (port bits 193 to 209)
     - 5,100
     - 4,131
     - 243
   * - top
     - ``reg_clk``
     - 1 (port bit 192)
     - 300
     - 84
     - 84

The figures are those of the chain lists of slice-10 and top-13. The slice is built with its header buffer of 3 entries and has 6,258 flops, which its 24 chains (``SLICE_SCAN_CHAINS``) hold with 942 places free. The plan had 20 chains, which hold only 6,000 flops. The top's ``core_clk`` chains leave on the west edge beside the bay, which holds their flops. The ``reg_clk`` chain and ``scan_en`` leave on the east edge beside the register interface (Design review, L-1).

Six synchronizer flops stay off the chains, three on each clock: both stages of the two reset synchronizers and the first stages of the request and done synchronizers. At capture their inputs come from another clock domain or a pin, so the value they capture is not predictable. The second stages of the request and done synchronizers are scan flops, because their inputs come from a flop of their own clock. Since the first stages left the chains, each clock has one flop fewer on its chains than in top-11. The tester holds both reset pins high during shift and capture.

Cells and layers
----------------

* SLVT cells are at most 35% of the cells at each level. Synthesis maps to the slower thresholds first and takes SLVT only where a path needs it. The SLVT check counts 1.0% in the routed slice, 10.2% of the top's own cells and 2.3% of the block (``make checks`` on rel-1).
* The slice routes signals on M1 to M6. Its power uses M1, M2, M5 and M6, with pins on M7.
* The top routes signals up to M7. M8 and M9 carry power only.

Timing margins
--------------

The plan budgeted the long paths at SS with 0.55 ps/um of repeated wire, on its first die estimate. The budgets below are estimates.

.. list-table::
   :header-rows: 1

   * - path
     - spent (ps)
     - margin (ps)
   * - broadcast bus, launch register to slice 3's farthest pin (about 470 um)
     - 50 clock to output, 259 wire, 20 setup, 25 uncertainty, 100 skew, 23 derate
     - 356
   * - ``slice_space`` from slice 3 to the lookup clock gates
     - 50 clock to output, 259 wire, 60 stall logic, 30 gate setup, 100 gate ahead of its leaves, 25 uncertainty, 100 skew, 23 derate
     - 186
   * - walk loop, node RAM output to its address input
     - 240 macro output, 55 macro setup, 25 uncertainty
     - 513 for the mux and wire
   * - copy output, 333 ps budget outside
     - 333 outside, 25 uncertainty
     - 475 for clock to output, strip buffer and pin wire
   * - parser ingress, 375 ps budget outside
     - 375 outside, 25 uncertainty
     - 433 for pin wire, buffer and setup

The routed layouts close every path in one cycle. Figures through the RAMs rest on their typical-only views, so they are estimates too.

.. list-table::
   :header-rows: 1

   * - check
     - setup at SS
     - hold at FF
     - run
   * - slice, flow
     - +14.1 ps
     - +8.5 ps
     - slice-10
   * - slice, sign-off
     - +17.3 ps
     - +3.7 ps
     - rel-1 on slice-10
   * - top, flow
     - +45.7 ps
     - +11.7 ps
     - top-13
   * - top, sign-off
     - +49.9 ps
     - +10.3 ps
     - rel-1 on top-13
   * - both levels timed flat, both modes
     - +19.4 ps (+49.5 ps across a slice boundary)
     - +8.6 ps
     - rel-1 (``make checks``)

The fallbacks were a relay register on the bus (latency 11, with the taller band) and a register on the flag. Neither has been needed.

Release 1.1: port discard
-------------------------

Release 1.1 lets a slice drop its port's copies while the port's link is down, so that a stuck ``copyK_ready`` no longer fills the slice and stalls the lookup for the other seven ports, and it acknowledges a ``DRAIN`` write once its number is stored, so that the register port stays free while the lookup is stalled. The HOLLOW-MGB interface (Port discard, Drain markers, Where requests meet) gives the behaviour at the ports and registers, and the integration notes give software's sequence on a link loss.

Release 1.1 made both changes as ECOs on the release 1.0 layouts, with the RTL and bench changes as one patch that make applied to a copy of the tree. From release 2.0 on the patch is part of ``rtl/`` and ``tb/``, and the subsections below record how release 1.1 was made. Releases 1.0 and 1.1 rebuild from their own commits (README, Building).

RTL changes
~~~~~~~~~~~

The slice keeps its ports, so its LEF pins, the top's floorplan, grid and the routing between the slices do not change. In the top only the register engine changes.

.. list-table::
   :header-rows: 1

   * - level
     - register
     - bits
     - change
   * - slice
     - ``u_out.copy_valid``, ``u_out.skid_valid``
     - 2
     - ``DISCARD`` frees the output stage through the valid flops, as if ``copy_ready`` were high, and clears ``copy_valid``
   * - slice
     - ``u_config.cfg_rdata``
     - 32
     - one more read branch for ``PORT`` and ``DISCARDS``
   * - slice
     - ``u_config.discard`` (new)
     - 1
     - ``PORT.DISCARD``
   * - slice
     - ``u_config.discard_event`` (new)
     - 2
     - copies discarded at the last edge, 0 to 2
   * - slice
     - ``u_config.discards`` (new)
     - 32
     - the ``DISCARDS`` counter
   * - top
     - ``u_reg_engine.state``
     - 3
     - a ``DRAIN`` write passes ``MARKER`` for one cycle instead of waiting for the marker
   * - top
     - ``u_reg_engine.done``
     - 1
     - acknowledges the ``DRAIN`` write from ``MARKER``
   * - top
     - ``u_reg_engine.marker_request``
     - 1
     - a flop of its own, set by the write and cleared when the marker enters the lookup

``PORT`` and ``DISCARDS`` have a decode of their own, so the three counters' decode and read mux keep their release 1.0 logic, and the new words join the read data only at the ``cfg_rdata`` flops. The data registers of the output stage and the skid entry keep their clock gates and enables. ``copy_ready`` reaches the valid flops and the two count event flops (``copy_event``, as in release 1.0, and ``discard_event``). ``DISCARDS`` takes an odd count in bit 0 and steps bits 31:1 by one for a pair or a carry, so its carry chain is no longer than that of ``COPIES``. In the top the read data register keeps its load condition, so its cone of about 540 cells stays in place. The interface leaves ``reg_rdata`` undefined on a write acknowledge for this reason.

ECO method
~~~~~~~~~~

The patched RTL is synthesized with the release 1.0 synthesis script. ``eco/LEVEL.changed`` lists the registers whose next-state logic the patch changes, and the registers that synthesis gives the patched RTL alone are added to them. ``scripts/eco_cones.py`` takes each of these registers' fan-in cones from the new netlist, down to registers, macros and ports, and counts what the edit will do to the release 1.0 routed netlist before any layout step runs. The released cells that only fed the old cones are removed, and their names go into ``signoff/LEVEL_eco.removed.toml`` for sign-off's frozen check, which also compares the committed list with the one built.

The stage scripts then work on the released routed database. Every start cell keeps its place, its size and its wiring unless one of its nets changed.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``eco_0_start``
     - (copy)
     - release 1.0's ``final.odb``, synthesis and routed netlists and scan chain list
   * - ``eco_1_cones``
     - ``flow/eco_cones.tcl``
     - new cones and scan flops created and connected, dead cells removed, new cells placed at the mean of their neighbours and legalized with the start cells locked, new flops clocked from the nearest leaf of their clock and stitched into the nearest chain, incremental routing
   * - ``eco_2_repair``, ``eco_3_repair``
     - ``flow/eco_repair.tcl``
     - two rounds of design, setup and hold repair on extracted parasitics, limited to the new cells and the nets that changed, then incremental routing
   * - ``final``
     - ``flow/eco_finish.tcl``
     - fill, checks, DEF, netlist and parasitics; the slice's views are written as for release 1.0

A new flop enters its chain just ahead of the nearest flop of its clock. Every scan flop inverts, and release 1.0 ends each chain on an inverter or a buffer so that it shifts true, so a chain that takes an odd number of new flops gets one more inverter in front of the cell that drives its port. Chains stay under the specification's 300 flops.

Each ECO level has its own sign-off configuration, ``signoff/LEVEL_eco.toml``. It includes the level's locked limits unchanged, reads the patched tree's RTL and bench, and starts its ``[frozen]`` table from the release 1.0 DEF: ports, pins and their order, the outline, and the place of every start cell but the removed ones, with the layers that carry only the power grid (V6 and M7 in the slice, V7 to M9 at the top). The top's configuration reads the ECO slice's views and its sign-off report.

ECO targets
~~~~~~~~~~~

The count of the changed cones in the release 1.0 netlists sets each level's ECO targets. The ECO adds the new cones and registers and as many repeaters as the changed registers' released cones hold, since the new cones span the same distances, and it reroutes the released nets that gain or lose a pin, the new cones' nets and one net for each repeater. A quarter more allows for repair and for the neighbours that the router moves. The run record Release 1.1 ECO gives the measured figures and an earlier count that left the repeaters out.

.. list-table::
   :header-rows: 1

   * - figure
     - slice count
     - slice target
     - top count
     - top target
   * - cells added (new cones, new registers, repeaters)
     - 657 + 35 + 14
     - 883
     - 48 + 0 + 26
     - 93
   * - released cells removed
     - 298
     - 298
     - 16
     - 16
   * - start cells moved or resized
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted (touched, new, repeaters)
     - 1,046 + 1,300 + 14
     - 2,950
     - 62 + 67 + 26
     - 194

The power virus runs with ``DISCARD`` at 0, so the IR analysis of both ECO levels uses the same workload as release 1.0.

Release 2.0: base layers with spare cells
-----------------------------------------

Release 2.0 is a new layout of both levels with release 1.1's function in the RTL (run record RTL freeze, Release 2.0). It adds spare cells, so that a later fix can be made in the metal layers alone, and it clears two weaknesses of the release 1.0 layout, the global-route overflow and the top's small IR margin. Ports, pins of the slice, clocks, modes, register map and the locked limits are those of release 1.1.

Spare cells
~~~~~~~~~~~

A spare group holds two INVx1, two BUFx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one XOR2x2 and two SDFHx1, with one TIEHIx1 and one TIELOx1 that hold every spare input. All are RVT, the flavour and sizes that the netlists use most, and the flops are the scan twin of the design's usual flop. Spare outputs are open. The flops take D, SI and SE from the tie-low cell and their clock from the nearest leaf of the clock that clocks most registers of their region, so they are timed like any register and their load counts in the leaf's skew and slew. They are on no scan chain. The combinational cells, ties and tie nets carry dont_touch. The flops do not, since the tree builder stops on a sink that it may not touch. Every name starts with ``spare_``. A group stands in three rows on top of each other, about 2.4 um wide.

``flow/spares.tcl`` is a stage of its own (``3_spares``) between the scan swap and global placement, and places the groups fixed in free standard-cell rows. It takes out the macros with their halos, the hold-buffer strips in front of the RAM pins, the channels between slices, the band's outer rows beside the slices and the stretch of the band east of the key RAMs, where the launch register's bus leaves. The rest of each region is sampled every 1.08 um and covered with groups.

* In the slice, every standard cell lies within 15 um (Manhattan) of a group.
* At the top, every standard cell of the bay, the spine band and the register interface lies within 30 um of a group. Each of the north and south pin strips holds a group without flops at least every 50 um (Design review, B-1).
* The band and the register interface are narrower than the reach and get one line of groups each. The bay gets one line along each column that its RAMs leave free over the core's height, and the rest of it is covered greedily, one group at a time where it reaches the most cells still out of reach.
* Reach is measured to a group's outline, so the groups of a line stand apart by twice the reach less the region's width, plus a group's width and height. Until release 3.0 they stood as if they were points, and the top's compare column, 6.912 um wider with release 3.0's slice, took 9 groups where 8 reach (section Release 3.0).

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare flops
     - spare area
     - cap
     - worst reach
   * - slice
     - 33
     - 66 on ``core_clk``
     - 61.1 um2, 1.84% of the placed standard cells (1.64% of the final)
     - 2%
     - 13.9 um (15 um)
   * - top
     - 57, 18 of them in the pin strips without flops
     - 66 on ``core_clk``, 12 on ``reg_clk``
     - 92.4 um2, 2.90% of the top's own placed standard cells (2.11% of the final)
     - 3%
     - bay 28.1 um, band 26.5 um, register interface 21.8 um (30 um); 49.95 um between strip groups (50 um)

The figures are those of the floorplan check in release run rel20-1. The slice's outline is sized with room for its spares up to their cap and rounds its width down, so it stays 107.136 x 108.000 um and starts at 56.6% with the spares placed. In release 3.0 (release run rel30-5) the slice keeps its 33 groups (1.83% of the placed standard cells, 1.66% of the final, worst reach 13.9 um) in its 105.408 um outline, and the top has 57 groups, 2.90% of its placed standard cells and 2.55% of the final, with worst reach 28.2 um in the bay, 29.4 um in the band and 25.2 um in the register interface, and 49.19 um between strip groups.

A metal-only ECO of a later release may use only these cells. It reconnects a spare's inputs from its tie nets to the new logic and its output to the load, routes the changed nets incrementally and keeps every base layer. Release 2.1 is the first such ECO, with a stage of its own (section Release 2.1), and release 1.1's ECO stage scripts are kept in release 1.1's commit. A metal-only ECO configuration freezes the base layers with ``[frozen]``.

Layout changes
~~~~~~~~~~~~~~

* The hold repair at the clock tree and at global routing keeps the setup margin. It had taken the slice's ``bcast_header`` input paths to 0 ps of setup with buffers that sign-off found 24 ps more than hold needed at FF. The slice's setup margin is 20 ps, which the hold repair keeps too.
* The check before detailed placement at global routing reads the scan-enable network with ``scan_en`` free, since shift mode times it and sign-off holds it to the slew limit in both modes. A net over a limit gets repeaters towards loads over 100 um away, and its driver four times its drive. Design repair over the whole top is not run there, since it buffered every long net against crosstalk.
* The top's ingress column has M5 at 2.7 um, a second M7 pair and a VDD M9 strap of its own, and its clock buffers stand within 25 um in y of a VDD bump of the column at x = 25 um (Design review, B-2). The rows under each RAM's halo edge, whose rails had no via up, are cut. The top reads 1.182% on VDD and 1.084% on VSS at virus power in rel20-1, against the target of 1.45% (HOLLOW-MGB power-virus IR report, Release 2.0).
* The slice keeps a soft placement blockage 10 to 26 um west of the template RAM's lower corner, where its only overflowed global-route edge lay.
* At the top, the spine band's rows within 6.48 um of the slices are cut over the slice columns, so the bus repeaters and pipeline flops stand in its middle, and the rows under each RAM's halo edge are cut. The die is 544.320 x 259.200 um (141,088 um2 against the goal of 141,150), 5.184 um wider than release 1.1's, and the width goes to the compare column east of the key RAMs.

Release 2.1: status bits as a metal-only ECO
--------------------------------------------

Release 2.1 adds two status bits for software around the drain and discard features of release 1.1. ``DRAIN.WAITING`` at the top shows whether a drain marker still waits to enter the lookup pipeline, since a second ``DRAIN`` write replaces the waiting number. ``PORT.DISCARDED`` in each slice shows whether a discarding port has dropped a copy since software last cleared the bit, without two reads of ``DISCARDS``. The HOLLOW-MGB interface (Status bits, Where requests meet, Resets) gives their behaviour. Both bits were reserved and read as zero before. Levels, ports, pins, clocks, modes, the rest of the register map and the locked limits are those of release 2.0.

Release 3.0 folds this release's RTL into ``rtl/``, and the scripts, configurations and fingerprints below rebuild from release 2.1's own commit (61d3e0c). Release 2.0's base layers are the released masks, and release 2.1 keeps them. The change is made in the metal layers alone, from release 2.0's spare cells, so no cell is added, removed, moved or resized. In the RTL only ``slice_config`` and ``mgb_reg_engine`` change. The frozen design is release 2.0 as make rebuilds it from its own RTL and scripts, and the changed RTL is synthesized on its own for the count and for equivalence.

Base layers
~~~~~~~~~~~

The metal is drawn for one set of base layers, so the ECO must start from exactly those that were released. A rebuild of release 2.0 with a newer router or synthesis could move a single tap, fill cell, hold buffer or spare group by one site, and still pass a comparison of the base layers, the clock tree and the moved cells against the rebuild itself (Design review, C-1).

``scripts/base_layers.py`` therefore fingerprints a level's final DEF. It lists every instance's name, master, location and orientation, taps and fill included, sorts the list and reduces it to a SHA-256 digest, with the counts of instances by kind and by master beside it. The counts show where a difference lies when the digests differ. Each level's fingerprint of release 2.0's final layout is committed with the versions of the tools that built it. Before any edit, the script fingerprints the rebuilt release 2.0 final DEF, and sign-off's ``rebuilt`` check compares it with the committed copy. A difference stops the ECO.

Count before the edits
~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_count.py`` counts each level's edit before any layout step runs. It reads the level's plan (``flow/mgb_slice/eco_plan.py`` or ``flow/hollow_mgb/eco_plan.py``), which gives the new logic, the released signals that it reads and drives, and the spare cells that carry it.

* Released nets are found by their function, since synthesis and repair leave few RTL names in the routed netlist. The script simulates every net of the release 2.0 routed netlist on random and directed register states and takes, for each signal of the plan, the net that matches it in every state.
* Spare groups are chosen nearest to the released registers that the new logic sits beside. Wire lengths come from the DEF, not from the reach figures of release 2.0 (Design review, C-5).
* The new logic and the splice are checked against a synthesis of the changed RTL. On 8,192 states the released netlist with the planned spare connections and the synthesized changed RTL must give the same next state of every changed register.

The count names every spare cell used and every net that the ECO routes, and the sign-off targets come from it.

ECO stage
~~~~~~~~~

``flow/eco_metal.tcl`` edits the rebuilt release 2.0 database once the fingerprint check has passed.

* Only spare cell pins move between nets. Their inputs leave the tie nets for the new logic, and their outputs go to their loads. The one exception is a released driver whose net the new logic takes over, which is disconnected and left in place, unloaded.
* Every net that does not change keeps its wires. The stage holds them as special wiring while the router runs, so the router neither removes nor reroutes them, and gives them back exactly afterwards.
* Only the nets that the count names are routed. The layers that carry only the power grid are not touched.

Each level has its own sign-off configuration, ``mgb_slice_eco`` and ``hollow_mgb_eco``, with the locked limits and a ``[frozen]`` table that starts from release 2.0's final DEF. It keeps the base layers, the clock tree, the ports, the pins and their order, the outline and the power-only layers. Its targets hold ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and set ``nets_rerouted`` from the count. The top's configuration reads the ECO slice's views.

Slice logic
~~~~~~~~~~~

``DISCARDED`` is held in a spare ``SDFHx1`` of group 13. Its clock already comes from a balanced leaf, and its data pin moves off the tie-low net to the next state below, which a ``NAND2x1``, an ``AOI22x1``, an ``OAI22x1`` and an ``INVx1`` of group 13 form. ``discard_write`` is the decode of a ``PORT`` write.

.. code-block:: text

   next = core_rst_n & (discard_event[0] | discard_event[1] | discarded & !(discard_write & access_wdata[1]))

The flop has only an inverted output, and the gates take that into account. The reset is the slice's ``core_rst_n`` input, which arrives with 404 ps of input delay and not from a flop.

The read term ``request & !access_write & port_select & !capture & discarded`` comes from two ``NOR2x1``, a ``NAND2x1``, two ``INVx1`` and an ``OAI22x1`` of group 9. It is ORed into the net ahead of the reset gate of ``cfg_rdata[1]``, so the read data flop keeps its reset and its other read branches. The term is 1 only for a read of ``PORT`` outside a RAM capture, where bit 1 read as zero in release 2.0.

The customer's requirements ask for full scan, so the new flop goes on a chain (Design review, C-3). It is stitched by metal into chain 11 ahead of position 210, on its own clock leaf: its scan input takes the net that fed the flop at position 210, its scan enable the nearest ``scan_en`` branch, and its output the scan input of that flop. Chain 11 grows from 262 to 263 flops, within the limit of 300. Every scan flop inverts, and each chain ends on a buffer or an inverter that makes it non-inverting as a whole. One flop more would make chain 11 invert, so a spare ``INVx1`` of group 30 stands in front of the output buffer of ``scan_out[11]``. The chain list follows the new positions, and the scan shift simulation shifts every chain. The other spare flops stay off the chains.

Top logic
~~~~~~~~~

``marker_request`` drives the ingress logic at the west end, while the read word is formed in the register engine (Design review, C-2). A spare ``BUFx2`` of group 19 beside the ``marker_request`` flop taps it, so the ingress loads keep their timing and the new branch has a driver of its own. A ``NOR2x1``, two ``INVx1`` and an ``OAI22x1`` of group 18 beside ``select_drain`` form ``select_drain & marker_request & (state == EXECUTE) & !command_write``. The term is ORed into bit 8 of the read word where the word is formed, inside the existing qualification of the read, and not at the ``done_rdata[8]`` flop. No other repeater is used.

Counts
~~~~~~

The figures are those of the count. Sign-off's figures of the ECO levels are in the run record Release 2.1.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - spare groups used
     - 9, 13, 30
     - 18, 19
   * - spare cells used
     - 12 (10 gates, one flop and the chain's inverter)
     - 5
   * - nets routed again
     - 30
     - 12
   * - cells added, removed, moved or resized
     - 0
     - 0
   * - flops on scan chains
     - one more, on chain 11
     - unchanged

Timing
~~~~~~

The new paths are the ``PORT`` write and the discard events to the spare flop, the slice's reset input through the spare reset gate, the spare flop to ``cfg_rdata[1]``, ``marker_request`` and ``select_drain`` through the splice to the read data flop, and the existing bit-8 read paths through the splice. Each must meet 833 ps at SS with 25 ps of uncertainty and 5% OCV, and hold at SS and FF with 8 ps, in both modes, on the extracted parasitics of the ECO layout. Every net driven by an x1 or x2 spare must meet the 320 ps slew limit, and the new scan nets must meet shift-mode hold at FF. Elsewhere the wires are release 2.0's, so timing is that of release 2.0 (slice +19.2 / +3.6 ps, top +38.9 / +2.9 ps, flat +16.3 / +6.1 ps in rel20-1) and must be no worse at sign-off. IR is analysed again at both levels with the power virus and must stay within each level's share.

Spares after release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 uses three groups of the slice and two of the top, and none is used up. The slice keeps 33 groups, 3 of them partly used, and the top keeps 57 groups, 2 of them partly used. The floorplan check reports on the ECO layouts which spares are used and what remains. The reach and area bars of release 2.0 apply to the release 2.0 layouts only.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - gates left
     - flops left
   * - slice
     - 13
     - ``INVx1``, 2 ``BUFx2``, ``NAND2x1``, 2 ``NOR2x1``, ``XOR2x2``
     - 1
   * - slice
     - 9
     - 2 ``BUFx2``, ``NAND2x1``, ``AOI22x1``, ``XOR2x2``
     - 2
   * - slice
     - 30
     - ``INVx1``, 2 ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``
     - 2
   * - slice
     - the other 30
     - all
     - all (60)
   * - top
     - 18
     - 2 ``BUFx2``, 2 ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``XOR2x2``
     - all
   * - top
     - 19
     - 2 ``INVx1``, ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``
     - all
   * - top
     - the other 55
     - all
     - all

The slice keeps 65 of its 66 spare flops and the top all 78 (66 on ``core_clk`` and 12 on ``reg_clk``). Group 13 has no AOI22 or OAI22 left and group 9 no OAI22, so a later change beside ``slice_config``'s ``PORT`` logic that needs one must reach a further group.

Release 3.0: power recovery at the power virus
----------------------------------------------

Release 3.0 takes power out of the standard cells at the power virus while everything seen at the ports and registers stays as in release 2.1, cycle for cycle. It is a new layout of the base layers. The release 2.1 patch is folded into ``rtl/``, the testbench is locked at release 2.1's bench, and the slice's header stages keep their headers in pairs of registers (below), so the function, the latency, the flow control and every register that a read shows are release 2.1's. Levels, ports, pins, clocks, modes, the register map, ``HDR_BUF_DEPTH`` = 3, the top's outline, the power grid, the bumps and the locked limits stay. The slice's outline follows its smaller cell area by the same rule, 105.408 by 108.000 um against 107.136, and the top's bay takes the width that the four slice columns give up. Release 2.1's metal-only ECO stages and fingerprints rebuild from its own commit (61d3e0c).

Each level's goal is sign-off's ``power_mw`` less ``macro_power_mw`` at the virus, at most 90% of release 2.1's: 17.228 mW in the slice and 34.320 mW in the top's own cells, whose macro power counts the slices and RAMs (release run rel21-1: 19.142 and 38.134 mW). The goals are in the level configurations.

Where the power was
~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` breaks a sign-off run's power down by kind and unit (run record Release 2.1 power breakdown). In release 2.1 the slice's 19.142 mW were 43% clock network (5.07 mW in the registers' clock pins, 3.15 mW in the tree), 28% register data, 17% logic, 7% repeaters and port buffers and 4.5% hold buffers. The top's 38.134 mW were 31% the spine's repeaters on the ``bcast_*`` and ``cfg_*`` nets, 20% clock network, 14% the 6,944 hold buffers between the slices' copy outputs and the ``copyK_*`` ports, and 8% the buffers on those ports. ``workload`` draws less than ``workload_single`` at both levels, so the virus stays ``workload_single``.

Power design
~~~~~~~~~~~~

The changes follow the breakdown. Every header stage loads in every cycle of the virus, where a clock enable on a register that reloads its value saves nothing, so the slice's registers are taken out of the header's path instead.

* Header pairs. Of the slice's six 512-bit header stages, two only carry the header on: the head stage takes the landing register's header, and the template stage takes the walk's. Each of these neighbours keeps its headers in one pair of registers (``slice_header_pair``). The second stage takes the first stage's header by moving a one-bit pointer, and a new header goes to the register that the second stage leaves free, so at the virus one register of each pair loads at each edge and the other holds. A template held for the members of a chain is not clocked again. Both pointers are reset, the pair's two clock gates open only for a new header, and the data registers have no reset, as before. The second stage reads its header through a two-way mux on every bit, built from ``AOI22xp5`` and ``OAI22xp5``, which synthesis may use in the slice alone. The 1,450 muxes as ``OAI22x1`` took 84 um2 more and would have pushed the outline a column wider, over the slice's area goal (Design review, D-3).

* Hold repair works only on ends that miss its margin. Left alone it also padded ends that met the margin narrowly, which put three buffers on each copy port that met hold by 14 ps.
* After each hold repair, every hold buffer is taken out again while the worst hold path through it keeps the margin at both corners without the buffer's delay. On the top's ingress inputs, whose clock path shares nothing with their reference register, repair had left ten buffers on a path 62 ps over the margin. These paths are also the top's slowest setup paths.
* Setup repair at global routing changes the cells of failing paths alone. Sizing every cell together made 4,685 cells of the top larger or faster on paths that met, and hold repair then buffered behind them.
* The top's spine repeaters are sized for the cycle. The spine met setup by 90 ps and more at global routing, so each repeater from the slices back to the launch registers becomes the smallest buffer of its threshold voltage that keeps 60 ps of setup and a 150 ps edge at every pin of its net.
* The slice's clock tree is built from LVT BUFx4f, BUFx6f and BUFx12f sized by load, in place of BUFx12f alone. The top keeps BUFx12f alone, because a mixed tree moved the ingress registers' clock against their reference and cost 14 ps of port setup.
* The top's trunk delay is set on the mean of the slow and fast gaps between the slices' registers and the top's. The two trees scale apart between corners, and on the slow gap alone the slices stood 23 ps early at FF, where the copy ports then needed hold buffers.
* The scan inputs at both levels and the slices' ``copy_ready`` at the top hold still in the virus, so their ends get larger hold margins of their own at global routing: 20 ps in the slice, and at the top 40 ps on the scan inputs and 25 ps on ``copy_ready``. Routing the trunk took up to 30 ps of hold from the slices' scan inputs at the slow corner, and ``copy_ready`` lost 2 ps.
* At global routing ``scan_en`` is timed as shift mode drives it, and each net of its tree whose ends keep less than the scan inputs' margin (20 ps in the slice, 40 ps at the top) gets one buffer ahead of those ends. On rel30-5's layouts a scan flop beside the slice's port, driven by the port buffer and clocked 24 ps after the mean arrival, missed hold on it by 24 ps at FF, and the top's register interface flops by 12 ps.
* The top's ingress header and meta inputs keep 24 ps of hold at global routing, one BUFx2 at a time beside the pin, unless the buffer takes setup under the repair margin. From global to detailed routing they lost up to 14 ps of hold on the flow's parasitics, and sign-off's extraction read up to 4 ps less again.
* The tree puts each clock gate at the root of its branch, 184 to 199 ps ahead of the registers' mean arrival, against which the ports' budgets count. With ideal clocks at placement, a gate's enable path from an input port looked easy, and placement once took the logic of ``in_valid`` into the ingress skid buffer's gate 60 um away. At the top the gates' clock pins take a latency of -180 ps during global placement, so that timing-driven placement sees those paths as the tree will make them.
* Hold buffers are balanced by threshold voltage. A hold buffer is a step of about 13 ps at FF and 28 ps at SS, so an end that needed part of its last step paid the whole of it in setup. At global routing, and again on the routed parasitics, a hold buffer on an end under a setup target takes a faster Vt of the same footprint while the hold through it keeps a floor, and one on an end under the floor takes a slower one back while setup keeps the target (slice: 26 ps and 10 ps at global routing, 24 ps and 7 ps after routing; top: 45 ps and 10 ps after routing). A landing register under the floor with setup to spare takes an LVT flop, whose hold time at FF is shorter, since the buffers before a pair's two registers are shared. The paths that the register starts, among them the scan path to its twin, keep the floor or stay above the end's hold before the swap. The cells keep their footprint, so the routed wires stay.

The landing registers' hold buffers on the ``bcast_*`` inputs stay (Design review, D-1). Power recovery by sizing after the last repair gave back nothing at either level and is not in the flow. The run record Release 3.0 power gives the trials.

Results
~~~~~~~

Release run rel30-6 (``make signoff`` on a clean checkout of commit 63bd3ee, with ``scan_en`` timed in shift mode) gave these figures, with SIGNOFF PASS at both levels and every own check passing. Power is sign-off's at the virus, at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, release 2.1
     - slice, release 3.0
     - top, release 2.1
     - top, release 3.0
   * - standard cells
     - 19.142 mW
     - 16.534 mW (13.6% less)
     - 38.134 mW
     - 33.398 mW (12.4% less)
   * - registers' clock pins
     - 5.07 mW
     - 3.71 mW
     - 4.47 mW
     - 4.48 mW
   * - clock network (tree and gates)
     - 3.175 mW
     - 2.088 mW
     - 3.322 mW
     - 3.456 mW
   * - hold buffers
     - 4,117
     - 3,811
     - 10,803
     - 4,983
   * - setup at SS
     - +19.8 ps
     - +23.2 ps
     - +38.9 ps
     - +51.6 ps
   * - hold
     - +3.6 ps (FF)
     - +3.9 ps (FF)
     - +4.9 ps (SS)
     - +8.3 ps (FF)
   * - IR drop, worst rail
     - 0.510%
     - 0.586%
     - 1.182%
     - 1.223%

Both levels meet their goals. In the slice the header pairs took the registers' clock pins, their data and the tree down by 3.2 mW together, and the pairs' read selects added 1.2 mW in buffers. The slice's IR drop is 0.076 points over release 2.1's, within its 0.8% share, at a buffer of the head pair's read select in the landing rows beside the south edge; denser M5 straps in the slice met release 2.1's figure, but their timing views moved the slice's copy outputs and the top then needed 8,007 hold buffers on its copy ports. A top flow that takes them was found in trial and has had no whole sign-off, so the release keeps the kit's 5.4 um (run record Release 3.0 power). The top's IR drop is 0.041 points over release 2.1's, within its 1.6% share, beside the key table's compare column. It came with the top layout that followed the slice's views once they carried ``scan_en``'s arcs (run record Scan enable in shift mode); release run rel30-5, before that change, read 1.137%. At the top the own flat timing reads +45.3 ps of setup and +5.0 ps of hold, against release 2.1's +17.9 and +6.7 ps, on a scan path from a head pair register to its twin that the register swap rule lets fall under the floor. Release run rel30-4 (commit 5e58b05) gave the top 33.472 mW, but its spare cells took 3.14% of the top's placed standard cells, over the cap. Release run rel30-1, before the header pairs, gave the slice 18.664 mW and the top 33.928 mW.
