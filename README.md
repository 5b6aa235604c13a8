# HOLLOW-MGB

HOLLOW-MGB is the multicast group bridge of an eight-port InfiniBand-to-Ethernet gateway. It takes one parsed header per cycle, maps an IP group to its IPoIB multicast GID, finds the group in a 4-way key table of 1,024 groups and broadcasts the header to eight egress slices. Each slice walks the group's member chain for its port and emits one rewritten copy per cycle. A slice can discard its port's copies while the port's link is down (`PORT.DISCARD`). The block is built in ASAP7 at 1.2 GHz as a top level (`hollow_mgb`, three SRAMs) with one hardened slice (`mgb_slice`, three SRAMs) placed eight times, 544 x 259 um.

<img src="doc/images/hollow_mgb.png" alt="Routed top level, release 2.0 (release run rel20-1)" width="480">

Release 2.0 is the next layout of the base layers. It carries release 1.1's function in its RTL, gives both levels spare cells for metal-only fixes (HOLLOW-MGB specification, Release 2.0), clears the slice's global-route overflow and brings the top's static IR drop from 1.53% to 1.18% against its 1.6% share. Release run rel20-1, `make signoff` on a clean checkout of commit 070be43, gave SIGNOFF PASS at `mgb_slice` and `hollow_mgb`, and every own check passed on the final layouts (`runs/release_2_0.rst`). The bench now also checks the core edge at which a `PORT.DISCARD` write acts, on a stand-alone slice driven at its own ports, and sign-off plants a `DISCARD` that acts one edge late to see it fail (`runs/mutants.rst`). Runs with the release bars, `signoff run --release` on the same build, gave SIGNOFF PASS at both levels, with every figure within 2% of the record. The top's global-route overflow stays open, and sign-off's hold at both levels is below release 1.1's (see Open items).

## Targets and results

Figures come from release run rel20-1 (commit 070be43) unless the last column names another source, with release 1.1's rel11-1 figure in parentheses where it differs. `runs/signoff.csv` holds sign-off's figures, and `runs/` the run table and records. Timing is sign-off's, with extracted parasitics and 5% OCV, in both modes (`func`, `shift`); setup is at SS and hold at the worse of SS and FF.

| target | limit | slice | top | source |
|---|---|---|---|---|
| core clock 1.2 GHz, setup | slack >= 0; release 2.0 no worse than 1.1 | +19.2 ps (+17.0) | +38.9 ps (+23.6) | sign-off `slack` |
| hold | slack >= 0; release 2.0 no worse than 1.1 | +3.6 ps (FF) (+3.9) | +2.9 ps (SS) (+9.9) | sign-off `slack` |
| uncertainty 25 ps setup, 8 ps hold, 300 ps on `reg_clk`; port budgets 375 ps (ingress), 333 ps (copies), 5 ns (register port) | as stated | met | met | SDC, sign-off `sdc`, `constrained`, `clocks` |
| flat timing across the hierarchy | slack >= 0 | | setup +16.3 ps (SS), hold +6.1 ps (FF), both modes (+8.9, +8.3) | own flat timing check |
| latency, ingress to first copy | <= 14 cycles | | 10 | bench `line_rate+latency` |
| ingress rate | 100% | | 100% | bench `line_rate+latency`, `workload` |
| copy rate | 100% | | 100% | bench `workload` |
| ingress rate with one port stuck and discarding | as with every port ready | | 82.1% against 82.1% | bench `discard` |
| starting utilization | 56% | 56.6% with the spares (55.8%) | | floorplan check |
| spares | reach 15 um slice, 30 um top (bay, band, register interface), a group every 50 um of each pin strip; area 2% slice, 3% top | 33 groups, 13.9 um; 1.84% placed, 1.64% final | 57 groups, bay 28.1 um, band 26.5 um, register interface 21.8 um, strips 49.95 um; 2.90% placed, 2.11% final | floorplan check, placed and final layouts |
| channels between slices | <= 8 um | | 6.912 um | floorplan check |
| SLVT share | <= 35% of cells | 0.7% | 10.4% of its own cells, 2.2% of the block | own check (SLVT) |
| clock skew | 80 ps in a slice, 100 ps across | 13.2 ps | 40.1 ps (SS), 24.0 ps (FF) (33.2, 24.8) | sign-off `clocks` (slice), own check (flat skew) |
| scan chains | <= 300 flops | 24 chains of 262-263 | 18 chains of 84-243 | chain lists, own check (scan shift) |
| routing layers | M1-M6 slice, M1-M7 top, M8-M9 power only | met | met | sign-off `routing`, floorplan check |
| static IR drop, power virus (`workload_single`, `DISCARD` at 0) | 3% per rail at 1.25 x virus power: 0.8% slice, 1.6% top at virus power; release 2.0 top 1.45% | 0.510% (VSS), 38.69 mW (0.578%, 37.94 mW) | 1.182% (VDD), 372.98 mW (1.532%, 365.5 mW) | sign-off `power`, `ir`; `doc/ir_report.rst` |
| levels added, worst rail | 2.4% at virus power (3% at 1.25 x) | | 1.69% (2.11% at 1.25 x) (2.110%) | sum of the two |
| cells, synthesized (plan: 20,000 slice, 14,000 top, estimates) | twice the plan: 40,000 slice, 28,000 top | 16,162 | 11,890 | sign-off `size` |
| outline | 11,690 um2 slice, 141,150 um2 top | 11,571 um2 | 141,088 um2 (139,744) | sign-off `goals` |
| DRC and LVS | no violation | pass | pass | sign-off `drc`, `lvs` |
| global route before detailed routing | no overflow | 0 edges (2) | 16 edges (22) | flow; listed in `signoff/pending` |

## Open items

* **Top global-route overflow.** Rel20-1's top reaches detailed routing with 16 gcell edges one track over the adjusted capacity (21 after the first pass), all with free tracks, ten of them beside the key RAMs' pin edges and five in the band's lower rows, and detailed routing ends with no violation. Three release 2.0 attempts at the cause (the band sized from its free tracks, its outer rows cut, the compare column widened within the outline goal) cleared the band but not the keys' corners (`runs/top_global_route.rst`). It stays in `signoff/pending` as the project's own row.
* **Hold against release 1.1.** Sign-off's hold is +3.6 ps at the slice against release 1.1's +3.9 ps, and +2.9 ps (SS) at the top against +9.9 ps; setup is better at both levels. On the slice's `bcast_header` inputs setup and hold share a window of about 23 ps, set by where the landing registers are clocked against the mean arrival, and the setup margin splits it. A wider top hold margin raised global-route overflow and lowered hold (`runs/release_2_0_timing.rst`).
* **Listed weaknesses.** Two-member groups rotating over the ports reach 82.2% of the ingress rate against the 8/9 bound, by the flow-control rule as specified (`runs/ingress_flow_control.rst`). Slice mutants 17 and 99, and top mutant 25, survive, with their reasons (`runs/mutants.rst`). SRAM timing and power rest on typical-only views and the specification's power estimates, so those figures are estimates. The bench's twelve runs take 28 to 34 s together and reach sign-off's 40 s aim under load. `reg_rdata` is undefined on a write acknowledge, since the top's read data register keeps its release 1.0 load condition. The spare area at the top is 2.90% of its placed standard cells against the 3% cap, and the pin-strip spacing 49.95 um against 50 um, so both have little margin.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and register map (`interface.rst`), integration notes, IR report, design review table |
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `top/`, `slice/`, `macro_models/` (the SRAM models used in simulation and sign-off) |
| `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their make rules; the ECO stage scripts of release 1.1, the start of the metal-only ECO stages |
| `scripts/`, `tests/` | the project's own checks and their test inputs, and the fault that sign-off plants (`tests/faults/`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, sign-off figures and records of the runs that decided something |
| `tools/` | the tool layer: which tool runs each step, its versions and settings |

## Building

The project needs the installed `signoff` command, which is its sign-off, the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and the step each runs. Every result rebuilds from a clean checkout. The test command is `.ci/run`.

| command | what it does |
|---|---|
| `.ci/run` | the CI test: `make test` (design and bench checks with coverage and mutants, the extra power workloads on the RTL, synthesis, the slice through placement with its spares and floorplan check, equivalence, early constraint checks) |
| `make layout` | both levels through placement, spares included |
| `make route` | clock trees, routing, fill and GDS of both levels |
| `make signoff` | both levels from the RTL, then `signoff run --record` on the slice and the top and the own checks on the final layouts |
| `make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release` | the release run: the same without `--record`, so that sign-off compares its figures with `runs/signoff.csv`, and with the release bars |
| `make checks` | the project's own checks (floorplan with spares and synchronizers, SLVT, scan shift, four-state reset, skew, flat timing) |
| `make activity` | the power-virus activity (SAIF) of each level from its final netlist, with the measured header toggle and copy rates |
| `make views` | the hand-off views of both levels from the signed-off layouts (GDS, LEF, netlist, SPEF per corner, slice Liberty per corner, SDC per mode, activity, IR report); needs `make signoff` and `make activity` first |
| `make picture-LEVEL` | a level's layout picture, `doc/images/LEVEL.png` |
| `make eco-LEVEL` | a round of hand edits and timing repair on a routed database |

The build folder is `build/`.

Earlier releases rebuild from their own commits, each in a clean clone with an empty build folder:

| release | commands | what it builds |
|---|---|---|
| 1.0 | `git checkout 2b509b9 && make signoff` | release 1.0's layouts (slice-10, top-13) and their sign-off, as in `runs/release_1_0.rst` |
| 1.1 | `git checkout dd0c1b1 && make signoff` | release 1.0's layouts, the release 1.1 patch in `build/eco/tree`, both ECO levels and their sign-off, as in `runs/release_1_1.rst` |

The release 1.1 command was tried in a clean clone of dd0c1b1 for release 2.0: the patch applied to all six files, and synthesis and the slice's layout stages ran up to global routing, where the run was stopped (`runs/release_2_0.rst`).
