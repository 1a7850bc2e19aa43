.. ===========================================================================
.. 020_base_b.rst
.. Base B: grade 1600 with spare groups, closed at 625 ps
.. ===========================================================================

==========================================
Run 020: base B, grade 1600 with spares
==========================================

Base B is grade 1600 implemented again with spare groups at both levels
(specification, section 15). Four layout runs of both levels at 8 threads
decided it, each about 3 minutes for the tile and 4 for the top, from the
work tree ahead of commits 3f619b3 and d043bb9. The levels were then signed
off with ``--record`` at d043bb9.

1 Spare groups
==============

The first run placed each group in one row, 5.13 um long. The spare check
on its final top failed:

::

   FAIL largest distance from a logic cell to a complete group: 37.84 um (20.0 um at most)
        37.84 um  rebuffer1333 at (376.78, 51.17) nearest spare_channel_9
        37.83 um  macro_clock_leaf_5_hi at (376.49, 126.76) nearest spare_channel_9

The rows of the unit channels beside each macro stack are only 3.94 um
wide, where no group fitted, and the repeaters and macro clock leaves
placed there lay up to 38 um from a group. From the second run on, a group
fills two abutting rows, 2.70 um wide, and the coverage samples take every
row, whether a group fits there or not. The grid then holds 76 groups and
12 are added in those channels.

==================  ======  ==========  =============  =====
level               groups  spare area  largest reach  limit
==================  ======  ==========  =============  =====
``hrre_tile_1600``  8       0.46%       13.88 um       15 um
``hrre_top_1600``   88      2.53%       19.06 um       20 um
==================  ======  ==========  =============  =====

Every spare flop hangs on a leaf of the root clock and sits on a chain:
the top's chains hold 720 or 721 flops and the tile's 1,025 or 1,026.

2 Closure
=========

The second run's tile passed sign-off, but with hold met by 0.05 ps in
scan shift at FF:

::

   Startpoint: scan_in[1] (input port clocked by scan_clk)
   Endpoint: u_tile_cfg.col_shadow[98]$_SDFFE_PP0P_
                                           0.0000   slack (MET)

The shift constraints let ``scan_in`` arrive 20 ps ahead of the tile's
mean clock, while the functional constraints that the flow's hold repairs
read hold it at 0 ps, so the repairs never saw that budget. The tile's
clock tree and repair stages now apply the shift budget to ``scan_in``
(``flow/hrre_tile_1600/cts.tcl`` and ``eco.tcl``). Tile hold at sign-off
rose to +10.7 ps, and setup fell from +18.1 to +7.5 ps, on the same
``scan_in`` path in functional mode, which the sign-off times through the
scan input.

The third run's flat timing then failed its bound on hold buffers between
tiles and macros:

::

   Error: flat timing: 331 of 2880 line-buffer nets have a hold buffer, over 10.0%
   macro clock: head BUFx3_ASAP7_75t_R kept, 3.3 ps inside the target at worst

Base B's tile reaches its line-buffer registers about 20 ps earlier than
release 1.2's (190.9 against 212.2 ps at SS), so of the release's five head
sizes for the macro clock branch the best left the macros 38.3 to 42.4 ps
ahead at FF, and the top's hold repair padded 331 nets. The grade now
also tries BUFx8, BUFx5 and BUFx4f (``flow/hrre_top_1600/eco.tcl``). The
fourth run kept BUFx5, with offsets of 56.0 to 60.5 ps at SS and 40.1 to
44.0 ps at FF, and 267 of the 2,880 nets (9.3%) have a hold buffer. The
release keeps its five sizes, and its tile and top rebuild byte for byte.

3 Classes
=========

The worst setup slack (ps, SS) of each class of run 018 is listed below at
global route and at the final stage, from the flow's reports, for release
1.2 and base B. A class is the set of endpoints named in the first column.

==============================================  ===========  ===========
class and stage                                 release 1.2  base B
==============================================  ===========  ===========
tile column multiply (``u_col_pass.product``),  +8.3         +13.2
groute
tile column multiply, final                     +14.5        +20.5
tile row multiply (``u_row_pass.product``),     +20.4        +21.2
final
top ``c18`` to ``c19``, groute                  +5.4         +31.3
top ``c18`` to ``c19``, final                   +11.6        +37.6
top ``c16`` squares, final                      +1.1         +21.6
top ``scan_out`` ports, final                   +33.1        +10.2
tile worst, final                               +14.5        +7.0
top worst, final                                +1.1         +10.2
==============================================  ===========  ===========

The tile's worst path is now the functional-mode timing of ``scan_in``
through its hold buffers, and the top's is its ``scan_out`` ports, which
read the tile's chain outputs. The tile's utilization at each stage is
listed below, in percent of the release's outline.

=========================  ======  ====  ======  ======  ====  =====
level                      placed  tree  groute  droute  eco   final
=========================  ======  ====  ======  ======  ====  =====
release 1.2 tile           78.1    75.8  76.3    76.3    76.7  76.7
base B tile                78.3    76.8  77.3    77.3    77.8  77.8
=========================  ======  ====  ======  ======  ====  =====

Both miss the required 70%, a listed miss (``tile_utilization``). No run
here tried to recover the tile's area, so base B's tile is 0.3 points
fuller as placed and 1.1 points fuller at the final stage than release
1.2's.

4 Parser registers
==================

A metal-only fix of the configuration format lands on the parser's
packet-state registers, and may add no buffer, so their slack on base B's
final top is listed below (``make parser-slack-1600``, flow extraction).

=============================  =========  =======  =====
registers                      setup SS   hold FF  count
=============================  =========  =======  =====
``u_parser.packet_open``       +192.7     +50.9    1
``u_parser.target``            +176.3     +47.5    6
``u_parser.count``             +192.3     +30.2    5
``u_parser.item``              +196.0     +38.0    5
=============================  =========  =======  =====

5 Sign-off and own checks
=========================

Both levels gave SIGNOFF PASS with ``--record`` at d043bb9:

::

   figures: ... power_mw=7.2126 period_ns=0.625 setup_slack_ns=0.007459 hold_slack_ns=0.01065 ...
   SIGNOFF PASS hrre_tile_1600: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=385.54 period_ns=0.625 setup_slack_ns=0.022144 hold_slack_ns=0.010726 ...
   SIGNOFF PASS hrre_top_1600: 30 passed; not applicable: frozen, antenna, rebuilt, record

The project's IR sum of the two levels holds each rail within 3%:

::

   pass VDD: tile 0.194 % + top 2.500 % = 2.694 % (at most 3.0)
   pass VSS: tile 0.218 % + top 1.635 % = 1.853 % (at most 3.0)

The structure check passed on both levels with the tied inputs and open
outputs of the spares, so no allowance was needed for them.

========================  ================  ================  ================
figure                    release 1.2       base B tile       base B top
========================  ================  ================  ================
setup slack, SS           +20.0 / +4.2 ps   +7.5 ps           +22.1 ps
hold slack, FF            +1.2 / +11.5 ps   +10.7 ps          +10.7 ps
power on the workload     7.20 / 384.01 mW  7.21 mW           385.54 mW
SLVT share                20.1 / 20.7%      20.9%             22.1%
========================  ================  ================  ================

The release 1.2 column gives the tile, then the top. Flat timing of both
base B levels gives +14.7 ps of setup at SS and +10.4 ps of hold at FF
(release 1.2: +1.1 and +10.9 ps), with macro clock offsets of 52.5 to
57.3 ps at SS and 38.7 to 43.0 ps at FF. So base B keeps the grade's
thinnest margins: the tile's hold rose from +1.2 to +10.7 ps and the flat
setup from +1.1 to +14.7 ps. The floorplan check, the SLVT share, the spare
check, scan shift through all 28 chains and the four-state start pass.
The equivalence check proves both levels equal to revision 1.1's RTL, with
the unused spares left out of the netlist copy (16.4 s tile, 32.0 s top).

6 Power
=======

The power of base B's top on the workload by class
(``scripts/power_breakdown.py``) is listed below, in mW. The 88 spare
groups take 0.18 mW, and the clock tree 7.61 mW against release 1.2's
6.07 mW, with the spare flops among its sinks. All figures rest on the
macro's typical view and are estimates.

::

   line-buffer macros                    24    206.606      0.061      3.094    209.761   54.41
   line-buffer macro allowance           24          -          -          -     72.000   18.67
   tiles                                 12     59.523     26.399      0.629     86.551   22.45
   clock tree                           535      4.004      3.603      0.002      7.609    1.97
   hold buffers                       2,830      0.236      0.150      0.004      0.390    0.10
   repair buffers                     6,308      0.480      1.008      0.018      1.506    0.39
   spare cells                        1,056      0.177      0.000      0.001      0.178    0.05
   combinational logic               25,695      1.045      1.172      0.080      2.298    0.60
   sum of classes                   748,540                                     385.544

7 Hand-off
==========

``make handoff-1.3`` wrote and read back base B's views. The pin order of
both levels equals release 1.0's, the SDCs agree with the mode constraints
within 0.05 ps, and the top's 28 chains hold all 27,509 flops. The top's
port registers clock at a mean of 431.3, 320.2 and 257.2 ps from ``clk`` at
SS, TT and FF, against release 1.2's 386.1, 288.0 and 232.4 ps (run 019).
The top's tree was built again, with the 88 spare flops among its sinks,
and the chip's tree must reach base B's ``clk`` pin about 45 ps earlier at
SS and 25 ps earlier at FF than release 1.2's.

Not run here: ``make signoff`` and ``make handoff-1.3`` from a clean
checkout with ``build/`` empty.
