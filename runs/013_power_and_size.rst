.. ===========================================================================
.. 013_power_and_size.rst
.. Power breakdown of the top and cell counts of both levels
.. ===========================================================================

=========================================
Run 013: power breakdown and size record
=========================================

Power
=====

Run 010 gave the top 347 mW on the workload, read then as 72 mW of macros,
6.2 mW in each tile and about 200 mW of the top's own logic, against 15 mW
planned. ``scripts/power_breakdown.py`` sorts sign-off's power of every
instance into classes and fails unless they add up to the run's figure. On
the sign-off run of the closure build (commit ccdacee):

::

   line-buffer macros                    24    182.128      0.053      3.094    185.275   53.70
   line-buffer macro allowance           24          -          -          -     72.000   20.87
   tiles                                 12     50.980     23.391      0.249     74.620   21.63
   clock tree                           356      2.255      2.651      0.001      4.908    1.42
   registers u_reduce                 2,375      4.118      0.200      0.007      4.325    1.25
   hold buffers                       2,212      0.164      0.066      0.003      0.234    0.07
   repair buffers                     7,642      0.499      0.980      0.010      1.489    0.43
   combinational logic               22,392      0.890      0.976      0.025      1.890    0.55
   sum of classes                   752,725                                     345.003
   POWER BREAKDOWN PASS: classes within 0.0000 mW of the run's power

The 200 mW was the macros. Their typical-only Liberty view gives 7.7 mW a
macro on the workload (185.3 mW), and the locked limits add the specified
3 mW to each on top of it (72 mW), so every macro counts 10.7 mW. The top's
own cells draw 13.1 mW, close to the plan's 15 mW, and the tiles 74.6 mW at
6.22 mW each, about half the plan's 12 mW. Both runs read the same
workload window, 35,082.6 ns of the workload run, and the tile's activity
is that of a tile in that run, so the top counts each tile at the power of
the sustained stream. The macro figures rest on the typical-only view and
are estimates, and the double count is listed in signoff/pending.

Recovered power: hold buffers fell from 7,740 to 2,212 (1.73 to 0.23 mW)
with the macros' clock branch (run 011), and repair buffers from 9,102 to
7,642. A clock tree of BUFx4, BUFx6f and BUFx12 in place of BUFx12 alone
was tried on the top: it saved 0.23 mW of the 5.4 mW clock power that
OpenROAD's report gives at 10% activity, and added 72 ps of insertion delay
at SS, so it was not kept. The clock gates follow the valid bits, and on
the sustained workload every gate is open in every cycle, so they save
nothing there and cost nothing.

Size
====

The cell counts of each level at each stage of the closure build (commit
ccdacee) are listed below. The top's counts leave out its 36 blocks. Fill
and tap cells are counted only in the last row.

==================================  =========  ========  ===============
stage                               tile       top       block, 12 tiles
==================================  =========  ========  ===============
synthesis                           13,791     24,344    189,836
placement, with scan                14,572     33,281    208,145
clock tree and repair               15,957     35,173    226,657
final, without fill and taps        16,349     37,117    233,305
final, with fill and taps           43,531     752,689   1,275,061
==================================  =========  ========  ===============

The tile holds 26,449 fill and 733 tap cells, the top 705,506 and 10,066.

The requirements estimate about 330,000 placed cells. The design places
233,305 without fill and taps. The planned size is the one that ``TAPS`` =
5 gives, the largest value the architecture accepts (specification,
section 2). The top grows by 8,937 cells from synthesis to placement:
repeaters on its long nets, up to 250 um to the farthest tile, and a tie
cell for each masked macro pin.
