kind = "block"
kit = "asap7"
cells = 40000                  # ceiling: twice the 20,000-cell estimate

[limits]
ir_drop_pct = 0.8              # slice share of 2.4% at virus power (3% at 1.25x)

[routing]
top_layer = "M6"               # signal routing M1-M6 in the slice

[power]
macro_mw = { fakeram7_64x256 = 2.5, fakeram_256x128 = 4.0, fakeram_256x64 = 2.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# OUTLINE
# The outline at the 56% starting utilization, fixed at RTL freeze (107.136 x 108.000 um).
[[goal]]
figure = "die_area_um2"
max = 11690.0
