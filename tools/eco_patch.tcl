# ============================================================================
# eco_patch.tcl
# gatesyn mapping of an ECO patch onto spare types
# ============================================================================

source flow/kit.tcl

set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
read_liberty [cell_libs ss]
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs

# ---------------------------------------------------------------- spare types
# Spares are placed in the primary flavour only, so every other cell, tie
# cells and flops included, is barred.
set spare_types {INVx1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 BUFx2}
set_dont_use *
unset_dont_use [lmap type $spare_types { string cat $type _ASAP7_75t_$primary }]
set_port_buffer -none

# ---------------------------------------------------------------- patch
read_rtl -top eco_patch $::env(PATCH)
synthesize -effort high -goal area

report_cell_usage > $reports/eco_patch_cells.rpt

set cells [get_cells *]
set counts [dict create]
foreach cell $cells {
  dict incr counts [get_property $cell ref_name]
}
set summary [open $reports/eco_patch_counts.txt w]
puts $summary [format "%-24s %s" gates [llength $cells]]
dict for {name value} $counts { puts $summary [format "%-24s %s" $name $value] }
close $summary

write_netlist -noattr $out_dir/eco_patch_mapped.v
