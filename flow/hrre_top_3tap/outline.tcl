# ============================================================================
# outline.tcl
# Derivative top die from the tile and macro sizes
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

# ---------------------------------------------------------------- blocks
set tile_master [$db findMaster hrre_tile]
set ram_master  [$db findMaster fakeregfile_128x64]
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set ram_width   [um [$ram_master getWidth]]
set ram_height  [um [$ram_master getHeight]]

# ---------------------------------------------------------------- spacing
# A unit is one tile with its macro beside it, across a seam that holds no
# rows. The tile's far long edge has no pins, so the channel between units
# carries power only. At 2.6 um two tiles stand 11.96 um apart where no
# macro lies between them, inside the 12 um of a plain channel. The north
# and south margins take the strips' overflow and the spare groups, and
# the centre column takes what the aspect ratio leaves, but never less
# than the release's 14,500 um2.
set seam        1.0
set channel     [expr {[info exists ::env(UNIT_CHANNEL)] ? $::env(UNIT_CHANNEL) : 2.6}]
set middle      10.0
set edge        8.3
set strip       16.0
set aspect      2.5
set centre_area 14500.0
set site_width  0.054
set row_height  0.270
set margin      0.540

set unit_width  [expr {$tile_width + $seam + $ram_width}]
set height      [expr {2 * $tile_height + $middle + 2 * $edge}]
set rows        [expr {int(round(($height - 2 * $margin) / $row_height))}]
set die_height  [format %.3f [expr {$rows * $row_height + 2 * $margin}]]

set fixed       [expr {2 * $strip + 6 * $unit_width + 4 * $channel}]
set width       [expr {max($aspect * $die_height, $fixed + $centre_area / $die_height)}]
set sites       [expr {int(ceil(($width - 2 * $margin) / $site_width))}]
set die_width   [format %.3f [expr {$sites * $site_width + 2 * $margin}]]

set die_area    [list 0 0 $die_width $die_height]
set core_area   [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set centre      [expr {$die_width - $fixed}]

puts [format "outline: die %.3f x %.3f um, aspect %.3f, units %.3f um wide, channels %.3f um, centre column %.3f um (%.0f um2)" \
  $die_width $die_height [expr {$die_width / $die_height}] $unit_width $channel $centre [expr {$centre * $die_height}]]
