.. ===========================================================================
.. 012_hierarchy_margins.rst
.. Tile budgets, views and flat timing across the boundary
.. ===========================================================================

=============================================
Run 012: margins across the hierarchy
=============================================

Flat timing of run 008 gave +0.6 ps at SS in ``func`` while the levels alone
gave +19.0 and +25.6 ps. That worst flat path lies inside the reduction
(``u_reduce.c15_i`` to ``c16_low_i``), not on the boundary, and the gap is
between the flow's extraction, which flat timing reads, and sign-off's own.
The boundary paths were then compared class by class, with the worst path
of each class in flat timing against the same ports of each level alone.

With the old budgets the tile alone was kinder than the flat design on two
classes. The broadcast inputs had 196.0 ps of setup slack in the tile
against 96.1 ps flat, since the repeater's clock to output and 250 um of
buffered wire take about 400 ps, not the 300 ps budgeted. The ``lb_*``
outputs had 378.9 ps against 270.0 ps, since the top fans the address and
enable out to both macros through up to 140 ps of buffers. The ``term_*``
outputs were 23 ps kinder in setup and 14 ps in hold. The budgets are now
taken from those flat paths with about 20 ps of margin (specification,
section 8.2).

Worst slack of each class on the closure build (commit ccdacee), in ps,
setup at SS and hold at FF, is listed below. The tile and the top alone use
the flow's extraction, as flat timing does. The term class ends at any
endpoint, the enable of the reduction input's clock gate included.

====================  ===============  ===============  ===============
class                 tile alone       top alone        flat
====================  ===============  ===============  ===============
broadcast to tile     64.6 / 13.6      105.7 / 47.0     105.3 / 47.3
term to reduction     193.7 / 20.1     235.2 / 41.2     235.9 / 41.0
tile to macros        246.0 / 17.4     309.7 / 36.4     310.3 / 36.5
macros to tile        355.4 / 103.6    393.8 / 141.9    393.5 / 142.0
====================  ===============  ===============  ===============

The tile alone is now stricter than the flat design on every class, by 38
to 64 ps in setup and 19 to 38 ps in hold. The top alone reads each class
within 0.4 ps of flat timing, the difference between the tile's views and
its netlist (run 014). A first set of budgets held ``term_*`` to 290 ps,
which left the tile 21 ps kinder than the path from ``term_valid`` to the
enable of the reduction's input clock gate, so the budget is 320 ps.

The derate applies once. ``write_timing_model`` writes the delay arcs of a
view at nominal delay and its setup and hold arcs with the tile's own 5%
derate: views of the same tile written with and without the SDC's derate
have identical clock-to-output arcs and hold arcs 7 ps apart. The top's
derate then applies to the delay arcs like any cell's and not to the check
arcs. Read back at the tile's own corner, a view and the routed netlist
with its parasitics agree within 1.5 ps on every boundary class under the
same constraints. The views are now written without the ``scan_en`` case
analysis, so each holds the scan arcs as well as the functional ones, and
the top reads the same views in both modes.

Flat timing of the closure build, with the tile's parasitics read for each
of the twelve copies:

============  ==========  =========  ================
mode, corner  setup (ps)  hold (ps)  macro clock (ps)
============  ==========  =========  ================
func SS       +1.2        +31.4      45.6 to 49.4
func FF       +190.6      +10.6      38.9 to 41.7
shift SS      +3,635.1    +31.4      45.6 to 49.4
shift FF      +3,792.6    +10.6      38.9 to 41.7
============  ==========  =========  ================

Sign-off's own extraction gives the top +6.1 ps in setup, 4.9 ps more than
flat timing with the flow's, on the same reduction path
(``u_reduce.c18_low`` to ``c19_weighted``). The top's repairs keep a 10 ps
setup margin for that difference, which the repair round did not reach on
this path.
