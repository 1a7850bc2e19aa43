# ============================================================================
# macro_clock.tcl
# Early clock branch of each tile's line-buffer macro
# ============================================================================

# Sourced by the clock tree stage twice: with macro_clock_step "free" before
# the tree, and with "build" after it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macro_master     fakeregfile_128x64
set macro_clock_pins {wclk rclk}

proc tile_macro {k} {
  set inst [$::block findInst "g_term\\\[$k\\\].u_line_ram.u_regfile"]
  if {$inst eq "NULL"} { error "macro clock: g_term\[$k\].u_line_ram has no register file" }
  return $inst
}

source flow/hrre_top/macro_clock_nets.tcl

# ---------------------------------------------------------------- free
# The tree builder would balance the macros against the tile registers, so
# their clock pins leave the clock net until their own branch exists.
if {$macro_clock_step eq "free"} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach name $macro_clock_pins {
      [$inst findITerm $name] disconnect
      incr count
    }
  }
  puts "macro clock: $count macro clock pins taken off the clock net"
  return
}

# ---------------------------------------------------------------- one leaf net a tile
# The tree builder may hang the two tiles of a column on one leaf buffer.
# Their clock edge is then slower, and so is their branch head, which set
# those macros 4 ps apart from the rest at SS. The second tile on such a
# net gets a copy of the buffer, fed from the same net.
set tile_nets [dict create]
for {set k 0} {$k < 12} {incr k} {
  set pin [[$block findInst "g_term\\\[$k\\\].u_tile"] findITerm clk]
  set net [$pin getNet]
  if {![dict exists $tile_nets [$net getName]]} {
    dict set tile_nets [$net getName] $k
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq ""} { error "macro clock: the clock net of g_term\[$k\] has no driving cell" }
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_tile_$k"]
  set copy_net [odb::dbNet_create $block "[$net getName]_tile_$k"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $pin disconnect
  $pin connect $copy_net
  $copy setOrient [$driver getOrient]
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  puts "macro clock: g_term\[$k\] shared [$net getName] with g_term\[[dict get $tile_nets [$net getName]]\], now on a copy of [$driver getName]"
}

# ---------------------------------------------------------------- build
# Each macro gets a branch from the net that clocks its tile: a head buffer
# in the middle channel at the macro's near end, and a leaf buffer for each
# clock pin just beyond the macro's far end, where those pins lie, in the
# channel between the tiles. Head and leaves are sized again on extracted
# parasitics in the repair round.
# The wire from the leaves to the pins climbs past the macro's corner
# through about 200 ohm of vias and wire, whose delay is the same at every
# corner and so narrows the offset window that the RVT cells' spread from
# FF to SS leaves. A leaf for each pin halves the load on that wire.
set head_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_$branch_vt]
set leaf_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$branch_vt]
set row_gap   [expr {2 * 0.270 * $dbu}]
set branch_insts {}
set branch_nets  {}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_buffer {name master net_in net_out x y} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::branch_insts $name
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::branch_nets $name
  return $net
}

for {set k 0} {$k < 12} {incr k} {
  set tile     [$block findInst "g_term\\\[$k\\\].u_tile"]
  set tile_net [[$tile findITerm clk] getNet]
  set tile_box [$tile getBBox]
  set macro    [tile_macro $k]
  set box      [$macro getBBox]
  lassign [centre [[$tile findITerm clk] getBBox]] pin_x pin_y
  lassign [centre $box] macro_x macro_y

  # Head in the middle channel, below the macro's near end
  set north  [expr {$pin_y <= [$tile_box yMin]}]
  set head_y [expr {$north ? $pin_y - 1.0 * $dbu - [$head_cell getHeight] : $pin_y + 1.0 * $dbu}]
  set head_x [expr {$macro_x - [$head_cell getWidth] / 2}]
  set head_net [clock_net macro_clock_$k]
  place_buffer macro_clock_head_$k $head_cell $tile_net $head_net $head_x $head_y

  # Leaves beyond the far end, on the side of the macro's pins
  lassign [centre [[$macro findITerm wclk] getBBox]] clock_x clock_y
  set leaf_width [$leaf_cell getWidth]
  set leaf_y [expr {$clock_y > $macro_y ? [$box yMax] + $row_gap : [$box yMin] - $row_gap - [$leaf_cell getHeight]}]
  foreach name $macro_clock_pins step {0 1} {
    set leaf_x [expr {$clock_x < $macro_x ? [$box xMin] + $step * $leaf_width : [$box xMax] - ($step + 1) * $leaf_width}]
    set leaf_net [clock_net macro_clock_${k}_$name]
    place_buffer macro_clock_leaf_${k}_$name $leaf_cell $head_net $leaf_net $leaf_x $leaf_y
    [$macro findITerm $name] connect $leaf_net
  }
}

# The new buffers join the supply nets, and the repairs and the router must
# keep the branch as built.
global_connect
set_dont_touch [get_cells $branch_insts]
set_dont_touch [get_nets $branch_nets]
puts "macro clock: [llength $branch_insts] branch buffers on [llength $branch_nets] nets"

# ---------------------------------------------------------------- line-buffer nets
# The repair round on extracted parasitics sizes the branch's heads, so
# hold on the line-buffer nets is left alone until then.
set held_nets [line_buffer_nets]
set_dont_touch $held_nets
puts "macro clock: [llength $held_nets] line-buffer nets kept from repair until the repair round"
