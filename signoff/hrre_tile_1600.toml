# ------------------------------------------------------------------
# hrre_tile_1600.toml
# Sign-off configuration of the grade 1600 tile
# ------------------------------------------------------------------

include = "signoff/hrre_tile_1600.limits.toml"
design  = "designs/hrre_tile_1600.json"
patience = 3

[files]
synth = "build/hrre_tile_1600/1_synth.v"
def   = "build/hrre_tile_1600/final.def"
gds   = "build/hrre_tile_1600/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hrre_tile_1600.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/hrre_tile_1600.scan_shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Port budgets at 625 ps, from the top's paths in flat timing
# (specification, grade 1600)
# ------------------------------------------------------------------

[[timing.port]]
name     = ["cov_*", "cfg_*", "rst_n", "scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name     = ["lb_rd_data*"]
modes    = ["func"]
input_ns = [0.100, 0.225]

[[timing.port]]
name      = ["lb_rd_en", "lb_rd_addr*", "lb_wr_*"]
modes     = ["func"]
output_ns = [-0.025, 0.240]

[[timing.port]]
name      = ["term_*"]
modes     = ["func"]
output_ns = [-0.020, 0.400]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name     = ["lb_rd_data*"]
modes    = ["scan_shift"]
input_ns = [0.100, 1.0]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["scan_shift"]
input_ns = [-0.020, 1.0]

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
