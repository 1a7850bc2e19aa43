# ============================================================================
# outline.tcl
# Derivative tile die, frozen at its RTL freeze
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- cell area
# Each flop is counted at the size of its scan twin, which replaces it
# right after the floorplan.
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}

# ---------------------------------------------------------------- outline
# The outline is frozen at the derivative's RTL freeze at 578 sites by 231
# rows (32.292 x 63.450 um), the core that 67% of the first scan netlist
# gave at 2:1. The top's units, channels and macro seams are laid out
# around it. The line-buffer macro stands beside the east edge, 0.96 um
# (20 M4 tracks) clear of the south-east corner, with the term_* pins
# above it.
set utilization  $::env(UTILIZATION)
set site_width   0.054
set row_height   0.270
set margin       0.540
set sites        578
set rows         231
set stack_south  0.960
set ram          [[ord::get_db] findMaster fakeregfile_128x64]
set ram_height   [expr {[$ram getHeight] / double($dbu)}]
set least_height [expr {$stack_south + $ram_height + 6.0}]

if {$rows * $row_height < $least_height - 2 * $margin} {
  error "outline: $rows rows are shorter than the macro and the term_* pins"
}
set core_size [expr {$sites * $site_width * $rows * $row_height}]
if {($cell_area + $scan_area) / $core_size > $utilization + 0.03} {
  error [format "outline: the scan netlist fills %.1f%% of the frozen core" [expr {100 * ($cell_area + $scan_area) / $core_size}]]
}

set die_width   [format %.3f [expr {$sites * $site_width + 2 * $margin}]]
set die_height  [format %.3f [expr {$rows * $row_height + 2 * $margin}]]
set die_area    [list 0 0 $die_width $die_height]
set core_area   [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "outline: cells %.1f um2, scan twins +%.1f um2, %.1f%% of the core, die %.3f x %.3f um (%d rows of %d sites)" \
  $cell_area $scan_area [expr {100 * ($cell_area + $scan_area) / $core_size}] $die_width $die_height $rows $sites]
