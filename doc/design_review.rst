Design review
=============

The plan was reviewed twice by reading, with concrete cases worked through it cycle by cycle and number by number. Each fault below keeps its failing case as it was found. The fix column gives what the built design does, and the last column the testbench run or layout run that covers it. Testbench runs are named by their ``+test`` argument. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Back-to-back headers to one-member groups. A header that waits in the landing register until the rewrite takes it is counted for four edges, so the slice takes 3 headers in 7 cycles and the fourth header's first copy comes after 15 cycles.
     - high
     - The header travels in the head, walk and template stage registers. The landing register and buffer hold only headers that wait behind a chain.
     - ``line_rate`` (ingress rate 100%), ``latency`` (first copy after 10 edges)
   * - DR-2
     - The kit's SRAM models OR a write into the old row and start as X, and the 64x256 has none. Deleting a group leaves it valid and relinking node 0x05 to 0x0A reads 0x0F.
     - high
     - The project's own models for all four sizes (a write replaces the row, a read returns the old row, X while ``ce_in`` is low), named as the macros' models in sign-off. Software writes every row first. A deleted key is written as zero and cannot hit.
     - ``table_update``, the four-state reset check, gate-level runs
   * - DR-3
     - A register write to node row 200 during a one-cycle stall. The walk follows the register's row and sends a group's copies to another group's members. In the top a single stall gives a false miss or a wrong group.
     - high
     - The stage that reads the RAM output, and every stage before it, holds for two edges while the held address is read again. The walk keeps its node address in a register. A chain head access is made in an edge when the landing register is empty, and the top stops launching until it is done.
     - ``table_traffic`` (reads and writes to every RAM under full traffic, every copy checked)
   * - DR-4
     - With a spine register at the centre, the feed east and the broadcast back west share the west half of the band, about 1,350 wires against about 1,094 derated M4 and M6 tracks.
     - high
     - One bus from the launch register at the bay's east side, tapped by every slice. The band is sized from a track count at no more than 75% of M4 and M6, which gives 34.56 um with the 882 wires on 70% of the tracks. The broadcast metadata is cut to the 24 bits that slices read. Slice scan pins are on the outer edge.
     - routed top with no DRC violation (top-12). Its global route leaves 10 gcell edges over the derated capacity, all with free tracks (Implementation review, I-6).
   * - DR-5
     - After a two-member group a flag that counts "none leaving" falls for two cycles, the top loses a slot and the walk idles one cycle.
     - medium
     - The flag counts the departure already known for the next edge. The places (landing, head stage and buffer) must number at least 2, plus one for each register in the flag loop and one for the launch register. The buffer is built with 3 entries and the flag flop is the only loop register, so the 5 places meet the 4 needed with one spare. The flag path closes in one cycle with no register added.
     - routed timing of the flag path (top-12), ``mixed`` (headers per cycle against the N-cycles bound), overflow assertions in every slice buffer. With two-member groups rotating over the ports the run measures 82.2% against the 8/9 (88.9%) bound, which stays open.
   * - DR-6
     - A group with 200 members on one port cannot be counted in a 7-bit member count, so the walk emits 127 or 72 copies.
     - medium
     - Each node carries an end-of-chain flag, and the head holds only a valid flag and the first node.
     - ``long_chain`` (507, 310, 129 and 127 members on one port, and a chain through all 256 nodes)
   * - DR-7
     - ``reg_rst_n`` low for 20 cycles with the master holding ``reg_req``: the core still sees the request and writes while the port is in reset. After a core reset alone a missed done lets the core repeat an access.
     - medium
     - The request, address, write flag and data are taken into ``reg_clk`` flops, and the register port reset clears the registered request. Only that request crosses. Staging and read data are not cleared by the core reset.
     - ``reset_traffic``, ``reset_handshake``, ``reset_min``
   * - DR-8
     - ``core_rst_n`` falls while slice 3 offers a copy with ``copy3_ready`` high, and copies are still delivered for several edges.
     - medium
     - Every handshake output is gated in the top by its domain's synchronized reset.
     - ``reset_traffic`` (every port checked in every cycle of the reset)
   * - DR-9
     - With the slice rows at the die edge, a buffer for ``copy1_header[255]`` can be neither placed nor reached, since the slice blocks M1 to M6 and M7 is vertical.
     - medium
     - A strip 4.32 um deep along the north and south edges holds the copy port buffers and the pins. The die is 539.136 by 259.2 um.
     - the floorplan check, and the routed top with every port buffer placed legally and no DRC violation (top-12)
   * - DR-10
     - ``core_clk`` on the west edge gives a 600 um path to slice 3's output registers.
     - medium, partly accepted
     - Port budgets count from the mean register arrival, so insertion does not cost them. ``core_clk`` enters on the north edge at the slice 1-2 channel and a balanced trunk from the spine centre feeds the slices. The built tree has 348 to 378 ps of insertion at SS (top-9), over the plan's 300 ps, because the top's own registers span the die. No limit applies to insertion.
     - skew check, 29.6 ps across the die and 20.8 ps in each slice at SS against 100 and 80 ps (top-9), flat timing of the copy ports at SS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A core reset of about six cycles during a register handshake clears done while the request is still high. The core repeats the access, and ``reg_ack`` goes one acknowledge out of step, so a later read returns old data.
     - high
     - Neither done nor the core's request synchronizer is cleared by the core reset. Done rises only while the synchronized request is high and falls only when it is low. An access that a core reset cuts is redone from the start after the reset.
     - ``reset_handshake`` (core reset swept across every cycle of the handshake, each request acknowledged exactly once)
   * - R2-2
     - ``core_rst_n`` falls 20 ps before an edge during a key row write. Control flops that follow an asynchronously asserted reset change inside the macro's setup window, and the port gates change at a neighbour's clock edge.
     - high
     - Both resets are synchronized for assertion and release. The synchronized reset drives the top's logic, the reset pipeline to the slices and the port gates. The two cycles are counted in the minimum reset length.
     - ``reset_traffic``, ``reset_min``, timing of the reset paths as ordinary synchronous paths
   * - R2-3
     - One slice receives groups with 2, 1 and 0 members in turn. The empty group occupies the head stage for a cycle, so three headers take four cycles and ingress falls to 75%.
     - medium
     - The chain head is read as each header arrives, ahead of the buffer. Headers with no member on the port are dropped there, and only headers with members enter the buffer, with their first node.
     - ``mixed`` (the 2, 1, 0 pattern keeps the ingress at 100%)
   * - R2-4
     - Software deletes a group while its walk waits on back-pressure, and reuses the node for another group. The old header then goes to the new group's member.
     - medium
     - A drain marker, launched by a write to ``DRAIN``, follows every older header through the lookup and each slice. Each slice shows its number once no older header can read its tables. Nodes, templates and group indexes are reused only after all eight show it.
     - ``drain``
   * - R2-5
     - With the walk, head stage and buffer full and then one-member groups, the flag rises one cycle late and the walk idles for one cycle after the backlog.
     - medium
     - The flag is computed from the places free after the coming edge, the arrival included. It needs two free places while it is high and one while it is low, since the launch register is then empty.
     - ``mixed`` (backlog then one-member groups, copy valid with no gap)

Found in layout
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - The plan put the top's own scan ports on the east edge, about 450 um from the bay that holds the top's flops. With the 333 ps budget of the copy ports the placed top missed setup by 303 ps on those ports.
     - medium
     - The top's ``core_clk`` chains leave on the west edge beside the bay. The ``reg_clk`` chain and ``scan_en`` stay on the east edge beside the register interface.
     - the floorplan check (pin sides), placed and routed timing of the top

Implementation review
---------------------

A review of the built design against the requirements and the plan found the faults below. Each has a test, an assertion or a run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I-1
     - The core reset synchronizer's two flops were placed about 280 um apart (run top-11), with an inverter between them, so most of the resolution time was spent in wire. No placement constraint held any synchronizer together.
     - high
     - The floorplan finds each synchronizer by its first stage, gives that stage a flop with a true output so nothing but wire joins the stages, and places both side by side. The specification bounds the stages to 5 um apart.
     - the floorplan check at the floorplan, after placement and on the routed layout, and its failing case with the stages 20 um apart (run record Synchronizer placement)
   * - I-2
     - Run ``mixed`` takes 82.2% of the headers with two-member groups rotating over the ports, against the 8/9 bound that the copy cycles set. The specification did not say what buffer space means with a registered flag.
     - medium
     - The specification defines buffer space by the flag's count and lists every reason for ``in_ready`` to be low. The check held in every run, so the RTL is unchanged, and the 82.2% is derived in the specification. The count allows only for departures known at the next edge, so a held-back header could in fact have found a place. That stays listed.
     - a bench check in all twelve runs, seen to fail with ``slice_space`` forced low (run record Ingress flow control check)
   * - I-3
     - Slice mutants 16 (negative node word index) and 99 (``fits_two`` stuck at 0) survive the mutant draw.
     - low
     - Mutant 99's invariant is asserted in the RTL (``wanted_in_reach``) in every run. Mutant 16 cannot be caught in the bench's simulator without changing a frozen line, because sign-off draws mutants with the assertions removed and the simulator returns the right word. Both stay listed.
     - run record Mutant survivors
   * - I-4
     - The specification disagreed with the design on the header buffer depth, the cell counts, the key RAM orientation, the insertion budget and the power grid.
     - low
     - The specification now gives the measured counts and names the run behind each figure, or marks it as an estimate.
     - reading against the run records
   * - I-5
     - The slice's three RAMs draw 19.64 mW in the IR analysis against the 9 mW of the specification's estimate.
     - low
     - None needed. Sign-off adds the specification's figure to the Liberty power of each macro, so each RAM is counted twice and the IR figures are conservative.
     - run record Power-virus IR drop (SRAM power)
   * - I-6
     - The top reached detailed routing with 10 to 31 global-route edges over the adjusted capacity.
     - low
     - Six attempts moved the overflow between the spine band's outer rows and the key RAMs' corners but did not remove it. The denser M6 that the power virus needed (I-7) raised it to 22 edges on top-13, and a seventh layout that took M5 instead of M6 tracks left 54. Detailed routing finishes clean on every one.
     - run record Top global-route overflow, and the pending list
   * - I-7
     - The power workload hit the key table once in about 13 cycles, since each header held every slice for 10 to 16 copies, while the requirements' virus hits it in every cycle. With a hit in every cycle the top read 4.9% of drop against its 1.6% share.
     - high
     - Two bench runs now keep the key table hitting and every port copying in every cycle, and sign-off analyses the one that draws more (``workload_single``, 364.5 mW against 249.1 mW). The top's M6 runs at 5.4 um over its own cells, its M9 straps are 2 um wide, and the slice's M7 pins stand four times as close.
     - sign-off ``power`` and ``ir`` at both levels on slice-10 and top-13, and ``make workloads`` (run record Power-virus IR drop)

Review of release 1.1
---------------------

The plan for release 1.1 (port discard) was reviewed before the ECO, by reading it against the requirements and the released specification and interface. Each fault keeps its failing case, and the last column gives the run or check that covers the fix. The ``discard`` and ``discard_reset`` runs belong to the release 1.1 bench, which runs on the patched tree.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - Port 3's ready stays low, slice 3 fills and the lookup stalls, so the ingress skid entry stays full. A ``DRAIN`` write waits for its marker to enter the lookup, so ``reg_ack`` never rises and software can never write slice 3's ``PORT``. Only a core reset clears it.
     - high
     - A ``DRAIN`` write is acknowledged once its number is stored. The marker request waits in a flop of its own and is taken when the skid entry is free, and a second write replaces the waiting number. ECO of the top's register engine.
     - ``discard``: port held until the lookup stalls, two ``DRAIN`` writes and the ``PORT`` write all acknowledged, the latest number in every slice's ``DRAIN``, the other seven ports copying, and the ingress rate with the held port discarding equal to that with every port ready (``FIGURE discard_ingress_rate_pct`` against ``ready_ingress_rate_pct``)
   * - E-2
     - At the edge after the write the offered copy is transferred with ready high and also counted as discarded with the skid copy, so the counters rise by three for two copies. A one-per-cycle counter loses two discards at one edge. Counters cleared 70 cycles apart never sum to the copies given.
     - medium
     - The offered copy counts in ``COPIES`` if taken and in ``DISCARDS`` otherwise. ``discard_event`` carries 0 to 2 discards to the counter, which adds both. The sum is stated over an interval that starts and ends idle with neither counter written.
     - ``discard``: ``DISCARD`` set and cleared with a copy offered and ready low, with the skid entry full (two at one edge), with a transfer at the same edge, and at random phases on random ports, ``COPIES`` and ``DISCARDS`` checked against the model; both counters written while copies go and are dropped
   * - E-3
     - The new words change the D input of every ``cfg_rdata`` flop, whose cone holds the whole read mux, and a widened counter decode would change the old counters' cones too. The ECO would be twice the size planned.
     - medium
     - ``PORT`` and ``DISCARDS`` are decoded apart from the counters and join at the ``cfg_rdata`` flops. The ECO's targets come from a count of the changed cones in the release 1.0 netlists, made before the edits.
     - the ECO sign-off's ``frozen`` check and its targets (``goals``), run record Release 1.1 ECO
   * - E-4
     - In release 1.0 only ``count_copies`` runs between ``slice_out`` and ``slice_config``, so ``DISCARD`` has no path to the output stage.
     - medium
     - ``mgb_slice`` changes too, with internal wires only, and the slice keeps its ports.
     - the ECO slice's ``frozen`` check (ports, pins and their order against the release 1.0 DEF) and the top's sign-off with the ECO slice's LEF
   * - E-5
     - The plan called ``DISCARD`` the only case of ``copyK_valid`` falling without a transfer. A core reset in mid-traffic with a copy offered and ready low pulls it low too, so a checker written from the plan fails on correct hardware.
     - medium
     - The interface names the core reset and ``DISCARD`` as the two exceptions of the valid/ready rules, and the bench's checker allows exactly these.
     - ``reset_traffic`` (unchanged), and ``discard_reset``: core reset in mid-traffic with ``DISCARD`` at 1 and at 0, ``PORT`` writes met by a core reset, the register-port reset alone while a marker waits, and an access in the first cycle after each reset

Review of release 2.0
---------------------

The plan for release 2.0 (release 1.1's function in the RTL, spare cells, the top's IR margin and the global-route overflow of both levels) was reviewed by reading it against the requirements and the released specification, with the numbers worked through. Each fault keeps its failing case, and the last column gives the run or check that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B-1
     - The buffer of ``copy1_ready`` stands in the north pin strip over slice 1. With spares barred from the pin strips and the slices hard blocks, the nearest group is 108 um away in the spine band, and a metal-only fix on that port detours about 216 um on M7, about 120 ps against the 50 ps of the slice's ``copy_ready`` budget that the top keeps. A 30 um reach cannot be met over about 370 um of each strip's 452 um.
     - high
     - Groups without flip-flops stand in both pin strips at least every 50 um. The 30 um reach covers the bay, the spine band and the register interface. The area cap is 2% of the slice's standard-cell area and 3% of the top's own.
     - the floorplan check's spare items on the placed and final layouts of both levels in release run rel20-1 (every strip stretch at most 49.95 um, bay 28.1 um, band 26.5 um, register interface 21.8 um, 2.90% of the top's placed cells), and its failing case with one slice group removed (worst reach 20.0 um)
   * - B-2
     - The ingress column at x = 0 to 12 um has VDD bumps every 100 um in the column at x = 25 um, so 24% to 44% of it lies more than 40 um from VDD, and an even spread of its clock buffers would move load into those stretches.
     - medium
     - The column's clock buffers stand only within about 25 um in y of its VDD bumps, and local VDD straps and vias run from those bumps into the far stretches. Bumps and activity stay.
     - sign-off ``power`` and ``ir`` at the top in rel20-1: 1.182% on VDD and 1.084% on VSS against 1.45%, with the worst ten spots of release 1.1 and release 2.0 in the IR report (section Release 2.0)
   * - B-3
     - The slice keeps its macros, pins and straps, gains its spare groups and rises to about 56.1%, while the only overflow remedy named was at the top, so its overflowed global-route edges would stay.
     - low
     - The slice gets its own measure at the gcells that its global-route report names.
     - the slice's global route in rel20-1, with no edge over in either pass (soft blockage 10 to 26 um west of the template RAM's lower corner). The top's 16 edges stay in the pending list (run record Top global-route overflow)

Review of release 2.1
---------------------

The plan for release 2.1 (two status bits made in the metal layers alone from release 2.0's spare cells) was reviewed by reading it against the requirements, release 2.0's layouts and netlists, and its own budgets. Each fault keeps its failing case, and the last column gives the run or check that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - Release 2.1 rebuilds release 2.0 with the tools installed at that time, and ``[frozen]`` compares the ECO with that rebuild. A router or synthesis update that moves one tap, fill cell, hold buffer or spare group by one site passes ``base_layers``, ``clock_tree`` and ``cells_moved``, and the new metal masks are drawn for base layers that are not the released ones.
     - high
     - A committed fingerprint of each level's release 2.0 base layers (every instance's name, master, location and orientation, taps and fill included, as a SHA-256 digest with counts by kind and master), written by ``scripts/base_layers.py`` from a clean rebuild of 070be43 with the tool versions beside it. Make compares it with the rebuild before any edit and stops on a difference, and sign-off's ``rebuilt`` check compares the same files.
     - ``rebuilt`` at both ECO levels in release run rel21-1 (1 of 1), and the ``base_layers_moved`` fault of both configurations, which moves one standard cell of the rebuilt DEF by one site and makes ``rebuilt`` fail
   * - C-2
     - ``marker_request`` drives only the ingress logic, while ``done_rdata`` sits far east in the band. A long branch from an x1 or x2 spare breaks the 320 ps slew limit, loads the ingress flop's paths and needs repeaters that no count holds, and a splice at ``done_rdata[8]`` needs the execute, read and completion terms in spare gates.
     - high
     - The count finds the nets in the release 2.0 netlist by function and splices where bit 8 of the read word is formed beside ``select_drain``, inside the existing qualification (the net that already qualifies the counters' bit-8 terms), 235 um west of ``done_rdata[8]``. ``marker_request`` is tapped by a spare BUFx2 14 um from its flop, which drives the 36 um to group 18, so no further repeater is needed.
     - the count (run record Release 2.1 count: 5 cells, 12 nets), ``nets_rerouted`` at most 12 and ``slack``, ``electrical`` and ``equiv`` at ``hollow_mgb_eco`` in rel21-1
   * - C-3
     - Requirement 4 asks for full scan, and ``DISCARDED``'s flop, left with scan input and enable tied, is in none of the eight slices' chains, so a stuck-at fault on its next state cannot be seen by scan.
     - medium
     - The flop is stitched by metal into chain 11 on its own clock leaf (263 flops), with scan enable from the nearest ``scan_en`` branch, and a spare inverter in front of ``scan_out[11]``'s buffer keeps the chain non-inverting. The chain list follows.
     - the scan shift simulation through all 24 slice chains of the ECO slice (own check), and shift-mode hold at FF in ``slack`` at ``mgb_slice_eco`` in rel21-1
   * - C-4
     - Two copies are discarded and a ``DISCARDS`` write lands at the edge that would count them, so the write wins. Read one way, the plan set ``DISCARDED`` only when ``DISCARDS`` takes a discard, and a bench written from that reading fails logic built from the other, while leaving two copies unreported.
     - medium
     - ``DISCARDED`` is set by every discard at the edge at which ``DISCARDS`` would take it, whether or not the write wins. The interface lists the case under Where requests meet.
     - bench run ``discard``: the stand-alone slice writes ``DISCARDS`` at the counting edge of one and of two discards and reads ``DISCARDED`` at 1, and the fault ``discarded_hidden_by_discards_write`` fails that run
   * - C-5
     - The slice's next state and its read term take every logic cell of one group in the best mapping, and the reset arrives from the slice's reset input with 404 ps of input delay, not from a flop. A second group stands about 28 um away, beyond the 15 um that the budget assumed.
     - low
     - The count maps the logic against the release 2.0 nets and names both groups: the flop and its next state in group 13, the read term in group 9, both within 6 um of their registers. The read term joins ahead of the read data's reset gate, so only the next state takes the reset input. Wire lengths come from the DEF.
     - the count (12 cells, 30 nets), and ``slack`` at ``mgb_slice_eco`` in rel21-1 with the new paths' slacks from the ECO stage's path report (run record Release 2.1)

Review of release 3.0
---------------------

The plan for release 3.0 (power out of the standard cells at the power virus, with release 2.1's function folded into the RTL and the testbench locked) was reviewed by reading it against the requirements, the built design's specification, records, sign-off configurations and release 2.1's bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - The plan clocked the slice's landing registers at the mean arrival to open their window. Every slice flop already stood within about 11 ps of the mean, and at one corner a later clock adds to setup what it takes from hold, so setup plus hold on the landing paths stays about 23 ps. A move of more than 3.6 ps breaks hold at FF, and hold repair then puts delay cells on the ``bcast_header`` inputs, which toggle at about 0.5 per bit and cycle in the virus.
     - high
     - The landing registers keep their place in the tree and their hold buffers. The slice's hold repair leaves 20 ps of setup on the landing paths, and slice hold is held at no worse than release 2.1's. The hold-buffer count on the ``bcast_*`` nets is part of the power breakdown.
     - ``slack`` at both corners and modes at ``mgb_slice`` in release run rel30-6 (setup +23.2 ps, hold +3.862 ps at FF), and the breakdown's count of hold buffers on the ``bcast_*`` nets, 1,130 per slice in release 2.1 (run record Release 2.1 power breakdown) and 1,187 in rel30-5 and rel30-6, where each landing bit feeds the head pair's two registers (run record Release 3.0). The landing clock stays in place; the flow balances the landing ends' hold buffers and flops by threshold voltage instead (run record Release 3.0 power)
   * - D-2
     - The resets are synchronous. A counter or ``PORT`` clocked only on its event or write gets no edge while ``core_rst_n`` is asserted, so after a core reset with no write ``DISCARD`` still reads 1 where the locked bench's ``discard_reset`` run expects 0, and the four-state run sees ``CTRL.ENABLE`` X after the first reset.
     - high
     - Every new enable opens while its register's reset is asserted. Release 3.0's only new enables are the clock gates of the slice's header pairs, whose data registers have no reset, as the stage registers before them had none. The pairs' two pointer flops are reset and clocked at every edge, and under reset the first stage's header goes to the register that its pointer then names.
     - the locked bench's reset runs (``discard_reset``, ``reset_traffic``, ``reset_min+reset_handshake``) at both levels and the four-state reset simulation on the RTL and both netlists, all passing in rel30-6
   * - D-3
     - The slice outline comes from its synthesized cell area by rule, and the rule's next width step (11,757 um2) is over the locked goal of 11,690 um2. The plan allowed the outline to grow.
     - high
     - The outline can shrink but not grow, and the synthesized cell area grows by at most about 40 um2. The header pairs' read muxes as ``OAI22x1`` took 84 um2 more and pushed the outline a column wider, so they are built from ``AOI22xp5`` and ``OAI22xp5``, which the slice's synthesis may use. The slice's synthesized area is then 71 um2 under release 2.1's, and the rule gives an outline of 105.408 by 108.000 um. The top keeps its outline and widens its bay by the width that the slice columns give up.
     - ``goals`` on ``die_area_um2`` at both levels (11,384 and 141,088 um2) and the floorplan check of utilization and channels, in rel30-6; trials slice-r3-5 to slice-r3-7 (run record Release 3.0 power)
   * - D-4
     - The plan listed mutants that force a clock enable high as survivors, but a listed row leaves sign-off OPEN, never PASS. Sign-off already replaces a mutant that a proof shows changes no output.
     - medium
     - No such listing. The proof and the mutant bars apply, and a real survivor is answered with a test beside the locked bench. The header pairs brought one new survivor at the top (mutant 0, a chain head access taken ahead of a header entering an empty head stage), which the top never reaches. ``tests/head_access_tb.sv`` runs the slice alone and fails on it.
     - ``mutants`` at both levels in rel30-6: 29 of 30 and 19 of 20 in the slice (survivors 18 and 99, release 2.1's 17 and 99), 29 of 30 and 20 of 20 at the top (survivor 26, against a bar of 26 of 30; mutant 0, a survivor in rel30-5, set aside by sign-off's rule); ``make check-head-access-case`` (run record Mutant survivors, Release 3.0 header pairs)
   * - D-5
     - The plan named an insertion budget of 300 ps at SS that the specification had dropped. Release 2.0 reads 376 to 416 ps at the top's flops, and holding 300 ps would need more trunk buffers, against the power goal.
     - medium
     - Insertion has no limit of its own. The skew limits, the clock slew limit and sign-off's bound on port registers stay.
     - ``clocks`` and ``electrical`` at both levels and the own skew check (25.8 ps across the die at SS), in rel30-6; the clock-network line of the power breakdown (run record Release 3.0)
