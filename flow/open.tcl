# ============================================================================
# open.tcl
# Load a stage's design with its corners and constraints
# ============================================================================

# The calling stage sets design_input to the netlist or database it starts
# from.

source flow/kit.tcl

set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set corners {ss ff}

# ---------------------------------------------------------------- libraries
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $macro_lib] {
    read_liberty -corner $corner $lib
  }
}

# ---------------------------------------------------------------- design
if {[file extension $design_input] eq ".v"} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $macro_lef
  read_verilog $design_input
  link_design $level
} else {
  read_db $design_input
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
}

# ---------------------------------------------------------------- constraints
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_layout
