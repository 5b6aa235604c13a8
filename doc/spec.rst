HOLLOW-MGB specification
========================

HOLLOW-MGB is the multicast group bridge of an eight-port InfiniBand-to-Ethernet gateway, built in ASAP7 at 1.2 GHz. It takes one parsed header per cycle from the gateway's parser, finds the header's multicast group in a 4-way key table of 1,024 groups and broadcasts the header with its group index to eight egress slices, one per port. Each slice walks the group's member chain for its port and emits one rewritten copy per cycle.

What is seen at the ports and registers is given in the HOLLOW-MGB interface, which this note does not repeat. Figures marked as estimates rest on first sizes or on the typical-only SRAM views. They are replaced by measured figures as synthesis and layout runs are made.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - SRAMs
   * - top
     - ``hollow_mgb``
     - 1
     - 14,000 outside the slices
     - 2 x 256x256 (keys), 1 x 256x64 (MLIDs)
   * - slice
     - ``mgb_slice``
     - ``u_slice0`` to ``u_slice7``
     - 20,000 each
     - 256x64 (chain heads), 256x128 (chain nodes), 64x256 (templates)

The block holds 174,000 cells (8 x 20,000 + 14,000) and 27 SRAMs. The slice is hardened once and placed eight times, so it contains no slice number. The top decodes the slice selects of the configuration bus. Slices 0 to 3 form the north row and are placed R0. Slices 4 to 7 form the south row and are placed MX, so all slices face the spine band with the same edge.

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

The planned latency is 10 edges against the limit of 14. The four spare edges pay for a register added to a path that fails in layout, such as a relay on the broadcast bus.

The broadcast bus carries 548 wires: ``bcast_header`` (512), ``bcast_meta`` (24, the MLID and ``in_meta[7:0]``), ``bcast_group`` (10, ``{set, way}``), ``bcast_valid`` and ``bcast_marker``. The slices read only 24 bits of metadata, so the bus is 38 wires narrower than the 586 bits named in the requirements. It runs once along the spine from the launch register and each slice taps it (Design review, DR-4).

A RAM output is used only in the cycle after its read. The RAM models drive ``rd_out`` to X after a cycle with ``ce_in`` low, so a stage that holds either reads the same address again or has captured the data.

Slice micro-architecture
------------------------

A header and its group travel through the head, walk and template stage registers. The landing register and the buffer hold only headers that wait behind a chain (Design review, DR-1).

* Landing register. It loads whatever the launch register presents at each edge, because the launch register does not wait. A header leaves it at the next edge whenever the head stage can take it. It holds a header only when the flag has made sure that nothing arrives (see Flow control).
* Head stage. The chain head RAM is read, at the set, at the edge that moves a header from the landing register into the head stage. In the head stage's cycle the row is on ``rd_out`` and the stage selects the way's 16 bits. If the stage has to hold, it captures those 16 bits and leaves the RAM free. A header whose head is not valid is dropped here and counted in ``EMPTY``. It takes no buffer entry and no walk cycle (Design review, R2-3). A header with members goes on with its first node.
* Buffer. ``HDR_BUF_DEPTH`` = 2 entries of header, metadata, group, first node and marker flag, in arrival order. The walk takes the oldest entry, or the head stage's header directly when the buffer is empty.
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

``in_ready`` comes from a flop in ``mgb_ingress`` whose next state folds in ``CTRL.ENABLE`` and the skid occupancy. It is gated only by the synchronized core reset, so the parser sees the whole 375 ps output budget. With two skid entries the ingress takes one header per cycle while the lookup is not stalled.

Slice space
~~~~~~~~~~~

The landing register, the head stage and the ``HDR_BUF_DEPTH`` buffer entries are the slice's places, four in all. ``slice_space`` is a flop. In each cycle the slice works out how many places will be free after the coming edge. It counts as held:

* the headers and markers in its places, less the departures already known for that edge (the walk taking a header at a chain end, the head stage dropping an empty group),
* an arrival at that edge if the flag was high in the previous cycle, because the launch register can hold a header only then. This keeps the long spine wire out of the flag logic.

The flag is set for the next cycle when at least 2 places are free while the flag is high, and at least 1 while it is low. While the flag is high, one header may be in the launch register and the top may load one more before it sees the flag fall. While it is low, the launch register is empty.

The sizing rule follows from this:

   landing + head stage + ``HDR_BUF_DEPTH`` >= 2 + R + 1

Here 2 counts the places taken after each edge at line rate (the arrival in the landing register and the header in the head stage), and R + 1 counts the headers that can be on their way when the flag falls, one per register in the flag loop (R) plus the one in the launch register. The flag flop is the only loop register, so 1 + 1 + 2 = 4 meets 2 + 1 + 1 = 4 with no spare place. The RTL asserts in each slice that no place overflows.

If the flag path fails timing across the die, the fallback is one register on the flag together with ``HDR_BUF_DEPTH`` = 3, never one without the other (Design review, DR-5). The third entry costs about 560 flops per slice (estimate) and takes the slice past the capacity of its scan chains (see Scan).

Table access and drain
----------------------

The register port reaches the tables through ``mgb_reg_engine``, which owns all table and counter state. A table access takes its RAM for one edge and is not starved by traffic. The stage that reads that RAM's output, and the stages before it, hold for the access edge and the next while the held address is read again, so no header sees the register's row (Design review, DR-3).

* Key A, key B and MLID. The compare stage and the stages before it hold. The key RAMs keep ``ce_in`` high with the held address. An access costs the ingress two cycles.
* Chain node and template. The walk, template and first rewrite stages hold. The walk reads its registered node address again.
* Chain head. The slice makes the access at an edge at which no header enters the head stage. The top stops launching from the moment it sends the command until the slice's ``cfg_done`` returns, so such an edge comes within a few cycles. Back-pressure on ``copy_ready`` cannot delay it, because a held head stage keeps its captured head.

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

Resets
------

Both resets are active-low pins, synchronized for assertion and release by two flops on the clock of their domain (Design review, R2-2). The logic sees only the synchronized resets, which are timed as ordinary synchronous paths.

* The synchronized core reset clears the top's control flops and gates ``in_ready`` and the eight ``copyK_valid`` outputs. It also feeds a two-flop reset pipeline along the spine, whose outputs are the slices' synchronous ``core_rst_n``. The slices clear their valid bits, counters, ``DRAIN`` and ``slice_space``.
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

In ``shift``, ``scan_en`` is high and both clocks run at 100 MHz. Capture runs at the functional clock and is timed as ``func``. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), in both modes, with 5% derate on cells and nets and 10% on the typical-only macros.

Clock tree
----------

``core_clk`` enters on the north edge at the channel between slices 1 and 2 and drops down that channel to the centre of the spine. There it splits into balanced branches to the eight slice clock pins, the bay and the register interface. The entry point is the middle of the slice rows, so slices 0 and 3 (and 4 and 7) are equally far from it, and slices 1 and 2 (and 5 and 6) are nearer and get matched delay.

.. list-table::
   :header-rows: 1

   * - branch
     - wire from the ``core_clk`` pin (um, estimate)
     - delay at 0.55 ps/um
     - local tree (estimate)
   * - slices 0, 3, 4, 7
     - 136 down + 180 along + 20 to the pin = 336
     - 185 ps
     - about 115 ps inside the slice
   * - slices 1, 2, 5, 6
     - 136 down + 60 along + 20 to the pin = 216, padded to match
     - 185 ps
     - about 115 ps inside the slice
   * - bay
     - 136 down + 280 along = 416
     - 229 ps
     - about 70 ps

Insertion delay is budgeted at 300 ps at SS. Skew is at most 80 ps within a slice and 100 ps across the hierarchy. The top's tree is built to the latency that the slice views give. Port budgets count from the mean arrival at the port registers, so a balanced tree costs them nothing. The port registers lie in the bay (ingress), in each slice (output and ready registers) and in the east end (register port). The slices are copies of one layout, so their port registers arrive together once the top's eight slice branches match. We balance those branches and the bay branch to within 30 ps of each other at each corner, because port registers must stay close to their mean arrival.

Below the split at the spine centre, about 225 ps of the tree is not common to a launch and capture pair in different slices. The 5% derate then costs about 2 x 0.05 x 225 = 23 ps on the broadcast bus and the flag paths.

``reg_clk`` enters on the east edge and drives only the register interface, about 100 flops.

Floorplan
---------

.. code-block:: text

                     copy0       copy1    core_clk   copy2       copy3
    +--------------+-------------------------------------------------+-------+
    | key A        | north strip: copy buffers and pins              |       |
    |              | +--------+  +--------+  +--------+  +--------+  |       |
    |              | | slice0 |  | slice1 |  | slice2 |  | slice3 |  |       |
    |     bay      | |   R0   |  |   R0   |  |   R0   |  |   R0   |  |  reg  |
    |              | +--------+  +--------+  +--------+  +--------+  |  if   |
    | ingress pins | launch register > spine band, one bus east      |       |
    |              | +--------+  +--------+  +--------+  +--------+  |       |
    |              | | slice4 |  | slice5 |  | slice6 |  | slice7 |  |       |
    |              | |   MX   |  |   MX   |  |   MX   |  |   MX   |  |       |
    | key B  MLID  | +--------+  +--------+  +--------+  +--------+  |       |
    |              | south strip: copy buffers and pins              |       |
    +--------------+-------------------------------------------------+-------+
                     copy4       copy5               copy6       copy7

Slice
~~~~~

The slice outline comes from its macros and cell area at the starting utilization of 56%, counted with the macros as placed instances.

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
   * - cells, 20,000 (estimate)
     - 3,300
   * - outline at 56%, (3,663 + 3,300) / 0.56
     - 12,434
   * - first outline, 112 x 111 um
     - 12,432

Synthesis gives the real cell area and sets the final outline, snapped to the row and site grid.

The macros stand in two columns at the slice's sides with their pins facing the logic between them. The east column holds the chain head RAM at the spine edge and the template RAM at the outer edge (N, pins west), 97.4 um tall with their 2.16 um halos. The west column holds the chain node RAM at mid height (FN, pins east), and the walk loop closes along its pin edge. A logic column about 58 um wide remains between the halos. The header flows from the spine edge to the outer edge in the order of its RAM reads. In front of each RAM's pins a 5 um strip is kept at half density for the hold buffers of its inputs. The macros block M1 to M4, and M5 and M6 cross them.

Die
~~~

.. list-table::
   :header-rows: 1

   * - dimension
     - made up of
     - um (estimate)
   * - height
     - 5 strip + 111 slice + 40 band + 111 slice + 5 strip
     - 272
   * - width
     - 70 bay + 8 channel + 4 x 112 slices + 3 x 8 channels + 20 east end
     - 570

The bay holds ingress, the GID map, the hash and the key table, with key A in its north-west corner, key B in its south-west corner and the MLID RAM east of key B. All three face east (FN) toward the lookup logic. The launch register stands at the bay's east side at the height of the band. The bay's 19,040 um2 hold 6,288 um2 of macros and about 2,310 um2 of cells, which is 45% (estimate). It is kept below the slices' utilization because it also takes the 579 ingress pins and the fan-out of the launch register. The east end holds the register interface, its synchronizers and the ``reg_clk`` tree.

The strips along the north and south edges, about 5 um deep, take the copy port buffers and the die pins, since the slices block M1 to M6 under them (Design review, DR-9). Each strip holds 618 buffers per slice, about 60 um2 against 560 um2 of strip above each slice.

Plain channels between slices, and between the bay and slices 0 and 4, are 8 um wide. The channel between slices 1 and 2 also carries the clock drop.

Spine band
~~~~~~~~~~

The band runs east-west, and its horizontal layers are M4 (48 nm pitch) and M6 (64 nm pitch) in the technology LEF. That gives 20.8 + 15.6 = 36.5 tracks per um of height, and 27.3 at the 75% ceiling. The band is busiest just east of the bay, where all its wires pass.

.. list-table::
   :header-rows: 1

   * - wires
     - count
   * - broadcast bus
     - 548
   * - configuration bus to the slices (8 selects, write flag, 12 address, 32 data)
     - 53
   * - configuration returns, counted as eight separate done and read data sets (8 x 33)
     - 264
   * - ``slice_space`` flags
     - 8
   * - slice reset from the reset pipeline
     - 1
   * - clock branches with shields
     - 6
   * - total
     - 880

At 27.3 tracks per um the band needs 880 / 27.3 = 32.2 um. We keep the first estimate of 40 um, which gives 1,458 tracks, 1,094 of them within 75%. The band then uses 60% of its tracks and leaves 214 of the derated tracks spare (20%). The bus drops to each slice's pins on the vertical layers, and one vertical wire per bit joins the north and south slices of a column, since the mirrored rows put their pins at the same x. Bus repeaters, the reset pipeline and the flag receivers are placed in the band's rows.

A relay register on the bus would put a second copy of it in the west half, 1,428 wires, and need a band of 52.2 um. The relay comes back only together with a 53 um band, which makes the die 285 um tall.

Pins
~~~~

Die pins sit on M5 and M3 in turn on the north and south edges and on M4 on the west and east edges, in bus order along their edge. The spans below assume one pin per 0.144 um (three M4 or M5 tracks).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span
   * - west
     - ``in_*``, ``core_rst_n``
     - 579
     - 83 um, between key A and key B
   * - north
     - ``copy0`` to ``copy3`` with slices 0 to 3's scan chains, ``core_clk`` at the slice 1 and 2 channel
     - 4 x 618 + 1
     - 89 um above each slice
   * - south
     - ``copy4`` to ``copy7`` with slices 4 to 7's scan chains
     - 4 x 618
     - 89 um below each slice
   * - east
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_en``, the top's scan chains (bits 160 to 177)
     - 122
     - 18 um

The slice's signal pins alternate between M5 and M3, so that neighbours sit on different layers. The spine edge carries ``core_clk`` (in the middle), ``core_rst_n``, ``bcast_*``, ``slice_space`` and ``cfg_*``, 630 pins over the 91 um that the chain head RAM leaves free. The outer edge carries ``copy_*`` and ``scan_*``, 619 pins over the 74 um west of the template RAM. That is one pin every 0.14 um on the spine edge and every 0.12 um on the outer edge, which leaves five M5 tracks between pins of the same layer on the outer edge.

Macros keep N, FN, S or FS orientation, with a halo, on the manufacturing grid. The floorplan, pin and macro placement scripts find their objects by query.

Power
-----

Bumps sit on a 50 um grid from (25, 25) um, with VDD and VSS alternating along rows and columns. The 570 by 272 um die holds 11 columns by 5 rows, 55 bumps (28 of one rail and 27 of the other). Because the slice is placed eight times under different bump positions, it does not align to bumps.

* The top has an M8 and M9 mesh in VDD and VSS pairs on the bump pitch, so that each bump lands on a strap of its rail. The mesh reaches the slices' M7 pins and the grid of the bay, band and strips. A bump is modelled as its pad area on the M9 straps, not as a point.
* The slice has M1 and M2 rails, M5 and M6 straps kept sparse over the rewrite datapath, and M7 pins. The straps cross the macros' M4 supply pins.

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

The macros have no power model, so their virus power is an estimate, with each macro read in each cycle at 1.2 GHz.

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

Each slice draws 9 mW in its macros and the top 14.5 mW. The logic's share comes from the power-virus run, which has not been made yet. Hot spots are cleared with local straps and vias and by spreading clock buffers. The bumps and the activity stay as they are.

Scan
----

The block has full scan with chains of at most 300 flops. A chain carries one clock only, and shift runs at 100 MHz on both clock ports. Clock gates take ``scan_en`` on their test pin. Chains are declared as ports in the RTL, driven low there, and stitched in the layout by location.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chains
     - capacity
     - flops (estimate)
   * - slice
     - ``core_clk``
     - 20 (port bits ``20K`` to ``20K+19``)
     - 6,000
     - about 5,900
   * - top
     - ``core_clk``
     - 17 (port bits 161 to 177)
     - 5,100
     - about 4,300
   * - top
     - ``reg_clk``
     - 1 (top chain 0, port bit 160)
     - 300
     - about 90

The slice estimate counts the landing, head, buffer, walk, template, rewrite, output and skid registers at 550 to 800 bits each, plus about 400 configuration and counter flops. The margin of about 100 flops per slice is small. If synthesis finds more than 6,000 scan flops in the slice, or the flag fallback adds its third buffer entry, the slice needs more than 20 chains (22 with the third entry) and the scan ports in the interface change.

Synchronizer flops (both reset synchronizers and the request and done synchronizers) stay off the chains. At capture their inputs come from another clock domain or a pin, so the value they capture is not predictable. The tester holds both reset pins high during shift and capture.

Cells and layers
----------------

* SLVT cells are at most 35% of the cells at each level. Synthesis maps to the slower thresholds first and takes SLVT only where a path needs it.
* The slice routes signals on M1 to M6. Its power uses M1, M2, M5 and M6, with pins on M7.
* The top routes signals up to M7. M8 and M9 carry power only.

Timing margins
--------------

The long paths of the plan are budgeted below at SS with 0.55 ps/um of repeated wire. All figures are estimates until placed timing exists.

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

The fallbacks are a relay register on the bus (latency 11, with the taller band) and a register on the flag (with the third buffer entry). Neither is planned.
