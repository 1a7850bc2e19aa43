.. ===========================================================================
.. 011_macro_clock.rst
.. Clock branch of the line-buffer macros
.. ===========================================================================

=======================================
Run 011: a built clock for the macros
=======================================

On the build of run 010 the tree builder balanced the macros' clock pins
against the tile registers, and the macros clocked only -12.7 to 26.2 ps
(SS) and -10.3 to 15.0 ps (FF) ahead of their tile's line-buffer registers,
against about 50 ps planned. Hold into the macros was met by buffers on
1,342 of the 1,344 ``lb_wr_data`` nets, 7,740 hold buffers at the top in
all. Flat timing now measures the offset of every macro clock pin against
the mean clock of its tile's line-buffer registers at nominal delay, and
fails outside 35 to 65 ps. On that build it fails:

::

   flat timing: macro clock offsets of -10.3 to 15.0 ps lie outside 35.0 to 65.0 ps

The macros' ``wclk`` and ``rclk`` pins now leave the clock net before the
tree is built (``flow/hrre_top/macro_clock.tcl``). After the tree, each
tile's two macros get a branch from the net that drives the tile's own
``clk`` pin: a head buffer in the middle channel under the macro column and
a leaf beside each macro's clock pins, all ``dont_touch``. The offset is
the tile's insertion delay to those registers less the branch's delay.
Four branches were built and measured in flat timing.

======================================  ============  ============  ==================
branch                                  SS (ps)       FF (ps)       tile delay (ps)
======================================  ============  ============  ==================
LVT BUFx6f head, BUFx16f leaves         77 to 81      43 to 47      165 SS, 96 FF
RVT BUFx12f head and leaves             59.3 to 64.2  36.9 to 41.0  165 SS, 96 FF
same branch, tile with new budgets      110 to 115    67 to 71      213 SS, 127 FF
RVT BUFx2 head, BUFx12 leaves           52.6 to 56.3  47.6 to 50.3  213 SS, 127 FF
same branch, tile with term_* at 320    20.6 to 29.1  --            191 SS, 112 FF
head sized at the repair round          45.6 to 49.4  38.9 to 41.7  191 SS, 112 FF
======================================  ============  ============  ==================

The tile's LVT tree is 0.58 to 0.59 as slow at FF as at SS, and any LVT
branch scales alike, so its offset at FF stays near 0.58 of that at SS and
cannot sit in the window at both corners. RVT buffers slow down more from
FF to SS, and a weak head on the long wires to both leaves more still.
Each new tile moved its insertion delay, though, by up to 48 ps at SS, and
a branch built for one tile missed the window on the next. The tile's
final stage now reports that delay at each corner, and the top's repair
round on extracted parasitics (``flow/hrre_top/eco.tcl``) tries five RVT
head cells on all twelve branches and keeps the one whose offsets stay
furthest inside the window:

::

   macro clock: head BUFx12f_ASAP7_75t_R, offset 78.3 to 81.6 ps at SS and 48.4 to 51.6 ps at FF
   macro clock: head BUFx6f_ASAP7_75t_R, offset 70.1 to 73.4 ps at SS and 47.0 to 49.9 ps at FF
   macro clock: head BUFx4_ASAP7_75t_R, offset 46.7 to 50.1 ps at SS and 36.6 to 39.4 ps at FF
   macro clock: head BUFx3_ASAP7_75t_R, offset 48.9 to 52.7 ps at SS and 39.8 to 42.7 ps at FF
   macro clock: head BUFx2_ASAP7_75t_R, offset 28.3 to 32.6 ps at SS and 32.0 to 34.8 ps at FF
   macro clock: head BUFx3_ASAP7_75t_R kept, 4.8 ps inside the target at worst

With the head fixed only at that round, the stages before it repaired hold
on the line-buffer nets against the branch as first built, and 336 of the
2,880 nets kept hold buffers. Those nets are now kept from repair from the
tree to the repair round. Flat timing of the closure build (commit
ccdacee):

::

   macro clock (ps)     45.6 to 49.4 over 48 macro clock pins, target 35 to 65, met   (func SS)
   macro clock (ps)     38.9 to 41.7 over 48 macro clock pins, target 35 to 65, met   (func FF)
   hold buffers         70 of 2880 line-buffer nets

The prediction of the repair round read 0.5 to 3.3 ps above flat timing,
whose tile arrivals come from the tile's own parasitics at the top's clock
slew.

The top's own figures before and after are listed below, from the sign-off
runs of commits 8548192 (run 010) and ccdacee.

==============================  ============  ============
figure                          run 010       run 011
==============================  ============  ============
macro offset, SS (ps)           -12.7 to 26.2 45.6 to 49.4
macro offset, FF (ps)           -10.3 to 15.0 38.9 to 41.7
``lb_*`` nets with hold buffer  1,342 (*)     70 of 2,880
hold buffers at the top         7,740         2,212
repair buffers at the top       9,102         7,642
top cell area (um2)             5,161.3       4,554.7
top power (mW)                  347.3         345.0
hold buffers' power (mW)        1.73          0.23
setup slack (ps)                +19.0         +6.1
hold slack (ps)                 +11.2         +12.2
==============================  ============  ============

(*) of the 1,344 ``lb_wr_data`` nets, the only class counted then.

The top's cell area fell by 12%, most of it hold buffers. The total power
hardly moves, because it is almost all macros and tiles (run 013). The setup
slack is the reduction's (``u_reduce.c18_low`` to ``c19_weighted``), not a
boundary path, and varies by a few ps with placement from build to build.
The macros' clock slew is 48.3 ps at TT against 60 ps.
