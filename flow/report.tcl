# ============================================================================
# report.tcl
# Timing, area and cell reports of the placed design
# ============================================================================

set design_input $::env(BUILD_DIR)/6_dplace.odb
source flow/open.tcl

set reports $build/reports
file mkdir $reports

estimate_parasitics -placement

# ---------------------------------------------------------------- paths
# The slow corner judges setup and the fast corner hold.
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_hold_ff.rpt
report_checks -path_delay max -corner ss -group_path_count 500 -format end -digits 1 \
  > $reports/7_setup_ends_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 500 -format end -digits 1 \
  > $reports/7_hold_ends_ff.rpt

# ---------------------------------------------------------------- cells
# Taps and fill have no function and count neither as cells nor toward
# the flavour shares.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells   0
set flops   0
set buffers 0
set area    0.0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match SDF* $name]} { incr flops }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { incr flavour($vt) }
}

# ---------------------------------------------------------------- integrity
# Each figure is zero on a clean placement. The flow gate holds them to the
# open items.
check_setup -verbose -unconstrained_endpoints > $reports/7_unconstrained.rpt
set unconstrained 0
set report_file [open $reports/7_unconstrained.rpt]
foreach line [split [read $report_file] "\n"] {
  if {[regexp {^\s+\S+} $line]} { incr unconstrained }
}
close $report_file

set placement_violations [expr {[catch {check_placement -verbose -report_file_name $reports/7_placement.rpt}] ? 1 : 0}]

set unconnected_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected_supply
    }
  }
}

set core      [$block getCoreArea]
set die       [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# ---------------------------------------------------------------- summary
set summary [open $reports/7_report.rpt w]
foreach {label value} [list \
    "setup wns ss (ps)"  [format %.1f [worst_slack -max -corner ss]] \
    "setup tns ss (ps)"  [format %.1f [total_negative_slack -max -corner ss]] \
    "hold wns ff (ps)"   [format %.1f [worst_slack -min -corner ff]] \
    "hold tns ff (ps)"   [format %.1f [total_negative_slack -min -corner ff]] \
    "die (um)"           [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    "cell area (um2)"    [format %.1f $area] \
    "utilization (%)"    [format %.1f [expr {100.0 * $area / $core_area}]] \
    "cells"              $cells \
    "scan flops"         $flops \
    "buffers"            $buffers \
    "LVT share (%)"      [format %.1f [expr {100.0 * $flavour(L) / $cells}]] \
    "RVT share (%)"      [format %.1f [expr {100.0 * $flavour(R) / $cells}]] \
    "SLVT share (%)"     [format %.1f [expr {100.0 * $flavour(SL) / $cells}]] \
    "unconstrained endpoints" $unconstrained \
    "placement violations"    $placement_violations \
    "unconnected supply pins" $unconnected_supply] {
  puts $summary [format "%-24s %s" $label $value]
}
close $summary
