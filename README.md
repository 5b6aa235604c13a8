# HOLLOW-MGB

HOLLOW-MGB is the multicast group bridge of an eight-port InfiniBand-to-Ethernet gateway. It takes one parsed header per cycle, maps an IP group to its IPoIB multicast GID, finds the group in a 4-way key table of 1,024 groups and broadcasts the header to eight egress slices. Each slice walks the group's member chain for its port and emits one rewritten copy per cycle. The block is built in ASAP7 at 1.2 GHz as a top level (`hollow_mgb`, three SRAMs) with one hardened slice (`mgb_slice`, three SRAMs) placed eight times.

![Routed top level](doc/images/hollow_mgb.png)

The design is **not signed off**. The slice has passed a whole sign-off run (SIGNOFF PASS). The top's whole run, on flow run top-10, failed only `levels`, judged before the slice's own run had ended. The top's grid was then made denser (top-11) to meet IR with the slices' power counted, and its whole run must be repeated on that layout. Both items stand in `signoff/pending`. The RTL is frozen at commit 57e03f8 (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from the runs named in the last column; `runs/` has the run table and records. "Sign-off" is the whole `signoff run` of each level on its routed layout at commit 16b9885 (flow runs slice-8 and top-10); "flow" is the layout flow's own report. The slice gives SIGNOFF PASS. The top passed 28 checks and failed only `levels`, which it judged before the slice's run had ended; a `levels` run afterwards passes.

| target | limit | slice | top | source |
|---|---|---|---|---|
| core clock, setup at SS (func and shift) | 0.833 ns, slack >= 0 | +23.3 ps | +55.5 ps | sign-off, both levels |
| hold at SS and FF | slack >= 0 | +4.6 ps (FF) | +11.1 ps (FF) on top-10, +1.4 ps on top-11 | sign-off, both levels (top-11: `slack` run) |
| flat timing across the hierarchy | slack >= 0 | | setup +19.7 ps, hold +4.1 ps | `make check-flat-timing` on the routed levels |
| latency, ingress to first copy | <= 14 cycles | | 10 | bench `latency` |
| ingress rate | 100% | | 100% | bench `line_rate` |
| copy rate | 100% | | 100% | bench `workload` |
| starting utilization | 56% | 55.8% | | flow slice-4, floorplan check |
| channels between slices | <= 8 um | | 6.912 um | floorplan check |
| SLVT share | <= 35% of cells | 0.4% | 7.5% (own cells) | `make check-slvt` on the routed netlists |
| clock skew | 80 ps in a slice, 100 ps across | 20.8 ps | 29.6 ps (SS), 32.5 ps (FF) | `make check-skew`, flat on the routed levels |
| scan chains | <= 300 flops | 24 chains of 260-261 | 18 chains of 85-244 | `make check-scan-shift` |
| routing layers | M1-M6 slice, M1-M7 top | met | met | sign-off routing (slice), floorplan check |
| static IR drop at virus power | 0.8% slice, 1.6% top | 0.574% | 1.271% | sign-off `power,ir` runs on flow runs slice-8 and top-11, fed at the top's vias and at the bumps (`runs/ir_drop.rst`) |
| cells (synthesized) | 1.5 x 40,000 slice, 1.5 x 28,000 top | 15,801 | 11,859 | sign-off size, synthesis |
| DRC and LVS | no violation | pass | pass | sign-off |


## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and register map (`interface.rst`), integration notes, design review table |
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `top/`, `slice/`, `macro_models/` (the SRAM models used in simulation and sign-off) |
| `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their make rules |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | the tool layer: which tool runs each step, its versions and settings |

## Building

The project needs the installed `signoff` command, which is its sign-off, the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and the step each runs. Every result rebuilds from a clean checkout. The test command is `.ci/run`.

| command | what it does |
|---|---|
| `.ci/run` | the CI test: `make test` (design and bench checks with mutants, synthesis, the slice through placement with its floorplan check, equivalence, early constraint checks) |
| `make layout` | both levels through placement |
| `make route` | clock trees, routing, fill and GDS of both levels |
| `make checks` | the project's own checks (four-state reset, scan shift, SLVT, skew, flat timing, floorplan) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on the slice and the top and the own checks |
| `make eco-LEVEL` | the ECO stage on a routed database |

The build folder is `build/`. `runs/signoff.csv` is written by `signoff run --record`.
