.. ===========================================================================
.. 008_top_routed.rst
.. Top clock tree, routing and GDS
.. ===========================================================================

==================================
Run 008: top routed to GDS
==================================

The top went from placement through its clock tree, routing, a repair round
on extracted parasitics, fill and GDS, on the routed tile's views
(commit f01ec8c). Design repair now splits wires over 120 um, which fixed
the reset path of run 006. The tree builder takes each tile's insertion
delay from its timing view. The south-row scan crossings keep their port
buffer and one buffer in the middle channel, routed on M6 and M7, in place
of 4 to 11 repeaters, and six clock gates with slow clock edges at TT get a
BUFx12 beside them, which took the worst clock slew from 80.6 to 33.2 ps.

==============  ==========  ==========  ======================================
stage           setup (ps)  hold (ps)   other
==============  ==========  ==========  ======================================
placement       -47.1       +4.5        TNS -364 ps
clock tree      +3.0        +10.0
global route    +0.4        +10.1       overflow 6 (1 horizontal)
detailed route  -10.4       +9.9        0 router violations, TNS -35 ps
ECO             +0.6        +11.4
final           +0.6        +11.4       0 check violations, 16,660 buffers
==============  ==========  ==========  ======================================

The mean clock arrival at the port registers is 308 ps at SS, 230 at TT and
186 at FF. The func-mode ``scan_out`` paths, which missed by 107 ps before
the tree, met with 36 to 44 ps once the port budget counted from that mean.

The macros are clocked 9.5 to 38.5 ps (SS) and 2.2 to 24.4 ps (FF) before
the tile's line-buffer registers, short of the planned 50 ps. Hold into the
macros is met at +29.6 ps in flat timing at FF, but with hold buffers on
1,342 of the 1,344 ``lb_wr_data`` nets. Removing the macros' own leaf clock
buffers to clock them one level earlier was tried and reverted: repair
buffered those clock nets again, the macros came out about 100 ps late and
hold fell to -92 ps.

Flat timing of both routed netlists, with the tile's extracted parasitics
read for each of the twelve copies, met in both modes:

============  ==========  =========
mode, corner  setup (ps)  hold (ps)
============  ==========  =========
func SS       +0.6        +32.8
func FF       +196.1      +11.4
shift SS      +3,598      +32.8
shift FF      +3,775      +11.4
============  ==========  =========
