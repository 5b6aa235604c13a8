# PORT BUDGETS
# Shares of the top's cycle, as derived in the slice constraints.
[[timing.port]]
name = "bcast_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.608]

[[timing.port]]
name = "slice_space"
modes = ["func", "shift"]
output_ns = [0.0, 0.658]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.404]

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.404]
output_ns = [0.0, 0.404]

[[timing.port]]
name = "copy_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.383]
output_ns = [0.0, 0.383]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.383]
output_ns = [0.0, 0.383]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

# the top's RAMs, simulated in the top's bench around this slice
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macro_models/fakeram7_256x256.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mgb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgb_slice.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"
