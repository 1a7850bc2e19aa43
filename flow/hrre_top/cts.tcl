# ============================================================================
# cts.tcl
# Scan crossings and clock gate buffers after the top's tree
# ============================================================================

# Sourced by the clock tree stage after the tree and before the repairs.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- chains
# Placement splits each crossing into a string of repeaters a few microns
# apart, 20 ps each, for 245 ps of the 320 ps port budget. Each crossing
# keeps its port buffer and gets one repeater in the middle channel, and
# the repairs then leave it alone.
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
}

# Buffers in a row from a net towards the tile pin or the port.
proc chain_from {net} {
  set buffers {}
  while 1 {
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? [$term getInst] : [continue]} }]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {![string match BUF* [[$load getMaster] getName]]} break
    lappend buffers $load
    set net [[output_term $load] getNet]
  }
  return $buffers
}

set tile_box [[$block findInst "g_term\[6\].u_tile"] getBBox]
set middle_y [expr {([$tile_box yMax] / double($dbu)) + 4.98}]
set repeater BUFx6f_ASAP7_75t_$primary
set kept_nets {}

foreach k {6 7 8 9 10 11} {
  set tile [$block findInst "g_term\[$k\].u_tile"]
  foreach bit {0 1} {
    foreach way {out in} {
      set pin      [$tile findITerm "scan_$way\[$bit\]"]
      set tile_pin [get_pins "g_term\\\[$k\\\].u_tile/scan_$way\\\[$bit\\\]"]
      set x        [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]

      # The buffer at the port stays, those between go.
      if {$way eq "out"} {
        set extra [lrange [chain_from [$pin getNet]] 0 end-1]
      } else {
        set port [$block findBTerm "scan_in\[[expr {2 * $k + $bit}]\]"]
        set extra [lrange [chain_from [$port getNet]] 1 end]
      }
      set names [lmap inst $extra { $inst getName }]
      if {[llength $names]} { remove_buffers {*}$names }

      if {$way eq "out"} {
        set added [insert_buffer -buffer_cell $repeater -net [get_nets -of_objects $tile_pin] -location [list $x $middle_y] \
          -buffer_name scan_cross_${k}_${way}${bit} -net_name scan_cross_${k}_${way}${bit}]
      } else {
        set added [insert_buffer -buffer_cell $repeater -load_pins $tile_pin \
          -location [list $x $middle_y] -buffer_name scan_cross_${k}_${way}${bit} -net_name scan_cross_${k}_${way}${bit}]
      }
      set repeater_inst [get_cells [get_full_name $added]]
      foreach term [get_pins -of_objects $repeater_inst] { lappend kept_nets [get_nets -of_objects $term] }
      set_dont_touch $repeater_inst
      puts "scan crossing g_term\[$k\] scan_$way\[$bit\]: [llength $names] repeaters removed, one put at [format %.1f $x] [format %.1f $middle_y]"
    }
  }
}

set_net_routing -layers M6-M7 $kept_nets
set_dont_touch $kept_nets

# ---------------------------------------------------------------- clock gates
# The tree hangs a few clock gates on the far end of a long leaf net, where
# their clock slew reaches 80 ps against the 60 ps limit at the typical
# corner. The gates on such a net share a buffer of their own beside them.
estimate_parasitics -placement
set gate_clocks [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
  with_output_to_variable text { report_slews -corner tt $pin }
  set slew 0.0
  foreach {match value} [regexp -all -inline {[\d.]+:([\d.]+)} $text] { set slew [expr {max($slew, $value)}] }
  if {$slew > 45.0} { dict lappend gate_clocks [get_full_name [get_nets -of_objects $pin]] $pin }
}

set count 0
dict for {net pins} $gate_clocks {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_$primary -load_pins $pins -location [list $x $y] \
    -buffer_name gate_clock_buffer_$count -net_name gate_clock_$count
  puts "clock gates on $net: [llength $pins] get a buffer at [format %.1f $x] [format %.1f $y]"
  incr count
}
