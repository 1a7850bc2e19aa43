# ------------------------------------------------------------------
# hrre_top_3tap.toml
# Sign-off configuration of the derivative 3T top level
# ------------------------------------------------------------------

include  = ["signoff/hrre_top_3tap.limits.toml", "signoff/hrre_top_3tap.power.toml"]
design   = "designs/hrre_top_3tap.json"
patience = 4

[files]
synth = "build/hrre_top_3tap/1_synth.v"
def   = "build/hrre_top_3tap/final.def"
gds   = "build/hrre_top_3tap/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hrre_top_3tap.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/hrre_top_3tap.scan_shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "hrre_tile"
lef  = "build/hrre_tile_3tap/views/hrre_tile.lef"
gds  = "build/hrre_tile_3tap/final.gds"
lib  = { slow = "build/hrre_tile_3tap/views/hrre_tile_SS.lib", typical = "build/hrre_tile_3tap/views/hrre_tile_TT.lib", fast = "build/hrre_tile_3tap/views/hrre_tile_FF.lib" }
report = "build/signoff/hrre_tile_3tap/report.json"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The planted fault swaps the two rows of the line-buffer word, which only
# a column kernel that is not symmetric can show.
[[fault]]
patch = "tests/faults/3tap_rows_swapped.patch"
fails = "bench"

[[allow]]
what   = "unread_input"
names  = ["in_eol"]
reason = "tiles are framed by counting pixels, and in_eol has no effect (interface datasheet, section 3.3)"

# ---------------------------------------------------------------- goals
# The derivative keeps revision 1.2's stage table, so its latency is the
# specification's 23 cycles in every grouping.
[[goal]]
figure = "bench_latency_max_cycles"
min    = 23
max    = 23
