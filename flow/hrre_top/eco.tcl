# ============================================================================
# eco.tcl
# Head size of the macros' clock branch on extracted parasitics
# ============================================================================

# Sourced by the repair round on the routed top, ahead of its repairs. The
# tile's insertion delay to its line-buffer registers moves with every
# change of the tile, and the branch was built for one value of it. Each
# head cell below is tried on all twelve branches, and the one whose offsets
# at SS and FF keep furthest inside 35 to 65 ps stays. The offset is the
# tile's delay, from its own final report, less the branch's delay from the
# tile's clk pin to the macro clock pins, both at nominal delay.
set offset_range {35.0 65.0}
if {![info exists head_sizes]} { set head_sizes {12f 6f 4 3 2} }
set head_cells   [lmap size $head_sizes { string cat BUFx${size}_ASAP7_75t_$branch_vt }]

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
    foreach part {lo hi} {
      foreach name {wclk rclk} {
        set macro [nominal_arrival [get_pins "g_term\\\[$k\\\].u_line_ram_$part.u_regfile/$name"] $corner]
        lappend offsets [expr {[dict get $::tile_delay $corner] - ($macro - $tile)}]
      }
    }
  }
  list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}

set heads [get_cells macro_clock_head_*]
if {[llength $heads] != 12} { error "macro clock: [llength $heads] branch heads, 12 expected" }
unset_dont_touch $heads

lassign $offset_range low high
set best_margin -1e9
foreach cell $head_cells {
  foreach head $heads { replace_cell $head $cell }
  lassign [branch_offsets ss] ss_low ss_high
  lassign [branch_offsets ff] ff_low ff_high
  set margin [tcl::mathfunc::min [expr {$ss_low - $low}] [expr {$high - $ss_high}] \
    [expr {$ff_low - $low}] [expr {$high - $ff_high}]]
  puts [format "macro clock: head %s, offset %.1f to %.1f ps at SS and %.1f to %.1f ps at FF" \
    $cell $ss_low $ss_high $ff_low $ff_high]
  if {$margin > $best_margin} {
    set best_margin $margin
    set best_cell $cell
  }
}

foreach head $heads { replace_cell $head $best_cell }
set_dont_touch $heads
puts [format "macro clock: head %s kept, %.1f ps inside the target at worst" $best_cell $best_margin]

# The line-buffer nets, kept from repair since the tree, now take their
# repairs against the final branch.
source flow/hrre_top/macro_clock_nets.tcl
set held_nets [line_buffer_nets]
unset_dont_touch $held_nets
puts "macro clock: [llength $held_nets] line-buffer nets free for repair"
