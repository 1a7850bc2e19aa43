.. ===========================================================================
.. 007_tile_routed.rst
.. Tile clock tree, routing and GDS
.. ===========================================================================

==================================
Run 007: tile routed to GDS
==================================

The tile went from placement through its clock tree, global and detailed
routing, a repair round on extracted parasitics, fill and GDS
(commit 0cb0422). The tree builder's skew bound is 20 ps, and hold is
repaired to a 10 ps margin, since flat timing at a top reads a block's hold
paths a few ps worse than the block alone.

==============  ==========  ==========  ========================================
stage           setup (ps)  hold (ps)   other
==============  ==========  ==========  ========================================
clock tree      +17.1       +9.9        129 clock buffers, 75.7% utilization
global route    +15.8       +10.4       overflow 0
detailed route  +22.1       +9.7        0 router violations, extracted
ECO             +22.1       +11.8       219 cells changed, 436 nets rerouted
final           +22.1       +11.8       16,023 cells, 76.7% utilization
==============  ==========  ==========  ========================================

A partial sign-off run (``--only slack,electrical,clocks,routing,placement``)
passed every item:

::

   PASS  placement    4 of 4 items passed
   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed

Clock latency is 168.4 ps at SS, 124.0 at TT and 98.6 at FF, clock skew
10.8 ps, port register skew 6.8 ps against 35.45, and the worst clock slew
27.6 ps at TT against 60. DRC and LVS of the GDS were not run.
