kind = "block"
kit = "asap7"
# twice an estimate of about 55,000 cells at the faster clock without the banned cells, as a ceiling on synthesis
cells = 110000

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
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 3 mW a macro at 1.0 GHz, scaled with the access rate
macro_mw.fakeram_256x64 = 3.6
macro_mw.fakeregfile_128x64 = 3.6

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
# west and east budgets keep their shares of the period, 40% in and 50% out
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_bytes_per_cycle"
min = 15.5

# 15.5 bytes a cycle at 1.2 GHz
[[goal]]
figure = "bench_gbytes_per_s"
value = "bench_bytes_per_cycle * 1.2"
min = 18.6

# outline at the starting utilization of 53% (core 183.870 x 122.580 um)
[[goal]]
figure = "die_area_um2"
min = 23600
max = 24200

# outline 1.5 times as wide as it is tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505
