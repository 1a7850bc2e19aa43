# ============================================================================
# import.tcl
# Copy the new cones into the released top
# ============================================================================

set design_input $::env(RELEASED_DIR)/final.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
source $build/cones.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports

# ---------------------------------------------------------------- nets
# A reference names a new net, a released register's or block's output pin,
# or a port. Clock pins are joined in the clock stage.
proc eco_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
      return $net
    }
    pin {
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "import: released cell $name is missing" }
      set term [$inst findITerm $pin]
      set net  [$term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_flare_open_[llength [$::block getNets]]]
        $term connect $net
      }
      return $net
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      if {$net eq "NULL"} { error "import: port $name has no net" }
      return $net
    }
    default {
      error "import: reference $reference can't be joined here"
    }
  }
}

proc eco_connect {inst pins} {
  foreach {pin reference} $pins {
    if {[lindex $reference 0] in {clock gate}} continue
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "import: [$inst getName] has no pin $pin" }
    $term connect [eco_net $reference]
  }
}

# ---------------------------------------------------------------- registers and gates
# New flops are made as their scan twins, which keep D, CLK and QN, so the
# stored value keeps its polarity as in the released scan swap. Scan enable
# and scan input are joined in the scan stage.
# The database keeps bus brackets in instance names escaped, as the
# released registers have them.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

set added {}
foreach entry $eco_registers {
  lassign $entry name master pins
  set name [db_name $name]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    set master SDFHx${size}_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  eco_connect $inst $pins
  lappend added $name
}

# Flops behind a new gate hang on its output.
foreach entry $eco_registers {
  lassign $entry name master pins
  set clock [dict get $pins CLK]
  if {[lindex $clock 0] ne "gate"} continue
  set gate_name [db_name [lindex $clock 1]]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || [lsearch -exact $added $gate_name] < 0} {
    error "import: $name hangs on $gate_name, which is no new gate"
  }
  [[$block findInst [db_name $name]] findITerm CLK] connect [[$gate findITerm GCLK] getNet]
}

# ---------------------------------------------------------------- gate size
# A released gate drives a buffered branch, and a new gate drives its flops
# directly. Each gate gets one drive unit for every five flop clocks, so
# that its flops clock about as sharply as the leaf's own, and its output
# is a clock net as the released gates' are.
foreach name $added {
  set inst [$block findInst $name]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  $net setSigType CLOCK
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set drive [expr {min(4, max(1, ($sinks + 4) / 5))}]
  $inst swapMaster [$db findMaster ICGx${drive}_ASAP7_75t_$primary]
  puts "import: $name drives $sinks flops as ICGx$drive"
}

# ---------------------------------------------------------------- logic cells
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  eco_connect $inst $pins
  lappend added $name
}

# ---------------------------------------------------------------- changed registers
set freed {}
foreach entry $eco_changed {
  lassign $entry name pin reference
  set term [[$block findInst [db_name $name]] findITerm $pin]
  lappend freed [$term getNet]
  $term disconnect
  $term connect [eco_net $reference]
}

# ---------------------------------------------------------------- dead logic
# The cells that drove only the changed inputs are swept, cone by cone,
# until every remaining cell has a load. Registers, blocks, macros and the
# clock tree stay.
proc has_load {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] || [$term getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

set removed {}
set touched [dict create]
while {[llength $freed]} {
  set net   [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[has_load $net]} continue
  foreach term [$net getITerms] {
    set inst   [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL)} [$master getName]]} continue
    if {[lsearch -exact $added [$inst getName]] >= 0} continue
    set live 0
    set inputs {}
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
      if {[$pin isOutputSignal]} {
        if {$pin_net ne $net && [has_load $pin_net]} { set live 1 }
      } else {
        lappend inputs $pin_net
      }
    }
    if {$live} continue
    lappend removed [list [$inst getName] [$master getName]]
    foreach input $inputs { dict set touched [$input getName] 1 }
    odb::dbInst_destroy $inst
    lappend freed {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------- record
set channel [open $build/reports/removed_cells.txt w]
foreach cell [lsort -index 0 $removed] { puts $channel [join $cell "  "] }
close $channel
# Nets that lost a pin keep wires to it, and are routed again later.
set channel [open $build/reports/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $channel $name }
}
close $channel
set channel [open $build/reports/added_cells.txt w]
foreach name [lsort $added] { puts $channel $name }
close $channel

puts "import: [llength $added] cells added, [llength $removed] removed, [llength $eco_changed] registers take a new input"
global_connect
write_db $build/2_import.odb
