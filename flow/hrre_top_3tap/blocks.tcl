# ============================================================================
# blocks.tcl
# Derivative tile and macro placement, keep-outs, regions, ties
# ============================================================================

# Sourced by the floorplan after the die and tracks exist, with the sizes
# and spacing of outline.tcl.

set tech    [ord::get_db_tech]
set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------- tracks
# Tile pins sit on the M4 and M5 tracks of the tile's own frame. Each tile
# is moved onto the top's tracks, which share pitch and offset, so that
# every tile pin and every macro pin lies on a track of the top.
proc track_grid {layer axis} {
  set grid  [$::block findTrackGrid [$::tech findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  list [um [lindex $lines 0]] [um [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc snap {value grid} {
  lassign $grid offset pitch
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

set m4_rows    [track_grid M4 y]
set m5_columns [track_grid M5 x]

# ---------------------------------------------------------------- frames
# Orientations as the floorplan names them, with the axes each one mirrors.
set orients {
  0 R0    1 R0    2 R0    3 MY    4 MY    5 MY
  6 MX    7 MX    8 MX    9 R180  10 R180 11 R180
}
set mirrors {R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}}

# Takes a box of the tile's own frame to the top, for a tile whose outline
# starts at x y.
proc to_top {box orient x y} {
  lassign $box x0 y0 x1 y1
  lassign [dict get $::mirrors $orient] mirror_x mirror_y
  if {$mirror_x} { lassign [list [expr {$::tile_width - $x1}] [expr {$::tile_width - $x0}]] x0 x1 }
  if {$mirror_y} { lassign [list [expr {$::tile_height - $y1}] [expr {$::tile_height - $y0}]] y0 y1 }
  list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
}

proc pin_box {master pin} {
  set box [[$master findMTerm $pin] getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# ---------------------------------------------------------------- macro in the tile frame
# The tile's lb_rd_data pins give the macro's place, and its address and
# write pins must fall in line with the same place.
proc macro_south {tile_pin ram_pin} {
  expr {[lindex [box_centre [pin_box $::tile_master $tile_pin]] 1] - [lindex [box_centre [pin_box $::ram_master $ram_pin]] 1]}
}
set ram_south [macro_south "lb_rd_data\[0\]" "rdata_out\[0\]"]
foreach {tile_pin ram_pin} {lb_wr_data[55] wdata_in[55] lb_rd_addr[0] raddr_in[0] lb_wr_en wen_in} {
  if {abs([macro_south $tile_pin $ram_pin] - $ram_south) > 0.0005} {
    error "the tile's $tile_pin does not face $ram_pin of a macro in line with lb_rd_data"
  }
}
set ram_west [expr {$tile_width + $seam}]
set ram_east [expr {$ram_west + $ram_width}]
set frame_boxes [dict create \
  ram  [list $ram_west $ram_south $ram_east [expr {$ram_south + $ram_height}]] \
  seam [list $tile_width $ram_south $ram_west [expr {$ram_south + $ram_height}]]]

# ---------------------------------------------------------------- macros by name
# The database keeps the netlist's escapes in hierarchical names.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$ram_master getName]} continue
  if {[regexp {^g_term\[(\d+)\]\.u_line_ram\.u_regfile$} [string map {\\ {}} [$inst getName]] -> k]} {
    dict set rams $k $inst
  }
}
if {[dict size $rams] != 12} { error "[dict size $rams] line-buffer macros found, 12 expected" }

# ---------------------------------------------------------------- tile places
# Units 0 to 2 of a row fill the west half from the west strip, each with
# its macro on the east side, and units 3 to 5 mirror them in the east
# half. The centre column lies between the two halves, the middle channel
# between the rows.
set reference_x [lindex [box_centre [pin_box $tile_master clk]] 0]
set reference_y [lindex [box_centre [pin_box $tile_master "lb_rd_data\[0\]"]] 1]
set units {}

foreach {k orient} $orients {
  set column [expr {$k % 6}]
  if {$column < 3} {
    set x [expr {$strip + $column * ($unit_width + $channel)}]
  } else {
    set x [expr {$die_width - $strip - (6 - $column) * $unit_width - (5 - $column) * $channel + $ram_width + $seam}]
  }
  set y [expr {$k < 6 ? $die_height - $edge - $tile_height : $edge}]

  # Move the tile so that its reference pins land on the top's tracks.
  lassign [box_centre [to_top [list $reference_x $reference_y $reference_x $reference_y] $orient $x $y]] pin_x pin_y
  set x [expr {$x + [snap $pin_x $m5_columns] - $pin_x}]
  set y [expr {$y + [snap $pin_y $m4_rows] - $pin_y}]

  set tile [$block findInst "g_term\[$k\].u_tile"]
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orient -exact
  $tile setPlacementStatus FIRM

  set ram [dict get $rams $k]
  set box [to_top [dict get $frame_boxes ram] $orient $x $y]
  place_macro -macro_name [$ram getName] -location [lrange $box 0 1] -orientation $orient -exact
  $ram setPlacementStatus FIRM

  dict set units $k [dict create \
    tile [list $x $y [expr {$x + $tile_width}] [expr {$y + $tile_height}]] \
    ram  $box \
    seam [to_top [dict get $frame_boxes seam] $orient $x $y]]
}

# ---------------------------------------------------------------- rows and keep-outs
# Rows stop one seam short of every tile and macro, which leaves the seams
# bare, and a hard blockage covers each outline and seam besides. The
# slivers that the cut leaves in the channels beside the macros are too
# narrow for a cell row and are dropped.
set halo_x $seam
set halo_y [expr {2 * $row_height}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 2.0

dict for {k boxes} $units {
  dict for {part box} $boxes { create_blockage -region $box }
}

# ---------------------------------------------------------------- regions
# The input port and parser keep to the west strip and the output formatter
# to the east strip, each in the band of its stream pins, and the broadcast
# repeaters to a box at the middle of the centre column. Only registers and
# clock gates keep their module's name after synthesis, so they are the
# members, and the logic between them follows its wiring.
proc keep_to {name box modules} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {int(round($value * $::dbu))} }]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::block getInsts] {
    foreach module $modules {
      if {[string match $module.* [$inst getName]]} { $group addInst $inst; incr members }
    }
  }
  puts "region $name: $members registers and clock gates of $modules"
}

set band_south  [expr {0.30 * $die_height}]
set band_north  [expr {0.70 * $die_height}]
set centre_west [expr {[lindex [dict get $units 2 ram] 2] + $halo_x}]
set centre_east [expr {[lindex [dict get $units 3 ram] 0] - $halo_x}]
keep_to west_strip [list [lindex $core_area 0] $band_south \
  [expr {[lindex [dict get $units 0 tile] 0] - $halo_x}] $band_north] {u_in_port u_parser}
keep_to east_strip [list [expr {[lindex [dict get $units 5 tile] 2] + $halo_x}] $band_south \
  [lindex $core_area 2] $band_north] {u_out_format}
keep_to centre_box [list $centre_west [expr {0.45 * $die_height}] $centre_east [expr {0.55 * $die_height}]] \
  {u_broadcast}

# ---------------------------------------------------------------- ties
# Synthesis leaves one tie cell for each constant, whose nets reach the
# mask and unused data pins of all 12 macros. Each macro gets its own tie
# cell for each constant instead, placed near it.
dict for {k ram} $rams {
  set loads [dict create]
  foreach pin [$ram getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$other isOutputSignal] && [string match TIE* [$master getName]]} {
        dict lappend loads [$master getName] $pin
      }
    }
  }
  dict for {name pins} $loads {
    # Plain net names, since a hierarchical one with brackets is read back
    # wrongly inside a bus concatenation of the netlist.
    set constant [string tolower [string range $name 0 4]]
    set tie      [odb::dbInst_create $block [$db findMaster $name] "[$ram getName]_$constant"]
    set tie_net  [odb::dbNet_create $block "line_ram_${k}_$constant"]
    foreach output [$tie getITerms] {
      if {[$output isOutputSignal]} { $output connect $tie_net }
    }
    foreach pin $pins {
      $pin disconnect
      $pin connect $tie_net
    }
  }
}

# ---------------------------------------------------------------- macro alignment
# Each line-buffer pin of a tile must face its macro pin at the same height
# and on an M4 track, so that one straight M4 wire joins them across the
# seam.
set alignment [open $reports/2_macro_alignment.rpt w]
puts $alignment [format "%-3s %-5s %-16s %-30s %9s %9s %7s %6s %s" \
  k orient "tile pin" "macro pin" "tile y" "macro y" dy gap track]
set samples {lb_rd_data[0] lb_rd_data[55] lb_wr_data[0] lb_wr_data[55] lb_rd_addr[0] lb_wr_addr[6] lb_rd_en lb_wr_en}
set misses  0
set checked 0

proc pin_centre {pin} {
  set box [$pin getBBox]
  list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

foreach {k orient} $orients {
  set tile [$block findInst "g_term\[$k\].u_tile"]
  foreach pin [$tile getITerms] {
    set name [[$pin getMTerm] getName]
    if {![string match lb_* $name]} continue
    lassign [pin_centre $pin] tile_x tile_y
    set best ""
    foreach other [[$pin getNet] getITerms] {
      if {[[$other getInst] getMaster] ne $ram_master} continue
      lassign [pin_centre $other] x y
      set best [list [string map {\\ {} .u_regfile {}} "[[$other getInst] getName]/[[$other getMTerm] getName]"] $x $y]
    }
    if {$best eq ""} { error "g_term\[$k\] $name reaches no macro pin" }
    lassign $best macro_pin macro_x macro_y
    set dy       [expr {$macro_y - $tile_y}]
    set on_track [expr {abs([snap $tile_y $m4_rows] - $tile_y) < 0.0005}]
    set aligned  [expr {abs($dy) < 0.0005 && $on_track}]
    incr checked
    if {!$aligned} { incr misses }
    if {$name in $samples || !$aligned} {
      puts $alignment [format "%-3d %-5s %-16s %-30s %9.3f %9.3f %7.3f %6.3f %s" $k $orient $name $macro_pin \
        $tile_y $macro_y $dy [expr {abs($macro_x - $tile_x)}] [expr {$on_track ? "on" : "off"}]]
    }
  }
}
puts $alignment "\n$checked line-buffer pins checked, $misses off their macro pin's height or off an M4 track"
close $alignment
puts "macro alignment: $checked line-buffer pins checked, $misses misses"

# ---------------------------------------------------------------- floorplan figures
# The gap between tiles counts from one tile's edge to the next tile's,
# across the macro and the channel where the tile rises past its macro.
proc tile_gap {west east} {
  expr {[lindex [dict get $::units $east tile] 0] - [lindex [dict get $::units $west tile] 2]}
}
proc unit_channel {west east} {
  set west_edge [tcl::mathfunc::max [lindex [dict get $::units $west tile] 2] [lindex [dict get $::units $west ram] 2]]
  set east_edge [tcl::mathfunc::min [lindex [dict get $::units $east tile] 0] [lindex [dict get $::units $east ram] 0]]
  expr {$east_edge - $west_edge}
}

set figures [open $reports/2_floorplan.rpt w]
set north_tile  [dict get $units 0 tile]
set south_tile  [dict get $units 6 tile]
set column_west [lindex [dict get $units 2 ram] 2]
set column_east [lindex [dict get $units 3 ram] 0]
foreach {label value} [list \
    "die (um)"               [format "%.3f x %.3f" $die_width $die_height] \
    "aspect"                 [format %.3f [expr {$die_width / $die_height}]] \
    "tile (um)"              [format "%.3f x %.3f" $tile_width $tile_height] \
    "unit width (um)"        [format %.3f $unit_width] \
    "seam (um)"              [format %.3f [expr {[lindex [dict get $units 0 ram] 0] - [lindex [dict get $units 0 tile] 2]}]] \
    "west strip (um)"        [format %.3f [lindex [dict get $units 0 tile] 0]] \
    "east strip (um)"        [format %.3f [expr {$die_width - [lindex [dict get $units 5 tile] 2]}]] \
    "channels west (um)"     [format "%.3f %.3f" [unit_channel 0 1] [unit_channel 1 2]] \
    "channels east (um)"     [format "%.3f %.3f" [unit_channel 3 4] [unit_channel 4 5]] \
    "tile gaps west (um)"    [format "%.3f %.3f" [tile_gap 0 1] [tile_gap 1 2]] \
    "tile gaps east (um)"    [format "%.3f %.3f" [tile_gap 3 4] [tile_gap 4 5]] \
    "centre column (um)"     [format "%.3f (x %.3f to %.3f), %.0f um2" [expr {$column_east - $column_west}] \
                                $column_west $column_east [expr {($column_east - $column_west) * $die_height}]] \
    "middle channel (um)"    [format %.3f [expr {[lindex $north_tile 1] - [lindex $south_tile 3]}]] \
    "north edge (um)"        [format %.3f [expr {$die_height - [lindex $north_tile 3]}]] \
    "south edge (um)"        [format %.3f [lindex $south_tile 1]] \
    "macro south in tile (um)" [format %.3f $ram_south]] {
  puts $figures [format "%-26s %s" $label $value]
}
close $figures
