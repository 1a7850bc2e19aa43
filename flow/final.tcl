# ============================================================================
# final.tcl
# Row fill, final database, netlist and parasitics
# ============================================================================

set design_input $::env(BUILD_DIR)/10_eco.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
source flow/summary.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- fill
# Plain fillers close every gap in the rows. Decap cells are left out, since
# behind the router their metal can break the spacing to its wires. The RVT
# buffers of the macros' clock branch and the repair's SLVT cells take
# fillers of their own flavour.
set fillers {}
foreach vt [lsort -unique [concat $primary $branch_vt $repair_vts]] {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

set row_area  0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight])}]
}

# ---------------------------------------------------------------- rule check
drt::check_drc -output_file $reports/11_final_check.rpt
set channel [open $reports/11_final_check.rpt]
set check_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# ---------------------------------------------------------------- unrouted nets
# A signal or clock net with two pins or more and no wire is open.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}

# ---------------------------------------------------------------- final views
# Extraction drops the router's patches from the database, so the layout is
# written before it.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $fillers $build/final.v

# ---------------------------------------------------------------- extraction
# ASAP7's rules hold one model, so one file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# ---------------------------------------------------------------- reports
write_paths 11_final
report_clock_skew -digits 1 > $reports/11_final_skew.rpt
report_wire_length -summary -detailed_route > $reports/11_wire_length.rpt
write_summary 11_final [concat \
  [list "rows filled (%)"  [format %.1f [expr {100.0 * $used_area / $row_area}]] \
        "check violations" $check_violations \
        "unrouted nets"    $unrouted] \
  [timing_figures] [clock_figures] [cell_figures]]

# ---------------------------------------------------------------- level figures
# A level may report figures of its own that the level above reads.
if {[file exists flow/$level/final.tcl]} { source flow/$level/final.tcl }
