.. ===========================================================================
.. 004_top_placement.rst
.. First floorplan and placement of the top
.. ===========================================================================

==================================
Run 004: top floorplan and placement
==================================

The top was floorplanned from the placed tile's abstract and placed with
the tile's ideal-clock timing views (commit e191494). The outline is
444.96 x 177.93 um (2.50:1). Each unit of tile, 1 um seam and macro stack is
49.9 um wide, the channels between units are 8.0 um, the middle channel
10.0 um and the centre column 81.5 um. All 2,880 line-buffer pins line up
with their macro pins on M4 tracks in all four quadrants.

=========================  ============  ==============
figure                     placement     global route
=========================  ============  ==============
setup WNS, SS (ps)         -21.9         +3.9
setup TNS, SS (ps)         -70.7         0
hold WNS, FF (ps)          -10.4         -10.5
overflow                   --            0
=========================  ============  ==============

The setup misses were all ``scan_out`` ports in ``func`` mode, fed by the
chains of the south-row tiles across about 175 um against the 320 ps
budget. The hold misses were all tile ``lb_wr_data`` outputs into macro
``wdata_in`` (47 ps against 50 ps of hold and 8 ps of uncertainty), which
the early macro clock of the clock tree is planned to cover.

The broadcast registers first followed the parser to the west edge, 350 um
from the east tiles, and left 31 ps of slack into the tile inputs. A
placement region at the die centre holds them there now, at +139 ps.
Cell density is 27.8% in the centre column, 7.5% in the channels and 2 to
3.5% in the strips. The centre column holds the reduction network, as the
picture shows.
