# ------------------------------------------------------------------
# hrre_tile_1600.limits.toml
# Sign-off limits of the renderer tile, grade 1600
# ------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# The release's tile outline, 1:2 at 70% utilization
[[goal]]
figure = "die_area_um2"
max = 3300
