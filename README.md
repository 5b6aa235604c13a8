# HOLLOW-MGB

HOLLOW-MGB is the multicast group bridge of an eight-port InfiniBand-to-Ethernet gateway. It takes one parsed header per cycle, maps an IP group to its IPoIB multicast GID, finds the group in a 4-way key table of 1,024 groups and broadcasts the header to eight egress slices. Each slice walks the group's member chain for its port and emits one rewritten copy per cycle. The block is built in ASAP7 at 1.2 GHz as a top level (`hollow_mgb`, three SRAMs) with one hardened slice (`mgb_slice`, three SRAMs) placed eight times, 539 x 259 um.

<img src="doc/images/hollow_mgb.png" alt="Routed top level (top-13)" width="480">

Release 1.1 adds port discard: a slice can drop its port's copies while the port's link is down (`PORT.DISCARD`, counted in `DISCARDS`), so that a stuck port no longer stalls the lookup for the other seven, and a `DRAIN` write is acknowledged once its number is stored, so that the register port stays free while the lookup is stalled. It was made as a functional ECO of release 1.0's routed slice and top, with the release 1.0 RTL, bench and layout scripts left as they are: the RTL and bench changes are the patch `eco/release_1_1.patch`, which make applies to a copy of the tree, and the ECO stages copy the changed registers' cones into the released databases (HOLLOW-MGB specification, Release 1.1).

Release 1.1 is signed off. Release run rel11-1, `make signoff` on a clean checkout of commit 460fe06, built release 1.0, applied both ECOs and gave SIGNOFF PASS at `mgb_slice_eco` and `hollow_mgb_eco`, with the frozen check and the ECO targets met, and every own check passed on the ECO layouts (`runs/release_1_1.rst`, and `runs/release_1_1_eco.rst` for the ECO itself). Release 1.0 stays as recorded in `runs/release_1_0.rst` (SIGNOFF PASS at `mgb_slice` and `hollow_mgb` in rel-1 to rel-3), and `make signoff-1.0` still runs its configurations on the release 1.0 databases. The top's global-route overflow of release 1.0 stays open (see Open items). The power-virus IR report is `doc/ir_report.rst`.

## Targets and results

Figures come from release run rel11-1 (commit 460fe06, ECO layouts slice-10e and top-13e of slice-10 and top-13) unless the last column names another source, with release 1.0's rel-1 figure in parentheses where release 1.1 moved it. `runs/signoff.csv` holds sign-off's figures, and `runs/` the run table and records. Timing is sign-off's, with extracted parasitics and 5% OCV, in both modes (`func`, `shift`); setup is at SS and hold at the worse of SS and FF.

| target | limit | slice | top | source |
|---|---|---|---|---|
| core clock 1.2 GHz, setup | slack >= 0 | +17.0 ps (+17.3) | +23.6 ps (+49.9) | sign-off `slack` |
| hold | slack >= 0 | +3.9 ps (FF) (+3.7) | +9.9 ps (FF) (+10.3) | sign-off `slack` |
| uncertainty 25 ps setup, 8 ps hold, 300 ps on `reg_clk`; port budgets 375 ps (ingress), 333 ps (copies), 5 ns (register port) | as stated | met | met | SDC, sign-off `sdc`, `constrained`, `clocks` |
| flat timing across the hierarchy | slack >= 0 | | setup +8.9 ps (SS), hold +8.3 ps (FF), both modes (+19.4, +8.6) | `make signoff` (own flat timing check, ECO layouts) |
| latency, ingress to first copy | <= 14 cycles | | 10 | bench `line_rate+latency` |
| ingress rate | 100% | | 100% | bench `line_rate+latency`, `workload` |
| copy rate | 100% | | 100% | bench `workload` |
| ingress rate with one port stuck and discarding | as with every port ready | | 82.1% against 82.1% | bench `discard` (`FIGURE discard_ingress_rate_pct`) |
| starting utilization | 56% | 55.8% | | floorplan check, flow slice-4 on |
| channels between slices | <= 8 um | | 6.912 um | floorplan check |
| SLVT share | <= 35% of cells | 1.1% | 10.2% of its own cells, 2.4% of the block | own check (SLVT) on the ECO netlists |
| clock skew | 80 ps in a slice, 100 ps across | 26.2 ps (20.2) | 33.2 ps (SS), 24.8 ps (FF) (26.5, 24.1) | sign-off `clocks` (slice), own check (flat skew) |
| scan chains | <= 300 flops | 24 chains of 260-274 | 18 chains of 84-243 | chain lists, own check (scan shift) on the ECO netlists |
| routing layers | M1-M6 slice, M1-M7 top, M8-M9 power only | met | met | sign-off `routing`, floorplan check |
| static IR drop, power virus (`workload_single`, `DISCARD` at 0) | 3% per rail at 1.25 x virus power: 0.8% slice, 1.6% top at virus power | 0.578% (VDD), 37.94 mW (0.577%, 37.75 mW) | 1.532% (VDD), 365.5 mW (1.532%, 364.0 mW) | sign-off `power`, `ir`; `doc/ir_report.rst` |
| levels added, worst rail | 2.4% at virus power (3% at 1.25 x) | | 2.110% (2.637% at 1.25 x) | sum of the two |
| ECO cells added, removed, moved or resized | targets from the count of the changed cones | 786 of 883, 298 of 298, 0, 0 | 85 of 93, 16 of 16, 0, 0 | sign-off `frozen`, `goals`; `runs/release_1_1_eco.rst` |
| ECO nets rerouted | target from the count | 2,319 of 2,950 | 171 of 194 | sign-off `frozen`, `goals` |
| release 1.0 ports, pins, outline, placed cells, grid-only layers | unchanged | unchanged | unchanged | sign-off `frozen` |
| cells, synthesized (plan: 20,000 slice, 14,000 top, estimates) | twice the plan: 40,000 slice, 28,000 top | 16,162 (15,801) | 11,890 (11,918) | sign-off `size` |
| outline | 11,690 um2 slice, 141,150 um2 top | 11,571 um2 | 139,744 um2 | sign-off `goals` |
| DRC and LVS | no violation | pass | pass | sign-off `drc`, `lvs` |
| global route before detailed routing | no overflow | 2 edges | 22 edges | release 1.0 flow; listed in `signoff/pending` |

## Open items

* **Top global-route overflow.** Top-13 reaches detailed routing with 22 gcell edges one track over the adjusted capacity (31 after the first pass), all with free tracks, and detailed routing ends with no violation. Six layouts moved the overflow between the spine band and the key RAMs' corners without removing it, and the denser M6 that the power virus needed raised it from 10 to 22 edges (`runs/top_global_route.rst`). It stays in `signoff/pending` as the project's own row.
* **First ECO targets.** The ECO's first targets came from the synthesized cones alone (865 cells and 2,717 nets at the slice, 60 cells and 145 nets at the top). The top's first ECO build added 101 cells and rerouted 188 nets, since its changed registers stand up to 460 um apart and their cones need repeaters that the count left out. The count now covers the repeaters of the changed registers' released cones and the nets that gain a pin, and the ECO's setup repair keeps 5 ps in hand instead of the flow's 10. The targets in the ECO configurations come from that count. The first targets stay missed at the top (`runs/release_1_1_eco.rst`).
* **Listed weaknesses.** Two-member groups rotating over the ports reach 82.2% of the ingress rate against the 8/9 bound, by the flow-control rule as specified (`runs/ingress_flow_control.rst`). Slice mutants 16 (17 in the release 1.1 draw) and 99, and top mutant 25, survive, with their reasons (`runs/mutants.rst`). The top's drop has 0.07 points of margin under its share in both releases. SRAM timing and power rest on typical-only views and the specification's power estimates, so those figures are estimates. The release 1.1 bench's twelve runs took 26 to 28 s together on a quiet machine and up to 41 s under load, against sign-off's 40 s aim. `reg_rdata` is undefined on a write acknowledge from release 1.1 on, since the top's read data register keeps its release 1.0 load condition. The bench cannot see the core edge at which a register write acts, so a `DISCARD` that acted one edge late would pass it.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and register map (`interface.rst`), integration notes, IR report, design review table |
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `top/`, `slice/`, `macro_models/` (the SRAM models used in simulation and sign-off) |
| `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their make rules |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, sign-off figures and records of the runs that decided something |
| `tools/` | the tool layer: which tool runs each step, its versions and settings |

## Building

The project needs the installed `signoff` command, which is its sign-off, the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and the step each runs. Every result rebuilds from a clean checkout. The test command is `.ci/run`.

| command | what it does |
|---|---|
| `.ci/run` | the CI test: `make test` (design and bench checks with mutants of both releases, the extra power workloads on the RTL, synthesis, the slice through placement with its floorplan check, equivalence, early constraint checks) |
| `make layout` | both levels through placement |
| `make route` | clock trees, routing, fill and GDS of both levels |
| `make signoff` | release 1.0's layouts from a clean checkout, both ECOs of release 1.1 in the patched tree, then `signoff run --record` on the ECO slice and the ECO top and the own checks on the ECO layouts |
| `make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release` | the release run: the same without `--record`, so that sign-off compares its figures with `runs/signoff.csv`, and with the release bars |
| `make signoff-1.0` | release 1.0's sign-off configurations and own checks on the release 1.0 layouts |
| `make eco` | the patched tree (`build/eco/tree`) and both ECO levels, from release 1.0's routed databases |
| `make checks` | the project's own checks (four-state reset, scan shift, SLVT, skew, flat timing, floorplan and synchronizers) |
| `make activity` | the power-virus activity (SAIF) of each level from its final netlist, with the measured header toggle and copy rates |
| `make views` | the hand-off views of both levels from the signed-off layouts (GDS, LEF, netlist, SPEF per corner, slice Liberty per corner, SDC per mode, activity, IR report); needs `make signoff-1.0` and `make activity` first. It also builds the ECO levels' views into `build/views/release_1_1` (`make views-eco`, after `make signoff`) |
| `make picture-eco` | the ECO slice's layout picture, `doc/images/mgb_slice_eco.png` |
| `make eco-LEVEL` | the ECO stage on a routed database |

The build folder is `build/`.
