# HOLLOW-MGB

HOLLOW-MGB is the multicast group bridge of an eight-port InfiniBand-to-Ethernet gateway. It takes one parsed header per cycle, maps an IP group to its IPoIB multicast GID, finds the group in a 4-way key table of 1,024 groups and broadcasts the header to eight egress slices. Each slice walks the group's member chain for its port and emits one rewritten copy per cycle. A slice can discard its port's copies while the port's link is down (`PORT.DISCARD`), and software sees whether it has (`PORT.DISCARDED`) and whether a drain marker still waits to enter the lookup (`DRAIN.WAITING`). The block is built in ASAP7 at 1.2 GHz as a top level (`hollow_mgb`, three SRAMs) with one hardened slice (`mgb_slice`, three SRAMs) placed eight times, 544 x 259 um.

<img src="doc/images/hollow_mgb.png" alt="Routed top level, release 3.0 (release run rel30-5)" width="480">

Release 3.0 takes power out of the standard cells at the power virus, with everything seen at the ports and registers as in release 2.1 (HOLLOW-MGB specification, Release 3.0). Release 2.1's RTL is folded into `rtl/` and its testbench is locked. In each slice the landing register and the head stage, and the walk and the template stage, keep their 512-bit headers in a pair of registers read by pointer, so at the virus two of the six header stages no longer load in every cycle. The layout flow repairs hold only where an end misses its margin, takes hold buffers out again where hold holds without them, balances hold buffers by threshold voltage against setup, repairs setup on failing paths alone, sizes the top's spine repeaters for the cycle and builds the slice's clock tree from buffers sized by load. At the top the clock gates lead the registers during placement, and the ingress inputs keep a hold margin of their own at global routing. Release run rel30-5, `make signoff` on a clean checkout of commit acd40ff, gave SIGNOFF PASS at `mgb_slice` (29 checks passed) and at `hollow_mgb` (30 passed), and every own check passed. The slice's standard cells draw 16.538 mW at the virus against release 2.1's 19.142 mW (13.6% less, goal 17.228 mW) and the top's own cells 33.529 mW against 38.134 mW (12.1% less, goal 34.320 mW). Sign-off's setup and hold at both levels, and the own flat timing, are no worse than release 2.1's. `signoff run --release` on the same build gave SIGNOFF PASS at both levels (slice 30 checks passed, record 23 of 23; top 31 passed, record 24 of 24). The slice's IR drop, 0.585%, is within its 0.8% share but over release 2.1's 0.510%. A slice with denser M5 straps read 0.448%, but its timing views put 8,007 hold buffers on the top's copy ports. A top flow that takes that slice within the goals and bars that were judged was found in trial after the release run had started and has had no whole sign-off, so release 3.0 does not take it (`runs/release_3_0.rst`, `runs/release_3_0_power.rst`).

## Targets and results

Figures come from release run rel30-5 (commit acd40ff) unless the last column names another source, with release 2.1's rel21-1 figure in parentheses where it differs. `runs/signoff.csv` holds sign-off's figures, and `runs/` the run table and records. Timing is sign-off's, with extracted parasitics and 5% OCV, in both modes (`func`, `shift`); setup is at SS and hold at the worse of SS and FF.

| target | limit | slice | top | source |
|---|---|---|---|---|
| standard-cell power at the power virus (`power_mw - macro_power_mw`) | at most 90% of release 2.1's: 17.228 mW slice, 34.320 mW top | 16.538 mW (19.142) | 33.529 mW (38.134) | sign-off `power`, `goals` |
| power at the power virus, level total | | 36.171 mW (38.690) | 348.272 mW with eight slices and the RAMs (372.992) | sign-off `power` |
| core clock 1.2 GHz, setup | slack >= 0; no worse than release 2.1 | +23.2 ps (+19.8) | +49.1 ps (+38.9) | sign-off `slack` |
| hold | slack >= 0; no worse than release 2.1 | +3.8 ps (FF) (+3.6) | +10.2 ps (FF) (+4.9 SS) | sign-off `slack` |
| uncertainty 25 ps setup, 8 ps hold, 300 ps on `reg_clk`; port budgets 375 ps (ingress), 333 ps (copies), 5 ns (register port) | as stated | met | met | SDC, sign-off `sdc`, `constrained`, `clocks` |
| flat timing across the hierarchy | slack >= 0; no worse than release 2.1 | | setup +37.8 ps (SS), hold +7.5 ps (FF), both modes (+17.9, +6.7) | own flat timing check |
| latency, ingress to first copy | <= 14 cycles | | 10 | locked bench `line_rate+latency` |
| ingress rate | 100% | | 100% | bench `line_rate+latency`, `workload` |
| copy rate | 100% | | 100% | bench `workload` |
| ingress rate with one port stuck and discarding | as with every port ready | | 82.1% against 82.1% | bench `discard` |
| starting utilization | 56% | 56.85% with the spares | | floorplan check |
| spares | reach 15 um slice, 30 um top (bay, band, register interface), a group every 50 um of each pin strip; area 2% slice, 3% top | 33 groups, 13.9 um; 1.83% placed, 1.66% final | 57 groups, bay 28.2 um, band 29.4 um, register interface 25.2 um, strips 49.19 um; 2.90% placed, 2.55% final | floorplan check, placed and final layouts |
| channels between slices | <= 8 um | | 6.912 um | floorplan check |
| SLVT share | <= 35% of cells | 1.1% | 14.4% of its own cells, 3.0% of the block | own check (SLVT) |
| clock skew | 80 ps in a slice, 100 ps across | 15.3 ps (SS), 13.8 ps (FF), own check | 34.7 ps (SS), 32.3 ps (FF) (39.4, 25.5) | sign-off `clocks` (slice), own check (flat skew) |
| scan chains | <= 300 flops | 24 chains of 262-263 | 18 chains of 84-243 | chain lists, own check (scan shift) |
| routing layers | M1-M6 slice, M1-M7 top, M8-M9 power only | met | met | sign-off `routing`, floorplan check |
| static IR drop, power virus (`workload_single`, `DISCARD` at 0) | 3% per rail at 1.25 x virus power: 0.8% slice, 1.6% top at virus power; no worse than release 2.1 | 0.585% (VDD), 0.075 points over release 2.1's (0.510%) | 1.137% (VSS; VDD 1.130%) (1.182%) | sign-off `power`, `ir`; `doc/ir_report.rst` |
| levels added, worst rail | 2.4% at virus power (3% at 1.25 x) | | 1.72% on VDD (2.14% at 1.25 x) (1.69%) | sum of the two |
| cells, synthesized (plan: 20,000 slice, 14,000 top, estimates) | twice the plan: 40,000 slice, 28,000 top | 15,370 (15,909) | 11,900 (11,900) | sign-off `size` |
| outline | 11,690 um2 slice, 141,150 um2 top | 11,384 um2 (11,571), 105.408 x 108.000 um | 141,088 um2 | sign-off `goals` |
| DRC and LVS | no violation | pass | pass | sign-off `drc`, `lvs` |
| global route before detailed routing | no overflow | 0 edges | 20 edges after repair (20 in the first pass) | flow; the top's edges in `signoff/pending` |

## Open items

* **Slice IR drop over release 2.1's.** The slice's worst drop is 0.585% on VDD at the virus, within its 0.8% share but 0.075 points over release 2.1's 0.510%, although its power fell. The worst spot is a BUFx8 in the tree of the head pair's read select, which toggles in every cycle of the virus, in the landing rows beside the south edge, with the pair's clock buffers next to it (`doc/ir_report.rst`). Three attempts were made. With the slice's M5 straps at 2.7 um in place of 5.4 um, the slice read 0.448% (trial slice-r3-8), but its timing views moved its copy outputs 5 ps earlier at FF, and the top then put 8,007 hold buffers on the copy ports and failed its flat hold (trial top-r3-9d, `runs/release_3_0_power.rst`). Two more trials changed the top's flow for that slice: a floor on the slices' lead at FF in the trunk still left 4,283 hold buffers on the copy ports (top-r3-9e, 35.282 mW), and with the copy ports also out of the hold repair at global routing, whose estimate had them under the margin while routing gives them 24 ps and more, the top drew 33.185 mW with setup +52.3 ps, hold +11.7 ps and flat timing +42.7/+7.6 ps (top-r3-9f). That combination was found after release run rel30-5 had started and has had no whole sign-off, so release 3.0 keeps 5.4 um and its slice IR drop stays over release 2.1's; the three changes are written in the run record for the next release run.
* **Top global-route overflow.** The release 3.0 top reaches detailed routing with 20 gcell edges one track over the adjusted capacity after repair (6 in rel30-4, 16 in release 2.0), all with free tracks, 11 beside the key RAMs' pin edges and 9 in the spine band, and detailed routing ends with no violation. Release 2.0's three attempts at the cause cleared the band but not the key RAMs' corners (`runs/top_global_route.rst`). It stays in `signoff/pending` as the project's own row.
* **Thin hold margin in the slice.** Sign-off's slice hold is +3.8 ps at FF against release 2.1's +3.6 ps. The landing registers of the head pair share their hold buffers across the pair's two flops, and 27 of them needed LVT flops after routing to clear the bar (`runs/release_3_0_power.rst`).
* **Listed weaknesses.** Two-member groups rotating over the ports reach 82.2% of the ingress rate against the 8/9 bound, by the flow-control rule as specified (`runs/ingress_flow_control.rst`). Slice mutants 18 and 99, and top mutants 0 and 26, survive in sign-off's draws, with their reasons; top mutant 0 is caught by the slice test `tests/head_access_tb.sv` beside the locked bench (`runs/mutants.rst`). SRAM timing and power rest on typical-only views and the specification's power estimates, so those figures are estimates. `reg_rdata` is undefined on a write acknowledge, since the top's read data register keeps its release 1.0 load condition. The select of each header pair's read mux toggles in every cycle of the virus, and its buffer trees take about 1.2 mW of the slice's saving. The top's copy ports meet hold at global routing close to the margin, so a few picoseconds' change in the slice's views moves thousands of them under it (trial top-r3-9d). The slice bench's runs took 41.3 s on the RTL in rel30-5's sign-off, beside other runs, against the 40 s aim. The top's spare area at placement (2.90%) and the spine band's spare reach (29.4 um) are close to their bars of 3% and 30 um, and the 801 hold buffers on the ingress inputs toggle in the virus.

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
| `.ci/run` | the CI test: `make test` (the lock check, design and bench checks with coverage and mutants at both levels, the extra power workloads on the RTL, synthesis, the slice through placement with its spares and floorplan check, equivalence, early constraint checks, the chain head access test and its failing case) |
| `make layout` | both levels through placement, spares included |
| `make route` | clock trees, routing, fill and GDS of both levels |
| `make signoff` | both levels laid out and signed off with `signoff run --record`, slice first, then the own checks on the final layouts |
| `make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release` | the release run: the same without `--record`, so that sign-off compares its figures with `runs/signoff.csv`, and with the release bars |
| `make checks` | the project's own checks (floorplan with spares and synchronizers, SLVT, scan shift, four-state reset, skew, flat timing, the slice's chain head access test) |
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
