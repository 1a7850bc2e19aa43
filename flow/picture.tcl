# ============================================================================
# picture.tcl
# Picture of a placed level from its DEF
# ============================================================================

source flow/kit.tcl

set blocks    [expr {[info exists ::env(BOXES)] ? $::env(BOXES) : {}}]
set block_dir [file dirname $::env(BUILD_DIR)]

# ---------------------------------------------------------------- design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach block $blocks { read_lef $block_dir/$block/views/$block.lef }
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
save_image -resolution $resolution $::env(IMAGE)
