# ============================================================================
# final.tcl
# Final database, netlist, parasitics and checks of the ECO
# ============================================================================

set design_input $::env(BUILD_DIR)/3_route.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
source flow/summary.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- rule check
drt::check_drc -output_file $reports/4_final_check.rpt
set channel [open $reports/4_final_check.rpt]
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
check_setup -verbose -unconstrained_endpoints > $reports/4_unconstrained.rpt
set unconstrained 0
set channel [open $reports/4_unconstrained.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+\S+} $line]} { incr unconstrained }
}
close $channel
set placement_violations [expr {[catch {check_placement -verbose -report_file_name $reports/4_placement.rpt}] ? 1 : 0}]
set unconnected_supply 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr unconnected_supply }
  }
}
set channel [open $reports/4_integrity.rpt w]
foreach {label value} [list "unconstrained endpoints" $unconstrained \
    "placement violations" $placement_violations "unconnected supply pins" $unconnected_supply] {
  puts $channel [format "%-24s %s" $label $value]
}
close $channel

# ---------------------------------------------------------------- final views
# Base B's fill has the flavours of its cells, the repair's SLVT among them.
set fillers {}
foreach vt [lsort -unique [concat $primary $branch_vt $repair_vts]] {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $fillers $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# ---------------------------------------------------------------- reports
# The changed registers' paths are written out on their own, since the
# spares' choice alone must meet them.
write_paths 4_final
report_checks -path_delay max -corner ss -through [get_nets reserved_eco_net_*] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $reports/4_changed_setup_ss.rpt
report_checks -path_delay min -corner ff -through [get_nets reserved_eco_net_*] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $reports/4_changed_hold_ff.rpt
proc changed_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -through [get_nets reserved_eco_net_*]]
  if {![llength $paths]} { error "final: no timed path runs through the new nets" }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}
set changed_setup [changed_slack max ss]
set changed_hold  [changed_slack min ff]
report_clock_skew -digits 1 > $reports/4_final_skew.rpt
write_summary 4_final [concat \
  [list "check violations"          $check_violations \
        "unrouted nets"             $unrouted \
        "changed setup ss (ps)"     [format %.1f $changed_setup] \
        "changed hold ff (ps)"      [format %.1f $changed_hold]] \
  [timing_figures] [clock_figures] [cell_figures]]
