# ------------------------------------------------------------------
# hrre_tile_3tap.toml
# Sign-off configuration of the derivative 3T tile
# ------------------------------------------------------------------

include = "signoff/hrre_tile_3tap.limits.toml"
design  = "designs/hrre_tile_3tap.json"
patience = 3

[files]
synth = "build/hrre_tile_3tap/1_synth.v"
def   = "build/hrre_tile_3tap/final.def"
gds   = "build/hrre_tile_3tap/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hrre_tile_3tap.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/hrre_tile_3tap.scan_shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Port budgets, from the top's paths in flat timing of both derivative
# levels (specification, timing budgets)
# ------------------------------------------------------------------

[[timing.port]]
name     = ["cov_*", "cfg_*", "rst_n", "scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name     = ["lb_rd_data*"]
modes    = ["func"]
input_ns = [0.080, 0.220]

[[timing.port]]
name      = ["lb_rd_en", "lb_rd_addr*", "lb_wr_*"]
modes     = ["func"]
output_ns = [-0.025, 0.240]

[[timing.port]]
name      = ["term_*"]
modes     = ["func"]
output_ns = [-0.020, 0.340]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [-0.020, 0.470]

[[timing.port]]
name     = ["lb_rd_data*"]
modes    = ["scan_shift"]
input_ns = [0.080, 1.0]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["scan_shift"]
input_ns = [-0.025, 1.0]

[[timing.port]]
name      = ["lb_rd_en", "lb_rd_addr*", "lb_wr_*"]
modes     = ["scan_shift"]
output_ns = [-0.025, 1.0]

[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name    = ["term_*"]
load_ff = 10.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what   = "unread_input"
names  = ["cov_eol"]
reason = "the tile counts pixels from cov_sot, as the top frames tiles by count; the port keeps the stream's flags together"
