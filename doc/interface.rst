HOLLOW-MGB interface
====================

HOLLOW-MGB takes one parsed header per core clock cycle, finds its multicast group and sends one rewritten copy of the header to every member of the group on each of its eight egress ports. This note gives what is seen at the ports and registers. It is the reference for the testbench and the reference model.

Conventions
-----------

* Header byte ``i`` (``i`` = 0 is the first byte on the wire) occupies bits ``[511-8i : 504-8i]`` of a header bus. Multi-byte fields are big-endian, as on the wire.
* "Edge" means a rising edge of ``core_clk`` unless ``reg_clk`` is named. A transfer on a valid/ready port happens at an edge where both are high.
* Reserved fields are written as zero and read as zero. Reserved input bits are ignored.
* An RW1C bit is set by the block. A write of 1 clears it and a write of 0 leaves it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz in functional mode, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - core
     - parser ingress handshake; ``in_ready`` comes from a register
   * - ``in_header``
     - in
     - 512
     - core
     - header window
   * - ``in_meta``
     - in
     - 64
     - core
     - metadata, see below
   * - ``copyK_valid``, ``copyK_ready``
     - out, in
     - 1, 1
     - core
     - copy handshake of egress port K (K = 0 to 7)
   * - ``copyK_header``
     - out
     - 512
     - core
     - rewritten header window
   * - ``copyK_meta``
     - out
     - 64
     - core
     - copy metadata, see below
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - reg
     - four-phase request and acknowledge
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg
     - word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - reg
     - write and read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 210, 210
     -
     - scan chains: bits ``24K`` to ``24K+23`` belong to slice K, bits 192 to 209 to the top (bit 192 is the ``reg_clk`` chain)

The scan outputs are driven low in the RTL. Chains are stitched in the layout, and each scan output then shows the last flop of its chain, which is undefined outside scan shift.

Ingress metadata
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 1:0
     - L2 kind
     - 0: InfiniBand LRH, L3 header at byte 8. 1: Ethernet, L3 at byte 14. 2: Ethernet with one VLAN tag, L3 at byte 18. 3: Ethernet with two tags, L3 at byte 22.
   * - 3:2
     - L3 kind
     - 0: IPv4. 1: IPv6. 2: GRH. 3: none (the header misses and is dropped).
   * - 7:4
     - ingress port
     - carried to the copies
   * - 23:8
     - reserved
     - replaced by the MLID in the copies
   * - 43:24
     - reserved
     -
   * - 47:44
     - scope
     - scope nibble for the IPoIB mapping
   * - 63:48
     - P_Key
     - partition key for the IPoIB mapping

Bits 3:0 are the window layout code. We write ``o`` for the L3 offset that the L2 kind gives (8, 14, 18 or 22).

Lookup
------

Group identifier
~~~~~~~~~~~~~~~~

Each header gives a 128-bit multicast GID (MGID) from its L3 header, following the IPoIB mapping of RFC 4391, section 4.

.. list-table::
   :header-rows: 1

   * - L3 kind
     - source in the window
     - MGID
   * - IPv4
     - destination address ``G`` at bytes ``o+16`` to ``o+19``
     - ``{8'hFF, 4'h1, scope, 16'h401B, P_Key, 48'h0, 4'h0, G[27:0]}``
   * - IPv6
     - destination address ``D`` at bytes ``o+24`` to ``o+39``
     - ``{8'hFF, 4'h1, scope, 16'h601B, P_Key, D[79:0]}``
   * - GRH
     - DGID at bytes ``o+24`` to ``o+39``
     - the DGID as it stands

The set is the exclusive OR of the sixteen MGID bytes. Software computes the same function to place a key.

Key table
~~~~~~~~~

The key table has 256 sets of four ways, 1,024 groups in all. Key RAM A holds ways 0 and 1 of each set and key RAM B ways 2 and 3, one row per set. The MLID RAM holds the four MLIDs of a set in one row.

Way ``w`` hits when its key equals the MGID and the key's top byte is ``8'hFF``. A deleted way is written as zero, so it never hits. Where several ways hit, the lowest wins. The group index is ``{set, way}``, 10 bits.

A header that misses, or whose L3 kind is 3, is dropped and counted in ``MISSES``. A header that hits is counted in ``HITS`` and is sent to all eight slices with its group index and MLID.

Replication
-----------

Each egress port has its own slice with its own chain head, chain node and template RAMs. In slice K:

#. The chain head of the group is field ``way`` of head row ``set``. If its valid flag is 0, the group has no member on port K and the header is dropped there (counted in ``EMPTY``).
#. Otherwise the walk starts at the head's first node. Each node holds two member slots and a link. Member 0 is served before member 1, and each valid member gives one copy. A node with no valid member gives none but still takes the port for one edge, so software keeps members packed.
#. If the node's end flag is 1 the chain ends. Otherwise the walk continues at the node's next node. A chain can visit any number of nodes, up to the whole RAM. Software must not build a loop.
#. Each copy is the header rewritten with the member's fields and template ``t`` of the member, and is offered on ``copyK``.

Copies leave each port in ingress order of their headers, and within a header in chain order. Ports are independent of each other.

Rewrite
~~~~~~~

The copy's window keeps the ingress layout. The fields below are replaced, and every other byte is copied unchanged. A field that lies partly or wholly at byte 64 or beyond is written only in the bytes below 64.

.. list-table::
   :header-rows: 1

   * - layout
     - bytes
     - new value
   * - L2 kind 0
     - 2-3 (LRH DLID)
     - member LID or VLAN field
   * - L2 kinds 1 to 3
     - 6-11 (source MAC)
     - template source MAC
   * - L2 kinds 2, 3
     - 14-15 (outer tag TCI)
     - ``{template VLAN[15:12], member LID or VLAN[11:0]}``
   * - IPv4
     - ``o+1`` (TOS)
     - template traffic class
   * - IPv4
     - ``o+12`` to ``o+15`` (source address)
     - template GID or IP bits 31:0
   * - IPv4
     - ``o+10``, ``o+11`` (header checksum)
     - updated as below
   * - IPv6, GRH
     - traffic class (bits 3:0 of byte ``o`` and 7:4 of byte ``o+1``)
     - template traffic class
   * - IPv6, GRH
     - ``o+8`` to ``o+23`` (source address or SGID)
     - template GID or IP
   * - GRH
     - ``o+42``, ``o+43`` (BTH P_Key)
     - template P_Key
   * - GRH
     - ``o+45`` to ``o+47`` (BTH destination QP)
     - member destination QP
   * - GRH
     - ``o+52`` to ``o+55`` (DETH Q_Key)
     - template Q_Key

The IPv4 header checksum ``HC`` is updated by RFC 1624, equation 3, over the three 16-bit words that change: the word at ``o`` (version, IHL and TOS) and the two words of the source address. With ``m`` the old and ``m'`` the new words, ``HC' = ~(~HC + ~m0 + m0' + ~m6 + m6' + ~m7 + m7')``, where ``+`` is 16-bit one's complement addition (end-around carry) and ``~`` is the bitwise complement. The ICRC and FCS are recomputed downstream.

Copy metadata
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - member LID or VLAN
   * - 47:24
     - member destination QP
   * - 23:8
     - MLID of the group
   * - 7:0
     - window layout code and ingress port, from ``in_meta[7:0]``

Handshakes, throughput and latency
----------------------------------

Both data ports follow the usual valid/ready rules. ``in_valid`` and the header must stay stable until taken. Once ``copyK_valid`` is high, the copy stays unchanged until it is taken, with two exceptions in which ``copyK_valid`` falls without a transfer:

* a core reset (see Resets),
* from release 1.1, ``PORT.DISCARD`` of slice K set while the copy is offered with ``copyK_ready`` low (see Port discard).

``in_ready`` is low while ``CTRL.ENABLE`` is 0 and while the core is in reset. Otherwise it falls only when some slice is out of header buffer space, for a table access that needs the lookup pipeline (see below), for one cycle to insert a drain marker, or when the ingress buffer is full. With ``CTRL.ENABLE`` set and no register access in progress, the block guarantees:

* With every ``copyK_ready`` high and every group having at most one member on each port, in a chain with no node without a valid member, the block takes a header at every edge (ingress rate 100%).
* While ``copyK_ready`` is high, a slice emits one copy at every edge from a header's first copy to its last, when its chain has no node without a valid member, and a header that entered the head stage before the previous header's chain ended follows it with no idle edge, unless a drain marker lies between them (copy rate 100%). A group with N members on a port holds that port for exactly N edges when its chain has no node without a valid member, and a group with no member on a port costs that port nothing.
* A header taken at edge 0 by an idle block is offered as a copy, on a port where the group's first node has a valid member, after edge 10: ``copyK_valid`` is first high in the cycle that follows edge 10. The limit is 14.
* Headers that cannot get buffer space are never dropped. ``in_ready`` stays low instead.

The copy guarantees hold for a port whose slice has ``DISCARD`` at 0. From release 1.1 a slice with ``DISCARD`` at 1 offers no copy and counts as a port with ``copyK_ready`` always high for the ingress guarantees (see Port discard).

Register port
-------------

The host drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises ``reg_req``, and holds them all until it sees ``reg_ack`` high. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. A write returns no data, and ``reg_rdata`` is then undefined. The host then lowers ``reg_req``, and the block lowers ``reg_ack``. The host raises ``reg_req`` again only after it has seen ``reg_ack`` low. Every input is sampled on ``reg_clk``. With the core out of reset and both clocks at their specified rates, ``reg_ack`` rises at most 4 ``reg_clk`` cycles after the edge that first samples ``reg_req`` high, and falls at most 3 cycles after the edge that first samples it low. Traffic never delays an access.

Addresses that the map below does not name read as zero and ignore writes. They are still acknowledged.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D474201
     - block identifier
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: the ingress port takes headers. Other bits reserved.
   * - 0x0002
     - ``DRAIN``
     - RW
     - 0
     - bits 7:0: a write stores the number and asks for a drain marker that carries it (see Drain markers). In release 1.0 the write is acknowledged once the marker has entered the lookup pipeline. From release 1.1 it is acknowledged once the number is stored. A read returns the last number written in bits 7:0. Bits 31:9 read as zero, and so does bit 8 before release 2.1.
   * - 0x0002
     - ``DRAIN`` bit 8, ``WAITING``
     - RO
     - 0
     - from release 2.1. 1 while a marker asked for by a ``DRAIN`` write has not yet entered the lookup pipeline (see Status bits). A write ignores bit 8.
   * - 0x0008
     - ``HEADERS``
     - RW
     - 0
     - headers taken at the ingress port
   * - 0x0009
     - ``HITS``
     - RW
     - 0
     - lookups that hit
   * - 0x000A
     - ``MISSES``
     - RW
     - 0
     - headers dropped by a miss or an L3 kind of 3
   * - 0x1000 + 8s + w
     - key RAM A
     - RW
     - none
     - word ``w`` of set ``s``: ways 0 (bits 127:0) and 1 (bits 255:128)
   * - 0x1800 + 8s + w
     - key RAM B
     - RW
     - none
     - ways 2 (bits 127:0) and 3 (bits 255:128)
   * - 0x2000 + 2s + w
     - MLID RAM
     - RW
     - none
     - MLID of way ``v`` (0 to 3) in bits ``16v+15 : 16v``
   * - 0x8000 + 0x1000K + a
     - slice K
     - RW
     -
     - slice register ``a``, below

Slice registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - local address
     - name
     - access
     - reset
     - description
   * - 0x000 + 2s + w
     - chain head RAM
     - RW
     - none
     - head of way ``v`` (0 to 3) of set ``s`` in bits ``16v+15 : 16v``
   * - 0x400 + 4n + w
     - chain node RAM
     - RW
     - none
     - node ``n``
   * - 0x800 + 8t + w
     - template RAM
     - RW
     - none
     - template ``t``, 0 to 63
   * - 0xC00
     - ``COPIES``
     - RW
     - 0
     - copies taken at this slice's port
   * - 0xC01
     - ``HEADERS``
     - RW
     - 0
     - headers whose group has a valid head on this port
   * - 0xC02
     - ``EMPTY``
     - RW
     - 0
     - headers whose group has no member on this port
   * - 0xC03
     - ``DRAIN``
     - RO
     - 0
     - number of the last drain marker that has passed this slice
   * - 0xC04
     - ``PORT``
     - RW
     - 0
     - from release 1.1. Bit 0 ``DISCARD``: the slice discards its copies instead of offering them (see Port discard). Bits 31:2 read as zero, and so does bit 1 before release 2.1.
   * - 0xC04
     - ``PORT`` bit 1, ``DISCARDED``
     - RW1C
     - 0
     - from release 2.1. 1 once the slice has discarded a copy, until software writes ``PORT`` with bit 1 at 1 (see Status bits).
   * - 0xC05
     - ``DISCARDS``
     - RW
     - 0
     - from release 1.1. Copies discarded at this slice, written and read like ``COPIES``

Counters are 32 bits and wrap to zero. In release 1.0 the local addresses 0xC04 and 0xC05 are not named, so they read as zero and ignore writes.

Word ``w`` of a RAM row holds row bits ``32w+31 : 32w``.

Row formats
~~~~~~~~~~~

Chain head, 16 bits per way:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15
     - valid: the group has members on this port
   * - 14:8
     - reserved
   * - 7:0
     - first node

Chain node, 128 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - member 0 LID or VLAN
   * - 39:16
     - member 0 destination QP
   * - 45:40
     - member 0 template
   * - 47:46
     - reserved
   * - 55:48
     - next node
   * - 56
     - end of chain
   * - 62:57
     - reserved
   * - 63
     - member 0 valid
   * - 79:64
     - member 1 LID or VLAN
   * - 103:80
     - member 1 destination QP
   * - 109:104
     - member 1 template
   * - 126:110
     - reserved
   * - 127
     - member 1 valid

Template, 256 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:208
     - source MAC
   * - 207:192
     - VLAN TCI (bits 15:12 are used)
   * - 191:64
     - GID or IP (an IPv4 address in bits 95:64)
   * - 63:48
     - P_Key
   * - 47:16
     - Q_Key
   * - 15:8
     - traffic class
   * - 7:0
     - reserved

Table access
~~~~~~~~~~~~

A RAM row is written whole. A write of any word but the last goes to a staging register, one for the top's RAMs and one in each slice. A write of the last word (7 for keys and templates, 3 for nodes, 1 for heads and MLIDs) writes the row from the staging words and the new word. Staging is kept until it is written again, so a row can be rewritten by its last word alone. A read returns the word from a fresh read of the row. RAM contents are unknown at power-up and survive every reset. Software writes every row before it sets ``CTRL.ENABLE``.

Drain markers
~~~~~~~~~~~~~

A write to ``DRAIN`` stores its number and asks for one drain marker. The marker enters the lookup pipeline in the first cycle in which the ingress buffer can take it without a header transfer, so it lies behind every header taken before the write. It follows those headers through the lookup and through every slice, makes no copy and is counted nowhere. In each slice the marker takes the walk for one edge, as a node with no valid member does. When it leaves a slice's walk, that slice's ``DRAIN`` takes its number.

In release 1.0 the write is acknowledged once the marker has entered the lookup pipeline. A lookup stalled by a port that takes no copies then holds the register port as well. From release 1.1 the write is acknowledged once the number is stored, and the marker waits in the core until the ingress buffer can take it. The register port performs other accesses meanwhile, so software can set ``DISCARD`` on the stuck port's slice. From release 2.1 ``DRAIN.WAITING`` shows whether a marker still waits (see Status bits). The cases in which a waiting marker meets another request are listed below.

Port discard
~~~~~~~~~~~~

From release 1.1 a slice can discard its copies instead of offering them, so that a port whose link is down no longer fills its slice and stalls the lookup for the other seven ports. ``PORT.DISCARD`` switches it and ``DISCARDS`` counts the copies dropped. Drain markers, ``HEADERS``, ``EMPTY``, the slice's ``DRAIN`` and the table accesses behave the same whatever ``DISCARD`` holds.

A copy reaches the slice's output stage at an edge and is offered on ``copyK`` from the next cycle. A copy that reaches the output stage at an edge at which the offered copy is not taken waits behind it. At most one copy waits, and while one waits no other arrives.

Setting ``DISCARD``. Let w be the edge that writes ``DISCARD`` = 1. It acts from edge w+1:

* At edge w+1 the offered copy is transferred if ``copyK_ready`` is high and counts in ``COPIES`` as usual. Otherwise it is discarded. A copy that waits behind it, or that reaches the output stage at w+1, is discarded too. The table gives every case.
* ``copyK_valid`` is low from edge w+1 on for as long as ``DISCARD`` is 1, and ``copyK_ready`` is ignored.
* Every later copy is discarded at the edge at which it reaches the output stage. The walk gives one copy per edge, as with ``copyK_ready`` high, and ``slice_space`` follows the slice's places as in release 1.0. A discarding slice therefore never holds the lookup longer than a slice whose port takes every copy.

.. list-table::
   :header-rows: 1

   * - offered copy before edge w+1
     - ``copyK_ready``
     - copy waiting, or arriving at w+1
     - added to ``COPIES``
     - added to ``DISCARDS``
   * - none
     - any
     - none
     - 0
     - 0
   * - none
     - any
     - one
     - 0
     - 1
   * - one
     - 1
     - none
     - 1
     - 0
   * - one
     - 1
     - one
     - 1
     - 1
   * - one
     - 0
     - none
     - 0
     - 1
   * - one
     - 0
     - one
     - 0
     - 2

Clearing ``DISCARD``. Let w be the edge that writes ``DISCARD`` = 0. A copy that reaches the output stage at w or earlier is discarded. From edge w+1 every copy that reaches the output stage is handled as in release 1.0, so the first of them is offered in the cycle after the edge at which it arrives. No copy is offered twice and none is lost without being counted.

A write that sets or clears ``DISCARD`` acts before ``reg_ack`` rises for it. Writing the value that ``DISCARD`` already holds changes nothing.

Counting. A copy transferred at edge e is added to ``COPIES`` at edge e+1, and the one or two copies discarded at edge e are added to ``DISCARDS`` at edge e+1. Over any interval that starts and ends with the slice idle and in which neither counter is written, ``COPIES`` + ``DISCARDS`` grows by exactly the number of copies that the walk gave, which is one for each valid member in the chains of the headers taken.

Status bits
~~~~~~~~~~~

Release 2.1 adds two status bits to the drain and discard features. ``DRAIN.WAITING`` shows whether the marker of a ``DRAIN`` write still waits to enter the lookup pipeline, which matters because a second write replaces a waiting number. ``PORT.DISCARDED`` shows whether the slice has discarded a copy since software last cleared it, so software need not read ``DISCARDS`` twice to find out. Both bits read as zero before release 2.1, and everything else behaves as in release 2.0.

``WAITING``. Let w be the edge at which the core stores the number of a ``DRAIN`` write. ``WAITING`` is set at w, before ``reg_ack`` rises for the write, and is cleared at the edge at which the marker enters the lookup pipeline, unless that edge stores another ``DRAIN`` write. The marker enters at w+1 at the earliest, and later for as long as the ingress buffer cannot take it. A ``DRAIN`` write asks for a marker whatever it writes to bit 8. A read returns ``WAITING`` as it stands when the core performs the read, so a read made after the write's acknowledge may already show 0.

``DISCARDED``. Copies discarded at edge e are added to ``DISCARDS`` at edge e+1 (see Counting). ``DISCARDED`` is set at that edge e+1, for one copy as for two, and whether or not a ``DISCARDS`` write wins there. It then stays 1 until a ``PORT`` write with bit 1 at 1, or a core reset. A ``PORT`` write at edge w writes ``DISCARD`` and acts on ``DISCARDED`` at the same edge, before ``reg_ack`` rises for it:

.. list-table::
   :header-rows: 1

   * - ``PORT`` bit 1 written at w
     - copies added to ``DISCARDS`` at w
     - ``DISCARDED`` after w
   * - 0
     - none
     - as before w
   * - 0
     - one or two
     - 1
   * - 1
     - none
     - 0
   * - 1
     - one or two
     - 1

A clear at w therefore covers the copies discarded up to edge w-1. A copy discarded at w or later sets ``DISCARDED`` again one edge after it is discarded.

Software reads ``PORT`` to learn whether the slice has dropped copies. If ``DISCARDED`` reads 1, software clears it by writing ``PORT`` with bit 1 at 1 and bit 0 at the ``DISCARD`` value that it wants, because every ``PORT`` write also writes ``DISCARD``. Other ``PORT`` writes keep bit 1 at 0, so that they never clear a discard that software has not seen. A copy discarded between the read and the clearing write is covered by the 1 already read and is not reported again. Exact numbers come from ``DISCARDS``.

If the older number must be carried by a marker of its own, software polls ``DRAIN`` until ``WAITING`` reads 0 before it writes ``DRAIN`` again. Otherwise the second write replaces the waiting number, and only the latest number reaches the slices.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* Table access against traffic: the access takes one RAM cycle, and the stages that read that RAM wait for it. Every lookup and every walk step reads a row either wholly before or wholly after a write to it. Which one, for a header already inside, is free.
* Table accesses against the ingress: a read of the key or MLID RAM, or a write of a row's last word, stops the lookup pipeline for 2 edges. Every access to a chain head address, a write to staging included, stops the launches until it is done, which is 6 edges for a read or a write of word 1 and 4 edges for a write of word 0. At line rate ``in_ready`` is then low for as many cycles. A write of a key, MLID, node or template word other than the last fills staging only and costs nothing. A node or template read, or a write of its last word, holds the slice's walk for 2 edges, which can cost the ingress one cycle through that slice's buffer space.
* A header inside the block can read, after a table write, a row that software changed for another group. To reuse a group index, node or template safely, software removes the old entry, writes ``DRAIN`` with a new number and waits until every slice's ``DRAIN`` reads that number. A marker follows every header taken before the write was performed through the lookup and through every slice. When a slice shows its number, no header taken before it will read any table of that slice or of the top again.
* Counter write against a count in the same cycle: the written value wins. A counter read returns the value from before or after a count in the same cycle, the order is free.
* ``COPIES`` or ``DISCARDS`` written at edge w: the copies transferred or discarded at edge w-1 are not counted, because their count falls at w, where the write wins. Copies transferred or discarded at w and later are added to the written value. A write to ``DISCARDS`` follows this rule at an edge with two discards as with one. Seen from the register port the edge w is not known, so a copy that moves while the write is in progress may or may not be counted.
* ``PORT`` written during a table access: the register port performs one access at a time, and a slice ends the walk's hold for a node or template access before that access is acknowledged, so the two never overlap in a slice. A node or template access of a discarding slice holds the walk for its two edges as in release 1.0. No copy reaches the output stage in those edges, so none is discarded.
* ``PORT`` written while a drain marker passes the slice: markers make no copy and never reach the output stage. The slice's ``DRAIN`` takes the marker's number when it leaves the walk, whether ``DISCARD`` is 0 or 1 or changes meanwhile. A marker that waits behind the copies of a port that takes none moves on once ``DISCARD`` is set.
* ``DRAIN`` written while a marker waits (from release 1.1): the new number replaces the waiting one, so one marker carries the latest number. Software waits for that number in every slice. From release 2.1 ``WAITING`` stays 1 until that marker enters.
* ``DRAIN`` written at the edge at which the waiting marker enters the lookup pipeline (from release 1.1): that marker carries the older number, and a second marker follows with the new one. Every slice ends with the latest number. From release 2.1 ``WAITING`` stays 1 at that edge, for the second marker, and falls at the edge at which the second marker enters.
* A core reset while a marker waits drops the marker (see Resets), and from release 2.1 ``WAITING`` reads 0 afterwards. A register port reset leaves the marker waiting and ``WAITING`` at 1. The marker then enters as usual and ``WAITING`` falls. A ``DRAIN`` write that a register port reset cut is performed at most once, so ``WAITING`` and the number may or may not show it.
* ``PORT`` written with bit 1 at 1 at an edge at which ``DISCARDS`` takes a discard (from release 2.1): the discard wins, ``DISCARDED`` stays 1 and ``DISCARDS`` adds the copies as usual.
* ``PORT`` written with bit 1 at 1 and bit 0 at 0, so that ``DISCARD`` and ``DISCARDED`` clear at the same edge w (from release 2.1): a copy that reaches the output stage at w is still discarded and sets ``DISCARDED`` again at w+1. Where there is such a copy, a read after the write's acknowledge shows 1 and ``DISCARDS`` counts the copy.
* ``PORT`` written with bit 1 at 0 (from release 2.1): the write leaves ``DISCARDED`` as it is, whatever it writes to ``DISCARD``. A discard counted at that edge still sets it.
* Two copies discarded at one edge (from release 2.1): ``DISCARDS`` adds both and ``DISCARDED`` is set once, as for one copy.
* ``DISCARDS`` written at an edge at which it would take a discard (from release 2.1): ``DISCARDS`` takes the written value, by the counter rule above, and ``DISCARDED`` is set all the same. A discard that the write hides from ``DISCARDS`` is therefore still reported.
* A ``DISCARDS`` write never clears ``DISCARDED``, and a ``PORT`` write never changes ``DISCARDS``.
* ``DRAIN`` or ``PORT`` read at an edge at which ``WAITING`` or ``DISCARDED`` changes (from release 2.1): the read returns the value from before or after that edge, the order is free.
* A core reset in mid-traffic (from release 2.1): ``DISCARDED`` and ``WAITING`` read 0 once the reset ends, whatever the slice discarded while the reset reached it. The copies that the reset itself throws away are not discards and are counted nowhere.
* A register port reset in mid-traffic (from release 2.1): traffic goes on, so discards still set ``DISCARDED`` and a waiting marker still enters. A ``PORT`` write that the reset cut is performed at most once, so software reads ``PORT`` again after the reset to learn both bits.
* ``CTRL.ENABLE`` cleared: headers already taken still complete.

Resets
------

Both resets are asynchronous inputs. Each is synchronized, for assertion and for release, by two flops of its own clock. "Asserted" below starts at the second rising edge of that clock at which the pin is seen low, and ends at the second edge at which it is seen high.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles, with ``core_clk`` running
     - ``in_ready`` and every ``copyK_valid`` are low while asserted. Headers and copies inside the block are discarded. ``CTRL``, ``DRAIN`` and every counter, in the top and in the slices, return to zero. From release 1.1 ``PORT`` returns to zero as well, and a drain marker that waits is dropped. From release 2.1 ``PORT.DISCARDED`` and ``DRAIN.WAITING`` therefore read 0 after the reset. RAM contents and staging registers are kept. The register port is not disturbed: an access that the core has not performed yet waits, and is performed once the reset ends (again from the start if the reset cut it). An access that the core performed before or during the reset is acknowledged once the reset ends and is not repeated, so a write to a register that the reset clears may be lost and the register then reads zero. An acknowledged access is never repeated.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles, with ``core_clk`` running
     - ``reg_ack`` is low while asserted, and the request is dropped. A request that the reset cut is performed at most once, with no acknowledge, and its read data is lost. A ``reg_req`` that is still high when the reset ends is taken as a new request. Traffic and the core side are not disturbed, and from release 2.1 ``DRAIN.WAITING`` and ``PORT.DISCARDED`` keep their values.

After either reset ends, the host may start a new access on the first ``reg_clk`` edge. After ``core_rst_n`` ends, software sets ``CTRL.ENABLE`` again before traffic resumes.
