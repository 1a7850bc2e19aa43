# ------------------------------------------------------------------
# hrre_tile_3tap.limits.toml
# Sign-off limits of the derivative 3T tile
# ------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 17000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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
