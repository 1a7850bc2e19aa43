# ============================================================================
# final.tcl
# Window fill, final database, netlist and parasitics
# ============================================================================

set design_input $::env(BUILD_DIR)/7_repair.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
source flow/summary.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- fill
# Outside the windows every site still holds its released filler, so the
# new fill lands in the windows alone, under names of its own.
set fillers {}
foreach vt [lsort -unique [list $primary $branch_vt]] {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix eco_flare_fill_ $fillers
global_connect
check_placement

set added_fill 0
foreach inst [$block getInsts] {
  if {[string match eco_flare_fill_* [$inst getName]]} { incr added_fill }
}

# ---------------------------------------------------------------- rule check
drt::check_drc -output_file $reports/8_final_check.rpt
set channel [open $reports/8_final_check.rpt]
set check_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}

# ---------------------------------------------------------------- integrity
# The figures of the placed report, each zero on a clean layout, for the
# flow gate.
check_setup -verbose -unconstrained_endpoints > $reports/8_unconstrained.rpt
set unconstrained 0
set channel [open $reports/8_unconstrained.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+\S+} $line]} { incr unconstrained }
}
close $channel
set placement_violations [expr {[catch {check_placement -verbose -report_file_name $reports/8_placement.rpt}] ? 1 : 0}]
set unconnected_supply 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr unconnected_supply }
  }
}
set channel [open $reports/8_integrity.rpt w]
foreach {label value} [list "unconstrained endpoints" $unconstrained \
    "placement violations" $placement_violations "unconnected supply pins" $unconnected_supply] {
  puts $channel [format "%-24s %s" $label $value]
}
close $channel

# ---------------------------------------------------------------- final views
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $fillers $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# ---------------------------------------------------------------- reports
write_paths 8_final
report_clock_skew -digits 1 > $reports/8_final_skew.rpt
write_summary 8_final [concat \
  [list "window fill added" $added_fill \
        "check violations"  $check_violations \
        "unrouted nets"     $unrouted] \
  [timing_figures] [clock_figures] [cell_figures]]
