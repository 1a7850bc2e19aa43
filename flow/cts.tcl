# ============================================================================
# cts.tcl
# Clock tree, port budgets on the tree, timing repair
# ============================================================================

set design_input $::env(BUILD_DIR)/6_dplace.odb
source flow/open.tcl

# ---------------------------------------------------------------- macro clock pins
# A level with macros on a clock branch of their own frees their clock pins
# ahead of the tree.
set macro_clock [file exists flow/$level/macro_clock.tcl]
if {$macro_clock} {
  set macro_clock_step free
  source flow/$level/macro_clock.tcl
}

# ---------------------------------------------------------------- tree
# Clock wires are priced on M5, which has a third of the resistance of the
# platform's clock estimate. The tree builder balances the gated branches
# against the free ones, and TREE_OPTIONS bounds the skew it may spend on
# timing.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_$primary
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer {*}$::env(TREE_OPTIONS)

if {$macro_clock} {
  set macro_clock_step build
  source flow/$level/macro_clock.tcl
}

# ---------------------------------------------------------------- port budgets
# The constraints are read again over the tree, so that the port budgets
# count from the registers' mean clock arrival.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/summary.tcl
source flow/repair.tcl

# ---------------------------------------------------------------- level nets
# A level may rebuild nets of its own ahead of the repairs.
if {[file exists flow/$level/cts.tcl]} { source flow/$level/cts.tcl }
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# Setup is repaired in functional mode. Hold repair then frees scan_en, so
# that the shift paths into each scan input get their hold buffers too.
repair_design
repair_setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
write_paths 7_cts
report_clock_skew -digits 1 > $reports/7_cts_skew.rpt
write_summary 7_cts [concat [timing_figures] [clock_figures] [cell_figures]]

report_design_area
write_db $build/7_cts.odb
