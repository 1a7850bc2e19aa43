# ============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ============================================================================

set design_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/open.tcl

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------- swap
# DFFHQNx1 to x3 and SDFHx1 to x3 share the QN output, so D, CLK and QN move
# over as they are and the stored value keeps its polarity. The twin takes
# the flop's name and its placement group. Scan inputs stay open until the
# chains are stitched after global placement.
set swapped 0
set left    {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $cell -> size vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $cell]} { lappend left "[$inst getName] ($cell)" }
    continue
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  if {$group ne "NULL"} { $group addInst $twin }
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $left]} {
  error "sequential cells without a scan twin: [join $left {, }]"
}
puts "scan swap: $swapped flops replaced"

# ---------------------------------------------------------------- spares
if {[info exists ::env(SPARE_RADIUS)] && $::env(SPARE_RADIUS) ne ""} { source flow/spares.tcl }

# The twins are new instances, so their supply pins join the grid here.
global_connect

report_design_area
write_db $build/3_scan.odb
