# ============================================================================
# final.tcl
# Tile clock arrival at the line-buffer registers
# ============================================================================

# Sourced by the final stage after its reports. The top sizes the macros'
# clock branch from these arrivals, counted from the clk port at nominal
# delay, midway between early and late. The port's own arrival, which holds
# the delay of the driving cell that the constraints assume, is taken off.
proc nominal_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
    error "line-buffer clock: no arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}

set arrivals [dict create]
foreach corner $corners {
  set port [nominal_arrival [get_ports clk] $corner]
  set times {}
  foreach cell [get_cells {u_line_ctrl.lb_* u_line_ctrl.read_word*}] {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend times [expr {[nominal_arrival $pin $corner] - $port}]
    }
  }
  if {![llength $times]} { error "line-buffer clock: no line-buffer registers" }
  dict set arrivals $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set channel [open $reports/line_buffer_clock.txt w]
dict for {corner arrival} $arrivals {
  puts $channel [format "%s %.1f" $corner $arrival]
}
close $channel
