# ============================================================================
# pins.tcl
# Top pins on the four die edges
# ============================================================================

set die [$block getDieArea]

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
# West and east pins sit on M4 tracks, north and south pins on M5 tracks
# clear of the M5 supply straps.
set edge_layer {west M4 east M4 south M5 north M5}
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
    west  { set location [list 0 $best] }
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

# ---------------------------------------------------------------- streams, west and east
# The input port and parser sit in the west strip and the output formatter
# in the east strip, each beside its stream's pins.
set band [list [expr {0.35 * $die_height}] [expr {0.65 * $die_height}]]
spread [ports in_*]  west {*}$band
spread [ports out_*] east {*}$band

# ---------------------------------------------------------------- tile scan, north edge
# Each tile's chain pins go straight above the tile's own scan pins. The
# south row's tiles face the south edge with theirs, so their top pins take
# the free tracks next to those of the tile above and their chains cross
# the north tile's column.
foreach k [lsort -integer [dict keys $units]] {
  set tile [$block findInst "g_term\[$k\].u_tile"]
  foreach pin [$tile getITerms] {
    set name [[$pin getMTerm] getName]
    if {![regexp {^scan_(in|out)\[(\d)\]$} $name -> way bit]} continue
    set box [$pin getBBox]
    put "scan_$way\[[expr {2 * $k + $bit}]\]" north [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  }
}

# The south row's chains cross 175 um of die. Kept to M6 and M7 above the
# north tiles, each is one straight wire, where repeaters in the channels
# below M6 took 300 ps of the 320 ps port budget.
set crossing_nets {}
foreach k [lsort -integer [dict keys $units]] {
  if {$k < 6} continue
  foreach pin [[$block findInst "g_term\[$k\].u_tile"] getITerms] {
    if {[regexp {^scan_(in|out)\[\d\]$} [[$pin getMTerm] getName]]} { lappend crossing_nets [[$pin getNet] getName] }
  }
}
set_net_routing -layers M6-M7 [get_nets $crossing_nets]

# ---------------------------------------------------------------- top scan, north edge
# The top's own four chains start and end over the centre column, chain 24
# furthest west, and scan_en takes the middle of the edge.
set middle_x [expr {$die_width / 2}]
put scan_en north $middle_x
foreach chain {24 25 26 27} {
  set at [expr {$centre_west + (($chain - 24) + 0.5) / 4.0 * ($centre_east - $centre_west)}]
  spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$at - 1.0}] [expr {$at + 1.0}]
}

# ---------------------------------------------------------------- clock and reset, south edge
put clk   south $middle_x
put rst_n south [expr {$middle_x - 4.0}]
