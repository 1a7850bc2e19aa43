# ============================================================================
# kit.tcl
# ASAP7 files, corners and cell choices of both levels
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ---------------------------------------------------------------- threshold flavours
# Cell names end in the short tag, Liberty files carry the long one. The
# first flavour listed gives the tie and tap cells.
set vt_names  {L LVT R RVT SL SLVT}
set vts       [expr {[info exists ::env(VT)] ? $::env(VT) : "L"}]
set primary   [lindex $vts 0]

# Flavours that only setup repair may choose, and only on failing paths.
# Their libraries and abstracts are read with the others.
set repair_vts [expr {[info exists ::env(REPAIR_VT)] ? $::env(REPAIR_VT) : {}}]

# ---------------------------------------------------------------- corners
set corner_tags {ss SS ff FF tt TT}

# The line-buffer macros' clock branch is built of RVT buffers, whose delay
# grows more from FF to SS than that of the LVT clock tree inside the tile.
# Only their buffers are read, and no stage may choose them on its own.
set branch_vt R

proc cell_libs {corner} {
  set tag   [dict get $::corner_tags $corner]
  set files {}
  foreach vt [concat $::vts $::repair_vts] {
    set name [dict get $::vt_names $vt]
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  if {$::branch_vt ni $::vts} {
    set name [dict get $::vt_names $::branch_vt]
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz
  }
  return $files
}

# The line-buffer register file has a typical view only, read at every corner.
set macro_lib $lib_dir/fakeregfile_128x64.lib

# ---------------------------------------------------------------- physical views
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set macro_lef $lef_dir/fakeregfile_128x64.lef
set cell_lefs [lmap vt [lsort -unique [concat $vts $repair_vts $branch_vt]] { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

set site      asap7sc7p5t
set tap_cell  TAPCELL_ASAP7_75t_$primary
set tie_high  [list TIEHIx1_ASAP7_75t_$primary H]
set tie_low   [list TIELOx1_ASAP7_75t_$primary L]

# ---------------------------------------------------------------- barred cells
# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same
# QN polarity. DFFHQx4 has no such twin, and scan flops and clock gates come
# only from the scan swap and the RTL.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}
if {$branch_vt ni $vts} { lappend dont_use_common *_ASAP7_75t_$branch_vt }
foreach vt $repair_vts { lappend dont_use_common *_ASAP7_75t_$vt }
set dont_use_synth  [concat $dont_use_common SDF*]
set dont_use_layout [concat $dont_use_common DFFHQN*]
