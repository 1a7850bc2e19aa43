# ============================================================================
# eco.tcl
# Head and leaf sizes of the macro clock branch
# ============================================================================

# Sourced by the repair round on the routed top, ahead of its repairs. Each
# pair of head and leaf cells below is tried on all twelve branches, and
# the pair whose offsets at SS and FF keep furthest inside 35 to 65 ps
# stays. The offset is the tile's delay to its line-buffer registers, from
# the tile's own final report, less the branch's delay from the tile's clk
# pin to the macro clock pins, both at nominal delay.
# The window is narrow, since the tile's delay is only about 150 ps at SS
# and 88 ps at FF, and one head size moves the SS offset by up to 5 ps.
# The leaves are sized too, which gives finer steps.
set offset_range {35.0 65.0}
set head_sizes   {24 16f 12f 12 10 8 6f 5 4f 4 3 2}
set leaf_sizes   {24 16f 12f 12}

set tile_delay [dict create]
set channel [open [lindex $block_dirs [lsearch $blocks hrre_tile]]/reports/line_buffer_clock.txt]
foreach {corner delay} [read $channel] { dict set tile_delay $corner $delay }
close $channel
foreach corner {ss ff} {
  if {![dict exists $tile_delay $corner]} { error "macro clock: the tile reports no line-buffer clock at $corner" }
}

proc nominal_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
    error "macro clock: no arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}

# Offsets of every macro clock pin, lowest and highest, at one corner
proc branch_offsets {corner} {
  set offsets {}
  for {set k 0} {$k < 12} {incr k} {
    set tile [nominal_arrival [get_pins "g_term\\\[$k\\\].u_tile/clk"] $corner]
    foreach name {wclk rclk} {
      set macro [nominal_arrival [get_pins "g_term\\\[$k\\\].u_line_ram.u_regfile/$name"] $corner]
      lappend offsets [expr {[dict get $::tile_delay $corner] - ($macro - $tile)}]
    }
  }
  list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}

set heads [get_cells macro_clock_head_*]
set leaves [get_cells macro_clock_leaf_*]
if {[llength $heads] != 12} { error "macro clock: [llength $heads] branch heads, 12 expected" }
unset_dont_touch $heads
unset_dont_touch $leaves

lassign $offset_range low high
set best_margin -1e9
foreach leaf_size $leaf_sizes {
  foreach leaf $leaves { replace_cell $leaf BUFx${leaf_size}_ASAP7_75t_$branch_vt }
  foreach head_size $head_sizes {
    foreach head $heads { replace_cell $head BUFx${head_size}_ASAP7_75t_$branch_vt }
    lassign [branch_offsets ss] ss_low ss_high
    lassign [branch_offsets ff] ff_low ff_high
    set margin [tcl::mathfunc::min [expr {$ss_low - $low}] [expr {$high - $ss_high}] \
      [expr {$ff_low - $low}] [expr {$high - $ff_high}]]
    puts [format "macro clock: head BUFx%s, leaves BUFx%s, offset %.1f to %.1f ps at SS and %.1f to %.1f ps at FF" \
      $head_size $leaf_size $ss_low $ss_high $ff_low $ff_high]
    if {$margin > $best_margin} {
      set best_margin $margin
      set best [list $head_size $leaf_size]
    }
  }
}

lassign $best head_size leaf_size
foreach head $heads { replace_cell $head BUFx${head_size}_ASAP7_75t_$branch_vt }
foreach leaf $leaves { replace_cell $leaf BUFx${leaf_size}_ASAP7_75t_$branch_vt }
set_dont_touch $heads
set_dont_touch $leaves
puts [format "macro clock: head BUFx%s and leaves BUFx%s kept, %.1f ps inside the target at worst" \
  $head_size $leaf_size $best_margin]

# The line-buffer nets, kept from repair since the tree, now take their
# repairs against the final branch.
source flow/hrre_top/macro_clock_nets.tcl
set held_nets [line_buffer_nets]
unset_dont_touch $held_nets
puts "macro clock: [llength $held_nets] line-buffer nets free for repair"
