# ============================================================================
# repair.tcl
# Setup repair with the repair flavours held to their share
# ============================================================================

# Sourced behind open.tcl by the stages that repair timing. The flavours of
# REPAIR_VT stay barred for every other step. Setup repair may choose them
# only while they hold less than REPAIR_VT_SHARE of the level's cells.

set repair_vt_share [expr {[info exists ::env(REPAIR_VT_SHARE)] ? $::env(REPAIR_VT_SHARE) : 0}]

# ---------------------------------------------------------------- counts
# Logic cells of the level, without fill, taps, macros and blocks
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
    lappend cells $inst
  }
  return $cells
}

proc repair_vt_cells {} {
  set cells {}
  foreach inst [logic_cells] {
    foreach vt $::repair_vts {
      if {[string match *_ASAP7_75t_$vt [[$inst getMaster] getName]]} { lappend cells $inst }
    }
  }
  return $cells
}

# ---------------------------------------------------------------- setup
proc repair_setup {} {
  set margin $::env(SETUP_MARGIN)
  if {![llength $::repair_vts]} {
    repair_timing -setup -setup_margin $margin
    return
  }

  set barred [lmap vt $::repair_vts { string cat *_ASAP7_75t_$vt }]
  set cap [expr {int($::repair_vt_share * [llength [logic_cells]])}]
  if {[llength [repair_vt_cells]] < $cap} {
    unset_dont_use $barred
    repair_timing -setup -setup_margin $margin
    set_dont_use $barred
  }

  # Past the share, the chosen cells with the most setup slack go back to
  # the primary flavour, and the repair goes on without the others.
  set chosen [repair_vt_cells]
  set over [expr {[llength $chosen] - $cap}]
  if {$over <= 0} return
  set ranked {}
  foreach inst $chosen {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set value [get_property $pin slack_max]
      if {$value ne "INF" && $value < $slack} { set slack $value }
    }
    lappend ranked [list $inst $slack]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$over - 1}]] {
    set inst [lindex $entry 0]
    set name [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$::primary]
    replace_cell [get_cells [$inst getName]] $name
  }
  puts "repair: $over cells past the share of $cap went back to the primary flavour"
  repair_timing -setup -setup_margin $margin
}
