.. ===========================================================================
.. 018_grade_1600.rst
.. Grade 1600 at 625 ps: budgets, flavours and closure
.. ===========================================================================

====================================
Run 018: grade 1600 closed at 625 ps
====================================

Grade 1600 builds revision 1.1's RTL again from synthesis for 625 ps
(``flow/grade.mk``). Four layout runs of both levels decided its settings.
Each ran the whole flow of both levels at 8 threads, about 3 minutes for
the tile and 4 for the top, and flat timing across both. The first three
ran from the work tree ahead of commit f1140e1, the fourth is commit
668141a.

1 Levers
========

Synthesis at the grade's constraints, LVT only, built the tile's netlist
with 9% more cell area than the release's (2,142 against 1,956 um2, 15,589
cells) and a synthesis estimate of -8.1 ps on the first column multiply,
against -57 ps for the release's netlist at 709 ps. The top's netlist grew
from 24,380 to 28,683 cells, with the ``c18`` weight products at -2.0 ps by
the estimate. The column multiply's placed and routed slack then stayed
positive without further help, so the first lever was kept. SLVT is free
for setup repair only and took 18 to 22% of each level's cells, under the
24% stop. No useful skew was needed, and the macro clock window stays 35
to 65 ps (specification, section 14.4).

2 Budgets
=========

Run 1 used the release's tile budgets. The tile met (+8.6 ps), but the
top missed by 9.0 ps, on the crossing from each tile's ``scan_out`` to the
top's ``scan_out`` port in functional mode, whose share at the tile pin read
447.5 ps against the release's 320 ps in flat timing. The tile's registers
clock about 40 ps after the top's port registers, and the release's 84 ps
of spare slack there hid it. Run 2 took the budgets from run 1's flat
timing with about 20 ps of margin, and both levels met (tile +7.8 ps, top
+10.2 ps). Its flat timing showed the ``term_*`` share at 378.7 ps against
the 350 ps budget, so run 3 set 400 ps. Run 3's new synthesis put the last
flop of a tile chain behind a hold buffer for the -20 ps ``scan_out`` hold
budget, and the tile missed by 3.2 ps there. Flat timing read at least
22.9 ps of the top's own hold on that pin, so run 4 set that budget to
0 ps, and both levels met.

::

   run 1  hrre_top_1600  scan_out[22] (output)  616.6  625.6   -9.0 (VIOLATED)
   run 3  hrre_tile_1600 scan_out[0] (output)   338.7  341.9   -3.2 (VIOLATED)
          u_tile_cfg.row_next[6]/QN (SDFHx1_ASAP7_75t_SL)  275.4
          output919/Y (BUFx2_ASAP7_75t_L)                  303.4
          hold3544/Y (BUFx4_ASAP7_75t_L)                   341.3

3 Classes
=========

The table gives the worst setup slack (ps, SS) of each binding class at
global route and at the final stage, from the flow's reports, for the
release at 709 ps and each grade run at 625 ps.

================================  =========  =========  =========  =========  =========
class and stage                   release    run 1      run 2      run 3      run 4
================================  =========  =========  =========  =========  =========
tile column multiply, groute      +8.6       +7.7       +7.3       +8.8       +8.3
tile column multiply, final       +8.1       +15.7      +16.1      +15.6      +14.5
tile row multiply, final          +17.9      +13.5      +19.0      +11.9      +20.4
top ``c18`` to ``c19``, groute    +6.1       +2.9       +36.0      +11.0      +5.4
top ``c18`` to ``c19``, final     +1.2       +13.7      +39.5      +12.4      +11.6
top ``c16`` squares, final        +7.1       +15.9      +10.2      +14.5      +1.1
top ``scan_out`` ports, final     +31.3      -9.0       +35.9      +9.1       +33.1
tile worst, final                 +8.1       +8.6       +7.8       -3.2       +14.5
top worst, final                  +1.2       -9.0       +10.2      +9.1       +1.1
SLVT share, tile and top (%)      0, 0       18.3,      21.0,      20.2,      20.1,
                                             22.0       13.0       22.3       20.7
================================  =========  =========  =========  =========  =========

Run 4's flat timing at 625 ps gives +1.1 ps of setup at SS and +10.9 ps of
hold at FF, macro clock offsets of 51.2 to 57.3 ps at SS and 47.1 to
51.0 ps at FF, and no line-buffer net with a hold buffer. Its tile is placed
at 78.1% of the release's outline and its top at 64.5%, and both route
with no overflow and no router violation.

4 Equivalence
=============

The grade's netlists were proved equal to revision 1.1's RTL: the tile of
run 2, the first speed netlist routed, in 13.3 s, and run 4's tile and top
in 24.3 s and 41.1 s at 4 threads, well inside CI's time.

5 Sign-off
==========

The first sign-off of run 4's tile failed hold in scan shift by 18.8 ps at
FF on ``scan_in[1]``, against a budget of -40 ps that only the scan-shift
constraints held, so the flow's hold repair never saw it. Flat timing reads
the earliest ``scan_in`` at -17.1 ps at FF, where hold binds, so the budget
became -20 ps.

The first sign-off of run 4's top failed drc and lvs with 18 cells not at
their place in the GDS and markers over the centre column. The GDS merge
had taken the tile's LEF by a relative path, which the reader looks for
from the DEF's folder and drops without an error, so each flipped tile
landed one tile width off. Its paths are now absolute and a missing block
file fails the merge (commit d043748). The tile's GDS, which holds no
block, came out byte for byte as before. Every other check of that run
passed: setup +4.2 ps and hold +11.5 ps, 384.01 mW on the workload, and
the levels check on the grade tile's verdict.

The second sign-off of the top, on the merged GDS of commit d043748, gave
SIGNOFF PASS with 30 checks and wrote its record. The figures of both
levels are listed below.

::

   SIGNOFF PASS hrre_tile_1600: 27 passed
   SIGNOFF PASS hrre_top_1600: 30 passed
   pass VDD: tile 0.270 % + top 2.493 % = 2.763 % (at most 3.0)
   pass VSS: tile 0.268 % + top 1.631 % = 1.899 % (at most 3.0)

========================  ==============  ==============
figure                    hrre_tile_1600  hrre_top_1600
========================  ==============  ==============
setup slack, SS           +20.0 ps        +4.2 ps
hold slack, FF            +1.2 ps         +11.5 ps
static IR drop, VDD       0.27%           2.49%
clock slew at TT          23.0 ps         23.5 ps
power on the workload     7.20 mW         384.01 mW
pixels per cycle          1.0             1.0
latency                   23 cycles       23 cycles
========================  ==============  ==============

The top's drop fits its 2.6% share with the release's grid, so the grid
was not changed. The release's IR map (runs 009 and 010) put the worst
drop at the macro columns, which carry their own grid.

6 Power
=======

The power of the top's workload run by class (``scripts/power_breakdown.py``)
is listed below. The macros read 8.7 mW each from their typical-only view
at 625 ps, and each tile 7.20 mW, against 7.7 and 6.22 mW at 709 ps. All
figures rest on the macro's typical view and are estimates.

::

   line-buffer macros                    24    206.606      0.061      3.094    209.760   54.62
   line-buffer macro allowance           24          -          -          -     72.000   18.75
   tiles                                 12     59.575     26.208      0.563     86.346   22.49
   clock tree                           440      2.995      3.069      0.002      6.066    1.58
   registers u_reduce                 2,380      4.920      0.236      0.017      5.174    1.35
   hold buffers                       3,179      0.282      0.072      0.004      0.358    0.09
   repair buffers                     5,842      0.551      1.015      0.015      1.581    0.41
   combinational logic               26,062      1.089      1.242      0.086      2.416    0.63
   sum of classes                   747,105                                     384.006
   POWER BREAKDOWN PASS: classes within 0.0000 mW of the run's power

7 Not run
=========

``make signoff`` and ``make handoff-1600`` have not been run from a clean
checkout with ``build/`` empty, so release 1.2 is not recorded. Release 1.0
and the ECO were not signed off again here: their final netlists and DEFs
rebuild bit for bit, and their GDS was written again after the merge fix.

CI (``.ci/run`` with an empty HOME) on a clean clone of d043748 passed in
3,128 s, beside the top's sign-off run, and rebuilt both grade netlists
byte for byte as in the working build.
