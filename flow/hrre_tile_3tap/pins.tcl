# ============================================================================
# pins.tcl
# Derivative tile pins, lb_* facing the single macro
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} { expr {$value / double($::dbu)} }

set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

# ---------------------------------------------------------------- port order
# Ports sort by bus name, then by bit.
proc bit_order {a b} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> a_bus a_bit
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> b_bus b_bit
  if {$a_bus ne $b_bus} { return [string compare $a_bus $b_bus] }
  expr {($a_bit eq "" ? -1 : $a_bit) - ($b_bit eq "" ? -1 : $b_bit)}
}

proc ports {pattern} {
  lsort -command bit_order [lmap port [get_ports $pattern] { get_full_name $port }]
}

# ---------------------------------------------------------------- tracks
# East pins sit on M4 tracks, north and south pins on M5 tracks clear of
# the M5 supply straps.
set edge_layer {east M4 south M5 north M5}
set pin_size   {M4 {0.192 0.024} M5 {0.024 0.192}}

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {[um [$box xMin]] - 0.1}] [expr {[um [$box xMax]] + 0.1}]]
      }
    }
  }
}

proc free_tracks {layer} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$layer eq "M4"} { return [lmap y [$grid getGridY] { um $y }] }
  set free {}
  foreach x [$grid getGridX] {
    set x [um $x]
    set clear 1
    foreach strap $::straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { set clear 0; break }
    }
    if {$clear} { lappend free $x }
  }
  return $free
}

set tracks [dict create M4 [free_tracks M4] M5 [free_tracks M5]]
array set taken {}

# Places one pin on the free track nearest to the given place along its edge.
proc put {name edge at} {
  set layer [dict get $::edge_layer $edge]
  set best ""
  foreach track [dict get $::tracks $layer] {
    if {[info exists ::taken($layer,$track)]} continue
    if {$best eq "" || abs($track - $at) < abs($best - $at)} { set best $track }
  }
  set ::taken($layer,$best) 1
  switch $edge {
    east  { set location [list $::die_width $best] }
    south { set location [list $best 0] }
    north { set location [list $best $::die_height] }
  }
  place_pin -pin_name $name -layer $layer -location $location \
    -pin_size [dict get $::pin_size $layer] -force_to_die_boundary
}

# Spreads pins evenly between two places along an edge.
proc spread {names edge from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set at   [expr {$from + $step / 2}]
  foreach name $names {
    put $name $edge $at
    set at [expr {$at + $step}]
  }
}

# ---------------------------------------------------------------- line buffer, east edge
# The top puts the macro on the tile's east side, its south edge
# stack_south above the tile's, the end that faces the middle channel.
# Each lb_* pin lies at the height of the macro pin it drives or reads, so
# that one straight M4 wire crosses the seam.
set ram_pin {lb_rd_data rdata_out lb_wr_data wdata_in lb_rd_addr raddr_in
             lb_wr_addr waddr_in  lb_rd_en   ren_in    lb_wr_en   wen_in}

foreach name [ports lb_*] {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
  set pin [dict get $ram_pin $bus]
  if {$bit ne ""} { append pin "\[$bit\]" }
  set box [[$ram findMTerm $pin] getBBox]
  put $name east [expr {$stack_south + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
}

# ---------------------------------------------------------------- terms, east edge
# The column results leave above the macro toward the centre column.
set stack_north [expr {$stack_south + $ram_height}]
spread [ports term_*] east [expr {$stack_north + 1.0}] [expr {$die_height - 1.0}]

# ---------------------------------------------------------------- broadcast and clock, south edge
# The clock pin takes the middle of the edge, the coverage stream and the
# reset the west half, the coefficient writes the east half.
set middle [expr {$die_width / 2}]
put clk south $middle
spread [concat [ports cov_*] [ports rst_n]] south [expr {0.15 * $die_width}] [expr {$middle - 1.0}]
spread [ports cfg_*] south [expr {$middle + 1.0}] [expr {0.85 * $die_width}]

# ---------------------------------------------------------------- scan, north edge
# Chain 0 ends in the west half and chain 1 in the east half.
put scan_en north $middle
foreach chain {0 1} {
  set centre [expr {(0.25 + 0.5 * $chain) * $die_width}]
  spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$centre - 1.0}] [expr {$centre + 1.0}]
}
