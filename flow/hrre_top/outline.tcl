# ============================================================================
# outline.tcl
# Top die from the tile and line-buffer macro sizes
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
# A unit is one tile with its two macros stacked beside it, across a seam
# that holds no rows. The strips take the stream ports, the edges the scan
# pins and the tiles' scan and supply approach, and the centre column takes
# whatever width the aspect ratio leaves.
set seam        1.0
set channel     8.0
set middle      10.0
set edge        3.8
set strip       16.0
set aspect      2.5
set site_width  0.054
set row_height  0.270
set margin      0.540

set unit_width  [expr {$tile_width + $seam + $ram_width}]
set height      [expr {2 * $tile_height + $middle + 2 * $edge}]
set rows        [expr {int(round(($height - 2 * $margin) / $row_height))}]
set sites       [expr {int(round(($aspect * $height - 2 * $margin) / $site_width))}]

set die_width   [format %.3f [expr {$sites * $site_width + 2 * $margin}]]
set die_height  [format %.3f [expr {$rows * $row_height + 2 * $margin}]]
set die_area    [list 0 0 $die_width $die_height]
set core_area   [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set centre      [expr {$die_width - 2 * $strip - 6 * $unit_width - 4 * $channel}]

puts [format "outline: die %.3f x %.3f um, aspect %.3f, units %.3f um wide, centre column %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $unit_width $centre]
