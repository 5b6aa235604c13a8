kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the top's own 14,000-cell estimate

[limits]
ir_drop_pct = 1.6              # top share of 2.4% at virus power (3% at 1.25x)

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram_256x64 = 2.5 }

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PARSER INGRESS
[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "in_header*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "in_meta*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.375]

# COPY OUTPUTS
[[timing.port]]
name = "copy*_valid"
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "copy*_header*"
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "copy*_meta*"
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "copy*_ready"
modes = ["func"]
input_ns = [0.0, 0.333]

# REGISTER PORT
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 5.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_ingress_rate_pct"
min = 100.0

[[goal]]
figure = "bench_copy_rate_pct"
min = 100.0

[[goal]]
figure = "bench_first_copy_cycles"
max = 14

# OUTLINE
# The outline from the slices at 56% starting utilization, fixed at RTL freeze (539.136 x 259.200 um).
[[goal]]
figure = "die_area_um2"
max = 141150.0

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
