# ============================================================================
# macro_clock.tcl
# Early clock branch of each tile's line-buffer macros
# ============================================================================

# Sourced by the clock tree stage twice: with macro_clock_step "free" before
# the tree, and with "build" after it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- macros by tile
set macro_master fakeregfile_128x64
set macro_clock_pins {wclk rclk}

proc tile_macros {k} {
  set found {}
  foreach part {lo hi} {
    set inst [$::block findInst "g_term\\\[$k\\\].u_line_ram_$part.u_regfile"]
    if {$inst eq "NULL"} { error "macro clock: g_term\[$k\].u_line_ram_$part has no register file" }
    lappend found $inst
  }
  return $found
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

# ---------------------------------------------------------------- build
# Each tile's two macros get a branch from the net that clocks the tile: a
# head buffer in the middle channel below the macro column and one leaf
# buffer beside each macro's clock pins. The offset is the tile's own
# insertion delay to its line-buffer registers less the branch's delay, so
# the tile's clock arrival moves the macros with it. The head is built as a
# BUFx2 and sized again on extracted parasitics in the repair round.
set head_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_$branch_vt]
set leaf_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_$branch_vt]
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
  lassign [centre [[$tile findITerm clk] getBBox]] pin_x pin_y
  lassign [tile_macros $k] macro_lo macro_hi
  set column [$macro_lo getBBox]
  set west   [expr {[$column xMin] > [$tile_box xMax]}]

  # Head in the middle channel, beside the tile's own clock pin edge
  set north  [expr {$pin_y <= [$tile_box yMin]}]
  set head_y [expr {$north ? $pin_y - 1.0 * $dbu - [$head_cell getHeight] : $pin_y + 1.0 * $dbu}]
  set head_x [expr {([$column xMin] + [$column xMax]) / 2}]
  set head_net [clock_net macro_clock_$k]
  place_buffer macro_clock_head_$k $head_cell $tile_net $head_net $head_x $head_y

  # One leaf beside each macro's clock pins, in the channel beyond the column
  foreach macro [list $macro_lo $macro_hi] part {lo hi} {
    lassign [centre [[$macro findITerm wclk] getBBox]] clock_x clock_y
    set box [$macro getBBox]
    set leaf_x [expr {$west ? [$box xMax] + 1.0 * $dbu : [$box xMin] - 1.0 * $dbu - [$leaf_cell getWidth]}]
    set leaf_y [expr {$clock_y - [$leaf_cell getHeight] / 2}]
    set leaf_net [clock_net macro_clock_${k}_$part]
    place_buffer macro_clock_leaf_${k}_$part $leaf_cell $head_net $leaf_net $leaf_x $leaf_y
    foreach name $macro_clock_pins {
      [$macro findITerm $name] connect $leaf_net
    }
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
# hold on the line-buffer nets is left alone until then. Hold buffers put
# there against the branch as first built would stay once the offset grew.
set held_nets [line_buffer_nets]
set_dont_touch $held_nets
puts "macro clock: [llength $held_nets] line-buffer nets kept from repair until the repair round"
