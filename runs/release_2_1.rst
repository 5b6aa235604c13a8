Release 2.1
===========

Release 2.1 adds ``DRAIN.WAITING`` and ``PORT.DISCARDED`` as a metal-only ECO of release 2.0
(HOLLOW-MGB specification, Release 2.1). Release run rel21-1 was ``make signoff`` on a clean
checkout of commit 79363ba with an empty build folder. It rebuilt release 2.0 from its RTL and
scripts, compared both levels' base layers with the committed fingerprints, made the count,
ran both ECO stages in the patched tree, signed off ``mgb_slice_eco`` and then ``hollow_mgb_eco``
with ``--record``, and ran the own checks on the ECO layouts.

Steps
-----

The rebuild of release 2.0 (both syntheses, both layouts and the slice's views) took about 8
minutes. Make then printed::

   base layers mgb_slice: as committed
   eco mgb_slice: count
   spare cells used: 12
   nets routed again: 30
   eco mgb_slice: flow/eco_metal.tcl
   base layers hollow_mgb: as committed
   eco hollow_mgb: count
   spare cells used: 5
   nets routed again: 12
   eco hollow_mgb: flow/eco_metal.tcl

The count is in the run record Release 2.1 count. The ECO stage held 23,745 nets of the slice
and 41,355 of the top as special wiring, routed the counted nets alone, and gave the held wires
back. The router ended with no violation at both levels, and ``drt::check_drc`` found none on the
whole layout. The stage stops if the nets whose pins changed differ from the count, and it did
not stop.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mgb_slice_eco``
     - release 2.0 (rel20-1)
     - ``hollow_mgb_eco``
     - release 2.0 (rel20-1)
   * - verdict
     - SIGNOFF PASS, 31 passed (levels and record not applicable)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 30 passed
   * - setup slack (SS)
     - +19.8 ps
     - +19.2 ps
     - +38.9 ps (38.881)
     - +38.9 ps (38.860)
   * - hold slack
     - +3.6 ps (FF)
     - +3.6 ps (FF)
     - +4.9 ps (SS)
     - +2.9 ps (SS)
   * - power, virus
     - 38.69 mW
     - 38.69 mW
     - 372.99 mW
     - 372.98 mW
   * - IR drop, worst rail
     - 0.510% (VSS)
     - 0.510% (VSS)
     - 1.182% (VDD)
     - 1.182% (VDD)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
     -
   * - nets rerouted (goal from the count)
     - 30 (at most 30)
     -
     - 12 (at most 12)
     -
   * - base layers against the committed fingerprint
     - ``rebuilt`` 1 of 1
     -
     - ``rebuilt`` 1 of 1
     -
   * - faults planted
     - 8 of 8 caught
     - 1 of 1
     - 4 of 4 caught
     - 1 of 1

``frozen`` passed at both levels with base layers, clock tree, ports, pins and their order, the
outline and the power-only layers (V6 and M7 in the slice, V7 to M9 at the top) unchanged against
the rebuilt release 2.0 final DEF. ``equiv`` proved the ECO netlists equal to the synthesis of
the changed RTL, and ``rtl`` matched them with the changed RTL. ``gatesim`` passed all 24 runs at
each level with the new bench, which checks both bits. Sign-off wrote the figures to
``runs/signoff.csv``.

The faults check planted, at the slice, the six release 2.1 faults of ``PORT.DISCARDED``,
release 2.0's late ``DISCARD`` and the base-layer fault, which moves one standard cell of the
rebuilt slice by one site: ``rebuilt`` failed on it. At the top it planted the three faults of
``DRAIN.WAITING`` and the same base-layer fault.

New paths
---------

The ECO stage reports the worst setup and hold path through each routed net on the extracted
ECO layout (flow timing at the slow and fast corners, functional mode, ``build/eco/tree/build/
LEVEL/reports/eco_paths.txt``). Sign-off's ``slack`` covers the same paths in both modes and
passed. The worst of them:

.. list-table::
   :header-rows: 1

   * - path
     - setup (slow)
     - hold (fast)
   * - discard events to the spare flop (``eco_event``)
     - +514.1 ps
     - +69.3 ps
   * - ``PORT`` write to the spare flop (``eco_keep``)
     - +268.2 ps
     - +70.8 ps
   * - slice reset input through the reset gate (``eco_next``)
     - +157.8 ps
     - +44.4 ps
   * - spare flop to ``cfg_rdata[1]`` (``eco_discarded_n``)
     - +463.7 ps
     - +47.3 ps
   * - read term into ``cfg_rdata[1]`` (``eco_read_new``)
     - +107.9 ps
     - +99.4 ps
   * - chain 11's end through the spare inverter (``eco_scan_end``)
     - +115.9 ps
     - +98.0 ps
   * - ``marker_request`` through the tap (``eco_waiting_n``)
     - +165.0 ps
     - +247.5 ps
   * - bit-8 read paths through the splice (``eco_read_new``, top)
     - +70.6 ps
     - +212.1 ps

Every net driven by a spare met the slew limit in sign-off's ``electrical`` at both levels. The
top's worst setup path is an ingress input path that the ECO does not touch; its flow slack moved
from +37.9 to +37.7 ps with the coupling of the new wires in the band, and sign-off's figure is in
the table above.

Own checks
----------

``make eco-checks`` ran in the patched tree on the ECO layouts, within ``make signoff``, and every
check passed:

* floorplan: slice 30, 39 and 11 items passed on the floorplan, placed and final layouts, the top
  83, 42 and 19; on the final layouts "spares used" names the 12 and 5 cells, and every other
  spare is whole, tied and open (slice left: 65 SDFH, 64 NAND2, 64 NOR2, 62 INV, 33 XOR2, 32
  AOI22, 31 OAI22, 66 BUF)
* SLVT: 4,908 of 219,941 cells of the block, 2.2%
* scan shift: 24 slice chains of 262 to 263 flops and 18 top chains of 84 to 243, all passed
* four-state reset: the RTL, three random starts and both ECO netlists passed
* clock skew: 11.4 ps (SS) and 13.0 ps (FF) in each slice, 39.4 ps (SS) and 25.5 ps (FF) across
  the die
* flat timing: functional setup +17.9 ps (SS), hold +6.7 ps (FF), and shift mode passed, against
  release 2.0's +16.3 and +6.1 ps
* failing cases: the count stopped on a plan with the keep gate's fourth input tied low ("next
  state of u_config.discarded differs in 434 states"), and the floorplan check on the ECO slice
  with its last used spare left off the list failed "spare inputs tied" and "spare outputs open"
  at ``spare_30_inv_2``

Release bars
------------

``signoff run --release`` on rel21-1's build, each level with its own output folder, gave
SIGNOFF PASS at ``mgb_slice_eco`` (32 passed, ``record`` 22 of 22 figures within 2% of the
record that the first run wrote) and SIGNOFF PASS (33 passed, record 23 of 23, levels 1 of 1) at ``hollow_mgb_eco``. The first run could not
use ``--release``, since sign-off compares a release with the record and writes none.

Hand-off views
--------------

``make views`` on rel21-1's build, at commit 7789a5a with the activity fix below, built both ECO
levels' views in ``build/views/release_2_1``: 39 files listed in ``MANIFEST``, after the check
that each ECO level's DEF and GDS are the ones in its sign-off report (``sign-off
mgb_slice_eco: PASS``, ``sign-off hollow_mgb_eco: PASS``). Every written SDC read back clean at
SS and FF (slice 3,788 commands, top 17,159). The virus activity on the ECO netlists measured a
header toggle rate of 0.4984 per bit and cycle and a copy rate of 0.9971 per cycle on every port,
as in release 2.0. The run took 41 minutes, most of it in the two netlist activity runs.

CI
--

``.ci/run`` in a fresh clone of 9ea665a (the flow of 79363ba and the ECO pictures) with an empty
HOME passed in 16 minutes 1 second: release 2.1's bench with coverage and mutants at both levels
on the patched tree (slice 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20), the power
workloads on the RTL, synthesis, the slice through placement with its spares and the floorplan
check, equivalence of the placed slice and the early checks. The benches' twelve runs took 45 s
(slice) and 43 s (top) in sign-off's sum.

What went wrong on the way
--------------------------

* The first count placed the spare flop on chain 11 and left the chain's end cell as it was. The
  spare flop made the chain one inverting stage longer, which the scan shift simulation would
  have seen as a chain that inverts as a whole. The count now puts a spare inverter in front of
  the chain's output buffer (group 30).
* The chain list of the first ECO slice named two flops at one position, since the count moved
  the flop ahead of which the spare went before taking its position. The chain list reader
  (``scripts/scan_chains.py``) stopped on it ("chain 11 jumps to position 211"), and the count
  was fixed before the release run.
* ``make views`` on rel21-1's build stopped in the top's netlist activity run, since release
  2.1's bench instantiates the register engine on its own, and that run read no RTL
  ("no module ... named mgb_reg_engine"). The run now reads the engine's RTL beside the
  netlists (commit 7789a5a).
* Sign-off runs on the ECO layouts with release 2.0's bench failed the ``discard`` and
  ``discard_reset`` runs, where ``DRAIN`` read ``0x14e`` with a marker waiting: bit 8 read 1 as
  release 2.1 specifies. The release 2.1 bench expects it.

What was not run
----------------

* The count checks the new logic and the splice against the changed RTL's synthesis on 8,192
  simulated states. It is not a proof; sign-off's ``equiv`` is.
* The new paths' slacks above are the flow's; sign-off reports only each level's worst path.
