# ------------------------------------------------------------------
# hrre_top_1600.toml
# Sign-off configuration of the grade 1600 top level
# ------------------------------------------------------------------

include  = ["signoff/hrre_top_1600.limits.toml", "signoff/hrre_top.power.toml"]
design   = "designs/hrre_top_1600.json"
patience = 4

[files]
synth = "build/hrre_top_1600/1_synth.v"
def   = "build/hrre_top_1600/final.def"
gds   = "build/hrre_top_1600/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hrre_top_1600.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/hrre_top_1600.scan_shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "hrre_tile"
lef  = "build/hrre_tile_1600/views/hrre_tile.lef"
gds  = "build/hrre_tile_1600/final.gds"
lib  = { slow = "build/hrre_tile_1600/views/hrre_tile_SS.lib", typical = "build/hrre_tile_1600/views/hrre_tile_TT.lib", fast = "build/hrre_tile_1600/views/hrre_tile_FF.lib" }
report = "build/signoff/hrre_tile_1600/report.json"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[fault]]
patch = "tests/faults/flare_without_saturation.patch"
fails = "bench"

[[allow]]
what   = "unread_input"
names  = ["in_eol"]
reason = "tiles are framed by counting pixels, and in_eol has no effect (interface datasheet, section 3.3)"

# ---------------------------------------------------------------- goals
# The grade keeps revision 1.1's latency exactly, so that the comparator's
# fixed delay does not change.
[[goal]]
figure = "bench_latency_max_cycles"
min    = 23
max    = 23
