kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["scan_shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["scan_shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 984

[[goal]]
figure = "bench_max_latency_cycles"
max = 40

[[goal]]
figure = "macro_area_um2"
min = 5617

# Outline fixed at RTL freeze: 4:1 at 54% starting utilization, die 312.12 x 78.03 um.
# Both neighbors abut the block, so the outline may neither grow nor shrink.
[[goal]]
figure = "die_area_um2"
min = 24350
max = 24360
