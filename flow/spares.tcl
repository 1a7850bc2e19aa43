# ============================================================================
# spares.tcl
# Spare cell groups placed on a grid before placement
# ============================================================================

# Sourced by the scan swap of a level that sets SPARE_RADIUS, after its
# flops have their scan twins, so that the spare flop stays as placed.

set spare_radius [expr {double($::env(SPARE_RADIUS))}]
set dbu          [$block getDbUnitsPerMicron]
set site_step    [[[lindex [$block getRows] 0] getSite] getWidth]
set reports      $build/reports
file mkdir $reports

# ---------------------------------------------------------------- group
# A group fills two rows, so that it also fits the narrow channels beside
# the macro stacks. Roles are in placement order, west to east, lower row
# first. Every logic input and the flop's D are tied low by the group's own
# tie cell.
set roles {
  0 flop  SDFHx1   0 buf   BUFx2    0 inv0  INVx1    0 inv1  INVx1
  0 tie   TIELOx1  0 nand0 NAND2x1  1 nand1 NAND2x1  1 nor0  NOR2x1
  1 nor1  NOR2x1   1 aoi   AOI22x1  1 oai   OAI22x1  1 xor   XOR2x1
}
set row_widths {0 0 1 0}
foreach {tier role cell} $roles {
  set master [$db findMaster ${cell}_ASAP7_75t_$primary]
  if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_$primary" }
  dict set spare_masters $role $master
  dict incr row_widths $tier [$master getWidth]
}
set group_width [tcl::mathfunc::max {*}[dict values $row_widths]]

# ---------------------------------------------------------------- free row space
# Each row's free spans, in database units, less every placed instance
# (taps and endcaps at this stage). Rows are already cut around blocks,
# macros and their seams and halos. Rows pair up from the south, and a
# group takes a span that both rows of a pair have free.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

set row_spans [dict create]
foreach row [$block getRows] {
  set box  [$row getBBox]
  set y    [$box yMin]
  set free [list [list [$box xMin] [$box xMax]]]
  set used [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  foreach piece $used {
    lassign $piece x0 x1
    set next {}
    foreach span $free {
      lassign $span a b
      if {$x1 <= $a || $x0 >= $b} { lappend next $span; continue }
      if {$x0 > $a} { lappend next [list $a $x0] }
      if {$x1 < $b} { lappend next [list $x1 $b] }
    }
    set free $next
  }
  foreach span $free {
    dict lappend row_spans $y [list {*}$span [$row getOrient] [$box yMax]]
  }
}

set spans {}
set row_ys [lsort -integer [dict keys $row_spans]]
for {set k 0} {$k + 1 < [llength $row_ys]} {incr k 2} {
  set low  [lindex $row_ys $k]
  set high [lindex $row_ys [expr {$k + 1}]]
  foreach lower [dict get $row_spans $low] {
    lassign $lower a b orient_low top_low
    if {$top_low != $high} continue
    foreach upper [dict get $row_spans $high] {
      lassign $upper c d orient_high top_high
      set x0 [expr {max($a, $c)}]
      set x1 [expr {min($b, $d)}]
      if {$x1 - $x0 >= $group_width} { lappend spans [list $low $x0 $x1 $orient_low $top_high $orient_high] }
    }
  }
}
if {![llength $spans]} { error "spares: no pair of rows holds a group" }

# ---------------------------------------------------------------- regions
# The top names a group's region from the blocks around it: the strips
# west and east of every block, the centre column and the channels between
# block columns, and the middle channel and edges between and beyond the
# block rows. A level without blocks is one region.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
}

proc spare_region {x y} {
  if {![llength $::blocks]} { return $::env(SPARE_REGION) }
  set west [tcl::mathfunc::min {*}[lmap box $::blocks { $box xMin }]]
  set east [tcl::mathfunc::max {*}[lmap box $::blocks { $box xMax }]]
  if {$x < $west} { return west }
  if {$x > $east} { return east }

  set above 0
  set below 0
  set in_column 0
  set gap_west $west
  set gap_east $east
  foreach box $::blocks {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      set in_column 1
      if {[$box yMin] > $y} { set above 1 }
      if {[$box yMax] < $y} { set below 1 }
    } elseif {[$box xMax] < $x} {
      set gap_west [expr {max($gap_west, [$box xMax])}]
    } else {
      set gap_east [expr {min($gap_east, [$box xMin])}]
    }
  }
  if {!$in_column} {
    return [expr {($gap_east - $gap_west) > 2 * $::spare_radius * $::dbu ? "centre" : "channel"}]
  }
  if {$above && $below} { return middle }
  return [expr {$above ? "south" : "north"}]
}

# ---------------------------------------------------------------- grid
# A square grid whose pitch keeps every point of its cell within the
# radius of the cell's centre. Points that fall on no free span (blocks,
# macros, seams, halos) are dropped, and groups are then added where row
# space is left further than the radius from every group.
set core   [$block getCoreArea]
set pitch  [expr {$spare_radius * sqrt(2.0) * $dbu}]
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set nx     [expr {int(ceil($width / $pitch))}]
set ny     [expr {int(ceil($height / $pitch))}]

# The free span that can take a group nearest to a point, within a reach.
proc nearest_span {x y reach} {
  set best  ""
  set score $reach
  set index 0
  foreach span $::spans {
    lassign $span row_y x0 x1 orient top
    set dy [expr {abs(($row_y + $top) / 2.0 - $y)}]
    if {$dy < $score} {
      set left  [expr {$x0 + $::group_width / 2.0}]
      set right [expr {$x1 - $::group_width / 2.0}]
      set cx    [expr {min(max($x, $left), $right)}]
      set d     [expr {hypot($cx - $x, $dy)}]
      if {$d < $score} { set score $d; set best [list $index $cx] }
    }
    incr index
  }
  return $best
}

# Takes a group's width out of a span at about x and returns the origin.
proc take_span {index x} {
  lassign [lindex $::spans $index] row_y x0 x1 orient top orient_high
  set start [expr {$x0 + int(round(($x - $::group_width / 2.0 - $x0) / $::site_step)) * $::site_step}]
  set start [expr {min(max($start, $x0), $x0 + (($x1 - $x0 - $::group_width) / $::site_step) * $::site_step)}]
  set end   [expr {$start + $::group_width}]
  set pieces {}
  if {$start - $x0 >= $::group_width} { lappend pieces [list $row_y $x0 $start $orient $top $orient_high] }
  if {$x1 - $end >= $::group_width} { lappend pieces [list $row_y $end $x1 $orient $top $orient_high] }
  set ::spans [lreplace $::spans $index $index {*}$pieces]
  return [list $start $row_y $orient $top $orient_high]
}

set groups {}
set snap [expr {0.25 * $pitch}]
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set x [expr {[$core xMin] + ($i + 0.5) * $width / $nx}]
    set y [expr {[$core yMin] + ($j + 0.5) * $height / $ny}]
    set found [nearest_span $x $y $snap]
    if {$found eq ""} continue
    lappend groups [take_span {*}$found]
  }
}
set grid_groups [llength $groups]

# Row space to cover: points along every free span of every other row,
# about a fifth of the radius apart, whether or not a group fits there.
set samples {}
set step [expr {0.2 * $spare_radius * $dbu}]
for {set k 0} {$k < [llength $row_ys]} {incr k 2} {
  set row_y [lindex $row_ys $k]
  foreach span [dict get $row_spans $row_y] {
    lassign $span x0 x1
    for {set x [expr {$x0 + min($step, $x1 - $x0) / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
      lappend samples [list $x $row_y]
    }
  }
}

proc group_centre {group} {
  lassign $group start row_y
  set top [lindex $group 3]
  list [expr {$start + $::group_width / 2.0}] [expr {($row_y + $top) / 2.0}]
}

proc uncovered {samples groups} {
  set limit [expr {$::spare_radius * $::dbu}]
  set left {}
  foreach sample $samples {
    lassign $sample x y
    set covered 0
    foreach group $groups {
      lassign [group_centre $group] gx gy
      if {hypot($gx - $x, $gy - $y) <= $limit} { set covered 1; break }
    }
    if {!$covered} { lappend left $sample }
  }
  return $left
}

# Each added group sits at the middle of the uncovered space within the
# radius of the first uncovered point, west to east.
set left [uncovered $samples $groups]
while {[llength $left]} {
  lassign [lindex [lsort -real -index 0 $left] 0] x y
  set near {}
  foreach sample $left {
    if {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) <= $spare_radius * $dbu} { lappend near $sample }
  }
  set mx [expr {[tcl::mathop::+ {*}[lmap sample $near { lindex $sample 0 }]] / double([llength $near])}]
  set my [expr {[tcl::mathop::+ {*}[lmap sample $near { lindex $sample 1 }]] / double([llength $near])}]
  set found [nearest_span $mx $my [expr {0.5 * $spare_radius * $dbu}]]
  if {$found ne ""} {
    lassign [lindex $spans [lindex $found 0]] row_y x0 x1 orient top
    if {hypot([lindex $found 1] - $x, ($row_y + $top) / 2.0 - $y) > $spare_radius * $dbu} { set found "" }
  }
  if {$found eq ""} { set found [nearest_span $x $y [expr {$spare_radius * $dbu}]] }
  if {$found eq ""} { error "spares: no room for a group near [expr {$x / $dbu}] [expr {$y / $dbu}] um" }
  set group [take_span {*}$found]
  lappend groups $group
  set left [uncovered $left [list $group]]
}

# ---------------------------------------------------------------- cells
set clock_net   [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set counts      [dict create]
set table       [open $reports/3_spares.rpt w]
puts $table [format "%-16s %-8s %10s %10s" group region "x (um)" "y (um)"]

foreach group [lsort -integer -index 0 [lsort -integer -index 1 $groups]] {
  lassign $group start row_y orient top orient_high
  set row_height [expr {($top - $row_y) / 2}]
  lassign [group_centre $group] gx gy
  set region [spare_region $gx $gy]
  set number [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
  dict set counts $region [expr {$number + 1}]
  set prefix "spare_${region}_$number"
  set tie_net [odb::dbNet_create $block ${prefix}_low]

  set x [dict create 0 $start 1 $start]
  foreach {tier role cell} $roles {
    set master [dict get $spare_masters $role]
    set inst   [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [expr {$tier ? $orient_high : $orient}]
    $inst setLocation [dict get $x $tier] [expr {$row_y + $tier * $row_height}]
    $inst setPlacementStatus FIRM
    dict incr x $tier [$master getWidth]

    foreach pin [$inst getITerms] {
      set name [[$pin getMTerm] getName]
      if {[$pin isOutputSignal]} {
        if {$role eq "tie"} { $pin connect $tie_net }
        continue
      }
      if {![$pin isInputSignal]} continue
      switch -- "$role $name" {
        "flop CLK" { $pin connect $clock_net }
        "flop SE"  { $pin connect $scan_enable }
        "flop SI"  {}
        default    { $pin connect $tie_net }
      }
    }
    # The tree builder stops on a flop that is not to be touched.
    if {$role ne "flop"} { $inst setDoNotTouch 1 }
  }
  $tie_net setDoNotTouch 1
  puts $table [format "%-16s %-8s %10.3f %10.3f" $prefix $region [expr {$gx / $dbu}] [expr {$gy / $dbu}]]
}

set area 0.0
foreach {tier role cell} $roles {
  set master [dict get $spare_masters $role]
  set area [expr {$area + [llength $groups] * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $table ""
puts $table [format "%d groups (%d from the grid of %d x %d at %.2f um), %.1f um2" \
  [llength $groups] $grid_groups $nx $ny [expr {$pitch / $dbu}] $area]
dict for {region number} $counts { puts $table [format "%-8s %d" $region $number] }
close $table
puts "spares: [llength $groups] groups, $grid_groups from the grid, [format %.1f $area] um2"
