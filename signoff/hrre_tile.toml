# ------------------------------------------------------------------
# hrre_tile.toml
# Sign-off configuration of the renderer tile
# ------------------------------------------------------------------

include = "signoff/hrre_tile.limits.toml"
design  = "designs/hrre_tile.json"
patience = 3

[files]
synth = "build/hrre_tile/1_synth.v"
def   = "build/hrre_tile/final.def"
gds   = "build/hrre_tile/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hrre_tile.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/hrre_tile.scan_shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
