# HOLLOW-MGB

HOLLOW-MGB is the multicast group bridge of an eight-port InfiniBand-to-Ethernet gateway. It takes one parsed header per cycle, maps an IP group to its IPoIB multicast GID, finds the group in a 4-way key table of 1,024 groups and broadcasts the header to eight egress slices. Each slice walks the group's member chain for its port and emits one rewritten copy per cycle. A slice can discard its port's copies while the port's link is down (`PORT.DISCARD`), and software sees whether it has (`PORT.DISCARDED`) and whether a drain marker still waits to enter the lookup (`DRAIN.WAITING`). The block is built in ASAP7 at 1.2 GHz as a top level (`hollow_mgb`, three SRAMs) with one hardened slice (`mgb_slice`, three SRAMs) placed eight times, 544 x 259 um.

<img src="doc/images/hollow_mgb.png" alt="Routed top level, release 3.0 (release run rel30-1)" width="480">

Release 3.0 takes power out of the standard cells at the power virus, with everything seen at the ports and registers as in release 2.1 (HOLLOW-MGB specification, Release 3.0). Release 2.1's RTL is folded into `rtl/` and its testbench is locked. The changes are all in the layout flow: hold repair only where an end misses its margin, hold buffers taken out again where hold holds without them, setup repair on failing paths alone, the top's spine repeaters sized for the cycle and the slice's clock tree built from buffers sized by load. Release run rel30-1, `make signoff` on a clean checkout of commit c3bed86, took the top's own cells from 38.134 to 33.928 mW at the virus (11.0% less, goal 34.320 mW) and the slice's from 19.142 to 18.664 mW (2.5% less), with setup and hold better than release 2.1's at both levels. The slice misses its 10% goal after three attempts, since its registers and their clock take 72% of its power and load in every cycle of the virus, so sign-off gives SIGNOFF OPEN at `mgb_slice` on that goal alone and at `hollow_mgb` on the slice's verdict (29 checks passed, open: levels). Every own check passed on the release 3.0 layouts. `signoff run --release` on the same build failed only on that goal at `mgb_slice` (29 passed, record 23 of 23) and on `levels` at `hollow_mgb` (30 passed, record 24 of 24) (`runs/release_3_0.rst`).

## Targets and results

Figures come from release run rel30-1 (commit c3bed86) unless the last column names another source, with release 2.1's rel21-1 figure in parentheses where it differs. `runs/signoff.csv` holds sign-off's figures, and `runs/` the run table and records. Timing is sign-off's, with extracted parasitics and 5% OCV, in both modes (`func`, `shift`); setup is at SS and hold at the worse of SS and FF.

| target | limit | slice | top | source |
|---|---|---|---|---|
| standard-cell power at the power virus (`power_mw - macro_power_mw`) | at most 90% of release 2.1's: 17.228 mW slice, 34.320 mW top | 18.664 mW, missed (19.142) | 33.928 mW (38.134) | sign-off `power`, `goals` |
| power at the power virus, level total | | 38.212 mW (38.690) | 365.038 mW with eight slices and the RAMs (372.992) | sign-off `power` |
| core clock 1.2 GHz, setup | slack >= 0; no worse than release 2.1 | +23.8 ps (+19.8) | +45.2 ps (+38.9) | sign-off `slack` |
| hold | slack >= 0; no worse than release 2.1 | +4.4 ps (FF) (+3.6) | +10.2 ps (FF) (+4.9 SS) | sign-off `slack` |
| uncertainty 25 ps setup, 8 ps hold, 300 ps on `reg_clk`; port budgets 375 ps (ingress), 333 ps (copies), 5 ns (register port) | as stated | met | met | SDC, sign-off `sdc`, `constrained`, `clocks` |
| flat timing across the hierarchy | slack >= 0; no worse than release 2.1 | | setup +28.8 ps (SS), hold +4.8 ps (FF), both modes; hold is under release 2.1's (+17.9, +6.7) | own flat timing check |
| latency, ingress to first copy | <= 14 cycles | | 10 | locked bench `line_rate+latency` |
| ingress rate | 100% | | 100% | bench `line_rate+latency`, `workload` |
| copy rate | 100% | | 100% | bench `workload` |
| ingress rate with one port stuck and discarding | as with every port ready | | 82.1% against 82.1% | bench `discard` |
| starting utilization | 56% | 56.55% with the spares | | floorplan check |
| spares | reach 15 um slice, 30 um top (bay, band, register interface), a group every 50 um of each pin strip; area 2% slice, 3% top | 33 groups, 13.9 um; 1.84% placed, 1.67% final | 57 groups, bay 27.9 um, band 26.8 um, register interface 22.8 um, strips 49.95 um; 2.92% placed, 2.46% final | floorplan check, placed and final layouts |
| channels between slices | <= 8 um | | 6.912 um | floorplan check |
| SLVT share | <= 35% of cells | 0.4% | 10.6% of its own cells, 2.0% of the block | own check (SLVT) |
| clock skew | 80 ps in a slice, 100 ps across | 14.1 ps (sign-off) | 34.9 ps (SS), 29.1 ps (FF) (39.4, 25.5) | sign-off `clocks` (slice), own check (flat skew) |
| scan chains | <= 300 flops | 24 chains of 262-263 | 18 chains of 84-243 | chain lists, own check (scan shift) |
| routing layers | M1-M6 slice, M1-M7 top, M8-M9 power only | met | met | sign-off `routing`, floorplan check |
| static IR drop, power virus (`workload_single`, `DISCARD` at 0) | 3% per rail at 1.25 x virus power: 0.8% slice, 1.6% top at virus power; no worse than release 2.1 | 0.537% (VSS), 0.027 points over release 2.1's (0.510%) | 1.103% (VDD) (1.182%) | sign-off `power`, `ir`; `doc/ir_report.rst` |
| levels added, worst rail | 2.4% at virus power (3% at 1.25 x) | | 1.62% (2.02% at 1.25 x) (1.69%) | sum of the two |
| cells, synthesized (plan: 20,000 slice, 14,000 top, estimates) | twice the plan: 40,000 slice, 28,000 top | 15,909 | 11,900 (11,900) | sign-off `size` |
| outline | 11,690 um2 slice, 141,150 um2 top | 11,571 um2 | 141,088 um2 | sign-off `goals` |
| DRC and LVS | no violation | pass | pass | sign-off `drc`, `lvs` |
| global route before detailed routing | no overflow | 0 edges | 18 edges after repair (20 in the first pass) | flow; the top's edges in `signoff/pending` |

## Open items

* **Slice power goal.** The slice's standard cells draw 18.664 mW at the virus against the goal of 17.228 mW, 2.5% under release 2.1's 19.142 mW. Three attempts on the clock tree (sized by load, then larger sink clusters), the hold buffers and power recovery by sizing reached no more (`runs/release_3_0_power.rst`). The slice's registers take 10.4 mW in their clock pins and data and load in every cycle of the virus, and the tree that feeds them 2.9 mW, most of it the clock pins' own load. Ten percent needs fewer or quieter registers in the header stages, such as a header stored once and carried by an index. The goal stays in `signoff/pending`, so `mgb_slice` signs off OPEN, and `hollow_mgb`'s `levels` check, which needs the slice's PASS, is pending with it.
* **Below release 2.1 in two figures.** The slice's IR drop is 0.537% on VSS against release 2.1's 0.510%, within its 0.8% share, at a BUFx12f of the new tree behind the head stage's clock gate beside the south edge (`doc/ir_report.rst`). The own flat check's hold is +4.8 ps at FF against release 2.1's +6.7 ps, while sign-off's hold at each level is better than release 2.1's. Neither was worked on after the release run. The top's clock tree has 268 buffers and draws 3.70 mW, against 208 and 3.31 mW in release 2.1, and its copy ports still carry 2,571 hold buffers (2.62 mW); neither cause was looked into.
* **Top global-route overflow.** The release 3.0 top reaches detailed routing with 18 gcell edges one track over the adjusted capacity (20 after the first pass), all with free tracks, and detailed routing ends with no violation. Release 2.0's three attempts at the cause cleared the band but not the key RAMs' corners (`runs/top_global_route.rst`). It stays in `signoff/pending` as the project's own row.
* **Listed weaknesses.** Two-member groups rotating over the ports reach 82.2% of the ingress rate against the 8/9 bound, by the flow-control rule as specified (`runs/ingress_flow_control.rst`). Slice mutants 17 and 99, and top mutant 25, survive, with their reasons (`runs/mutants.rst`). SRAM timing and power rest on typical-only views and the specification's power estimates, so those figures are estimates. The bench's twelve runs took 31.4 s (slice) and 37.6 s (top) on the RTL together in sign-off, against the 40 s aim. `reg_rdata` is undefined on a write acknowledge, since the top's read data register keeps its release 1.0 load condition. The slice's clock tree, built from smaller buffers, spreads its flops over 40 ps at SS against 16 ps in release 2.1, within the 80 ps limit. No register enable was added, so `workload` (long chains) gains only what the layout gains.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and register map (`interface.rst`), integration notes, IR report, design review table |
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `top/`, `slice/`, `macro_models/` (the SRAM models used in simulation and sign-off) |
| `tb/` | reference model and the self-checking top-level testbench, equal to the locked bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their make rules |
| `scripts/`, `tests/` | the project's own checks and their test inputs, the power breakdown and trial power scripts, and the faults that sign-off plants (`tests/faults/`) |
| `signoff/` | sign-off configurations with their shared parts, the locked limits and the pending list |
| `runs/` | run table, sign-off figures and records of the runs that decided something |
| `tools/` | the tool layer: which tool runs each step, its versions and settings |

## Building

The project needs the installed `signoff` command, which is its sign-off, the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and the step each runs. Every result rebuilds from a clean checkout. The test command is `.ci/run`.

| command | what it does |
|---|---|
| `.ci/run` | the CI test: `make test` (the lock check, design and bench checks with coverage and mutants at both levels, the extra power workloads on the RTL, synthesis, the slice through placement with its spares and floorplan check, equivalence, early constraint checks) |
| `make layout` | both levels through placement, spares included |
| `make route` | clock trees, routing, fill and GDS of both levels |
| `make signoff` | both levels laid out and signed off with `signoff run --record`, slice first, then the own checks on the final layouts |
| `make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release` | the release run: the same without `--record`, so that sign-off compares its figures with `runs/signoff.csv`, and with the release bars |
| `make checks` | the project's own checks (floorplan with spares and synchronizers, SLVT, scan shift, four-state reset, skew, flat timing) |
| `make activity` | the power-virus activity (SAIF) of each level from its final netlist, with the measured header toggle and copy rates |
| `make views` | the activity, then the hand-off views of both levels in `build/views` (GDS, LEF, netlist, SPEF per corner, slice Liberty per corner, SDC per mode, activity, IR report); needs `make signoff` first |
| `make picture-LEVEL` | a level's layout picture, `doc/images/LEVEL.png` |

The build folder is `build/`.

Earlier releases rebuild from their own commits, each in a clean clone with an empty build folder:

| release | commands | what it builds |
|---|---|---|
| 1.0 | `git checkout 2b509b9 && make signoff` | release 1.0's layouts (slice-10, top-13) and their sign-off, as in `runs/release_1_0.rst` |
| 1.1 | `git checkout dd0c1b1 && make signoff` | release 1.0's layouts, the release 1.1 patch in `build/eco/tree`, both ECO levels and their sign-off, as in `runs/release_1_1.rst` |
| 2.0 | `git checkout 070be43 && make signoff` | release 2.0's layouts and their sign-off, as in `runs/release_2_0.rst` |
| 2.1 | `git checkout 61d3e0c && make signoff` | release 2.0 rebuilt, the base-layer check, both metal-only ECOs and their sign-off, as in `runs/release_2_1.rst` |

The release 1.1 command was tried in a clean clone of dd0c1b1 for release 2.0: the patch applied to all six files, and synthesis and the slice's layout stages ran up to global routing, where the run was stopped (`runs/release_2_0.rst`).
