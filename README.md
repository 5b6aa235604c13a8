# HOLLOW-MGB

HOLLOW-MGB is the multicast group bridge of an eight-port InfiniBand-to-Ethernet gateway. It takes one parsed header per cycle, maps an IP group to its IPoIB multicast GID, finds the group in a 4-way key table of 1,024 groups and broadcasts the header to eight egress slices. Each slice walks the group's member chain for its port and emits one rewritten copy per cycle. The block is built in ASAP7 at 1.2 GHz as a top level (`hollow_mgb`, three SRAMs) with one hardened slice (`mgb_slice`, three SRAMs) placed eight times, 539 x 259 um.

<img src="doc/images/hollow_mgb.png" alt="Routed top level (top-13)" width="480">

The design is signed off. Release run rel-2, `make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release` with the release bars, gave SIGNOFF PASS at `mgb_slice` and `hollow_mgb` and every own check passed, on the layouts that rel-1 built with `make signoff`, which records the figures, from a clean checkout of commit f4901d2 (SIGNOFF PASS at both levels there too; its own floorplan check then failed once on a fault of the check itself, fixed in c3e777f). A second clean checkout, rel-3 at commit 322e198, gave SIGNOFF PASS at both levels with the same figures, and every own check passed. `runs/release_1_0.rst` is the release record. One item stays open: the top reaches detailed routing with 22 global-route edges one track over the adjusted capacity, which detailed routing then clears (see Open items). The RTL is frozen at commit 57e03f8 (`runs/rtl_freeze.rst`). The power-virus IR report is `doc/ir_report.rst`.

## Targets and results

Figures come from release run rel-1 (commit f4901d2, layouts slice-10 and top-13) unless the last column names another source; `runs/signoff.csv` holds sign-off's figures, and `runs/` the run table and records. Timing is sign-off's, with extracted parasitics and 5% OCV, in both modes (`func`, `shift`); setup is at SS and hold at the worse of SS and FF.

| target | limit | slice | top | source |
|---|---|---|---|---|
| core clock 1.2 GHz, setup | slack >= 0 | +17.3 ps | +49.9 ps | sign-off `slack` |
| hold | slack >= 0 | +3.7 ps (FF) | +10.3 ps (FF) | sign-off `slack` |
| uncertainty 25 ps setup, 8 ps hold, 300 ps on `reg_clk`; port budgets 375 ps (ingress), 333 ps (copies), 5 ns (register port) | as stated | met | met | SDC, sign-off `sdc`, `constrained`, `clocks` |
| flat timing across the hierarchy | slack >= 0 | | setup +19.4 ps (SS), hold +8.6 ps (FF), both modes | `make checks` (flat timing) |
| latency, ingress to first copy | <= 14 cycles | | 10 | bench `latency` |
| ingress rate | 100% | | 100% | bench `line_rate`, `workload` |
| copy rate | 100% | | 100% | bench `workload` |
| starting utilization | 56% | 55.8% | | floorplan check, flow slice-4 on |
| channels between slices | <= 8 um | | 6.912 um | floorplan check |
| SLVT share | <= 35% of cells | 1.0% | 10.2% of its own cells, 2.3% of the block | `make checks` (SLVT) on the routed netlists |
| clock skew | 80 ps in a slice, 100 ps across | 20.2 ps | 26.5 ps (SS), 24.1 ps (FF) | sign-off `clocks` (slice), `make checks` (flat skew) |
| scan chains | <= 300 flops | 24 chains of 260-261 | 18 chains of 84-243 | chain lists, `make checks` (scan shift) |
| routing layers | M1-M6 slice, M1-M7 top, M8-M9 power only | met | met | sign-off `routing`, floorplan check |
| static IR drop, power virus (`workload_single`) | 3% per rail at 1.25 x virus power: 0.8% slice, 1.6% top at virus power | 0.577% (VDD), 37.75 mW | 1.532% (VDD), 364.0 mW | sign-off `power`, `ir`; `doc/ir_report.rst` |
| levels added, worst rail | 2.4% at virus power (3% at 1.25 x) | | 2.109% (2.636% at 1.25 x) | sum of the two |
| cells, synthesized (plan: 20,000 slice, 14,000 top, estimates) | twice the plan: 40,000 slice, 28,000 top | 15,801 | 11,918 | sign-off `size` |
| outline | 11,690 um2 slice, 141,150 um2 top | 11,571 um2 | 139,744 um2 | sign-off `goals` |
| DRC and LVS | no violation | pass | pass | sign-off `drc`, `lvs` |
| global route before detailed routing | no overflow | 2 edges | 22 edges | flow; listed in `signoff/pending` |

## Open items

* **Top global-route overflow.** Top-13 reaches detailed routing with 22 gcell edges one track over the adjusted capacity (31 after the first pass), all with free tracks, and detailed routing ends with no violation. Six layouts moved the overflow between the spine band and the key RAMs' corners without removing it, and the denser M6 that the power virus needed raised it from 10 to 22 edges (`runs/top_global_route.rst`). It stays in `signoff/pending` as the project's own row.
* **Listed weaknesses.** Two-member groups rotating over the ports reach 82.2% of the ingress rate against the 8/9 bound, by the flow-control rule as specified (`runs/ingress_flow_control.rst`). Slice mutants 16 and 99, and top mutant 25 of rel-2's draw, survive, with their reasons (`runs/mutants.rst`). The top's drop has 0.07 points of margin under its share. SRAM timing and power rest on typical-only views and the specification's power estimates, so those figures are estimates.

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
| `.ci/run` | the CI test: `make test` (design and bench checks with mutants, the extra power workloads on the RTL, synthesis, the slice through placement with its floorplan check, equivalence, early constraint checks) |
| `make layout` | both levels through placement |
| `make route` | clock trees, routing, fill and GDS of both levels |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run --record` on the slice and the top and the own checks |
| `make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release` | the release run: the same without `--record`, so that sign-off compares its figures with `runs/signoff.csv`, and with the release bars |
| `make checks` | the project's own checks (four-state reset, scan shift, SLVT, skew, flat timing, floorplan and synchronizers) |
| `make activity` | the power-virus activity (SAIF) of each level from its final netlist, with the measured header toggle and copy rates |
| `make views` | the hand-off views of both levels from the signed-off layouts (GDS, LEF, netlist, SPEF per corner, slice Liberty per corner, SDC per mode, activity, IR report); needs `make signoff` and `make activity` first |
| `make eco-LEVEL` | the ECO stage on a routed database |

The build folder is `build/`.
