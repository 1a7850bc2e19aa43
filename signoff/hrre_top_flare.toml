# ------------------------------------------------------------------
# hrre_top_flare.toml
# Sign-off of the top after the flare offset ECO
# ------------------------------------------------------------------

include  = ["signoff/hrre_top.limits.toml", "signoff/hrre_top.power.toml", "signoff/hrre_top_flare.frozen.toml"]
design   = "eco/flare_offset/design.json"
patience = 4

[files]
synth = "build/hrre_top_flare/1_synth.v"
def   = "build/hrre_top_flare/final.def"
gds   = "build/hrre_top_flare/final.gds"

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
patch = "tests/faults/flare_without_saturation.patch"
fails = "bench"

[[allow]]
what   = "unread_input"
names  = ["in_eol"]
reason = "tiles are framed by counting pixels, and in_eol has no effect (interface datasheet, section 3.3)"

# ---------------------------------------------------------------- ECO goals
# The change adds about 200 cells of new logic and the repeaters of its
# nets across the die, and removes only the cells that the new output cone
# replaces. Fill is not counted. No released cell moves.
[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "bench_latency_max_cycles"
min    = 23
max    = 23
