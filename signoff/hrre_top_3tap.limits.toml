# ------------------------------------------------------------------
# hrre_top_3tap.limits.toml
# Sign-off limits of the derivative 3T top level
# ------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["in_*", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["out_*", "scan_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 28
