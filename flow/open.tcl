# ============================================================================
# open.tcl
# Load a stage's design with its corners and constraints
# ============================================================================

# The calling stage sets design_input to the netlist or database it starts
# from.

source flow/kit.tcl

set level   $::env(LEVEL)
set module  [expr {[info exists ::env(MODULE)] && $::env(MODULE) ne "" ? $::env(MODULE) : $level}]
set build   $::env(BUILD_DIR)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]

# A level built around hardened blocks reads each block's abstract and its
# timing view of every corner from the views folder of the block's level.
# BLOCK_DIRS names those levels' build folders, one for each block.
set blocks     [expr {[info exists ::env(BOXES)] ? $::env(BOXES) : {}}]
set block_dir  [file dirname $build]
set block_dirs [expr {[info exists ::env(BLOCK_DIRS)] && $::env(BLOCK_DIRS) ne "" ? $::env(BLOCK_DIRS) :
  [lmap block $blocks { file join $block_dir $block }]}]

# ---------------------------------------------------------------- libraries
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $macro_lib] {
    read_liberty -corner $corner $lib
  }
  foreach block $blocks folder $block_dirs {
    read_liberty -corner $corner $folder/views/${block}_[dict get $corner_tags $corner].lib
  }
}

# ---------------------------------------------------------------- design
if {[file extension $design_input] eq ".v"} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $macro_lef
  foreach block $blocks folder $block_dirs { read_lef $folder/views/$block.lef }
  read_verilog $design_input
  link_design $module
} else {
  read_db $design_input
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
}

# ---------------------------------------------------------------- constraints
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_layout
