# Stixel engine: the specification's limits for sign-off

kind = "block"
kit = "asap7"

# Twice the planned 47,000 cells, as a ceiling
cells = 94000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram7_128x64 = 1.0

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.122
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 2.244
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.034]

# Port budgets in the functional mode
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["foot_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# Each reset also gates its domain's ready outputs within the cycle
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.8]

# Every other port in every mode, and every driver and load
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput, from the bench's full-rate workload run
[[goal]]
figure = "bench_column_cycles"
max = 160

[[goal]]
figure = "bench_frame_cycles"
max = 80000

[[goal]]
figure = "bench_traceback_step_cycles"
max = 4

# Outline, fixed at RTL freeze: a 291.816 x 234.360 um die around a
# 287.496 x 230.040 um core, 1.25:1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 68380
max = 68400
