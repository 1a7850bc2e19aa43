# ============================================================================
# block_record.tcl
# Session that records the block views it read
# ============================================================================

# SESSION names the script to run, which loads its design through
# open.tcl. Each block view that open.tcl read is then written to
# BLOCK_RECORD with its md5, so that the read-back can tell which build of
# each block the session timed with. A session without blocks writes an
# empty record.

source $::env(SESSION)

set record {}
foreach corner $corners {
  foreach block $blocks folder $block_dirs {
    lappend record [list $block [dict get $corner_tags $corner] $folder/views/${block}_[dict get $corner_tags $corner].lib]
  }
}
if {[file extension $design_input] eq ".v"} {
  foreach block $blocks folder $block_dirs {
    lappend record [list $block lef $folder/views/$block.lef]
  }
}

set channel [open $::env(BLOCK_RECORD) w]
foreach entry $record {
  lassign $entry block view path
  puts $channel "$block $view [lindex [exec md5sum $path] 0] $path"
}
close $channel
