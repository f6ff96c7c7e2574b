# Carrier lane, placed six times under the top.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_128x64 = 0.7 }

# outline at 52% utilization, fixed at RTL freeze: 95.148 x 275.94 um
[[goal]]
figure = "die_area_um2"
max = 26256
