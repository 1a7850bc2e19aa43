.. ===========================================================================
.. 002_tile_placement.rst
.. Tile placement and its outline sizing
.. ===========================================================================

=========================================
Runs 002 and 003: tile outline and place
=========================================

Run 002 sized the tile at 70% of the scan netlist's area and placed it at
709 ps. Port buffers, the ``scan_en`` buffer tree and setup repair added
about 4% of area, so the placed tile read 73.8%, above the 70% target.

Run 003 sized the outline at 67% of the scan netlist (commit f565cac), so
that placement lands near the target.

=========================  =============  =============
figure                     run 002        run 003
=========================  =============  =============
outline (um)               39.69 x 78.30  40.55 x 80.19
utilization at placement   73.8%          70.6%
setup WNS, SS (ps)         +13.5          +14.6
hold WNS, FF (ps)          +1.2           +1.7
cells                      14,290         14,287
SLVT share                 0%             0%
=========================  =============  =============

Both figures are with ideal clocks and placement parasitics. The worst path
runs from the active column coefficients into the column pass's first
multiply stage, about 20 cells deep. The two scan chains hold 1,021 and
1,022 flops.
