# ------------------------------------------------------------------
# lce.limits.toml   sign-off limits of the line compression engine
# ------------------------------------------------------------------
kind = "block"
kit  = "asap7"

# planned size: twice the 50,000-instance estimate, and the size check
# allows 1.5 times this; trial synthesis at 16 lanes gave 111,210 cells
cells = 100000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at the workload's own power,
# because static drop scales linearly with current
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64    = 2.5
macro_mw.fakeregfile_64x64  = 3.0

# ------------------------------------------------------------------
# clocks
# ------------------------------------------------------------------
[[timing.clock]]
name      = "clk"
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name      = "ctl_clk"
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name      = "clk"
modes     = ["func", "capture", "bist"]
period_ns = 0.943

[[timing.clock]]
name      = "ctl_clk"
modes     = ["func", "capture", "bist"]
period_ns = 1.886

[[timing.clock]]
name      = "tck"
modes     = ["func", "shift", "capture", "bist"]
period_ns = 20.0

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------
# port budgets
# ------------------------------------------------------------------
[[timing.port]]
name      = "w_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "e_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "s_axil_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name      = "tap_*"
modes     = ["func", "shift", "capture", "bist"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# ------------------------------------------------------------------
# goals
# ------------------------------------------------------------------
[[goal]]
figure = "bench_store_cycles_per_line"
max    = 4.0

[[goal]]
figure = "bench_return_cycles_per_line"
max    = 4.0

[[goal]]
figure = "bench_read_return_latency_cycles"
max    = 5

[[goal]]
figure = "bench_full_store_latency_cycles"
max    = 7

# outline: 1.5 times as tall as wide at 48% starting utilization; the frozen
# RTL gave 43,954 um2, with room here for the wider east channels
[[goal]]
figure = "die_area_um2"
max    = 48000
