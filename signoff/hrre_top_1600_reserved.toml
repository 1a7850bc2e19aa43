# ------------------------------------------------------------------
# hrre_top_1600_reserved.toml
# Sign-off of base B's top after the reserved header ECO
# ------------------------------------------------------------------

include  = ["signoff/hrre_top_1600.limits.toml", "signoff/hrre_top.power.toml"]
design   = "eco/reserved_header/design.json"
patience = 4

[files]
synth = "build/hrre_top_1600_reserved/1_synth.v"
def   = "build/hrre_top_1600_reserved/final.def"
gds   = "build/hrre_top_1600_reserved/final.gds"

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

# The planted fault undoes revision 1.2's new term, which only the
# reserved header case can show.
[[fault]]
patch = "tests/faults/reserved_header_opens.patch"
fails = "bench"

[[allow]]
what   = "unread_input"
names  = ["in_eol"]
reason = "tiles are framed by counting pixels, and in_eol has no effect (interface datasheet, section 3.3)"

# ---------------------------------------------------------------- frozen
# A metal-only fix: base B's cells keep their masters and places, fill
# included. The ECO routes its changed nets on M1 to M6 and the vias V1 to
# V5 between them, so the layers above are held unchanged too.
[frozen]
start  = "build/hrre_top_1600/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "The reserved header ECO rewires spare gates of base B and routes the 17 nets whose pins it moved on M1 to M6 and the vias V1 to V5, with every cell in place; M7 to M9, their vias and the power grid stay as base B delivered them."

# ---------------------------------------------------------------- ECO goals
# No cell is added, removed, resized or moved. The patch moves one load and
# wires eight spare gates, which touches about 25 nets with their tie nets.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 60

[[goal]]
figure = "bench_latency_max_cycles"
min    = 23
max    = 23
