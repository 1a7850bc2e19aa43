# ============================================================================
# detail_place.tcl
# Port buffers, design and timing repair, then legal placement
# ============================================================================

set design_input $::env(BUILD_DIR)/5_stitch.odb
source flow/open.tcl

# ---------------------------------------------------------------- port buffers
# Every switching port gets a buffer of its own. scan_en is left out of
# buffer_ports by its case value, so it gets its buffer by hand and its tree
# from repair_design -case_ports.
buffer_ports -inputs -outputs
set scan_enable [get_nets -of_objects [get_ports scan_en]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary -net $scan_enable \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# ---------------------------------------------------------------- repair
# Wires are split at 120 um. The top's registered reset crosses the die
# from the west strip to the east one, and left whole its two long wires
# cost 600 ps.
estimate_parasitics -placement
repair_design -case_ports -max_wire_length 120
estimate_parasitics -placement
repair_timing -setup

# ---------------------------------------------------------------- legalize
detailed_placement
improve_placement
check_placement

report_design_area
write_db  $build/6_dplace.odb
write_def $build/6_dplace.def
