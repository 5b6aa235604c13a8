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
model = ["rtl/macro_models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

# the slice's own RAMs
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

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
