# ============================================================================
# pdn.tcl
# Top power grid, bump straps down to cell rails
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- bumps
# Bumps of 16 um stand on a 25 um lattice centred on the die. VDD takes the
# even columns of the even rows and VSS the odd columns of the odd rows, so
# each rail repeats at 50 um and the two rails are staggered by half that.
# A column of bumps sits over three M9 straps of its rail.
set bump_size    16.0
set bump_lane    25.0
set strap_width  1.6
set strap_offset {-5.6 0.0 5.6}
set point_offset {-5.0 0.0 5.0}

set columns  [expr {int(($die_width - $bump_size) / $bump_lane) + 1}]
set lines    [expr {int(($die_height - $bump_size) / $bump_lane) + 1}]
set bump_x0  [expr {($die_width - ($columns - 1) * $bump_lane) / 2}]
set bump_y0  [expr {($die_height - ($lines - 1) * $bump_lane) / 2}]
set rails    {VDD VSS}

set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    if {$column % 2 != $line % 2} continue
    lappend bumps [list [lindex $rails [expr {$column % 2}]] \
      [expr {$bump_x0 + $column * $bump_lane}] [expr {$bump_y0 + $line * $bump_lane}]]
  }
}

# ---------------------------------------------------------------- grid
# M5 straps feed the rows of the top's own cells. M6 and M7 straps are
# narrow and sparse, since the top routes its signals over the tiles on
# those layers. M8 and M9 carry power alone. A strap's offset places its
# centre line, counted from the core's edge.
set core_x0 [lindex $core_area 0]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe  -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe  -grid top -layer M5 -width 0.120 -pitch 2.976 -offset 1.5 -spacing 0.072
add_pdn_stripe  -grid top -layer M6 -width 0.288 -pitch 10.8  -offset 2.0
add_pdn_stripe  -grid top -layer M7 -width 0.544 -pitch 12.5  -offset 3.0
add_pdn_stripe  -grid top -layer M8 -width 2.0 -pitch 6.25 -offset 2.0
foreach rail $rails first [list $bump_x0 [expr {$bump_x0 + $bump_lane}]] {
  foreach offset $strap_offset {
    add_pdn_stripe -grid top -layer M9 -width $strap_width -pitch [expr {2 * $bump_lane}] -nets $rail \
      -offset [expr {$first + $offset - $core_x0}]
  }
}

# At their default pitch, pdngen's cuts between M6 and M7 and between M8
# and M9 stand closer than the kit's via spacing allows, so those two
# connections take a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- blocks
# The tiles bring their supply on M5 straps, which the top's M6 straps
# cross. The macros bring theirs on M4, which the top's M5 straps cross. The
# halo keeps the top's own M5 straps a seam away from each tile edge and its
# pins.
define_pdn_grid -macro -cells hrre_tile -name tile -voltage_domains CORE -halo $seam
add_pdn_connect -grid tile -layers {M5 M6}

# Each macro draws 3 mW through its M4 pins, about ten times the density of
# the cells around it, so the macro column carries a denser grid of its own
# from M5 up to M7, which the top's M8 straps cross.
define_pdn_grid -macro -cells fakeregfile_128x64 -name ram -voltage_domains CORE -halo 0
add_pdn_stripe  -grid ram -layer M5 -width 0.504 -pitch 1.920 -offset 0.3 -spacing 0.456
add_pdn_stripe  -grid ram -layer M6 -width 0.544 -pitch 2.400 -offset 0.3 -spacing 0.656
add_pdn_stripe  -grid ram -layer M7 -width 0.544 -pitch 4.000 -offset 0.6 -spacing 1.456
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
add_pdn_connect -grid ram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid ram -layers {M7 M8}

# ---------------------------------------------------------------- source points
# The sign-off power check feeds each rail at these points, on the M9
# straps under each pad.
set sources [open $build/power_sources.toml w]
puts $sources "# Bumps of $bump_size um, [expr {2 * $bump_lane}] um apart on each rail, VSS staggered by $bump_lane um"
foreach rail $rails {
  set points {}
  foreach bump $bumps {
    lassign $bump net x y
    if {$net ne $rail} continue
    foreach dx $strap_offset {
      foreach dy $point_offset {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  puts $sources "sources.$rail = \[\n  [join $points ",\n  "]\n\]"
}
close $sources

set plan [open $build/reports/2_bumps.rpt w]
puts $plan [format "%-4s %10s %10s" rail x y]
foreach bump $bumps { puts $plan [format "%-4s %10.3f %10.3f" {*}$bump] }
close $plan
puts [format "bumps: %d VDD and %d VSS, %d columns of %d rows from %.3f %.3f" \
  [llength [lsearch -all -index 0 $bumps VDD]] [llength [lsearch -all -index 0 $bumps VSS]] \
  $columns $lines $bump_x0 $bump_y0]
