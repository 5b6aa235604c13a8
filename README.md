# HOLLOW-MGB

HOLLOW-MGB is the multicast group bridge of an eight-port InfiniBand-to-Ethernet gateway. It takes one parsed header per cycle, maps an IP group to its IPoIB multicast GID, finds the group in a 4-way key table of 1,024 groups and broadcasts the header to eight egress slices. Each slice walks the group's member chain for its port and emits one rewritten copy per cycle. A slice can discard its port's copies while the port's link is down (`PORT.DISCARD`), and software sees whether it has (`PORT.DISCARDED`) and whether a drain marker still waits to enter the lookup (`DRAIN.WAITING`). The block is built in ASAP7 at 1.2 GHz as a top level (`hollow_mgb`, three SRAMs) with one hardened slice (`mgb_slice`, three SRAMs) placed eight times, 544 x 259 um.

<img src="doc/images/hollow_mgb.png" alt="Routed top level, release 3.0 (release run rel30-6)" width="480">

Release 3.0 takes power out of the standard cells at the power virus, with everything seen at the ports and registers as in release 2.1 (HOLLOW-MGB specification, Release 3.0). Release 2.1's RTL is folded into `rtl/` and its testbench is locked. In each slice the landing register and the head stage, and the walk and the template stage, keep their 512-bit headers in a pair of registers read by pointer, so at the virus two of the six header stages no longer load in every cycle. The layout flow repairs hold only where an end misses its margin, takes hold buffers out again where hold holds without them, balances hold buffers by threshold voltage against setup, repairs setup on failing paths alone, sizes the top's spine repeaters for the cycle and builds the slice's clock tree from buffers sized by load. At the top the clock gates lead the registers during placement, and the ingress inputs keep a hold margin of their own at global routing. In shift mode `scan_en` is timed like the other scan inputs, with 5 ns outside the block against each clock, so its network is timed to every scan-enable and test-enable pin, and the slice's timing views carry its arcs for the top. Global routing buffers the enable's ends that keep less than the scan inputs' hold margin. Release run rel30-6, `make signoff` on a clean checkout of commit 63bd3ee, gave SIGNOFF PASS at `mgb_slice` (29 checks passed) and at `hollow_mgb` (30 passed), and every own check passed. The slice's standard cells draw 16.534 mW at the virus against release 2.1's 19.142 mW (13.6% less, goal 17.228 mW) and the top's own cells 33.398 mW against 38.134 mW (12.4% less, goal 34.320 mW). Sign-off's setup and hold at both levels are no worse than release 2.1's. `signoff run --release` on the same build gave SIGNOFF PASS at both levels (slice 30 checks passed, record 23 of 23; top 31 passed, record 24 of 24). Two figures are worse than release 2.1's: the top's IR drop (1.223% against 1.182%, within its 1.6% share), which came with the new top layout that followed the slice's new views, and the own flat timing's hold (+5.0 ps against +6.7 ps), on a scan path inside the slice that the new register swap rule lets fall under the floor. The top's global-route overflow rose to 32 edges. The slice's IR drop, 0.586%, is within its 0.8% share but over release 2.1's 0.510% (`runs/scan_enable.rst`, `runs/release_3_0.rst`, `runs/release_3_0_power.rst`).

## Targets and results

Figures come from release run rel30-6 (commit 63bd3ee) unless the last column names another source, with release 2.1's rel21-1 figure in parentheses where it differs. `runs/signoff.csv` holds sign-off's figures, and `runs/` the run table and records. Timing is sign-off's, with extracted parasitics and 5% OCV, in both modes (`func`, `shift`); setup is at SS and hold at the worse of SS and FF.

| target | limit | slice | top | source |
|---|---|---|---|---|
| standard-cell power at the power virus (`power_mw - macro_power_mw`) | at most 90% of release 2.1's: 17.228 mW slice, 34.320 mW top | 16.534 mW (19.142) | 33.398 mW (38.134) | sign-off `power`, `goals` |
| power at the power virus, level total | | 36.171 mW (38.690) | 348.111 mW with eight slices and the RAMs (372.992) | sign-off `power` |
| core clock 1.2 GHz, setup | slack >= 0; no worse than release 2.1 | +23.2 ps (+19.8) | +51.6 ps (+38.9) | sign-off `slack` |
| hold | slack >= 0; no worse than release 2.1 | +3.9 ps (FF) (+3.6) | +8.3 ps (FF) (+4.9 SS) | sign-off `slack` |
| uncertainty 25 ps setup, 8 ps hold, 300 ps on `reg_clk`; port budgets 375 ps (ingress), 333 ps (copies), 5 ns (register port), 5 ns (scan ports and `scan_en` in shift mode) | as stated | met | met | SDC, sign-off `sdc`, `constrained`, `clocks` |
| flat timing across the hierarchy | slack >= 0; no worse than release 2.1 | | setup +45.3 ps (SS), hold +5.0 ps (FF), both modes (+17.9, +6.7): hold missed | own flat timing check |
| latency, ingress to first copy | <= 14 cycles | | 10 | locked bench `line_rate+latency` |
| ingress rate | 100% | | 100% | bench `line_rate+latency`, `workload` |
| copy rate | 100% | | 100% | bench `workload` |
| ingress rate with one port stuck and discarding | as with every port ready | | 82.1% against 82.1% | bench `discard` |
| starting utilization | 56% | 56.85% with the spares | | floorplan check |
| spares | reach 15 um slice, 30 um top (bay, band, register interface), a group every 50 um of each pin strip; area 2% slice, 3% top | 33 groups, 13.9 um; 1.83% placed, 1.66% final | 57 groups, bay 28.6 um, band 29.5 um, register interface 26.8 um, strips 49.19 um; 2.90% placed, 2.53% final | floorplan check, placed and final layouts |
| channels between slices | <= 8 um | | 6.912 um | floorplan check |
| SLVT share | <= 35% of cells | 1.1% | 14.6% of its own cells, 3.1% of the block | own check (SLVT) |
| clock skew | 80 ps in a slice, 100 ps across | 15.3 ps (SS), 13.8 ps (FF), own check | 25.8 ps (SS), 27.3 ps (FF) (39.4, 25.5) | sign-off `clocks` (slice), own check (flat skew) |
| scan chains | <= 300 flops | 24 chains of 262-263 | 18 chains of 84-243 | chain lists, own check (scan shift) |
| routing layers | M1-M6 slice, M1-M7 top, M8-M9 power only | met | met | sign-off `routing`, floorplan check |
| static IR drop, power virus (`workload_single`, `DISCARD` at 0) | 3% per rail at 1.25 x virus power: 0.8% slice, 1.6% top at virus power; no worse than release 2.1 | 0.586% (VDD), 0.076 points over release 2.1's (0.510%) | 1.223% (VDD; VSS 1.021%), 0.041 points over release 2.1's (1.182%) | sign-off `power`, `ir`; `doc/ir_report.rst` |
| levels added, worst rail | 2.4% at virus power (3% at 1.25 x) | | 1.81% on VDD (2.26% at 1.25 x) (1.69%) | sum of the two |
| cells, synthesized (plan: 20,000 slice, 14,000 top, estimates) | twice the plan: 40,000 slice, 28,000 top | 15,370 (15,909) | 11,900 (11,900) | sign-off `size` |
| outline | 11,690 um2 slice, 141,150 um2 top | 11,384 um2 (11,571), 105.408 x 108.000 um | 141,088 um2 | sign-off `goals` |
| DRC and LVS | no violation | pass | pass | sign-off `drc`, `lvs` |
| global route before detailed routing | no overflow | 0 edges | 32 edges after repair (30 in the first pass) | flow; the top's edges in `signoff/pending` |

## Open items

* **Slice IR drop over release 2.1's.** The slice's worst drop is 0.586% on VDD at the virus, within its 0.8% share but 0.076 points over release 2.1's 0.510%, although its power fell. The worst spot is a BUFx8 in the tree of the head pair's read select, which toggles in every cycle of the virus, in the landing rows beside the south edge, with the pair's clock buffers next to it (`doc/ir_report.rst`). Three attempts were made. With the slice's M5 straps at 2.7 um in place of 5.4 um, the slice read 0.448% (trial slice-r3-8), but its timing views moved its copy outputs 5 ps earlier at FF, and the top then put 8,007 hold buffers on the copy ports and failed its flat hold (trial top-r3-9d, `runs/release_3_0_power.rst`). Two more trials changed the top's flow for that slice: a floor on the slices' lead at FF in the trunk still left 4,283 hold buffers on the copy ports (top-r3-9e, 35.282 mW), and with the copy ports also out of the hold repair at global routing, whose estimate had them under the margin while routing gives them 24 ps and more, the top drew 33.185 mW with setup +52.3 ps, hold +11.7 ps and flat timing +42.7/+7.6 ps (top-r3-9f). That combination was found after release run rel30-5 had started and has had no whole sign-off, so release 3.0 keeps 5.4 um and its slice IR drop stays over release 2.1's; the three changes are written in the run record and are not in the committed flow.
* **Top IR drop over release 2.1's.** The top's worst drop is 1.223% on VDD at the virus, within its 1.6% share and 1.81% with the slice's, but 0.041 points over release 2.1's 1.182% (rel30-5: 1.137%). The worst spot is a repeater beside the key table's compare column at x = 92 um, where rel30-5's third spot was (`doc/ir_report.rst`). It came with the top's new layout, which followed the slice's views once they carried `scan_en`'s arcs, and no attempt at it was made in this round (`runs/scan_enable.rst`).
* **Flat hold under release 2.1's.** The own flat timing reads +5.0 ps of hold at FF against release 2.1's +6.7 ps (rel30-5: +7.5 ps), on the scan path from a head pair register to its twin inside each slice. After routing, a landing register under the hold floor may now take an LVT flop even where the scan path that it starts falls under the floor, as long as that path stays above the end's own hold; this kept the slice's sign-off hold over release 2.1's (+3.862 ps against +3.588 ps without it) and costs the flat check that margin (`runs/scan_enable.rst`).
* **Top global-route overflow.** The top reaches detailed routing with 32 gcell edges one track over the adjusted capacity after repair (20 in rel30-5, 6 in rel30-4, 16 in release 2.0), all with free tracks, 16 beside the key RAMs' pin edges and 16 in the spine band, and detailed routing ends with no violation. Release 2.0's three attempts at the cause cleared the band but not the key RAMs' corners (`runs/top_global_route.rst`). It stays in `signoff/pending` as the project's own row.
* **Thin hold margin in the slice.** Sign-off's slice hold is +3.862 ps at FF against release 2.1's +3.6 ps. The landing registers of the head pair share their hold buffers across the pair's two flops, and the balance after routing made 39 threshold-voltage steps on their flops to clear the bar (`runs/release_3_0_power.rst`, `runs/scan_enable.rst`).
* **Listed weaknesses.** Two-member groups rotating over the ports reach 82.2% of the ingress rate against the 8/9 bound, by the flow-control rule as specified (`runs/ingress_flow_control.rst`). Slice mutants 18 and 99, and top mutant 26, survive in sign-off's draws, with their reasons. Top mutant 0, which survived in rel30-5, was set aside by sign-off's rule in rel30-6, and the slice test `tests/head_access_tb.sv` beside the locked bench catches it (`runs/mutants.rst`). SRAM timing and power rest on typical-only views and the specification's power estimates, so those figures are estimates. `reg_rdata` is undefined on a write acknowledge, since the top's read data register keeps its release 1.0 load condition. The select of each header pair's read mux toggles in every cycle of the virus, and its buffer trees take about 1.2 mW of the slice's saving. The top's copy ports meet hold at global routing close to the margin, so a few picoseconds' change in the slice's views moves thousands of them under it (trial top-r3-9d), and any change of the slice's views gives the top a new layout: the `scan_en` arcs alone moved its setup by 13 ps (trial top-se-1c, `runs/scan_enable.rst`). The benches' runs took 22.4 s (slice) and 22.7 s (top) on the RTL in rel30-6's sign-off, under the 40 s aim; rel30-5's slice runs took 41.3 s beside other runs. The top's spare area at placement (2.90%) and the spine band's spare reach (29.5 um) are close to their bars of 3% and 30 um, and the 697 hold buffers on the ingress inputs toggle in the virus.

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
| `.ci/run` | the CI test: `make test` (the lock check, design and bench checks with coverage and mutants at both levels, the extra power workloads on the RTL, synthesis, the slice through placement with its spares and floorplan check, equivalence, early constraint checks, the chain head access test and its failing case, the four-state reset check of the top RTL with every scan output judged low and its failing case) |
| `make layout` | both levels through placement, spares included |
| `make route` | clock trees, routing, fill and GDS of both levels |
| `make signoff` | both levels laid out and signed off with `signoff run --record`, slice first, then the own checks on the final layouts |
| `make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release` | the release run: the same without `--record`, so that sign-off compares its figures with `runs/signoff.csv`, and with the release bars |
| `make checks` | the project's own checks (floorplan with spares and synchronizers, SLVT, scan shift, four-state reset, skew, flat timing, the slice's chain head access test) |
| `make report-scan-enable` | the arrival of `scan_en` at every scan-enable and test-enable pin in shift mode, from the port, for the slice alone and the top flat; needs the routed layouts |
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
| 3.0, before `scan_en` was timed | `git checkout acd40ff && make signoff` | release run rel30-5's layouts and sign-off, as in `runs/release_3_0.rst` |

The release 1.1 command was tried in a clean clone of dd0c1b1 for release 2.0: the patch applied to all six files, and synthesis and the slice's layout stages ran up to global routing, where the run was stopped (`runs/release_2_0.rst`).
