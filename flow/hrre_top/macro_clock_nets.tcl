# ============================================================================
# macro_clock_nets.tcl
# Line-buffer nets between the tiles and their macros
# ============================================================================

# Nets from each tile's line-buffer pins to its macros, through any buffers
# that placement put between them
proc line_buffer_nets {} {
  set found [dict create]
  set nets [get_nets -of_objects [get_pins g_term*.u_tile/lb_*]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set name [get_full_name $net]
      if {[dict exists $found $name]} continue
      dict set found $name $net
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^BUF} [get_property $cell ref_name]]} {
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set nets $next
  }
  dict values $found
}
