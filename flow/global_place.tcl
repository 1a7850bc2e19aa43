# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

set design_input $::env(BUILD_DIR)/3_scan.odb
source flow/open.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

report_design_area
write_db $build/4_gplace.odb
