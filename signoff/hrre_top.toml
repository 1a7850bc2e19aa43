# ------------------------------------------------------------------
# hrre_top.toml
# Sign-off configuration of the renderer top level
# ------------------------------------------------------------------

include  = ["signoff/hrre_top.limits.toml", "signoff/hrre_top.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/hrre_top/1_synth.v"
def   = "build/hrre_top/final.def"
gds   = "build/hrre_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hrre_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/hrre_top.scan_shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "hrre_tile"
lef  = "build/hrre_tile/views/hrre_tile.lef"
gds  = "build/hrre_tile/final.gds"
lib  = { slow = "build/hrre_tile/views/hrre_tile_SS.lib", typical = "build/hrre_tile/views/hrre_tile_TT.lib", fast = "build/hrre_tile/views/hrre_tile_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[fault]]
patch = "tests/faults/drop_first_pixel.patch"
fails = "bench"

[[allow]]
what   = "unread_input"
names  = ["in_eol"]
reason = "tiles are framed by counting pixels, and in_eol has no effect (interface datasheet, section 3.3)"
