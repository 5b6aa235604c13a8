include = ["signoff/hollow_mgb.limits.toml", "signoff/hollow_mgb_eco.removed.toml"]
design = "eco/hollow_mgb.json"

[files]
synth = "build/eco/tree/build/hollow_mgb/synth.v"
def = "build/eco/tree/build/hollow_mgb/final.def"
gds = "build/eco/tree/build/hollow_mgb/final.gds"

# RELEASE 1.0
# The ECO starts from release 1.0's routed layout. Its outline, ports, pins
# and placed cells stay, and so do the layers that carry only the power grid.
# The released cells that only fed the changed registers' old cones are
# removed, and are listed by the count that runs ahead of the edits.
[frozen]
start = "build/hollow_mgb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "released cells whose only loads were the old cones of the changed registers"

# The list of removed cells is the one that the ECO's count gives.
[[rebuilt]]
committed = "signoff/hollow_mgb_eco.removed.toml"
built = "build/eco/tree/build/hollow_mgb/eco_removed.toml"

# ECO TARGETS
# From the count of the changed registers' cones in release 1.0's netlists,
# made before the edits (scripts/eco_cones.py, run record Release 1.1 ECO):
# 48 cells and 67 nets in the new cones, no new register, 26 repeaters in the
# changed registers' released cones, 16 released cells left dead and 62
# released nets that gain or lose a pin. The ECO adds the new cones, the new registers and as many
# repeaters as the released cones hold, and reroutes the touched nets, the new
# cones' nets and one net a repeater. A quarter more allows for repair and for
# the neighbours that the router moves. Start cells keep their place and size.
[[goal]]
figure = "cells_added"
max = 93

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 194

# PORT BUDGETS
# Functional ports keep their functional budgets in shift mode.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "copy*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# chain 192 runs on the register clock
[[timing.port]]
name = "scan_*[192]"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/tree/rtl/macro_models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/tree/rtl/macro_models/fakeram_256x64.sv"]

# the slice's own RAMs
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/tree/rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/tree/rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "mgb_slice"
lef = "build/eco/tree/build/mgb_slice/mgb_slice.lef"
gds = "build/eco/tree/build/mgb_slice/final.gds"
report = "build/signoff/mgb_slice_eco/report.json"
lib = { slow = "build/eco/tree/build/mgb_slice/mgb_slice_slow.lib", typical = "build/eco/tree/build/mgb_slice/mgb_slice_typical.lib", fast = "build/eco/tree/build/mgb_slice/mgb_slice_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hollow_mgb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hollow_mgb.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each taken by a two-flop synchronizer of its own clock for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request$*"]
reason = "the registered register port request, the only control that enters the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_engine.done$*"]
reason = "the core's done level, back to the register clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.request_write*", "u_reg_front.request_addr*", "u_reg_front.request_wdata*"]
reason = "command flops held while the request is high, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_engine.done_rdata*"]
reason = "read data held by the core while done is high, and taken only on the synchronized done"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "in_meta[8]", "in_meta[9]", "in_meta[10]", "in_meta[11]", "in_meta[12]", "in_meta[13]",
  "in_meta[14]", "in_meta[15]", "in_meta[16]", "in_meta[17]", "in_meta[18]", "in_meta[19]",
  "in_meta[20]", "in_meta[21]", "in_meta[22]", "in_meta[23]", "in_meta[24]", "in_meta[25]",
  "in_meta[26]", "in_meta[27]", "in_meta[28]", "in_meta[29]", "in_meta[30]", "in_meta[31]",
  "in_meta[32]", "in_meta[33]", "in_meta[34]", "in_meta[35]", "in_meta[36]", "in_meta[37]",
  "in_meta[38]", "in_meta[39]", "in_meta[40]", "in_meta[41]", "in_meta[42]", "in_meta[43]",
]
reason = "reserved metadata bits, which the interface specification says are ignored"

# POWER
# The power virus: of the two runs that hit the key table in every cycle with
# one copy per cycle on every port, workload_single draws the more power at
# both levels (specification, Power virus). Sign-off's bench list holds at
# most 12 runs, so it is named by its plusargs; make workloads checks it on
# the RTL. Its traffic window, as the bench prints it.
[power]
workload = "+test=workload_single +seed=1"
from_ns = "single_traffic_start_ns"
to_ns = "single_traffic_end_ns"

# Each bump feeds the M9 straps of its net that run under its pad. A 16 um pad
# is taken, since the package plan gives no pad size.
# 55 bumps, 16 um pads on the M9 straps, generated by scripts/bumps.py
sources.VDD = [
  ["M9", 20.313, 18], ["M9", 20.313, 21.5], ["M9", 20.313, 25], ["M9", 20.313, 28.5], ["M9", 20.313, 32],
  ["M9", 26.563, 18], ["M9", 26.563, 21.5], ["M9", 26.563, 25], ["M9", 26.563, 28.5], ["M9", 26.563, 32],
  ["M9", 32.813, 18], ["M9", 32.813, 21.5], ["M9", 32.813, 25], ["M9", 32.813, 28.5], ["M9", 32.813, 32],
  ["M9", 120.313, 18], ["M9", 120.313, 21.5], ["M9", 120.313, 25], ["M9", 120.313, 28.5], ["M9", 120.313, 32],
  ["M9", 126.563, 18], ["M9", 126.563, 21.5], ["M9", 126.563, 25], ["M9", 126.563, 28.5], ["M9", 126.563, 32],
  ["M9", 132.813, 18], ["M9", 132.813, 21.5], ["M9", 132.813, 25], ["M9", 132.813, 28.5], ["M9", 132.813, 32],
  ["M9", 220.313, 18], ["M9", 220.313, 21.5], ["M9", 220.313, 25], ["M9", 220.313, 28.5], ["M9", 220.313, 32],
  ["M9", 226.563, 18], ["M9", 226.563, 21.5], ["M9", 226.563, 25], ["M9", 226.563, 28.5], ["M9", 226.563, 32],
  ["M9", 232.813, 18], ["M9", 232.813, 21.5], ["M9", 232.813, 25], ["M9", 232.813, 28.5], ["M9", 232.813, 32],
  ["M9", 320.313, 18], ["M9", 320.313, 21.5], ["M9", 320.313, 25], ["M9", 320.313, 28.5], ["M9", 320.313, 32],
  ["M9", 326.563, 18], ["M9", 326.563, 21.5], ["M9", 326.563, 25], ["M9", 326.563, 28.5], ["M9", 326.563, 32],
  ["M9", 332.813, 18], ["M9", 332.813, 21.5], ["M9", 332.813, 25], ["M9", 332.813, 28.5], ["M9", 332.813, 32],
  ["M9", 420.313, 18], ["M9", 420.313, 21.5], ["M9", 420.313, 25], ["M9", 420.313, 28.5], ["M9", 420.313, 32],
  ["M9", 426.563, 18], ["M9", 426.563, 21.5], ["M9", 426.563, 25], ["M9", 426.563, 28.5], ["M9", 426.563, 32],
  ["M9", 432.813, 18], ["M9", 432.813, 21.5], ["M9", 432.813, 25], ["M9", 432.813, 28.5], ["M9", 432.813, 32],
  ["M9", 520.313, 18], ["M9", 520.313, 21.5], ["M9", 520.313, 25], ["M9", 520.313, 28.5], ["M9", 520.313, 32],
  ["M9", 526.563, 18], ["M9", 526.563, 21.5], ["M9", 526.563, 25], ["M9", 526.563, 28.5], ["M9", 526.563, 32],
  ["M9", 532.813, 18], ["M9", 532.813, 21.5], ["M9", 532.813, 25], ["M9", 532.813, 28.5], ["M9", 532.813, 32],
  ["M9", 70.313, 68], ["M9", 70.313, 71.5], ["M9", 70.313, 75], ["M9", 70.313, 78.5], ["M9", 70.313, 82],
  ["M9", 76.563, 68], ["M9", 76.563, 71.5], ["M9", 76.563, 75], ["M9", 76.563, 78.5], ["M9", 76.563, 82],
  ["M9", 82.813, 68], ["M9", 82.813, 71.5], ["M9", 82.813, 75], ["M9", 82.813, 78.5], ["M9", 82.813, 82],
  ["M9", 170.313, 68], ["M9", 170.313, 71.5], ["M9", 170.313, 75], ["M9", 170.313, 78.5], ["M9", 170.313, 82],
  ["M9", 176.563, 68], ["M9", 176.563, 71.5], ["M9", 176.563, 75], ["M9", 176.563, 78.5], ["M9", 176.563, 82],
  ["M9", 182.813, 68], ["M9", 182.813, 71.5], ["M9", 182.813, 75], ["M9", 182.813, 78.5], ["M9", 182.813, 82],
  ["M9", 270.313, 68], ["M9", 270.313, 71.5], ["M9", 270.313, 75], ["M9", 270.313, 78.5], ["M9", 270.313, 82],
  ["M9", 276.563, 68], ["M9", 276.563, 71.5], ["M9", 276.563, 75], ["M9", 276.563, 78.5], ["M9", 276.563, 82],
  ["M9", 282.813, 68], ["M9", 282.813, 71.5], ["M9", 282.813, 75], ["M9", 282.813, 78.5], ["M9", 282.813, 82],
  ["M9", 370.313, 68], ["M9", 370.313, 71.5], ["M9", 370.313, 75], ["M9", 370.313, 78.5], ["M9", 370.313, 82],
  ["M9", 376.563, 68], ["M9", 376.563, 71.5], ["M9", 376.563, 75], ["M9", 376.563, 78.5], ["M9", 376.563, 82],
  ["M9", 382.813, 68], ["M9", 382.813, 71.5], ["M9", 382.813, 75], ["M9", 382.813, 78.5], ["M9", 382.813, 82],
  ["M9", 470.313, 68], ["M9", 470.313, 71.5], ["M9", 470.313, 75], ["M9", 470.313, 78.5], ["M9", 470.313, 82],
  ["M9", 476.563, 68], ["M9", 476.563, 71.5], ["M9", 476.563, 75], ["M9", 476.563, 78.5], ["M9", 476.563, 82],
  ["M9", 482.813, 68], ["M9", 482.813, 71.5], ["M9", 482.813, 75], ["M9", 482.813, 78.5], ["M9", 482.813, 82],
  ["M9", 20.313, 118], ["M9", 20.313, 121.5], ["M9", 20.313, 125], ["M9", 20.313, 128.5], ["M9", 20.313, 132],
  ["M9", 26.563, 118], ["M9", 26.563, 121.5], ["M9", 26.563, 125], ["M9", 26.563, 128.5], ["M9", 26.563, 132],
  ["M9", 32.813, 118], ["M9", 32.813, 121.5], ["M9", 32.813, 125], ["M9", 32.813, 128.5], ["M9", 32.813, 132],
  ["M9", 120.313, 118], ["M9", 120.313, 121.5], ["M9", 120.313, 125], ["M9", 120.313, 128.5], ["M9", 120.313, 132],
  ["M9", 126.563, 118], ["M9", 126.563, 121.5], ["M9", 126.563, 125], ["M9", 126.563, 128.5], ["M9", 126.563, 132],
  ["M9", 132.813, 118], ["M9", 132.813, 121.5], ["M9", 132.813, 125], ["M9", 132.813, 128.5], ["M9", 132.813, 132],
  ["M9", 220.313, 118], ["M9", 220.313, 121.5], ["M9", 220.313, 125], ["M9", 220.313, 128.5], ["M9", 220.313, 132],
  ["M9", 226.563, 118], ["M9", 226.563, 121.5], ["M9", 226.563, 125], ["M9", 226.563, 128.5], ["M9", 226.563, 132],
  ["M9", 232.813, 118], ["M9", 232.813, 121.5], ["M9", 232.813, 125], ["M9", 232.813, 128.5], ["M9", 232.813, 132],
  ["M9", 320.313, 118], ["M9", 320.313, 121.5], ["M9", 320.313, 125], ["M9", 320.313, 128.5], ["M9", 320.313, 132],
  ["M9", 326.563, 118], ["M9", 326.563, 121.5], ["M9", 326.563, 125], ["M9", 326.563, 128.5], ["M9", 326.563, 132],
  ["M9", 332.813, 118], ["M9", 332.813, 121.5], ["M9", 332.813, 125], ["M9", 332.813, 128.5], ["M9", 332.813, 132],
  ["M9", 420.313, 118], ["M9", 420.313, 121.5], ["M9", 420.313, 125], ["M9", 420.313, 128.5], ["M9", 420.313, 132],
  ["M9", 426.563, 118], ["M9", 426.563, 121.5], ["M9", 426.563, 125], ["M9", 426.563, 128.5], ["M9", 426.563, 132],
  ["M9", 432.813, 118], ["M9", 432.813, 121.5], ["M9", 432.813, 125], ["M9", 432.813, 128.5], ["M9", 432.813, 132],
  ["M9", 520.313, 118], ["M9", 520.313, 121.5], ["M9", 520.313, 125], ["M9", 520.313, 128.5], ["M9", 520.313, 132],
  ["M9", 526.563, 118], ["M9", 526.563, 121.5], ["M9", 526.563, 125], ["M9", 526.563, 128.5], ["M9", 526.563, 132],
  ["M9", 532.813, 118], ["M9", 532.813, 121.5], ["M9", 532.813, 125], ["M9", 532.813, 128.5], ["M9", 532.813, 132],
  ["M9", 70.313, 168], ["M9", 70.313, 171.5], ["M9", 70.313, 175], ["M9", 70.313, 178.5], ["M9", 70.313, 182],
  ["M9", 76.563, 168], ["M9", 76.563, 171.5], ["M9", 76.563, 175], ["M9", 76.563, 178.5], ["M9", 76.563, 182],
  ["M9", 82.813, 168], ["M9", 82.813, 171.5], ["M9", 82.813, 175], ["M9", 82.813, 178.5], ["M9", 82.813, 182],
  ["M9", 170.313, 168], ["M9", 170.313, 171.5], ["M9", 170.313, 175], ["M9", 170.313, 178.5], ["M9", 170.313, 182],
  ["M9", 176.563, 168], ["M9", 176.563, 171.5], ["M9", 176.563, 175], ["M9", 176.563, 178.5], ["M9", 176.563, 182],
  ["M9", 182.813, 168], ["M9", 182.813, 171.5], ["M9", 182.813, 175], ["M9", 182.813, 178.5], ["M9", 182.813, 182],
  ["M9", 270.313, 168], ["M9", 270.313, 171.5], ["M9", 270.313, 175], ["M9", 270.313, 178.5], ["M9", 270.313, 182],
  ["M9", 276.563, 168], ["M9", 276.563, 171.5], ["M9", 276.563, 175], ["M9", 276.563, 178.5], ["M9", 276.563, 182],
  ["M9", 282.813, 168], ["M9", 282.813, 171.5], ["M9", 282.813, 175], ["M9", 282.813, 178.5], ["M9", 282.813, 182],
  ["M9", 370.313, 168], ["M9", 370.313, 171.5], ["M9", 370.313, 175], ["M9", 370.313, 178.5], ["M9", 370.313, 182],
  ["M9", 376.563, 168], ["M9", 376.563, 171.5], ["M9", 376.563, 175], ["M9", 376.563, 178.5], ["M9", 376.563, 182],
  ["M9", 382.813, 168], ["M9", 382.813, 171.5], ["M9", 382.813, 175], ["M9", 382.813, 178.5], ["M9", 382.813, 182],
  ["M9", 470.313, 168], ["M9", 470.313, 171.5], ["M9", 470.313, 175], ["M9", 470.313, 178.5], ["M9", 470.313, 182],
  ["M9", 476.563, 168], ["M9", 476.563, 171.5], ["M9", 476.563, 175], ["M9", 476.563, 178.5], ["M9", 476.563, 182],
  ["M9", 482.813, 168], ["M9", 482.813, 171.5], ["M9", 482.813, 175], ["M9", 482.813, 178.5], ["M9", 482.813, 182],
  ["M9", 20.313, 218], ["M9", 20.313, 221.5], ["M9", 20.313, 225], ["M9", 20.313, 228.5], ["M9", 20.313, 232],
  ["M9", 26.563, 218], ["M9", 26.563, 221.5], ["M9", 26.563, 225], ["M9", 26.563, 228.5], ["M9", 26.563, 232],
  ["M9", 32.813, 218], ["M9", 32.813, 221.5], ["M9", 32.813, 225], ["M9", 32.813, 228.5], ["M9", 32.813, 232],
  ["M9", 120.313, 218], ["M9", 120.313, 221.5], ["M9", 120.313, 225], ["M9", 120.313, 228.5], ["M9", 120.313, 232],
  ["M9", 126.563, 218], ["M9", 126.563, 221.5], ["M9", 126.563, 225], ["M9", 126.563, 228.5], ["M9", 126.563, 232],
  ["M9", 132.813, 218], ["M9", 132.813, 221.5], ["M9", 132.813, 225], ["M9", 132.813, 228.5], ["M9", 132.813, 232],
  ["M9", 220.313, 218], ["M9", 220.313, 221.5], ["M9", 220.313, 225], ["M9", 220.313, 228.5], ["M9", 220.313, 232],
  ["M9", 226.563, 218], ["M9", 226.563, 221.5], ["M9", 226.563, 225], ["M9", 226.563, 228.5], ["M9", 226.563, 232],
  ["M9", 232.813, 218], ["M9", 232.813, 221.5], ["M9", 232.813, 225], ["M9", 232.813, 228.5], ["M9", 232.813, 232],
  ["M9", 320.313, 218], ["M9", 320.313, 221.5], ["M9", 320.313, 225], ["M9", 320.313, 228.5], ["M9", 320.313, 232],
  ["M9", 326.563, 218], ["M9", 326.563, 221.5], ["M9", 326.563, 225], ["M9", 326.563, 228.5], ["M9", 326.563, 232],
  ["M9", 332.813, 218], ["M9", 332.813, 221.5], ["M9", 332.813, 225], ["M9", 332.813, 228.5], ["M9", 332.813, 232],
  ["M9", 420.313, 218], ["M9", 420.313, 221.5], ["M9", 420.313, 225], ["M9", 420.313, 228.5], ["M9", 420.313, 232],
  ["M9", 426.563, 218], ["M9", 426.563, 221.5], ["M9", 426.563, 225], ["M9", 426.563, 228.5], ["M9", 426.563, 232],
  ["M9", 432.813, 218], ["M9", 432.813, 221.5], ["M9", 432.813, 225], ["M9", 432.813, 228.5], ["M9", 432.813, 232],
  ["M9", 520.313, 218], ["M9", 520.313, 221.5], ["M9", 520.313, 225], ["M9", 520.313, 228.5], ["M9", 520.313, 232],
  ["M9", 526.563, 218], ["M9", 526.563, 221.5], ["M9", 526.563, 225], ["M9", 526.563, 228.5], ["M9", 526.563, 232],
  ["M9", 532.813, 218], ["M9", 532.813, 221.5], ["M9", 532.813, 225], ["M9", 532.813, 228.5], ["M9", 532.813, 232],
]
sources.VSS = [
  ["M9", 67.188, 18], ["M9", 67.188, 21.5], ["M9", 67.188, 25], ["M9", 67.188, 28.5], ["M9", 67.188, 32],
  ["M9", 73.438, 18], ["M9", 73.438, 21.5], ["M9", 73.438, 25], ["M9", 73.438, 28.5], ["M9", 73.438, 32],
  ["M9", 79.688, 18], ["M9", 79.688, 21.5], ["M9", 79.688, 25], ["M9", 79.688, 28.5], ["M9", 79.688, 32],
  ["M9", 167.188, 18], ["M9", 167.188, 21.5], ["M9", 167.188, 25], ["M9", 167.188, 28.5], ["M9", 167.188, 32],
  ["M9", 173.438, 18], ["M9", 173.438, 21.5], ["M9", 173.438, 25], ["M9", 173.438, 28.5], ["M9", 173.438, 32],
  ["M9", 179.688, 18], ["M9", 179.688, 21.5], ["M9", 179.688, 25], ["M9", 179.688, 28.5], ["M9", 179.688, 32],
  ["M9", 267.188, 18], ["M9", 267.188, 21.5], ["M9", 267.188, 25], ["M9", 267.188, 28.5], ["M9", 267.188, 32],
  ["M9", 273.438, 18], ["M9", 273.438, 21.5], ["M9", 273.438, 25], ["M9", 273.438, 28.5], ["M9", 273.438, 32],
  ["M9", 279.688, 18], ["M9", 279.688, 21.5], ["M9", 279.688, 25], ["M9", 279.688, 28.5], ["M9", 279.688, 32],
  ["M9", 367.188, 18], ["M9", 367.188, 21.5], ["M9", 367.188, 25], ["M9", 367.188, 28.5], ["M9", 367.188, 32],
  ["M9", 373.438, 18], ["M9", 373.438, 21.5], ["M9", 373.438, 25], ["M9", 373.438, 28.5], ["M9", 373.438, 32],
  ["M9", 379.688, 18], ["M9", 379.688, 21.5], ["M9", 379.688, 25], ["M9", 379.688, 28.5], ["M9", 379.688, 32],
  ["M9", 467.188, 18], ["M9", 467.188, 21.5], ["M9", 467.188, 25], ["M9", 467.188, 28.5], ["M9", 467.188, 32],
  ["M9", 473.438, 18], ["M9", 473.438, 21.5], ["M9", 473.438, 25], ["M9", 473.438, 28.5], ["M9", 473.438, 32],
  ["M9", 479.688, 18], ["M9", 479.688, 21.5], ["M9", 479.688, 25], ["M9", 479.688, 28.5], ["M9", 479.688, 32],
  ["M9", 17.188, 68], ["M9", 17.188, 71.5], ["M9", 17.188, 75], ["M9", 17.188, 78.5], ["M9", 17.188, 82],
  ["M9", 23.438, 68], ["M9", 23.438, 71.5], ["M9", 23.438, 75], ["M9", 23.438, 78.5], ["M9", 23.438, 82],
  ["M9", 29.688, 68], ["M9", 29.688, 71.5], ["M9", 29.688, 75], ["M9", 29.688, 78.5], ["M9", 29.688, 82],
  ["M9", 117.188, 68], ["M9", 117.188, 71.5], ["M9", 117.188, 75], ["M9", 117.188, 78.5], ["M9", 117.188, 82],
  ["M9", 123.438, 68], ["M9", 123.438, 71.5], ["M9", 123.438, 75], ["M9", 123.438, 78.5], ["M9", 123.438, 82],
  ["M9", 129.688, 68], ["M9", 129.688, 71.5], ["M9", 129.688, 75], ["M9", 129.688, 78.5], ["M9", 129.688, 82],
  ["M9", 217.188, 68], ["M9", 217.188, 71.5], ["M9", 217.188, 75], ["M9", 217.188, 78.5], ["M9", 217.188, 82],
  ["M9", 223.438, 68], ["M9", 223.438, 71.5], ["M9", 223.438, 75], ["M9", 223.438, 78.5], ["M9", 223.438, 82],
  ["M9", 229.688, 68], ["M9", 229.688, 71.5], ["M9", 229.688, 75], ["M9", 229.688, 78.5], ["M9", 229.688, 82],
  ["M9", 317.188, 68], ["M9", 317.188, 71.5], ["M9", 317.188, 75], ["M9", 317.188, 78.5], ["M9", 317.188, 82],
  ["M9", 323.438, 68], ["M9", 323.438, 71.5], ["M9", 323.438, 75], ["M9", 323.438, 78.5], ["M9", 323.438, 82],
  ["M9", 329.688, 68], ["M9", 329.688, 71.5], ["M9", 329.688, 75], ["M9", 329.688, 78.5], ["M9", 329.688, 82],
  ["M9", 417.188, 68], ["M9", 417.188, 71.5], ["M9", 417.188, 75], ["M9", 417.188, 78.5], ["M9", 417.188, 82],
  ["M9", 423.438, 68], ["M9", 423.438, 71.5], ["M9", 423.438, 75], ["M9", 423.438, 78.5], ["M9", 423.438, 82],
  ["M9", 429.688, 68], ["M9", 429.688, 71.5], ["M9", 429.688, 75], ["M9", 429.688, 78.5], ["M9", 429.688, 82],
  ["M9", 517.188, 68], ["M9", 517.188, 71.5], ["M9", 517.188, 75], ["M9", 517.188, 78.5], ["M9", 517.188, 82],
  ["M9", 523.438, 68], ["M9", 523.438, 71.5], ["M9", 523.438, 75], ["M9", 523.438, 78.5], ["M9", 523.438, 82],
  ["M9", 529.688, 68], ["M9", 529.688, 71.5], ["M9", 529.688, 75], ["M9", 529.688, 78.5], ["M9", 529.688, 82],
  ["M9", 67.188, 118], ["M9", 67.188, 121.5], ["M9", 67.188, 125], ["M9", 67.188, 128.5], ["M9", 67.188, 132],
  ["M9", 73.438, 118], ["M9", 73.438, 121.5], ["M9", 73.438, 125], ["M9", 73.438, 128.5], ["M9", 73.438, 132],
  ["M9", 79.688, 118], ["M9", 79.688, 121.5], ["M9", 79.688, 125], ["M9", 79.688, 128.5], ["M9", 79.688, 132],
  ["M9", 167.188, 118], ["M9", 167.188, 121.5], ["M9", 167.188, 125], ["M9", 167.188, 128.5], ["M9", 167.188, 132],
  ["M9", 173.438, 118], ["M9", 173.438, 121.5], ["M9", 173.438, 125], ["M9", 173.438, 128.5], ["M9", 173.438, 132],
  ["M9", 179.688, 118], ["M9", 179.688, 121.5], ["M9", 179.688, 125], ["M9", 179.688, 128.5], ["M9", 179.688, 132],
  ["M9", 267.188, 118], ["M9", 267.188, 121.5], ["M9", 267.188, 125], ["M9", 267.188, 128.5], ["M9", 267.188, 132],
  ["M9", 273.438, 118], ["M9", 273.438, 121.5], ["M9", 273.438, 125], ["M9", 273.438, 128.5], ["M9", 273.438, 132],
  ["M9", 279.688, 118], ["M9", 279.688, 121.5], ["M9", 279.688, 125], ["M9", 279.688, 128.5], ["M9", 279.688, 132],
  ["M9", 367.188, 118], ["M9", 367.188, 121.5], ["M9", 367.188, 125], ["M9", 367.188, 128.5], ["M9", 367.188, 132],
  ["M9", 373.438, 118], ["M9", 373.438, 121.5], ["M9", 373.438, 125], ["M9", 373.438, 128.5], ["M9", 373.438, 132],
  ["M9", 379.688, 118], ["M9", 379.688, 121.5], ["M9", 379.688, 125], ["M9", 379.688, 128.5], ["M9", 379.688, 132],
  ["M9", 467.188, 118], ["M9", 467.188, 121.5], ["M9", 467.188, 125], ["M9", 467.188, 128.5], ["M9", 467.188, 132],
  ["M9", 473.438, 118], ["M9", 473.438, 121.5], ["M9", 473.438, 125], ["M9", 473.438, 128.5], ["M9", 473.438, 132],
  ["M9", 479.688, 118], ["M9", 479.688, 121.5], ["M9", 479.688, 125], ["M9", 479.688, 128.5], ["M9", 479.688, 132],
  ["M9", 17.188, 168], ["M9", 17.188, 171.5], ["M9", 17.188, 175], ["M9", 17.188, 178.5], ["M9", 17.188, 182],
  ["M9", 23.438, 168], ["M9", 23.438, 171.5], ["M9", 23.438, 175], ["M9", 23.438, 178.5], ["M9", 23.438, 182],
  ["M9", 29.688, 168], ["M9", 29.688, 171.5], ["M9", 29.688, 175], ["M9", 29.688, 178.5], ["M9", 29.688, 182],
  ["M9", 117.188, 168], ["M9", 117.188, 171.5], ["M9", 117.188, 175], ["M9", 117.188, 178.5], ["M9", 117.188, 182],
  ["M9", 123.438, 168], ["M9", 123.438, 171.5], ["M9", 123.438, 175], ["M9", 123.438, 178.5], ["M9", 123.438, 182],
  ["M9", 129.688, 168], ["M9", 129.688, 171.5], ["M9", 129.688, 175], ["M9", 129.688, 178.5], ["M9", 129.688, 182],
  ["M9", 217.188, 168], ["M9", 217.188, 171.5], ["M9", 217.188, 175], ["M9", 217.188, 178.5], ["M9", 217.188, 182],
  ["M9", 223.438, 168], ["M9", 223.438, 171.5], ["M9", 223.438, 175], ["M9", 223.438, 178.5], ["M9", 223.438, 182],
  ["M9", 229.688, 168], ["M9", 229.688, 171.5], ["M9", 229.688, 175], ["M9", 229.688, 178.5], ["M9", 229.688, 182],
  ["M9", 317.188, 168], ["M9", 317.188, 171.5], ["M9", 317.188, 175], ["M9", 317.188, 178.5], ["M9", 317.188, 182],
  ["M9", 323.438, 168], ["M9", 323.438, 171.5], ["M9", 323.438, 175], ["M9", 323.438, 178.5], ["M9", 323.438, 182],
  ["M9", 329.688, 168], ["M9", 329.688, 171.5], ["M9", 329.688, 175], ["M9", 329.688, 178.5], ["M9", 329.688, 182],
  ["M9", 417.188, 168], ["M9", 417.188, 171.5], ["M9", 417.188, 175], ["M9", 417.188, 178.5], ["M9", 417.188, 182],
  ["M9", 423.438, 168], ["M9", 423.438, 171.5], ["M9", 423.438, 175], ["M9", 423.438, 178.5], ["M9", 423.438, 182],
  ["M9", 429.688, 168], ["M9", 429.688, 171.5], ["M9", 429.688, 175], ["M9", 429.688, 178.5], ["M9", 429.688, 182],
  ["M9", 517.188, 168], ["M9", 517.188, 171.5], ["M9", 517.188, 175], ["M9", 517.188, 178.5], ["M9", 517.188, 182],
  ["M9", 523.438, 168], ["M9", 523.438, 171.5], ["M9", 523.438, 175], ["M9", 523.438, 178.5], ["M9", 523.438, 182],
  ["M9", 529.688, 168], ["M9", 529.688, 171.5], ["M9", 529.688, 175], ["M9", 529.688, 178.5], ["M9", 529.688, 182],
  ["M9", 67.188, 218], ["M9", 67.188, 221.5], ["M9", 67.188, 225], ["M9", 67.188, 228.5], ["M9", 67.188, 232],
  ["M9", 73.438, 218], ["M9", 73.438, 221.5], ["M9", 73.438, 225], ["M9", 73.438, 228.5], ["M9", 73.438, 232],
  ["M9", 79.688, 218], ["M9", 79.688, 221.5], ["M9", 79.688, 225], ["M9", 79.688, 228.5], ["M9", 79.688, 232],
  ["M9", 167.188, 218], ["M9", 167.188, 221.5], ["M9", 167.188, 225], ["M9", 167.188, 228.5], ["M9", 167.188, 232],
  ["M9", 173.438, 218], ["M9", 173.438, 221.5], ["M9", 173.438, 225], ["M9", 173.438, 228.5], ["M9", 173.438, 232],
  ["M9", 179.688, 218], ["M9", 179.688, 221.5], ["M9", 179.688, 225], ["M9", 179.688, 228.5], ["M9", 179.688, 232],
  ["M9", 267.188, 218], ["M9", 267.188, 221.5], ["M9", 267.188, 225], ["M9", 267.188, 228.5], ["M9", 267.188, 232],
  ["M9", 273.438, 218], ["M9", 273.438, 221.5], ["M9", 273.438, 225], ["M9", 273.438, 228.5], ["M9", 273.438, 232],
  ["M9", 279.688, 218], ["M9", 279.688, 221.5], ["M9", 279.688, 225], ["M9", 279.688, 228.5], ["M9", 279.688, 232],
  ["M9", 367.188, 218], ["M9", 367.188, 221.5], ["M9", 367.188, 225], ["M9", 367.188, 228.5], ["M9", 367.188, 232],
  ["M9", 373.438, 218], ["M9", 373.438, 221.5], ["M9", 373.438, 225], ["M9", 373.438, 228.5], ["M9", 373.438, 232],
  ["M9", 379.688, 218], ["M9", 379.688, 221.5], ["M9", 379.688, 225], ["M9", 379.688, 228.5], ["M9", 379.688, 232],
  ["M9", 467.188, 218], ["M9", 467.188, 221.5], ["M9", 467.188, 225], ["M9", 467.188, 228.5], ["M9", 467.188, 232],
  ["M9", 473.438, 218], ["M9", 473.438, 221.5], ["M9", 473.438, 225], ["M9", 473.438, 228.5], ["M9", 473.438, 232],
  ["M9", 479.688, 218], ["M9", 479.688, 221.5], ["M9", 479.688, 225], ["M9", 479.688, 228.5], ["M9", 479.688, 232],
]
