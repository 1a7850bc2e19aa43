.. ===========================================================================
.. spec.rst
.. Specification of the renderer, floorplan and clocking
.. ===========================================================================

======================================
Hornero-RRE renderer: specification
======================================

1 Design
========

The renderer computes the expected reticle intensity for one swath stripe of
the die-to-database inspection ASIC. Each coherent imaging kernel is
approximated by a sum of rank-one separable terms. Twelve identical tiles
each compute one term over a 128 x 128 coverage tile, a row pass followed by
a column pass of complex coefficients. A central reduction network routes
each term to one of six kernel groups, forms the complex sum of each group,
its squared magnitude and its weighted value, and adds the groups into one
16-bit intensity for every interior pixel.

The input carries one coverage pixel per cycle with no backpressure, so every
stage is a fixed-latency pipeline that advances in every cycle and carries a
valid bit. The block is hardened in two levels on ASAP7. ``hrre_tile`` is one
hardened block placed twelve times, and ``hrre_top`` holds the input port and
parser, the 24 line-buffer macros, the reduction network and the output
formatter.

What is seen at the ports, the stream and packet encoding, every number
format and the reset behaviour are given in the Hornero-RRE renderer
interface datasheet. This document gives the structure, the floorplan, the
clocking and the budgets that implement it.

2 Sizing parameter
==================

``TAPS`` is the number of taps per pass, a constant of ``hrre_pkg``. It is
5 in this release, and the architecture accepts 3 to 5. The line buffer keeps
``TAPS - 1`` previous rows, the halo is ``(TAPS - 1) / 2`` pixels, and the
output is ``129 - TAPS`` pixels square. The value is chosen after the first
synthesis to come nearest 24,000 cells per tile and 38,000 at the top.

The first synthesis at 5 taps gave the counts below (run 001 in runs/). Both
levels are below the planning estimates, and 5 is the largest value that the
architecture accepts, so ``TAPS`` stays at 5. Smaller values move the counts
further from the estimates, so they were not synthesized. Derivative 3T
(section 17) sets ``TAPS`` to 3.

=========  ===========  =========  ===========  ==========
level      logic cells  registers  clock gates  cell area
=========  ===========  =========  ===========  ==========
hrre_tile  13,587       2,043      22           1,936 um2
hrre_top   24,340       2,762      31           3,248 um2
=========  ===========  =========  ===========  ==========

The planned size is therefore the one that ``TAPS`` = 5 gives, with these
counts: about 187,000 synthesized cells in all, against the requirements'
estimate of about 330,000 placed cells. The design is neither padded nor cut
to approach the estimate. The tile's port budgets of section 8.2 later added
about 330 cells to its synthesis (13,919). Run 013 in runs/ gives the count
of each level after placement, clock tree and routing.

3 Units
=======

The units are listed below, one module per file. The cell figures are the
planning estimates. Section 2 gives the synthesized counts.

==================  =====  ===================================================  ======
unit                level  function                                             cells
==================  =====  ===================================================  ======
hrre_in_port        top    west input registers, reset register                 0.2k
hrre_parser         top    beat classification, pixel counters, tile framing,   2k
                           packet decode, output-frame marker
hrre_cfg_regs       top    kernel weights and assignment, shadow and next       1k
hrre_broadcast      top    repeater registers to the 12 tiles, reset pipeline   0.5k
hrre_line_ram       top    wrapper of one ``fakeregfile_128x64``, 24 instances  macro
hrre_reduce         top    masked complex group sums, squared magnitude,        32k
                           weight product, group sum
hrre_out_format     top    interior selection, flags, output registers          1.5k
hrre_tile_cfg       tile   own coefficients, shadow, next and active copies     2k
hrre_row_pass       tile   row window, complex coefficients x pixels            6k
hrre_line_ctrl      tile   line-buffer read and write of the shifted word       1k
hrre_col_pass       tile   column window, complex coefficients x row results    14k
hrre_clock_gate     both   wrapper of the kit's ICG cell                        cell
==================  =====  ===================================================  ======

4 Pipeline and latency
======================

Latency counts from the cycle in which the completing beat of a pixel is on
``in_*`` (cycle 0) to the cycle in which the pixel is on ``out_*``. The
completing beat of output pixel (y, x) is coverage pixel (y + H, x + H). The
table gives the register that holds the beat's data in each cycle. The
masked trees have a fixed depth, so the latency is the same in every kernel
grouping.

=====  =====  ===========================================================
cycle  level  register
=====  =====  ===========================================================
1      top    input port register
2      top    parser register, configuration shadow write
3      top    broadcast repeater, drives the tile ports
4      tile   tile input register, coefficient shadow write
5      tile   line-buffer read address, row multiply 1
6      tile   row multiply 2, macro read
7      tile   row sum 1, line-buffer read data register
8      tile   row sum 2, round and saturate, row result
9      tile   column multiply 1, line-buffer write register
10     tile   column multiply 2
11     tile   column sum 1
12     tile   column sum 2, round and saturate, ``term_*`` register
13     top    reduction input register
14-15  top    masked complex group sums
16-17  top    squared magnitude
18-19  top    weight product
20-21  top    sum of the six groups, round and saturate
22     top    output formatter
23     top    output port register
=====  =====  ===========================================================

The planned total is 23 cycles, against the bound of 28. The 5 cycles of
reserve are spent only on a wire stage that a placed run shows to be needed,
and this table is then updated.

5 Line buffers
==============

Each tile owns two ``hrre_line_ram`` instances at the top,
``g_term[k].u_line_ram_lo`` and ``g_term[k].u_line_ram_hi``. Word x holds
column x of the four previous row results, so one read and one write per
pixel keep the column window complete. The word layout and the access rule
are given in the interface datasheet, section 8. The read is launched from a
tile output register in cycle 5, the macro registers it at the end of that
cycle, and its data is registered in the tile in cycle 7. The write of the
shifted word leaves a tile output register in cycle 9.

Because consecutive accesses to one word are a line apart, a read and a
write never meet on one word. The first ``TAPS - 1`` lines of every tile only
fill the buffer, so neither power-up contents nor an earlier tile reach an
output.

6 Configuration
===============

Packets write the shadow copy of their bank. The start-of-tile pixel copies
each whole shadow to its next copy in one cycle as it passes the bank's write
stage, which is the parser for weights and assignment and the tile input
register for coefficients. The start-of-tile marker then travels with the
pipeline in every cycle, valid pixel or not, and each stage that uses a bank
loads its active copy from next as the marker passes. The configuration
words travel through the same registers as the pixels, so stream order is
kept at every write stage. A word directly before a start-of-tile pixel is
written to the shadow one cycle before the copy.

A tile produces its first output more than four lines after its
start-of-tile pixel, far longer than the 23-cycle pipeline, so the next copy
is stable while the marker passes every stage of any tile that has an
output.

7 Clocks, reset, modes and test
===============================

7.1 Clocks and modes
--------------------

There is one clock port, ``clk``. In mode ``func`` it carries ``core_clk``
at 709 ps, and in mode ``scan_shift`` it carries ``scan_clk`` at 5.0 ns.
Uncertainty is 21 ps for setup and 8 ps for hold in both modes. There are no
asynchronous clocks and no generated clocks.

7.2 Reset
---------

``rst_n`` is synchronous and active low. The input port registers it into
the top's reset, and a two-stage pipeline in ``hrre_broadcast`` takes it to
every tile's ``rst_n`` pin, where the tile registers it once more. The input
registers of each level take the reset that arrives with the beat, which is
the port itself at the top and the tile pin in the tile, so a beat in the
first cycle after reset is accepted. The minimum reset of 4 cycles is the
lag between the top's and the tiles' reset, so that the two windows overlap
and no beat from before the reset survives. The outcome is given in the
interface datasheet, section 7.

7.3 Scan and clock gating
-------------------------

Every register is a scan flip-flop. Each tile has two chains and the top
four of its own. No chain passes between clock trees: a tile's chains hold
only that tile's flops and run from its scan pins straight to the top's
ports, and the top's chains hold only the top's flops, so no lockup latch is
needed. ``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]`` connect the
chains of tile k, and bits 24 to 27 the top's chains. The chains are
stitched by location after global placement, and the stitch shares each
level's flops evenly among that level's own chains. The floorplan check
holds the chains of one level within 10% of each other. The two levels are
not balanced against each other. In the released tops the top's chains are
the shorter ones, 690 or 691 flops against the tile's 1,021 or 1,022 in
release 1.0 (run 011) and 720 or 721 against 1,025 or 1,026 in base B
(run 020), so a tile chain sets the shift length. In derivative 3T the top's
chains are the longer ones and set it (section 17.5). In ``func``,
``scan_en`` is held low by case analysis.

Clock gates use the kit's ICG cell behind ``hrre_clock_gate``, with the test
enable on ``scan_en``. The gated groups are the datapath registers of each
pass and of the reduction, enabled by their valid bits, and each
configuration bank, enabled by its write or copy. The enable of every gated
group that holds reset registers also includes the reset, because a gated
register takes a synchronous reset only while its clock runs.

8 Interfaces
============

8.1 Top ports
-------------

The port budgets of the top are listed below. They count from the mean
clock arrival at the port registers.

========================  =====  ====================  ================
ports                     edge   func                  scan_shift
========================  =====  ====================  ================
clk                       south  709 ps                5.0 ns
rst_n                     south  input 250 ps          input 1.0 ns
in_*                      west   input 250 ps          input 1.0 ns
out_*                     east   output 320 ps         output 1.0 ns
scan_en, scan_in          north  input 250 ps          input 1.0 ns
scan_out                  north  output 320 ps         output 1.0 ns
========================  =====  ====================  ================

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF, in both modes.

8.2 Tile ports
--------------

Every tile input and output is a register at the tile's edge, so no path
crosses the boundary combinationally. The tile's port delays are budgets
counted from the mean clock arrival at the tile's registers. Each is the
top's own share of the path beyond the tile pin, read in flat timing of both
routed levels, plus a margin, so that the tile alone is at least as strict
as the flat design on every boundary path. They are listed below with the
flat figures that set them (SS for the maximum, FF for the minimum).

=================================  =====  =====  =====================================================
ports                              max    min    derivation
=================================  =====  =====  =====================================================
cov_*, cfg_*, rst_n, scan_en,      420    0      the broadcast repeater's clock to output and about
scan_in                                          250 um of buffered wire to the farthest tile took
                                                 about 400 ps of the cycle. The top's registers clock
                                                 after the tile's, so a minimum of 0 is stricter than
                                                 the top's real hold path
term_*, scan_out                   320    -20    about 300 ps from the tile pin to the enable of the
                                                 reduction input's clock gate, whose setup is 47 ps,
                                                 and a reduction register that clocks up to about
                                                 15 ps after the tile's mean at FF
lb_rd_addr, lb_rd_en, lb_wr_*      240    -25    macro setup of 50 ps, the top's buffers that take
                                                 the address and enable to both macros (up to 140 ps)
                                                 and the macro clock's offset of about 60 ps at SS.
                                                 The minimum is the macro hold of 50 ps less the
                                                 offset of at least 35 ps at FF, and is kept at -25
                                                 so that the tile pads its outputs with margin
lb_rd_data                         220    120    the 218 ps access with 10% derate from a clock at
                                                 least 35 ps early, and the wire. The minimum takes
                                                 the access with the early derate from a clock at
                                                 most 65 ps early
=================================  =====  =====  =====================================================

The negative minimum on the line-buffer outputs makes each output hold for
25 ps after the tile's clock, so hold padding for the macro inputs lands
inside the tile, where there are rows for it. In ``scan_shift`` every tile
port has 1.0 ns of delay, and the line-buffer ports keep their minimums,
because shifting moves the macro inputs too. The tile load on ``term_*`` is
10 fF, about 60 um of wire to the first repeater.

The top reads the tile as one timing view a corner, written from the routed
tile without driving cells and without the ``scan_en`` case analysis, so
that each view holds the arcs of both modes. The 5% OCV derate applies
once: the view's delay arcs are written at nominal delay and take the top's
derate like any cell's, and its setup and hold arcs are written with the
tile's own derate, which the top does not apply to checks.

9 Floorplan
===========

9.1 Tile
--------

The tile is a rectangle of about 1:2 with its long axis north to south, at
70% utilization, routed on M1 to M5 with its supply pins on M5. It is placed
in four orientations, R0 in the north-west, MY in the north-east, MX in the
south-west and R180 in the south-east, so its pins are placed once in its
own frame. The line-buffer and ``term_*`` pins lie on the east edge, which
faces the centre column and the tile's macro column. ``cov_*``, ``cfg_*``,
``rst_n`` and ``clk`` lie on the south edge, which faces the middle channel,
and ``scan_*`` on the north edge.

9.2 Top
-------

The twelve tiles stand in two rows of six, tiles 0 to 5 in the north row and
6 to 11 in the south row, west to east. A centre column between the third
and fourth tile columns holds the reduction network. A west strip holds the
input port and the parser, and an east strip the output formatter. Each
tile's two macros are stacked in an 8.36 x 67.2 um column on the tile's edge
that faces the centre column, pins toward the tile. Every macro takes its
tile's orientation, and the order of the low and high macro follows the
tile's pin order, so each tile pin faces its macro pin in all four
quadrants. Channels of 8 um run between the tile-and-macro units, and a
channel of 9.96 um west to east between the rows. The specification limits
a plain channel between tiles to 12 um, measured from tile to tile wherever
no macro stands between them. Along the 12.99 um of each tile edge that the
67.2 um macro stack leaves free, neighbouring tiles of the released tops
stand 17.33 to 17.38 um apart, because the channels were sized from unit to
unit. The released layouts are kept, and the miss is listed in
``signoff/pending`` (``tile_channels``). The outline is about 2.5:1 with its
long axis west to east. Signals route on M1 to M7, over the tiles on M6 and
M7, and power on M8 and M9.

The clock enters at the south edge, runs north in the centre column and along
the middle channel, and reaches each tile's ``clk`` pin. Each tile's macros
are clocked from a branch of their own (section 9.4).

9.3 Sizes
---------

The sizes follow from the tile's abstract and the macro, and the floorplan
script derives them. The tile is 40.55 x 80.19 um, sized at 67% of its scan
netlist's area so that it places at 70% once port buffers and the
``scan_en`` tree are in. The height of the top is two tiles, the middle
channel and an edge margin on each side, and the width is 2.5 times the
height. Of that width, six units of tile, seam and macro stack, four
channels and two strips are fixed, and the rest goes to the centre column.

======================================  ================
item                                    size
======================================  ================
outline                                 444.96 x 177.93 um
unit: tile, seam and macro stack        49.91 um
seam between tile and stack             1.0 um, no rows
channels between units                  8.0 um
middle channel                          9.96 um
west and east strips                    16.0 um
centre column                           81.5 um
north and south margins                 3.8 um
======================================  ================

In each tile's own frame the low macro is north of the high macro, and the
stack's south edge stands 0.96 um above the tile's south edge, so that every
line-buffer pin of the tile lies on the M4 track of its macro pin. Hard
blockages cover the tiles, the macros and the seams.

9.4 Macro clock
---------------

The macros' clock pins must arrive before the tile's line-buffer registers,
so that the tile's outputs hold long enough for the macros' 50 ps hold
without buffers on the 144 ``lb_*`` nets of each tile. The target is an
offset of 35 to 65 ps at SS and at FF, measured from each macro clock pin
to the mean clock arrival at the tile registers that launch ``lb_*`` and
take ``lb_rd_data``.

The tree builder would balance the macros against the tile's registers, so
the macros' ``wclk`` and ``rclk`` pins are taken off the clock net before
the tree is built. After the tree, each tile's macros get a branch from the
net that drives the tile's own ``clk`` pin: a head buffer in the middle
channel below the macro column, and one leaf buffer beside each macro's
clock pins, in the channel beyond the column. The branch is built the same
way for every tile and is kept from the repairs and the router's changes by
``dont_touch``. The offset is the tile's insertion delay to its line-buffer
registers less the branch's delay.

The tile's tree is LVT, and its delay at FF is about 0.59 of that at SS. A
branch of the same flavour scales alike, so the offset at FF would be about
0.59 of that at SS, and an LVT branch could not put both inside the target:
LVT buffers gave 77 to 81 ps at SS with 43 to 47 ps at FF (run 011). RVT
buffers slow down more from FF to SS, and a weak driver on a long wire more
still, so the branch uses RVT cells: a head that drives the wires to both
leaves, and a BUFx12 leaf for each macro, which drives its 50 fF of clock
pins with a slew of about 50 ps at TT.

The tile's insertion delay to its line-buffer registers moved by up to
48 ps at SS from one build of the tile to the next, as its constraints
changed, so no fixed branch holds the window. The tile's final stage
reports that delay at each corner (191 ps at SS and 112 ps at FF in the
closure build). The top's repair round on extracted parasitics tries RVT
BUFx12f, BUFx6f, BUFx4, BUFx3 and BUFx2 as head on all twelve branches and
keeps the one whose offsets at SS and FF stay furthest inside the window.
Hold on the line-buffer nets is left to that round, so that no hold buffer
is put in against a branch that is resized later. Flat timing measures the
offset of every macro clock pin at SS and FF and fails outside the target.
On the closure build the head is a BUFx3, and the offset is 45.6 to 49.4 ps
at SS and 38.9 to 41.7 ps at FF, with hold buffers on 70 of the 2,880
line-buffer nets at the top (run 011).

10 Timing budgets
=================

The tightest single-cycle paths at SS, 0.63 V, 100 C with 5% OCV and 21 ps of
uncertainty are listed below. The macro has only a typical view, so its
delays are derated by 10%, and every figure that rests on it is an estimate.

===================================================  ===========================
path                                                 budget
===================================================  ===========================
macro read, 218 ps access with 10% derate, into the  about 450 ps left with the
tile's input register                                early macro clock
tile output register to macro address, data and      about 500 ps with the early
enable (50 ps setup)                                 macro clock
broadcast repeater to the farthest tile input,       one cycle
about 250 um
tile ``term_*`` register to the reduction input      one cycle
register, about 250 um
14 x 10 complex multiply                             two cycles
hold at the macro inputs (50 ps, 8 ps uncertainty)   met by the early macro clock
against about 30 ps of clock to output at FF         and a hold budget on the
                                                     tile's ``lb_*`` outputs
===================================================  ===========================

11 Power and IR drop
====================

The static IR-drop limit of 3% per rail is shared as 0.75% inside the tile
and 2.25% at the top, because the drops of the two levels add. The top counts
3 mW for each line-buffer macro. The top is fed from VDD and VSS bumps of
16 um on a staggered grid of 50 um per rail, each modelled as source points
on the M9 straps under its pad. Power is read on the sustained workload at
the typical corner.

The bumps lie on a 25 um lattice centred on the die, VDD on even columns
and rows and VSS on odd ones, which gives 36 VDD and 27 VSS bumps. Each
bump column has three 1.6 um M9 straps of its rail, 5.6 um apart, and each
bump feeds nine source points on them. The grid below is listed next.

=====  ==========  ==========  =========================================
layer  width (um)  pitch (um)  role
=====  ==========  ==========  =========================================
M1-M2  rails       row         cell rails
M5     0.12        2.976       straps, joins the macros' M4 supply pins
M6     0.288       10.8        straps, joins the tiles' M5 supply pins
M7     0.544       12.5        straps
M8     2.0         6.25        straps
M9     1.6         bumps       three straps under each bump column
=====  ==========  ==========  =========================================

Each macro draws 3 mW through its M4 supply pins, about ten times the power
density of the cells around it, so every macro column carries a grid of its
own: M5 straps of 0.504 um at 1.92 um, M6 straps of 0.544 um at 2.4 um and
M7 straps of 0.544 um at 4.0 um, which the top's M8 straps cross. With the
M8 straps at 12.5 um and no macro grid, the top's drop was 4.26% on VDD and
4.71% on VSS at the macros; with both it is 2.19% and 1.43% (runs 009 and
010).

The first sign-off power on the workload was 347 mW for the whole block,
of which about 200 mW appeared to be the top's own logic against 15 mW
planned. The breakdown of the sign-off run (``scripts/power_breakdown.py``)
shows that the top's own cells draw 13.1 mW, and that the rest are the
macros, counted twice over, and the tiles. The table below lists the
classes of the closure build (run 013).

==============================================  =========  ========
class                                           instances  mW
==============================================  =========  ========
line-buffer macros, their Liberty view          24         185.3
line-buffer macros, 3 mW each from the limits   24         72.0
tiles, each at its own run's 6.22 mW            12         74.6
clock tree, with the clock gates                356        4.9
registers                                       2,762      4.6
repair buffers                                  7,642      1.5
hold buffers                                    2,212      0.2
logic, ties and scan buffers                    24,145     1.9
total                                                      345.0
==============================================  =========  ========

The macro's typical-only view gives 7.7 mW a macro on the workload, and the
sign-off limits add the specified 3 mW to it, so the top's power and its IR
drop count 10.7 mW a macro. Both figures rest on that view and are
estimates. By the specification's own count of 3 mW a macro the block draws
about 160 mW. The tile's run reads the same workload window as the top's
(35,082.6 ns of the workload run), so the top counts each tile at the power
of the sustained stream.

12 Verification
===============

A bit-exact Python model (``model/hrre_model.py``) follows the interface
datasheet beat by beat, and ``tests/gen_cases.py`` writes the stimulus and
the expected output of every testbench run into ``tests/cases/``. The
self-checking testbench ``tb/hrre_tb.sv`` was written from the
specification, separately from the RTL. It compares every output beat in
order, checks that data and flags are 0 whenever ``out_valid`` is low, and
measures the latency of every output pixel. Its sustained run, workload,
prints ``FIGURE pixels_per_cycle``, which is 16,384 times the number of
coverage tiles whose every output pixel arrived, matched the model and met
the latency bound, divided by the input cycles from the first beat to the
last, and ``FIGURE latency_max_cycles``.

Revision 1.1 adds the run ``flare``, twelve short tiles that write F
between and inside tiles, with the last word of a 0x22 packet on the beat
before a start-of-tile pixel and its data word on the beat after one on
back-to-back tiles, sums at and above 65,535, idle cycles with F set, a
reset that clears F, and a 0x22 packet cut by a start-of-tile pixel. The
case generator checks that each of these shows in the expected output.
The release cases run unchanged on revision 1.1, and ``malformed``, which
writes target 0x22 as an unknown target, takes new expected outputs.

The bench may not reach inside the top, so it keeps a reference tile of its
own, fed what the top sends tile 0 and served by a line buffer of its own.
In every run it checks that tile's ``term_valid`` and its line-buffer reads
and writes, cycle by cycle, against section 8 of the interface datasheet.

A change to the tile's control that alters only its line-buffer accesses,
or ``term_valid`` in cycles whose results no output uses, can't be seen at
the top's ports. Six such changes are kept in ``tests/cases/tile_mutants``:
the line control's ``stage3_valid`` or ``stage4_valid`` held high,
``lb_wr_en`` set by the reset, reads issued from column 0, the fill lines
issuing column results, and the column pass's ``stage3_valid`` set by the
reset. The target ``tile-mutants`` applies each to a copy of the released
sources, so that every tile and the reference tile carry it, and requires
the case ``resets_back_to_back`` to fail on it and to pass on the
unchanged copy. CI and ``make signoff`` run it.

13 Revision 1.1: flare offset
=============================

13.1 Change
-----------

Revision 1.1 adds the flare offset F of the interface datasheet, sections
5.1 and 6.2, to the released top. The tile, the macros, the ports, the pin
order and the latency of 23 cycles are those of release 1.0. The new and
changed registers are listed below.

==================================  =====  ========================================================
register                            bits   function
==================================  =====  ========================================================
``u_cfg_regs.flare_shadow``         14     written by item 0 of target 0x22, own gate on the write
``u_cfg_regs.flare_next``           14     loaded from the shadow by the start-of-tile pixel at the
                                           parser's write stage, own gate
``u_reduce.stage_start[21:17]``     5      start-of-tile marker carried on from stage 16 to 21
``u_out_format.flare_active``       14     loaded from next as the marker reaches stage 21, in the
                                           edge that takes that pixel into the format register
``u_out_format.out_data``           16     changed: min(format_data + flare_active, 65,535) with a
                                           pixel, else 0
==================================  =====  ========================================================

The shadow and next copies stand beside the kernel weights in the centre
column, and the active copy, the sum and the saturation in the output
formatter, where the port register had hundreds of ps of slack. The next
copy's gate has the same enable as the other next copies, but a gate of its
own, so that the change adds no sink to the released gate's branch.

The path from the next copy to the active copy runs about 230 um from the
centre to the east strip. It is timed single-cycle in both modes with no
exception, like the assignment's, although the next copy holds its value
for a whole coverage tile.

13.2 ECO method
---------------

The change is made on the released top's final database, and ``make``
still builds release 1.0 exactly. ``eco/flare_offset/flare_offset.patch``
changes a copy of the RTL, model, cases and testbench, and the stages below
build the ECO from it.

===============  ==========================================================================
stage            action
===============  ==========================================================================
synthesis        the patched RTL with the released settings, plus a bound of 450 ps on the
                 flare sum that binds synthesis alone, since the active copy launches from
                 a gate hung on a leaf, about 110 ps after the port registers
cones            ``scripts/eco_cones.py`` traces the fan-in of every new register and gate
                 and of ``out_data`` back to registers, ports and block pins, which the
                 released netlist has under the same names
import           the cones are built into the released database, new flops as their scan
                 twins; the cells that drove only the old ``out_data`` inputs are swept
trial place      with all fill taken out, the legalizer places each new cell near the mean
                 of its nets and its module's released registers, away from released wires
place            fill is taken out of a window around each trial place only, every released
                 cell is locked, and the new cells are legalized there
clock            each new gate and each new ungated flop joins the nearest leaf that clocks
                 registers and no released gate, so that no released gate's branch moves
scan             each new bank joins the chain at the nearest released flop, and the top's
                 four chains must stay within 10% of each other
route            the nets with a pin on a new cell, or that lost one, are routed again
repair           setup and hold of the new logic on extracted parasitics, with every
                 released cell and net under dont_touch; repair cells open windows of their
                 own
final            window fill under the prefix ``eco_flare_fill_``, final database, netlist,
                 parasitics and GDS
===============  ==========================================================================

The sign-off configuration ``signoff/hrre_top_flare.toml`` takes the locked
limits of the top and a frozen table whose start is the released top's
final layout. It keeps the ports, pins, pin order, outline, placement and
clock tree, and excepts the released logic cells that the import stage
removes and the new registers and clock gates. The sign-off's frozen check
counts neither fill nor added logic cells as a placement change, so the
windows' fill is listed in the ECO's stage reports. Its goals bound the
cells added to 400 and removed to 40, allow no released cell to move, and
hold the latency at 23.

14 Grade 1600
=============

Grade 1600 is revision 1.1 implemented a second time, from synthesis, for a
625 ps core clock (1.6 GHz) at SS, 0.63 V, 100 C. Its RTL is the released
RTL with the flare offset patch applied, as the ECO builds it, and no RTL
is written for it. It keeps the ports, pin shapes and pin order, the top's
die, the tile's outline, the latency of 23 cycles, scan and reset behaviour
and the interface datasheet of revision 1.1. The levels are
``hrre_tile_1600`` and ``hrre_top_1600``, whose modules keep the names
``hrre_tile`` and ``hrre_top``, with build folders, constraints and
sign-off configurations of their own (``flow/grade.mk``). Release 1.0 and
the flare offset ECO are built and signed off unchanged beside it.

14.1 Targets
------------

The targets of the grade that differ from the release are listed below.

===================================  ===================  ===================
item                                 release 1.0 and 1.1  grade 1600
===================================  ===================  ===================
core clock at SS                     709 ps               625 ps
static IR drop, tile and top share   0.75% and 2.25%      0.4% and 2.6%
SLVT share of each level's cells     at most 25%, 0 used  at most 25%
tile utilization, as placed          71%                  78%, same outline
===================================  ===================  ===================

Scan shift (200 MHz), uncertainty (21 ps setup, 8 ps hold), the top's port
budgets (input 250 ps, output 320 ps) and the latency bound stay as they
are.

14.2 Tile budgets at 625 ps
---------------------------

The tile's budgets are derived again from flat timing of both routed grade
levels at 625 ps. ``flow/flat_timing.tcl`` writes the top's share of every
path at each tile pin, as the tile's constraints would state it: an
input's latest and earliest arrival, and an output's required time turned
into an output delay, each counted from the mean clock arrival at that
tile's own registers. The budget is the worse of SS and FF with about
20 ps of margin. The first grade run used the release's budgets and missed
by 9.0 ps at the top on the tile's ``scan_out`` crossing, whose share was
447.5 ps against the release's 320 ps, since the tile's registers clock
about 40 ps after the top's port registers.

================================  =========  ===========  ==============  ==========
group                             kind       share (ps)   budget (ps)     release
================================  =========  ===========  ==============  ==========
``cov_*``, ``cfg_*``, ``rst_n``   input      367.4 max    390 max, 0 min  420
``lb_rd_data*``                   input      202.1 max    225 max,        220 max,
                                             102.4 min    100 min         120 min
``lb_rd_*``, ``lb_wr_*``          output     223.0 max    240 max         240
``term_*``                        output     378.7 max    400 max         320
``scan_out*``                     output     447.5 max,   470 max, 0 min  320 max,
                                             22.9 min                     -20 min
``scan_in*`` (scan shift)         input      -17.1 min    -20 min         0 min
================================  =========  ===========  ==============  ==========

The ``term_*`` share grew from 326.5 to 378.7 ps between the first and the
second run, since the top's repair leaves alone paths that meet, so the
budget follows the larger figure. The ``scan_out`` hold budget of -20 ps
put a hold buffer behind each chain's last flop, whose 38 ps the output
could not spare, while the top holds that pin by at least 22.9 ps of its
own, so the grade's budget is 0. The ``scan_in`` hold budget covers FF,
where hold binds.

14.3 Threshold flavours
-----------------------

Synthesis maps to LVT only, at the grade's constraints, which builds the
multipliers and the weight products for speed (about 9% more cell area in
the tile than the release's netlist). SLVT is barred from every step but
setup repair, which may swap cells of failing paths to SLVT while they hold
less than 24% of the level's cells (``flow/repair.tcl``). Past that share,
the SLVT cells with the most slack would go back to LVT. Hold repair never
uses SLVT. ``scripts/vt_share.py`` counts the share on each final netlist
against the specification's 25%.

14.4 Clocks
-----------

The trees are built as in the release. The grade's constraints set no
clock-path slew limit, so sign-off's 60 ps at TT applies, and no own clock
slew check is needed. The macros' clock window is derived again for 625 ps.
Its lower end keeps hold at the macro inputs, 50 ps of macro hold and 8 ps
of uncertainty less the 25 ps that the tile holds its ``lb_*`` outputs,
which gives 33 ps, rounded to 35 ps. Its upper end keeps the write path
inside the tile's 240 ps ``lb_*`` budget, whose share read 223 ps at an
offset of about 52 ps, which gives about 69 ps, rounded to 65 ps. The read
path keeps about 365 ps after the derated access at any offset in the
window. So the window stays 35 to 65 ps, and the head cell of each branch
is chosen again from the grade tile's insertion delay.

14.5 Floorplan
--------------

The grade keeps the release's die, rows and pins at both levels, which the
floorplan check compares with the release's placed DEFs. The tile's
netlist for 625 ps fills 78% of the release's outline as placed, against
71% for the release, and routes without violations. Its outline check is
bounded at 75% of the frozen core for the scan netlist, and the floorplan
check at 80% as placed.

14.6 Power and IR drop
----------------------

The 3% per rail is shared as 0.4% in the tile and 2.6% at the top, and the
project's IR sum still holds each rail's sum to 3%. The release's IR map
(runs 009 and 010) put the top's worst drop at the macro columns, which
have grids of their own. The grade's grid is the release's, since both
levels meet their shares with it.

15 Release 1.3: spares and revision 1.2
=======================================

Release 1.3 implements grade 1600 again with spare cells (base B) and makes
revision 1.2 on base B's top as a metal-only ECO. Base B keeps the RTL of
revision 1.1, the grade's constraints, limits, level names, ports, die, tile
outline, pin order and latency. Only spare groups are added, and both levels
are closed again from placement on. Release 1.2 is superseded as the
grade's layout and is rebuilt from its own commit.

15.1 Spare groups
-----------------

Each group holds the cells listed below, all LVT, in two abutting rows
2.70 um wide, so that a group also fits the 3.9 um rows beside the macro
stacks.

=========  ==============  ======  =====================================================
role       cell            count   connections
=========  ==============  ======  =====================================================
inv        INVx1           2       input tied low, output open
nand       NAND2x1         2       inputs tied low, output open
nor        NOR2x1          2       inputs tied low, output open
aoi, oai   AOI22x1,        1 each  inputs tied low, output open
           OAI22x1
xor        XOR2x1          1       inputs tied low, output open
buf        BUFx2           1       input tied low, output open
flop       SDFHx1          1       D tied low; clock, scan enable, scan input and chain
                                   output are fixed connections
tie        TIELOx1         1       drives the group's tie net
=========  ==============  ======  =====================================================

A group's cells are named ``spare_<region>_<n>_<role>`` and its tie net
``spare_<region>_<n>_low``, so that scripts and sign-off find them by
query. The gates and the tie cell are placed FIXED and kept from the
repairs by dont_touch. The flop is left free of dont_touch, since the tree
builder stops on a dont_touch flop. It hangs ungated on the root clock, so
the tree puts it on the nearest leaf, and the chain stitch takes it by
location like every flop. A spare flop that a later fix uses therefore
stays scanned, and the chains of each level stay within one flop of each
other. The sign-off's structure check passes with the spares' tied inputs
and open outputs, so no allowance names them. The equivalence check leaves
the unused spares out of its copy of the netlist, since they have no
function with scan off, and keeps those that an ECO wired.

The groups are placed in the scan swap stage, after the floorplan and
before global placement (``flow/spares.tcl``), so the logic places around
them. A square grid of pitch r x 1.41 keeps every point of its cells
within r of a cell's centre. Grid points that fall on no pair of free rows
(blocks, macros, seams and halos) are dropped, or moved up to a quarter
pitch to the nearest free rows. Groups are then added where row space is
still further than r from every group, at the middle of the uncovered
space. The figures are listed below.

=======================================  ==============  ==============
item                                     tile            top
=======================================  ==============  ==============
reach r from every logic cell            15 um           20 um
grid                                     2 x 4, 21.2 um  16 x 7, 28.3 um
groups from the grid, added              8, 0            76, 12
groups by region                         8               centre 22,
                                                         channels 28,
                                                         middle 8, north
                                                         8, south 8, west
                                                         7, east 7
spare area of the standard-cell area     0.46%           2.53%
largest reach measured (run 020)         13.88 um        19.06 um
=======================================  ==============  ==============

The plan's figure of about 1% at the top is exceeded. The top's logic
outside the centre column is spread thin along the eight unit channels,
the middle channel and the north and south edges, where the 20 um reach
needs a group about every 40 um, and the channels beside the macro stacks
take 12 groups of their own. Each group is 1.39 um2, so the 88 groups take
122 um2 of the top's 4,814 um2 of standard cells. A grid at the plan's 1%
(about 35 groups) would leave the channels 35 to 40 um from a group.

15.2 Base B closure
-------------------

Base B runs the grade's flow with the groups added. The shift-mode budget
of ``scan_in`` (-20 ps at FF, section 14.2) is read by the tile's hold
repairs in the clock tree and repair stages, since the functional
constraints that the repairs read hold that input at 0 ps and sign-off
found the first base B tile met by less than 0.1 ps there. The tile is
placed at 78.3% of the release's outline, with the spares, against the
required 70%. The outline can't grow: two tile rows take 160.4 um of the
die's 177.9 um height, and a 70% tile at that height would take about
29 um from the centre column, which routing sizes. The miss is listed in
``signoff/pending``. Area can't be recovered at 625 ps without margin.
Flops and clock gates take 32% of the tile's cell area and hold buffers 3%, and
downsizing after the tree freed 0.16% of the cell area, where 70% would
need about 10% less.

15.3 Revision 1.2
-----------------

A configuration header whose bits [7:5] are not all zero is reserved
(interface datasheet, section 5.1). In the parser, the next state of
``packet_open`` on a header becomes ``count != 0`` and ``[7:5] == 0``, so a
reserved header closes an open packet and opens none. No other register,
port or cycle changes, and the latency stays 23. The patch
``eco/reserved_header/reserved_header.patch`` applies after revision 1.1's
to a copy of the RTL, model and cases. It adds the case
``reserved_header`` and gives ``malformed`` new expected outputs, since
its junk headers carry non-zero bits [7:5] and 13,571 of its 15,906 outputs
change. The stimulus of every revision 1.1 case is unchanged, and the
other ten give the same outputs.

Seven mutants of the new term are kept in ``tests/cases/reserved_mutants``
(each bit of [7:5] left out, all three bits required, the packet state kept
on a reserved header, the header not decoded, data words with [7:5] set
dropped). The target ``reserved-mutants`` applies each to a copy of the
revision 1.2 sources and requires the case ``reserved_header`` to fail on
it and to pass on the unchanged copy. CI runs it with the ECO's bench.

15.4 Metal-only ECO
-------------------

The ECO runs on base B's final top as level ``hrre_top_1600_reserved``
(``eco/reserved_header/eco.mk``). No cell is added, removed, resized or
moved, and the fill stays. Its stages are listed below.

===============  ==========================================================================
stage            action
===============  ==========================================================================
start            base B's rebuilt final DEFs are compared with the committed digests of
                 their base layers, and any difference stops the ECO
synthesis        the patched RTL is synthesized whole, with the grade's settings
patch            every register of the parser is compared with base B's by name, over all
                 values of its support; only ``packet_open`` differs. Its new next state is
                 written as a function of the old root and the fewest other register
                 outputs, mapped onto the spare gate types alone, and each gate placed on
                 the nearest free spare (``scripts/eco_spares.py``)
route            the spare inputs leave their tie nets, the old root's loads move to the
                 patch output, and the nets whose pins changed are routed again with every
                 cell in place
final            final database, netlist, parasitics, the changed paths' timing, GDS
===============  ==========================================================================

The rewiring works only at the old cone's boundary. Every gate inside the
old cone stays connected, so each of its nets keeps its driver, and a gate
with a load outside the changed cones is never counted as replaced. Where
the new function is the old one with a new term, as here, the old root
stays and feeds the spare gates, and no root is left without loads. The
new function is ``packet_open_next & ~(header & [7:5] != 0)``, which maps
onto 8 spare gates (3 NAND2, 3 NOR2, 2 inverters) in two west-strip groups.
Setup and hold are met by the choice of spares, with spare buffers as the
only repair, and none was needed.

A metal-only fix holds only for the base layers that were delivered.
``scripts/base_digest.py`` writes each base B level's digest: the master,
place and orientation of every instance, fill and taps included, as one
sum for each 10 um band of the die, with the versions of the tools that
built it (``signoff/hrre_tile_1600.base.txt`` and
``signoff/hrre_top_1600.base.txt``, committed with release 1.3).

The sign-off configuration ``signoff/hrre_top_1600_reserved.toml`` takes
the grade top's locked limits and a frozen table whose start is base B's
final top. It keeps the ports, pins, pin order, outline, clock tree and
base layers. The ECO routes its changed nets on M1 to M6 and the vias
between them, so the table holds M7 to M9 and their vias unchanged too,
which keeps the power grid's straps. Its goals allow no cell added,
removed, resized or moved, bound the nets routed again to 60 and hold the
latency at 23.

16 Risks
========

The risks named in the requirements are met as listed below.

========================================  ==================================================
risk                                      plan
========================================  ==================================================
twelve 32-bit terms converge on the       terms enter the centre from both sides over M6
centre and fan out to six trees           and M7, with one register stage at the centre's
                                          edge and the masks at the first adder level
coverage broadcast from the west edge     one repeater stage, then the tile's own input
to every tile                             register, both counted in the latency
112-bit line-buffer buses and the         macros abut their tile's pin edge in the tile's
218 ps access                             orientation, both buses are registered at the
                                          tile edge, and the macro clock is early
the 28-cycle bound leaves little room     5 cycles of reserve, spent only on a stage that
for wire stages                           a placed run shows to need it
========================================  ==================================================

17 Derivative 3T
================

Derivative 3T is revision 1.2 with ``TAPS`` = 3, implemented at 709 ps as
the levels ``hrre_tile_3tap`` and ``hrre_top_3tap``, whose modules keep the
names ``hrre_tile`` and ``hrre_top``. Its RTL is the released RTL with the
patches of revisions 1.1 and 1.2 and ``derivative/taps3.patch``, which
``make deriv-src`` applies to a copy in ``build/hrre_3tap/src``
(``derivative/derivative.mk``). The patch sets ``TAPS`` to 3 in
``hrre_pkg`` and gives each tile a single line-buffer macro,
``g_term[k].u_line_ram``, in ``hrre_top``. No other RTL changes. The
released levels, the flare offset ECO, grade 1600 and base B are built
unchanged beside it.

The requirements accept 3 to 5 taps per pass (section 2). At 3 taps the
line buffer keeps two rows, 56 bits a word, which one 64-bit macro holds,
and each pass forms three products in place of five. A tile therefore
needs one line-buffer macro instead of two, and its size drops by over a
third. The interface facts at 3 taps are given in the interface datasheet,
section 10.

17.1 Unchanged from revision 1.2
--------------------------------

The derivative keeps the function of revision 1.2, with the stream and
packet encoding, the reserved headers, the flare offset and the reset. One
coverage pixel is taken in every cycle with no backpressure. The top keeps
its ports and their names, edges and budgets (section 8.1), the modes
``func`` and ``scan_shift``, ``core_clk`` at 709 ps and ``scan_clk`` at
5.0 ns on ``clk``, and 21 ps of setup and 8 ps of hold uncertainty. Full
scan, clock gating and the synchronous reset are as in section 7, and the
tile keeps the port budgets of section 8.2. The reduction network, the
output formatter and every format and shift of the interface datasheet,
section 6.2, are unchanged, since ``hrre_pkg`` gives them as constants that
do not depend on ``TAPS``.

17.2 Stage widths
-----------------

Only the widths inside the two passes follow ``TAPS``. Each pass adds the
terms of its taps in two parts, the first ``(TAPS + 1) / 2`` taps (west in
the row pass, north in the column pass) and the remaining taps, and then
adds the two parts and the rounding half. A term is one 18-bit product in
the row pass and a 25-bit complex sum of two 24-bit products in the column
pass, such as ``b_I R_I - b_Q R_Q``. A part of n terms is
``ceil(log2(n))`` bits wider than one term, and the total
``ceil(log2(TAPS + 1))`` bits wider. The widths of both tap counts are
listed below, in bits, all signed.

======================================  ============  ============
register                                5 taps        3 taps
======================================  ============  ============
row products, I and Q per tap           10 x 18       6 x 18
row west part, I and Q                  20, taps 0-2  19, taps 0-1
row east part, I and Q                  19, taps 3-4  18, tap 2
row total with the half                 21            20
row total shifted by 4                  17            16
row result R, I and Q                   14            14
line word, read, held and written       112           56
column products, four per tap           20 x 24       12 x 24
column north part, I and Q              27, taps 0-2  26, taps 0-1
column south part, I and Q              26, taps 3-4  25, tap 2
column total with the half              28            27
column total shifted by 7               21            20
column result C (``term_*``), I and Q   16            16
======================================  ============  ============

The sums before each shift stay exact at 3 taps, as the interface
datasheet, section 6.1, requires. A row product is at most
130,560 in magnitude (-512 x 255), so the row total is at most
391,688 with the half, within 20 bits. A column term is at most 2^23 in
magnitude, so the column total is at most 3 x 2^23 + 64, within 27 bits.
The saturation to 14 and 16 bits then works as at 5 taps.

17.3 Pipeline and latency
-------------------------

The derivative keeps revision 1.2's pipeline register for register. Only
the widths of section 17.2 and the number of products in each stage depend
on ``TAPS``. The stages are listed below, counted as in section 4 from the
completing beat, which at 3 taps is coverage pixel (y + 1, x + 1) for
output pixel (y, x).

=====  =====  ==================================================================
cycle  level  registers that hold the beat
=====  =====  ==================================================================
1      top    input port, ``u_in_port.beat_data``
2      top    parser, ``cov_pixel`` and ``mark_valid``
3      top    broadcast repeater, ``tile_cov_pixel``
4      tile   tile input register, ``pixel``
5      tile   row products, line-buffer read address ``lb_rd_addr``
6      tile   row west and east parts, macro read (``stage2_addr``)
7      tile   row total, line-buffer read data ``read_word``
8      tile   row result, ``line_word``
9      tile   column products, line-buffer write ``lb_wr_data``
10     tile   column north and south parts
11     tile   column total
12     tile   ``term_valid``, ``term_i``, ``term_q``
13     top    reduction input register (c13)
14-15  top    masked half sums, group sums (c14, c15)
16-17  top    square partial products, squared magnitude (c16, c17)
18-19  top    weight partial products, weighted terms (c18, c19)
20-21  top    triple sums, intensity (c20, c21)
22     top    output formatter
23     top    output port register
=====  =====  ==================================================================

The latency is 23 cycles (``LATENCY`` in ``hrre_pkg``) against the bound of
28, the same in every kernel grouping, because the masked sums have a fixed
depth. The testbench measures it on every output pixel.

The coefficient load of section 6 holds with no column to spare at 3 taps.
The active row copy loads while the start-of-tile marker stands in the row
product register, so when a tile's pixels arrive back to back, the pixel in
column 2 is the first to multiply with the new copy. Row results begin at
column 2H, which is column 2 at 3 taps, against column 4 at 5 taps. A
change that loads the row copy later would therefore show first at 3 taps.
The column copy keeps about two lines in hand. A tile's first output
completes at coverage pixel (2, 2), the 259th pixel of the tile, which is
far longer than the pipeline, so the next copy is stable while the marker
passes every stage.

17.4 Line buffer
----------------

Each tile owns one ``hrre_line_ram``, ``g_term[k].u_line_ram``, around one
``fakeregfile_128x64``, which gives 12 macros in all. Word x holds column x
of the two previous row results, row y - 1 in bits [27:0] and row y - 2 in
bits [55:28], 28 bits each as {Q[13:0], I[13:0]}. The top writes bits
[63:56] as zero and never reads them. The tile's ``lb_rd_data`` and
``lb_wr_data`` are 56 bits.

The timing is that of section 5. The read leaves a tile output register in
cycle 5, the macro registers it at the end of that cycle, and its data is
registered in the tile in cycle 7. The shifted word {word[27:0], R} leaves
in cycle 9. Rows 0 and 1 of every coverage tile only fill the buffer, so
every word that a column result reads was written by the two previous lines
of the same tile, and neither power-up contents nor an earlier tile reach an
output. The reads and writes of one word stay a whole line apart, so a read
and a write never meet on one word, and the access rules of the interface
datasheet hold with two rows.

17.5 Scan
---------

Every register is a scan flip-flop on 28 chains, two a tile and four at the
top, connected and stitched as in section 7.3, and no chain crosses the tile
boundary. The tile loses about a third of its flops, and the top keeps
revision 1.2's registers. The tile's registers are listed below by group, as
counted from the RTL. The bits of each pass total below its rounding shift
(22 a tile) are left out, since no result uses them, and the count then
equals run 001's 2,043 at 5 taps.

======================================  ======  ======
group                                   5 taps  3 taps
======================================  ======  ======
coefficient copies (shadow, next and    600     360
active of both passes)
line words (read, held and written)     336     168
row and column products                 660     396
pixel history and pass sums             292     264
inputs, counters, control and results   155     155
total                                   2,043   1,343
======================================  ======  ======

With its six spare flops the tile has 1,349 scan flops, on chains of 674
and 675. The top's own four chains hold 719, 719, 719 and 720, as in base
B (run 027, scan shift of the routed netlists). The top's chains are
therefore the longer ones and set the shift length, 3.6 us for a full load
at 5.0 ns, where base B's tile chains of 1,026 flops take 5.13 us. The
chains of each level are balanced within 10%.

17.6 Floorplan
--------------

The tile is a rectangle of about 1:2 with its long axis north to south, at
70% utilization, routed on M1 to M5 with its supply pins on M5. It is
placed in the four orientations of section 9.1, with ``cov_*``, ``cfg_*``,
``rst_n`` and ``clk`` on the south edge, ``scan_*`` on the north edge, and
``lb_*`` and ``term_*`` on the east edge, which faces the centre column.
The west edge has no pins. The first synthesized area is planned at about
1,400 um2 of cells, so at 70% the tile is about 2,000 um2, or about
31.6 x 63.2 um.

The single macro (8.36 x 33.6 um) stands beside the tile's east edge at the
end that faces the middle channel, pins toward the tile, across a 1.0 um
seam without rows. In the tile's own frame its south edge stands 0.96 um
above the tile's south edge, so that every line-buffer pin of the tile lies
on the M4 track of its macro pin, and the ``term_*`` pins lie on the same
edge above the macro.

The top is laid out as in section 9.2, with two rows of six tiles, a west
strip, an east strip, the middle channel and a centre column, about 2.5:1.
Signals route on M1 to M7 and power on M8 and M9. Where no macro stands
between two neighbouring tiles, the gap between them is the seam, the
macro's width and the channel. The channels are narrowed to 2.6 um so that
this gap stays within 12 um (12 - 1.0 - 8.36 = 2.64 um). They carry power
only, since the tile edge beyond each channel has no pins. The floorplan
check measures the gap from tile to tile.

The centre column holds the same reduction network as the release and keeps
at least the release's area, 81.5 x 177.93 um or about 14,500 um2, unless a
trial global route shows that less will do. With the width at 2.5 times the
height, the centre column's width is 2.5 H - 288.16 um, and its area reaches
14,500 um2 at a height H of 153.2 um. The planned sizes are listed below.

======================================  ===========================  ===========================
item                                    planned                      built (run 027)
======================================  ===========================  ===========================
tile                                    about 31.6 x 63.2 um         32.292 x 63.450 um
macro                                   8.36 x 33.6 um               8.36 x 33.6 um
seam between tile and macro             1.0 um, no rows              1.0 um, no rows
unit: tile, seam and macro              40.96 um                     41.652 um
channels between units                  2.6 um, four                 2.6 um, four
gap between tiles past the macro        11.96 um                     11.92 to 11.96 um
west and east strips                    16.0 um                      16.0 um
centre column                           94.7 um, about 14,510 um2    94.436 um, 14,508 um2
middle channel                          9.96 um                      10.15 um
north and south margins                 8.4 um                       8.29 um
outline                                 about 382.9 x 153.2 um       386.748 x 153.630 um
======================================  ===========================  ===========================

The first synthesis of the tile gave 1,208.1 um2 of cells (8,444 cells,
62% of the release tile's 1,956 um2), and 97.9 um2 more once every flop
is a scan flop. At the release's 67% of the scan netlist and 2:1 this
gave a core of 578 sites by 231 rows, so the tile is 32.292 x 63.450 um.
It places at 71.4%. The built width is 6 x 41.652 + 4 x 2.6 + 2 x 16.0 +
94.436 = 386.748 um, and the height 2 x 63.450 + 10.15 + 2 x 8.29 =
153.63 um, an aspect of 2.517. At exactly 2.5:1 the centre column would
hold about 14,100 um2, so the width was kept at the release's centre area.
A trial global route of the placed top (run 025) gave no overflow, a
worst centre path of +31.6 ps and 27.6% cell density in the centre column,
against +3.9 ps and 27.8% for the release's top (run 004), so the centre
was kept at the release's area and not made smaller. Placed once with the
release's 8 um channels, the top failed the floorplan check with gaps of
17.34 to 17.39 um between tiles (run 025).

17.7 Macro clock
----------------

As in section 9.4, the macro clock pins are taken off the clock net before
the tree is built, and each macro is then clocked from a branch of the net
that drives its tile's ``clk`` pin, kept from the repairs by
``dont_touch``. The branch's head buffer stands in the middle channel
beside the macro's end. The target is an offset of 35 to 65 ps at SS and at
FF from each macro clock pin to the mean clock arrival at the tile's
line-buffer registers. This is the release's window, since the macro, its
50 ps hold and the tile's ``lb_*`` budgets are unchanged. The top's repair
round chooses the head from the derivative tile's insertion delay to those
registers, which the tile's final stage reports at each corner, and flat
timing fails any macro clock pin outside the window. At most 10% of the
top's 1,536 line-buffer nets may take a hold buffer.

The derivative tile's insertion delay to its line-buffer registers is
about 150 ps at SS and 88 ps at FF, so the window leaves less room than in
the release. Each macro clock pin therefore has a leaf buffer of its own,
and the repair round sizes the head and the leaves together. It chose a
BUFx4f head with BUFx12f leaves, and the offsets are 55.9 to 58.3 ps at SS
and 39.7 to 41.2 ps at FF, with no line-buffer net hold-buffered (run
027). The tile's clock report assumes a BUFx5 on ``clk``, whose edge
matches the top's tree, where the constraints' BUFx4 sized the branch 2 to
6 ps off.

17.8 Power, IR drop and cells
-----------------------------

The power is planned on the sustained workload at the typical corner, as in
section 11. The estimate is listed below.

==============================================  =====  ===============
class                                           count  mW
==============================================  =====  ===============
line-buffer macros, 7.7 mW from the view and    12     128.4
3 mW from the limits
tiles, about 60% of the release tile's 6.22 mW  12     about 44.8
top's own cells, as in the release (run 013)    --     13.1
total                                                  about 186
==============================================  =====  ===============

The block is planned at about 190 mW, where the release drew 345.0 mW by
the same count (run 013). The macros set the top's worst drop in the
release, and the derivative has half as many, with one macro in place of a
stack of two beside each tile, so the top's drop should fall below the
release's 2.18% (run 015). The grid is that of section 11, with a grid of
its own over each macro.

The first full pass drew 186.81 mW at the top on the workload, with 3.86 mW
a tile, and the top's drop fell to 1.421% on VDD and 1.498% on VSS (run
027), all estimates on the macro's typical-only view.

The static IR drop is shared as 0.75% in the tile and 2.25% at the top, at
most 3% per rail. SLVT takes at most 25% of each level's cells. Each level
carries the spare groups of section 15.1, with the same cells, names and
reaches (15 um in the tile and 20 um at the top), placed by the same grid
on the derivative's outlines.

17.9 Verification
-----------------

The derivative's cases are kept in ``tests/cases/3tap``. The case
generator, patched for the derivative, writes them with ``--taps 3 --out
tests/cases/3tap`` from the reference model at three taps. The testbench
runs every case at both levels. It checks every output beat, the reference
tile's line-buffer accesses and ``term_valid`` against the interface
datasheet, section 10, and the latency bound of 28 cycles. Code coverage
and the mutant draws run at both levels as for the released levels.

The project's own checks run on both levels. The floorplan check measures
the tile-to-tile gap and the chains, the threshold flavour count reads the
SLVT share, the IR sum holds each rail to 3%, and the spare check tests
every group. Flat timing measures the macro clock offsets of section 17.7.

17.10 RTL freeze
----------------

The derivative's RTL is frozen at commit 100e277, whose
``derivative/taps3.patch`` holds the three-tap sources. The first synthesis,
the placed timing of both levels (tile +22.5 ps, top +30.7 ps at SS with
scan flops, clock gates, OCV and uncertainty, run 026) and the first full
pass (run 027) called for no RTL change, and the bench reached the coverage
bar at both levels (top: 99.57% of lines, 99.05% of branches). The outlines
below are derived from that netlist, and they join the limits of each
level.

=======  =====================  ===========
level    width x height         area
=======  =====================  ===========
tile     32.292 x 63.450 um     2,048.9 um2
top      386.748 x 153.630 um   59,416 um2
=======  =====================  ===========
