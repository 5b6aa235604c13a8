# HOLLOW-MGB

HOLLOW-MGB is the multicast group bridge of an eight-port InfiniBand-to-Ethernet gateway. It takes one parsed header per cycle, maps an IP group to its IPoIB multicast GID, finds the group in a 4-way key table of 1,024 groups and broadcasts the header to eight egress slices. Each slice walks the group's member chain for its port and emits one rewritten copy per cycle. A slice can discard its port's copies while the port's link is down (`PORT.DISCARD`), and software sees whether it has (`PORT.DISCARDED`) and whether a drain marker still waits to enter the lookup (`DRAIN.WAITING`). The block is built in ASAP7 at 1.2 GHz as a top level (`hollow_mgb`, three SRAMs) with one hardened slice (`mgb_slice`, three SRAMs) placed eight times, 544 x 259 um.

<img src="doc/images/hollow_mgb_eco.png" alt="Routed top level, release 2.1 (release run rel21-1), with the two spare groups used marked" width="480">

Release 2.1 adds two status bits for software, `DRAIN.WAITING` at the top and `PORT.DISCARDED` in each slice, as a metal-only ECO of release 2.0 (HOLLOW-MGB specification, Release 2.1). Release 2.0's base layers are kept: make rebuilds release 2.0 from its own RTL and scripts, checks every instance's name, master, place and orientation against the committed fingerprint, and then connects spare cells only, 12 in the slice and 5 at the top, routing the 30 and 12 nets that a count made before any edit names while every other net keeps its wires. Release run rel21-1, `make signoff` on a clean checkout of commit 79363ba, gave SIGNOFF PASS at `mgb_slice_eco` and `hollow_mgb_eco` with no cell added, removed, moved or resized, and every own check passed on the ECO layouts (`runs/release_2_1.rst`). Runs with the release bars, `signoff run --release` on the same build, gave SIGNOFF PASS at `mgb_slice_eco` (32 passed, record 22 of 22) and at `hollow_mgb_eco` (33 passed, record 23 of 23).

Release 2.0 (release run rel20-1, commit 070be43) is the layout of the base layers, with spare cells, release 1.1's function in its RTL, no slice global-route overflow and the top's IR drop at 1.18%. The top's global-route overflow of release 2.0 stays open, and sign-off's hold at both levels is below release 1.1's (see Open items).

## Targets and results

Figures come from release run rel21-1 (commit 79363ba, the ECO levels `mgb_slice_eco` and `hollow_mgb_eco`) unless the last column names another source, with release 2.0's rel20-1 figure in parentheses where it differs. Where rel21-1 gives no figure of its own, the row holds release 2.0's, since release 2.1 keeps its cells and places. `runs/signoff.csv` holds sign-off's figures, and `runs/` the run table and records. Timing is sign-off's, with extracted parasitics and 5% OCV, in both modes (`func`, `shift`); setup is at SS and hold at the worse of SS and FF.

| target | limit | slice | top | source |
|---|---|---|---|---|
| core clock 1.2 GHz, setup | slack >= 0; release 2.1 no worse than 2.0 | +19.8 ps (+19.2) | +38.9 ps | sign-off `slack` |
| hold | slack >= 0; release 2.1 no worse than 2.0 | +3.6 ps (FF) | +4.9 ps (SS) (+2.9) | sign-off `slack` |
| metal-only ECO | no cell added, removed, moved or resized; nets rerouted as counted before the edits | 0, 0, 0, 0; 30 of 30 | 0, 0, 0, 0; 12 of 12 | sign-off `frozen`, `goals`; the count (`runs/release_2_1_count.rst`) |
| base layers | release 2.0's, instance for instance | as committed (51,225 instances) | as committed (161,724 instances) | sign-off `rebuilt` against `eco/LEVEL.base_layers.txt` |
| uncertainty 25 ps setup, 8 ps hold, 300 ps on `reg_clk`; port budgets 375 ps (ingress), 333 ps (copies), 5 ns (register port) | as stated | met | met | SDC, sign-off `sdc`, `constrained`, `clocks` |
| flat timing across the hierarchy | slack >= 0 | | setup +17.9 ps (SS), hold +6.7 ps (FF), both modes (+16.3, +6.1) | own flat timing check |
| latency, ingress to first copy | <= 14 cycles | | 10 | bench `line_rate+latency` |
| ingress rate | 100% | | 100% | bench `line_rate+latency`, `workload` |
| copy rate | 100% | | 100% | bench `workload` |
| ingress rate with one port stuck and discarding | as with every port ready | | 82.1% against 82.1% | bench `discard` |
| starting utilization | 56% | 56.6% with the spares | | floorplan check |
| spares | reach 15 um slice, 30 um top (bay, band, register interface), a group every 50 um of each pin strip; area 2% slice, 3% top | 33 groups, 13.9 um; 1.84% placed, 1.64% final (rel20-1); release 2.1 uses 12 cells of groups 9, 13 and 30 | 57 groups, bay 28.1 um, band 26.5 um, register interface 21.8 um, strips 49.95 um; 2.90% placed, 2.11% final (rel20-1); release 2.1 uses 5 cells of groups 18 and 19 | floorplan check, placed and final layouts; spares used and left on the ECO layouts |
| channels between slices | <= 8 um | | 6.912 um | floorplan check |
| SLVT share | <= 35% of cells | 0.7% | 10.4% of its own cells, 2.2% of the block | own check (SLVT) |
| clock skew | 80 ps in a slice, 100 ps across | 13.2 ps (rel20-1) | 39.4 ps (SS), 25.5 ps (FF) (40.1, 24.0) | sign-off `clocks` (slice), own check (flat skew) |
| scan chains | <= 300 flops | 24 chains of 262-263, chain 11 now 263 with the spare flop | 18 chains of 84-243 | chain lists, own check (scan shift) |
| routing layers | M1-M6 slice, M1-M7 top, M8-M9 power only | met | met | sign-off `routing`, floorplan check |
| static IR drop, power virus (`workload_single`, `DISCARD` at 0) | 3% per rail at 1.25 x virus power: 0.8% slice, 1.6% top at virus power | 0.510% (VSS), 38.69 mW | 1.182% (VDD), 372.99 mW (372.98 mW) | sign-off `power`, `ir`; `doc/ir_report.rst` |
| levels added, worst rail | 2.4% at virus power (3% at 1.25 x) | | 1.69% (2.11% at 1.25 x) | sum of the two |
| cells, synthesized (plan: 20,000 slice, 14,000 top, estimates) | twice the plan: 40,000 slice, 28,000 top | 15,909 (16,162) | 11,900 (11,890) | sign-off `size`, on the changed RTL's synthesis |
| outline | 11,690 um2 slice, 141,150 um2 top | 11,571 um2 | 141,088 um2 | sign-off `goals` |
| DRC and LVS | no violation | pass | pass | sign-off `drc`, `lvs` |
| global route before detailed routing | no overflow | release 2.0: 0 edges; the ECO's 30 nets: 1 edge | release 2.0: 16 edges; the ECO's 12 nets: 2 edges in the first pass | flow; the top's release 2.0 edges in `signoff/pending` |

## Open items

* **Top global-route overflow (release 2.0's base layers).** Rel20-1's top reaches detailed routing with 16 gcell edges one track over the adjusted capacity (21 after the first pass), all with free tracks, ten of them beside the key RAMs' pin edges and five in the band's lower rows, and detailed routing ends with no violation. Three release 2.0 attempts at the cause (the band sized from its free tracks, its outer rows cut, the compare column widened within the outline goal) cleared the band but not the keys' corners (`runs/top_global_route.rst`). It stays in `signoff/pending` as the project's own row. Release 2.1 keeps these base layers, so the edges stay. The ECO's own global route of its 12 nets reported 2 edges one track over in its first pass and 1 of its 30 slice nets' edges, with the held wiring counted as blockage; detailed routing ended with no violation at both levels.
* **Hold against release 1.1.** Sign-off's hold in release 2.1 is +3.6 ps at the slice against release 1.1's +3.9 ps, and +4.9 ps (SS) at the top against +9.9 ps (release 2.0: +3.6 and +2.9 ps); setup is better at both levels. On the slice's `bcast_header` inputs setup and hold share a window of about 23 ps, set by where the landing registers are clocked against the mean arrival, and the setup margin splits it. A wider top hold margin raised global-route overflow and lowered hold (`runs/release_2_0_timing.rst`).
* **Listed weaknesses.** Two-member groups rotating over the ports reach 82.2% of the ingress rate against the 8/9 bound, by the flow-control rule as specified (`runs/ingress_flow_control.rst`). Slice mutants 17 and 99, and top mutant 25, survive, with their reasons (`runs/mutants.rst`). SRAM timing and power rest on typical-only views and the specification's power estimates, so those figures are estimates. The release 2.1 bench's twelve runs took 43 to 45 s together in sign-off (note "over 40 s makes gatesim and mutants slow"), against about 32 s on a lightly loaded machine. Release 2.1's count checks the new logic against the changed RTL's synthesis by simulation on 8,192 states, not by proof; sign-off's `equiv` is the proof. No mutant was drawn in the new logic, so the nine bench faults of the two bits stand for it. `reg_rdata` is undefined on a write acknowledge, since the top's read data register keeps its release 1.0 load condition. The spare area at the top is 2.90% of its placed standard cells against the 3% cap, and the pin-strip spacing 49.95 um against 50 um, so both have little margin.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and register map (`interface.rst`), integration notes, IR report, design review table |
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `top/`, `slice/`, `macro_models/` (the SRAM models used in simulation and sign-off) |
| `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their make rules; release 2.1's metal-only ECO stage (`eco_metal.tcl`), its make rules (`eco.mk`, `eco_level.mk`) and each level's plan (`LEVEL/eco_plan.py`) |
| `scripts/`, `tests/` | the project's own checks and their test inputs, and the fault that sign-off plants (`tests/faults/`) |
| `eco/` | release 2.1's patch of the RTL and bench, its design descriptions and the committed base-layer fingerprints of release 2.0 |
| `signoff/` | sign-off configurations (release 2.0's levels and release 2.1's ECO levels, with their shared parts), the locked limits and the pending list |
| `runs/` | run table, sign-off figures and records of the runs that decided something |
| `tools/` | the tool layer: which tool runs each step, its versions and settings |

## Building

The project needs the installed `signoff` command, which is its sign-off, the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and the step each runs. Every result rebuilds from a clean checkout. The test command is `.ci/run`.

| command | what it does |
|---|---|
| `.ci/run` | the CI test: `make test` (release 2.1's design and bench checks with coverage and mutants on the patched tree, the extra power workloads on the RTL, synthesis, the slice through placement with its spares and floorplan check, equivalence, early constraint checks) |
| `make layout` | both levels through placement, spares included |
| `make route` | clock trees, routing, fill and GDS of both levels |
| `make signoff` | release 2.1: release 2.0 from its RTL, the base-layer check against `eco/LEVEL.base_layers.txt`, the count and both metal-only ECOs in `build/eco/tree`, then `signoff run --record` on `mgb_slice_eco` and `hollow_mgb_eco`, and the own checks and failing cases on the ECO layouts |
| `make signoff-2.0` | release 2.0's levels signed off as released, with the own checks on its final layouts |
| `make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release` | the release run: the same without `--record`, so that sign-off compares its figures with `runs/signoff.csv`, and with the release bars |
| `make checks` | the project's own checks (floorplan with spares and synchronizers, SLVT, scan shift, four-state reset, skew, flat timing) |
| `make activity` | the power-virus activity (SAIF) of each level from its final netlist, with the measured header toggle and copy rates |
| `make views` | release 2.1's hand-off views of both ECO levels in `build/views/release_2_1` (GDS, LEF, netlist, SPEF per corner, slice Liberty per corner, SDC per mode, activity, IR report); needs `make signoff` first |
| `make picture-LEVEL` | a level's release 2.0 layout picture, `doc/images/LEVEL.png` |
| `make picture-eco` | both ECO levels' pictures with the spare groups used marked, `doc/images/LEVEL_eco.png` |
| `make eco` | release 2.0, the base-layer check and both ECO levels, without sign-off |

The build folder is `build/`.

Earlier releases rebuild from their own commits, each in a clean clone with an empty build folder:

| release | commands | what it builds |
|---|---|---|
| 1.0 | `git checkout 2b509b9 && make signoff` | release 1.0's layouts (slice-10, top-13) and their sign-off, as in `runs/release_1_0.rst` |
| 1.1 | `git checkout dd0c1b1 && make signoff` | release 1.0's layouts, the release 1.1 patch in `build/eco/tree`, both ECO levels and their sign-off, as in `runs/release_1_1.rst` |
| 2.0 | `git checkout 070be43 && make signoff`, or `make signoff-2.0` in this tree | release 2.0's layouts and their sign-off, as in `runs/release_2_0.rst`; release 2.1's base layers are these layouts |

The release 1.1 command was tried in a clean clone of dd0c1b1 for release 2.0: the patch applied to all six files, and synthesis and the slice's layout stages ran up to global routing, where the run was stopped (`runs/release_2_0.rst`).
