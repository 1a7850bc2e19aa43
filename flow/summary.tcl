# ============================================================================
# summary.tcl
# Timing, clock and cell figures of a stage's report
# ============================================================================

# The stages after the clock tree source this file behind open.tcl. The slow
# corner judges setup and the fast corner hold. Clock slew is read at the
# typical corner, where a stage loads it.

set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------- paths
# Writes the worst paths and the endpoint lists of a stage.
proc write_paths {stage} {
  set fields {-fields {slew cap fanout} -digits 1}
  report_checks -path_delay max -corner ss -group_path_count 20 {*}$fields > $::reports/${stage}_setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 20 {*}$fields > $::reports/${stage}_hold_ff.rpt
  report_checks -path_delay max -corner ss -group_path_count 500 -format end -digits 1 \
    > $::reports/${stage}_setup_ends_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 500 -format end -digits 1 \
    > $::reports/${stage}_hold_ends_ff.rpt
}

# ---------------------------------------------------------------- timing
# Hold is also read with scan_en free, as the repairs see it, which adds
# the shift paths into the scan inputs.
proc timing_figures {} {
  unset_case_analysis [get_ports scan_en]
  set shift_hold [worst_slack -min -corner ff]
  set_case_analysis 0 [get_ports scan_en]
  list \
    "setup wns ss (ps)"      [format %.1f [worst_slack -max -corner ss]] \
    "setup tns ss (ps)"      [format %.1f [total_negative_slack -max -corner ss]] \
    "hold wns ff (ps)"       [format %.1f [worst_slack -min -corner ff]] \
    "hold tns ff (ps)"       [format %.1f [total_negative_slack -min -corner ff]] \
    "shift hold wns ff (ps)" [format %.1f $shift_hold] \
    "slew violations"        [sta::max_slew_violation_count] \
    "load violations"        [sta::max_capacitance_violation_count] \
    "fanout violations"      [sta::max_fanout_violation_count]
}

# ---------------------------------------------------------------- clock
# The mean arrival over all registers is the one the port budgets count
# from. The port registers are those that an input reaches or that drive an
# output, each taken midway between its early and late arrival. Macros and
# blocks count as no port registers, as in the mean. The latency range spans
# the earliest early and the latest late register arrival with derates, and
# the clock pins include those of the clock gates.
proc port_register_clocks {} {
  set clocks [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    dict set clocks [get_full_name $pin] $pin
  }
  set found {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    lappend found {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  }
  lappend found {*}[get_fanin -to [all_outputs] -startpoints_only]
  set ports [dict create]
  foreach pin $found {
    set name [get_full_name $pin]
    if {[dict exists $clocks $name]} { dict set ports $name [dict get $clocks $name] }
  }
  dict values $ports
}

proc clock_figures {} {
  set clock   [get_name [lindex [all_clocks] 0]]
  set figures {}
  foreach corner $::corners {
    lappend figures "clock mean $corner (ps)" [format %.1f [mean_clock_arrival $clock $corner]]
  }

  set port_pins [port_register_clocks]
  foreach corner $::corners {
    set times {}
    foreach pin $port_pins {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      if {[regexp {\(\S+ \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
        lappend times [expr {($early + $late) / 2}]
      }
    }
    lappend figures "port clock $corner (ps)" [format "mean %.1f, %.1f to %.1f over %d registers" \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  foreach corner $::corners {
    with_output_to_variable text { report_clock_latency -clock $clock -corner $corner -digits 1 }
    regexp {([\d.]+)\s+([\d.]+) latency\s+([\d.]+) skew} $text -> early late skew
    lappend figures "clock range $corner (ps)" "$early to $late, skew $skew"
  }

  set gates [get_cells -filter "ref_name =~ ICG*"]
  set pins  [concat [all_registers -clock_pins] [get_pins -of_objects $gates -filter "lib_pin_name == CLK"]]
  if {"tt" in $::corners} {
    set worst 0.0
    set where ""
    foreach pin $pins {
      with_output_to_variable text { report_slews -corner tt $pin }
      foreach {match slew} [regexp -all -inline {[\d.]+:([\d.]+)} $text] {
        if {$slew > $worst} {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
    }
    lappend figures "clock slew tt (ps)" [format "%.1f at %s" $worst $where]
  }
  lappend figures "clock pins" [llength $pins] "clock gates" [llength $gates]
  return $figures
}

# ---------------------------------------------------------------- cells
# Taps and fill count neither as cells nor toward the utilization.
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells   0
  set buffers 0
  set clock   0
  set fill    0
  set area    0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "CORE_SPACER"} {
      incr fill
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$type eq "CORE_WELLTAP"} continue
    incr cells
    if {![regexp {^(BUF|HB)} [$master getName]]} continue
    incr buffers
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { incr clock }
    }
  }
  set core [$block getCoreArea]
  set figures {}
  if {[llength $::repair_vts]} {
    set chosen 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
      foreach vt $::repair_vts {
        if {[string match *_ASAP7_75t_$vt [[$inst getMaster] getName]]} { incr chosen }
      }
    }
    set figures [list "repair flavour cells" [format "%d (%.1f%%)" $chosen [expr {100.0 * $chosen / max($cells, 1)}]]]
  }
  concat $figures [list \
    "cells"                  $cells \
    "buffers"                $buffers \
    "clock buffers"          $clock \
    "fill cells"             $fill \
    "cell area (um2)"        [format %.1f $area] \
    "utilization (%)"        [format %.1f [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]]
}

# ---------------------------------------------------------------- summary
proc write_summary {stage figures} {
  set summary [open $::reports/$stage.rpt w]
  foreach {label value} $figures {
    puts $summary [format "%-24s %s" $label $value]
  }
  close $summary
}
