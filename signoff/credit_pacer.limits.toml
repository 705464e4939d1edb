kind = "block"
kit = "asap7"
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2
clock_slew_ps = 45

[routing]
top_layer = "M7"

[timing]
max_slew_ns = 0.070

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "queue_depth*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "grant_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_grant_gbps"
min = 800

[[goal]]
figure = "bench_descriptor_mhz"
min = 450

[[goal]]
figure = "recompute_margin_cycles"
value = "8 * 1024 / bench_lanes + 64 - bench_recompute_cycles"
min = 0

# OUTLINE
# Frozen with the RTL: a 3:2 die of 173.556 x 115.830 um, sized for 56%
# starting utilization.
[[goal]]
figure = "die_area_um2"
max = 20103.0
