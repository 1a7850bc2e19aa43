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
# The core holds the scan netlist at the set utilization, in a rectangle
# twice as tall as it is wide. It is never shorter than the macro stack on
# the east edge, 0.96 um (20 M4 tracks) clear of the south-east corner, with
# room above it for the term_* pins.
set utilization  $::env(UTILIZATION)
set stack_south  0.960
set stack_height 67.2
set least_height [expr {$stack_south + $stack_height + 6.0}]
set site_width   0.054
set row_height   0.270
set margin       0.540

set core_size   [expr {($cell_area + $scan_area) / $utilization}]
set core_height [expr {max(sqrt(2.0 * $core_size), $least_height - 2 * $margin)}]
set core_width  [expr {$core_size / $core_height}]
set sites       [expr {int(ceil($core_width / $site_width))}]
set rows        [expr {int(ceil($core_height / $row_height))}]

set die_width   [format %.3f [expr {$sites * $site_width + 2 * $margin}]]
set die_height  [format %.3f [expr {$rows * $row_height + 2 * $margin}]]
set die_area    [list 0 0 $die_width $die_height]
set core_area   [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "outline: cells %.1f um2, scan twins +%.1f um2, die %.3f x %.3f um (%d rows of %d sites)" \
  $cell_area $scan_area $die_width $die_height $rows $sites]
