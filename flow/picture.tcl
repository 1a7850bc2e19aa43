# ============================================================================
# picture.tcl
# Picture of a placed level from its DEF
# ============================================================================

source flow/kit.tcl

set blocks     [expr {[info exists ::env(BOXES)] ? $::env(BOXES) : {}}]
set block_dir  [file dirname $::env(BUILD_DIR)]
set block_dirs [expr {[info exists ::env(BLOCK_DIRS)] && $::env(BLOCK_DIRS) ne "" ? $::env(BLOCK_DIRS) :
  [lmap block $blocks { file join $block_dir $block }]}]

# ---------------------------------------------------------------- design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach block $blocks folder $block_dirs { read_lef $folder/views/$block.lef }
read_def $::env(DEF)

# ---------------------------------------------------------------- picture
# Without a window only one display setting can change per picture, so
# the supply wiring below M9 is dropped from this session instead. Cells,
# blocks, pins, blockages and the M9 straps under the bumps remain.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { odb::dbSBox_destroy $box }
    }
  }
}
# Microns a pixel
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]

# AROUND names instances, such as an ECO's window fill, whose bounding box
# with 10 um on each side is drawn in place of the whole die.
set area {}
if {[info exists ::env(AROUND)] && $::env(AROUND) ne ""} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match $::env(AROUND) [$inst getName]]} { lappend boxes [$inst getBBox] }
  }
  if {![llength $boxes]} { error "picture: no instance matches $::env(AROUND)" }
  set area [list -area [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu) - 10}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu) - 10}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu) + 10}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu) + 10}]]]
}
save_image -resolution $resolution {*}$area $::env(IMAGE)
