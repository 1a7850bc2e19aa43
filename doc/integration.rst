.. ===========================================================================
.. integration.rst
.. Integration datasheet of the hardened renderer
.. ===========================================================================

============================================
Hornero-RRE renderer: integration datasheet
============================================

1 Block
=======

``hrre_top`` is the separable-kernel reference renderer of the
die-to-database inspection ASIC, hardened on ASAP7 at 709 ps. It takes one
8-bit coverage pixel per cycle on its west edge and returns one 16-bit
intensity per interior pixel on its east edge, with no backpressure. It is
delivered as one hard block that contains twelve placed copies of the
hardened tile ``hrre_tile``, 24 line-buffer macros (``fakeregfile_128x64``),
the input parser, the reduction network and the output formatter. Release
1.1 delivers revision 1.1, whose top adds a programmable flare offset to
every intensity and keeps the cell name, ports, pin order, abstract and
latency of release 1.0. Ports, stream encoding and arithmetic are given in
the Hornero-RRE renderer interface datasheet. Every figure below names the run of the run table that
produced it.

2 Outline and pins
==================

2.1 Top
-------

The top is 444.96 x 177.93 um (79,171.7 um2, run 011), 2.50:1 with its
long axis west to east. The abstract is drawn in R0 and states no symmetry.
Signals are routed on M2 to M7, and M8 and M9 carry only the power grid.
The abstract closes M1 to M9 over the whole die, so the chip routes nothing
across the block.

The pins of the top are listed below by edge. Their exact places are in the
pin order file of the hand-off (section 9).

=====  =====  ====  ==================================================
edge   layer  pins  ports
=====  =====  ====  ==================================================
west   M4     19    ``in_valid``, ``in_data[15:0]``, ``in_sot``,
                    ``in_eol``, in the middle 30% of the edge
east   M4     19    ``out_valid``, ``out_data[15:0]``, ``out_sot``,
                    ``out_eol``, in the middle 30% of the edge
north  M5     57    ``scan_en``, ``scan_in[27:0]``, ``scan_out[27:0]``
south  M5     2     ``clk`` at the middle of the edge, ``rst_n`` about
                    4 um west of it
--     M9     2     ``VDD`` and ``VSS`` straps under the bumps (section 3)
=====  =====  ====  ==================================================

2.2 Tile, for reference
-----------------------

The tile is 40.55 x 80.19 um (run 011), routed on M2 to M5 with its supply
pins on M5. It is placed in four orientations, R0 in the north-west, MY in
the north-east, MX in the south-west and R180 in the south-east, with tiles
0 to 5 in the north row and 6 to 11 in the south row, west to east. Its 240
line-buffer pins and 33 ``term_*`` pins lie on M4 on the east edge, which
faces its own macro stack. ``clk``, ``rst_n``, ``cov_*`` and ``cfg_*`` lie
on M5 on the south edge, and the five scan pins on M5 on the north edge.
The chip never places the tile on its own.

3 Supply and power
==================

3.1 Connection
--------------

The top is fed from VDD and VSS bumps of 16 um on a 25 um lattice centred
on the die. VDD takes the even columns of the even rows and VSS the odd
columns of the odd rows, so each rail repeats at 50 um and the two rails
are staggered by 25 um. This gives 36 VDD and 27 VSS bumps. Each bump column
sits over three 1.6 um M9 straps of its rail, 5.6 um apart, and these
straps are the supply pins of the abstract. The grid of each level is listed
below.

=====  =====  ==========  ==========  ===========================================
level  layer  width (um)  pitch (um)  role
=====  =====  ==========  ==========  ===========================================
top    M9     1.6         50.0        three straps under each bump column
top    M8     2.0         6.25        straps
top    M7     0.544       12.5        straps
top    M6     0.288       10.8        straps, join the tiles' M5 supply pins
top    M5     0.12        2.976       straps, join the macros' M4 supply pins
tile   M5     0.12        2.976       straps and supply pins
both   M1-M2  rails       row         cell rails
=====  =====  ==========  ==========  ===========================================

Each macro column carries a grid of its own, with M5 straps of 0.504 um at
1.92 um, M6 straps of 0.544 um at 2.4 um and M7 straps of 0.544 um at
4.0 um, which the top's M8 straps cross.

3.2 Static IR drop
------------------

The drops of the two levels add, so the specification's 3% per rail is
split as 0.75% in the tile and 2.25% at the top. The drops of the latest
sign-off runs are listed below, at the workload power of section 3.3.

=============  ========  =======  =======  =========
level          run       VDD      VSS      limit
=============  ========  =======  =======  =========
tile           011       0.23%    0.28%    0.75%
top            011       2.18%    1.42%    2.25%
sum            --        2.41%    1.70%    3%
=============  ========  =======  =======  =========

The top's worst point is 15.3 mV down (run 011). The drop
was taken with ideal supplies at the M9 source points under every bump, so
the package and bump resistance come on top of it.

3.3 Power
---------

Power is read at TT in mode ``func`` on the testbench's sustained workload
run, 35,082.6 ns at 709 ps. Each tile counts with the power of its own run
(run 011, 6.22 mW), whose activity is that of a tile in the same workload
run and window. Each line-buffer macro counts with the power of its Liberty
view plus 3 mW that the sign-off limits add for it, and both feed the IR
drop above. The top's total is 345.0 mW (run 011), divided as below.

==================================  =========  ==========  =====
class                               instances  power (mW)  share
==================================  =========  ==========  =====
line-buffer macros, Liberty view    24         185.3       53.7%
line-buffer macros, 3 mW each       24         72.0        20.9%
tiles                               12         74.6        21.6%
clock tree and clock gates          356        4.9         1.4%
registers of the top                2,762      4.6         1.3%
hold and repair buffers             9,854      1.7         0.5%
combinational logic                 22,392     1.9         0.5%
==================================  =========  ==========  =====

The scan buffers, tie cells and fill and tap cells that remain draw less
than 1 uW together. The macro view gives 7.7 mW a macro, so each macro
counts 10.7 mW against the specification's 3 mW, and by that count the
block draws about 160 mW. Every figure that includes the macros is an
estimate.

4 Clock
=======

``clk`` is the only clock port. In mode ``func`` it carries ``core_clk``
at 709 ps and in mode ``scan_shift`` it carries ``scan_clk`` at 5.0 ns
(200 MHz). Uncertainty is 21 ps for setup and 8 ps for hold in both modes.
The clock tree of the top enters at the south pin, runs north in the centre
column and along the middle channel, and reaches each tile's ``clk`` pin and
each macro column. Each tile has a tree of its own behind its pin.

The insertion delay is given below as the mean arrival at the top's 46 port
registers, with the spread as the largest distance of one of them from that
mean. The tile's own figures, over its 305 port registers, are given for
reference.

======  ===================  ===========  ===================  ===========
corner  top insertion (ps)   spread (ps)  tile insertion (ps)  spread (ps)
======  ===================  ===========  ===================  ===========
SS      366.3                14.1         190.8                6.0
TT      271.8                10.1         140.7                3.9
FF      218.1                7.9          112.0                3.3
======  ===================  ===========  ===================  ===========

All figures are from the final layouts of run 011.

The line-buffer macros are clocked from a branch of their own for each
tile, taken from the net that drives the tile's ``clk`` pin, so that they
arrive 35 to 65 ps ahead of the tile's line-buffer registers and hold at
the macro inputs is met without padding in the seam. The branch's head is
sized on the routed layout from the tile's own insertion delay. Flat timing
of run 011 measured the macros 45.6 to 49.4 ps ahead at SS and 38.9 to
41.7 ps ahead at FF, with hold buffers on 70 of the 2,880 line-buffer nets.
A chip-level tree must therefore drive the block's ``clk`` pin alone: the
offset holds inside the block whatever the arrival at the pin.

5 Port budgets
==============

Every port budget counts from the mean clock arrival at the top's port
registers (section 4), not from the ``clk`` pin. An input delay is the time
after that edge at which the input settles, and an output delay is the time
that the chip needs after the output leaves the block, before the next edge.
Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L`` and every output
to drive 5 fF, in both modes. The budgets are listed below.

========================  =====  ==================  ==================
ports                     edge   func (max, min)     scan_shift (max, min)
========================  =====  ==================  ==================
``in_*``, ``rst_n``       west,  input 250, 0 ps     input 1.0 ns, 0
                          south
``scan_en``, ``scan_in``  north  input 250, 0 ps     input 1.0 ns, 0
``out_*``                 east   output 320, 0 ps    output 1.0 ns, 0
``scan_out``              north  output 320, 0 ps    output 1.0 ns, 0
========================  =====  ==================  ==================

With these budgets the top met setup by +6.1 ps at SS and hold by
+12.2 ps at FF in both modes (run 011). The setup figure is an internal path
of the reduction. At the ports, the read-back of run 014 gives +32.9 ps of
setup at SS on the outputs, on ``scan_out[13]`` in ``func``, and +98.3 ps
on the inputs.

6 Reset
=======

``rst_n`` is synchronous and active low, and must be held low for at least
4 consecutive cycles of ``clk``. A reset clears every valid bit, pixel
counter, packet state and configuration copy. The line-buffer contents are
not cleared and never reach an output. A beat in the first cycle with
``rst_n`` high is accepted. The outputs are 0 from the second cycle after
``rst_n`` goes low until the first output of a beat that followed the
reset. The exact outcome at the ports is given in the Hornero-RRE renderer
interface datasheet, section 7.

7 Latency
=========

The latency is fixed at 23 cycles of ``clk``. A beat on ``in_*`` in cycle n
gives its output pixel in cycle n + 23, whatever the idle cycles,
configuration words or configuration. Every testbench run in the sign-off
of run 011 measured 23 cycles, against the specification's bound of 28.

8 Scan
======

Every register is a scan flip-flop, on 28 chains. Each tile has two chains
of its own flops, and the top four of its own, so no chain passes between
clock trees and no lockup latch is needed. All 57 scan ports are on the north
edge. The chains are listed below.

==========================  ============================  ==================
chains                      ports                         flops per chain
==========================  ============================  ==================
tile k, chain 0 (k 0-11)    ``scan_in[2k]``,              1,021
                            ``scan_out[2k]``
tile k, chain 1             ``scan_in[2k+1]``,            1,022
                            ``scan_out[2k+1]``
top, chains 24 and 26       ``scan_in``, ``scan_out``     690
top, chains 25 and 27       ``scan_in``, ``scan_out``     691
==========================  ============================  ==================

Every chain was traced on the final netlists of run 011 and shifted in
simulation. A full load of the longest chain takes
1,022 cycles, 5.11 us at 200 MHz.

``scan_en`` is held by case analysis in each mode, low in ``func`` and high
in ``scan_shift``, so its own transitions are not timed. It must change only
while ``clk`` is stopped. Hold paths into every scan input were repaired with
``scan_en`` free. In ``scan_shift`` every port has 1.0 ns of budget, and the
top met setup by +3.63 ns at SS (run 011).

9 Hand-off views
================

``make handoff`` writes the views of release 1.1 into
``build/handoff/LEVEL/``: the tile of release 1.0 and the top after the
flare offset ECO, which keeps the cell name, ports, pins, pin order and
abstract of release 1.0. ``make handoff-1.0`` writes the views of release
1.0 into ``build/handoff_1.0/LEVEL/``. They are listed below for the top,
with the mode and corner that each holds. The tile's views have the same
form.

==============================  ===============================  =========  =========
file                            contents                         modes      corners
==============================  ===============================  =========  =========
``hrre_top.gds``                merged layout, tiles included    --         --
``hrre_top.lef``                abstract, pins and blockages     --         --
``hrre_top.v``                  routed netlist                   both       --
``hrre_top.physical.v``         the same with fill and taps      both       --
``hrre_top.spef``               extracted parasitics             --         all three
``hrre_top_SS.lib``             timing view                      both       SS
``hrre_top_TT.lib``             timing view                      both       TT
``hrre_top_FF.lib``             timing view                      both       FF
``hrre_top.MODE.CORNER.sdc``    stand-alone constraints, six     one each   one each
``pin_order.csv``               pins in port order, with side,   --         --
                                layer and place
``hrre_top.readback.txt``       read-back of the views           func       all three
==============================  ===============================  =========  =========

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at
0.77 V and 0 C. Each Liberty view holds the arcs of both modes. Its delay
arcs are at nominal delay, so the chip applies its own 5% OCV derate to the
block's instance like any cell. Its setup and hold arcs already hold the
block's own 5% derate, so no derate on checks is applied to it. The views
are written without driving cells on the inputs, so that no driver delay is
counted into the arcs. One extraction serves all three corners. Each SDC
stands alone: its port delays are the budgets of section 5 resolved to
numbers from the ``clk`` pin at its corner, an input with the registers'
mean late arrival for its maximum and mean early arrival for its minimum,
an output with the early or late arrival less the spread at the tree's
root. Read back in a fresh session, each view agrees with the routed
netlist and its SPEF within 1.4 ps at the tile and 2.8 ps at the top on
every boundary path (run 014). For flat timing, the tile's netlist and
parasitics are read for each of the twelve copies, as in run 012, which
met in both modes.

10 Grade 1600
=============

Release 1.2 delivers grade 1600, revision 1.1 implemented again for a
625 ps ``core_clk`` (1.6 GHz). ``make handoff-1600`` writes its views of
both levels into ``build/handoff_1600/LEVEL/``, as for release 1.1. It
keeps the die, the pin shapes, the pin order, the ports, the latency of 23
cycles and the interface datasheet of revision 1.1, so it takes the same
place in the chip. Its port budgets are those of revision 1.1, input
250 ps and output 320 ps, and scan shift stays at 200 MHz.

The grade is not a drop-in for test patterns or clock latency. Its chains
are stitched again by location, so patterns must be made from its own scan
description (``scan_chains.json`` in each level's hand-off folder), not
from revision 1.1's. Its trees are built again, and the insertion delay to
the top's port registers is later than revision 1.1's, as listed below.
Each figure is the mean clock arrival from ``clk`` at the 37 registers on
the paths of ``in_*`` and ``out_*``, from the read-back of each release's
hand-off (run 019).

======  ================  ===========  ==========
corner  revision 1.1      grade 1600   difference
======  ================  ===========  ==========
SS      367.6 ps          386.1 ps     +18.5 ps
TT      272.7 ps          288.0 ps     +15.3 ps
FF      218.8 ps          232.4 ps     +13.6 ps
======  ================  ===========  ==========

A chip tree balanced for revision 1.1 must therefore reach the grade's
``clk`` pin about 18.5 ps earlier at SS and 13.6 ps earlier at FF, so that
the grade's port registers clock where revision 1.1's did. Left as it is,
the difference moves from the input side, which has 625 - 250 - 21 =
354 ps, to the output side of the neighbours.

The grade's cells include SLVT cells, chosen by setup repair on failing
paths only: 20.1% of the tile's cells and 20.7% of the top's. The grade's
tile is placed at 78% of the release's outline.

The grade's stand-alone SDCs resolve each port delay with the early and
late clock arrival at the reference register of the mode's constraints,
which each file names, rather than with the mean over the registers that
releases 1.0 and 1.1 use. The reference register is the one nearest the
mean, and on the grade's top it lies 0.6 ps from it, more than the
read-back's tolerance of 0.5 ps. Read back against the mode's constraints,
the grade's SDCs agree within 0.05 ps on every port of both levels, in
both modes and at every corner (run 019). The read-back of every top also
checks that each of the twelve tiles in its GDS stands at the origin and in
the orientation that its DEF gives.

11 Release 1.3 and metal-only fixes
===================================

Release 1.3 delivers grade 1600 rebuilt with spare cells (base B) and its
top after revision 1.2, a metal-only ECO. ``make handoff-1.3`` writes base
B's views of both levels into ``build/handoff_1.3/base_b/LEVEL/``, the
revision 1.2 top with base B's tile into
``build/handoff_1.3/revision_1.2/LEVEL/``, and the digests of base B's base
layers into ``build/handoff_1.3/base_layers/``. Base B keeps grade 1600's
ports, pin shapes, pin order, die, tile outline and latency, and its own
scan description and clock insertion delay, as section 10 says of the
grade. Revision 1.2 keeps every one of base B's cells, so its masks differ
from base B's only in the metal and via layers.

Base B's top tree was built again, with the spare flops among its sinks,
so its insertion delay differs from release 1.2's, as listed below for the
37 registers on the paths of ``in_*`` and ``out_*`` (read-back of each
release's hand-off, runs 019 and 020). Revision 1.2 keeps base B's tree.

======  ===========  ===========  ==========
corner  release 1.2  base B       difference
======  ===========  ===========  ==========
SS      386.1 ps     431.3 ps     +45.2 ps
TT      288.0 ps     320.2 ps     +32.2 ps
FF      232.4 ps     257.2 ps     +24.8 ps
======  ===========  ===========  ==========

A chip tree balanced for release 1.2 must reach base B's ``clk`` pin that
much earlier. Base B's chains are stitched again too, so its patterns are
made from its own scan description.

Base B carries 8 spare groups in the tile and 88 at the top, each with two
inverters, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a buffer, a
scan flop and its tie-low cell (specification, section 15.1). A group lies
within 15 um of every cell of the tile and 20 um of every cell of the top.
Revision 1.2 used 8 gates of two groups in the west strip, and the spares
left in each region are listed in the ECO's spare report
(``reports/spares_used.txt`` of its build folder).

A later fix to release 1.3 in metal alone is made as revision 1.2 was:

* The base is the delivered one. Base B is rebuilt by ``make`` and its
  final DEFs are compared with the committed digests
  (``signoff/hrre_tile_1600.base.txt``, ``signoff/hrre_top_1600.base.txt``).
  Any difference stops the fix, since its masks would then need new base
  layers.
* The change is a patch in ``eco/`` applied after the earlier patches to a
  copy of the sources. The patched RTL is synthesized, and the registers
  whose next state changes are found by name against base B's netlist.
* Each new next state is written over its old root where that serves,
  mapped onto the spare gate types, and placed on the nearest free spares.
  The fix rewires only at the old cone's boundary, so every gate of the old
  cone stays connected, and a root left without loads is listed by name in
  the fix's sign-off configuration.
* Only the changed nets are routed, on M1 to M7 and their vias, with every
  cell in place. Setup and hold are met by the choice of spares, and spare
  buffers are the only repair.
* The fix is proved equal to its RTL and signed off with a frozen table
  whose start is base B's final top and which keeps the ports, pins, pin
  order, outline, clock tree and base layers.

A metal-only fix may not add, remove, move or resize a cell, fill and taps
included, change a port, pin or the clock tree, or use a spare flop's
clock, scan enable, scan input or chain output, which are its fixed
connections. A spare flop whose D is used stays on its chain, so the scan
description does not change. A fix that needs more spares of one type than
its region holds, or a flop that is not a spare, needs new base layers.

12 Known limits
===============

The line-buffer macro has a typical-only timing view, which is read at every
corner with a 10% derate. Every figure that rests on it, at the macro pins
and into the tile's line-buffer registers, is an estimate. Its power is
only what that view states and the 3 mW added for it, so the power and IR
drop of section 3 are estimates too.

The macro has no GDS. The merged GDS holds it as an abstract, and the
sign-off DRC took it as a black box from its LEF pins. The DRC deck of run
011 ran on 162 of the die's 810 windows.

Both levels are signed off (run 011). The items that stay open are listed
below.

============================  ==============================================  =====
item                          state                                           run
============================  ==============================================  =====
mutant survivors, top         7 of 50 drawn mutants survive, each changing    005,
                              one placed tile's ``term_valid`` or             011
                              line-buffer writes, which only that tile's
                              ports show; the tile's run catches all 50
product saturation            a saturated product always saturates the        --
                              intensity too, so the testbench sees product
                              saturation only where a product would wrap
model stages                  the model's beat-by-beat path and its           --
                              whole-tile check share the stage functions
macro power                   the limits count 10.7 mW a macro against the    013
                              specified 3 mW, so power and IR drop are high
============================  ==============================================  =====
