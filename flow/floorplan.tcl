# ============================================================================
# floorplan.tcl
# Die, rows, tracks, taps, power grid and pins
# ============================================================================

set design_input $::env(BUILD_DIR)/1_synth.v
source flow/open.tcl

# ---------------------------------------------------------------- die and rows
# The level's outline script sets die_area and core_area from the netlist.
source flow/$level/outline.tcl
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# ---------------------------------------------------------------- blocks
# A level built around blocks and macros places them before the rows are
# tapped and the grid is laid.
if {[file exists flow/$level/blocks.tcl]} { source flow/$level/blocks.tcl }

# ---------------------------------------------------------------- taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# ---------------------------------------------------------------- power grid
source flow/$level/pdn.tcl
pdngen

# ---------------------------------------------------------------- pins
source flow/$level/pins.tcl

report_design_area
write_db $build/2_floorplan.odb
