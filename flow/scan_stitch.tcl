# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

set design_input $::env(BUILD_DIR)/4_gplace.odb
source flow/open.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]

# ---------------------------------------------------------------- chain order
# The level's chains, named by their scan port bits, share the flops from
# west to east in slices of equal count, the first chain furthest west, so
# that any two differ by one flop at most. Each slice is cut into an even
# number of upright strips, walked south in the first, north in the next and
# so on. A chain then starts and ends at the north edge beside its scan
# pins. The strip count trades the climbs between strips against the zigzag
# within a strip.
proc chain_order {flops} {
  set xs     [lmap flop $flops { lindex $flop 1 }]
  set ys     [lmap flop $flops { lindex $flop 2 }]
  set west   [tcl::mathfunc::min {*}$xs]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strips [expr {max(2, 2 * int(round(sqrt([llength $flops] * $width / (3.0 * $height)) / 2)))}]

  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $flops {
      set at [expr {min($strips - 1, int(($strips * ([lindex $flop 1] - $west)) / $width))}]
      if {$at == $strip} { lappend members $flop }
    }
    set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 2 $members]
  }
  return $order
}

# The last flop of a chain is the one nearest the end whose output drives no
# buffer or inverter, so that a trace of the chain through buffers meets
# only the port buffer after it.
proc buffered {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$pin getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc chain_end {order} {
  for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
    if {![buffered [lindex $order $at 0]]} {
      return [concat [lreplace $order $at $at] [list [lindex $order $at]]]
    }
  }
  return $order
}

set chain_ports [expr {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne "" ? $::env(SCAN_CHAINS) : {0 1}}]
set count       [llength $chain_ports]
set chains      {}
for {set slice 0} {$slice < $count} {incr slice} {
  set first [expr {$slice * [llength $flops] / $count}]
  set last  [expr {($slice + 1) * [llength $flops] / $count - 1}]
  lappend chains [chain_end [chain_order [lrange $flops $first $last]]]
}

# ---------------------------------------------------------------- nets
proc port_net {name} {
  set port [$::block findBTerm $name]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# ---------------------------------------------------------------- stitch
# The RTL ties scan_out low through a buffer at each port. That buffer stays
# as the chain's port driver and takes the last flop's output instead.
set buffer [$db findMaster BUFx2_ASAP7_75t_$primary]
foreach chain $chain_ports members $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $members {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set port     [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver   ""
  if {$port_net ne "NULL"} {
    foreach pin [$port_net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$port_net ne "NULL"} { $port disconnect }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $port_net
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net
  }
  # The port driver goes right under its pin; detailed placement legalizes it.
  set pin_box [$port getBBox]
  $driver setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]
  $driver setPlacementStatus PLACED
  puts "scan chain $chain: [llength $members] flops"
}

# ---------------------------------------------------------------- ties left idle
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set idle 1
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set idle 0 }
  }
  if {$idle} {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$pin isOutputSignal]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
  }
}

report_design_area
write_db $build/5_stitch.odb
