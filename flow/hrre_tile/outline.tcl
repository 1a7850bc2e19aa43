# ============================================================================
# outline.tcl
# Tile die from the synthesized cell area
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
# The outline is frozen at the size of the first routed tile, 731 sites by
# 293 rows (40.554 x 80.190 um, 67% of that scan netlist), in a rectangle
# about twice as tall as it is wide. The top's seams and macro columns are
# laid out around it: a tile of 735 sites by 294 rows moved the top's M5
# tracks across the macro pins, and the router left 7,212 violations there.
# The stack on the east edge stands 0.96 um (20 M4 tracks) clear of the
# south-east corner, with room above it for the term_* pins.
set utilization  $::env(UTILIZATION)
set stack_south  0.960
set stack_height 67.2
set least_height [expr {$stack_south + $stack_height + 6.0}]
set site_width   0.054
set row_height   0.270
set margin       0.540
set sites        731
set rows         293

if {$rows * $row_height < $least_height - 2 * $margin} {
  error "outline: $rows rows are shorter than the macro stack and the term_* pins"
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
