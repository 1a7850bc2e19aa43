# ============================================================================
# block_abstract.tcl
# Outline, pins and obstructions of each block's abstract
# ============================================================================

# The abstract comes either from a level's database, as its layout stages
# read it, or from the block's own LEF. Both are written alike, sorted and
# in database units, so that the two files compare line by line.

source flow/kit.tcl

set blocks $::env(BLOCKS)
set output $::env(OUTPUT)

if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
  set source [file tail $::env(DATABASE)]
} else {
  read_lef $tech_lef
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
  set source [join [lmap lef $::env(BLOCK_LEFS) { file tail $lef }] ", "]
}

set db [ord::get_db]

# ---------------------------------------------------------------- abstracts
proc box_text {box} {
  format "%s %d %d %d %d" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set lines {}
foreach block $blocks {
  set master [$db findMaster $block]
  if {$master eq "NULL"} {
    error "block abstract: $source holds no master $block"
  }
  set shapes {}
  foreach box [$master getObstructions] {
    lappend shapes "$block obstruction [box_text $box]"
  }
  # The clock tree marks the clock pin of a placed block as a clock, so
  # only supplies are told apart from signals.
  foreach mterm [$master getMTerms] {
    set use [expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getSigType] : "SIGNAL"}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes "$block pin [$mterm getName] [$mterm getIoType] $use [box_text $box]"
      }
    }
  }
  lappend lines "$block size [$master getWidth] [$master getHeight] [$master getType]" {*}[lsort $shapes]
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "block abstract: [llength $lines] lines of $blocks from $source"
