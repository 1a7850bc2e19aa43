.. ===========================================================================
.. 026_3tap_placed.rst
.. Derivative 3T first placed timing
.. ===========================================================================

=======================================
Run 026: derivative 3T placed timing
=======================================

Both levels were placed with scan flops, clock gates, 5% OCV and the 21 ps
setup uncertainty, on ideal clocks, from the sources of commit 100e277
(``reports/7_report.rpt`` and ``7_setup_ss.rpt``).

=========================  =============================  ==================================
figure                     tile                           top
=========================  =============================  ==================================
setup WNS, SS (ps)         +22.5                          +30.7
setup TNS, SS (ps)         0                              0
hold WNS, FF (ps)          +1.3                           +4.1
utilization                71.4%                          54.9%
worst path                 ``u_tile_cfg.col_active[51]``  ``u_reduce.c16_cross_i[4][2]``
                           to ``u_col_pass.product_qq``   to ``c17_magnitude[4][11]``
=========================  =============================  ==================================

Before the RTL is frozen, placed timing must come within about 5% of the
period (35 ps). Both levels meet the period outright, so no RTL change
followed. The first tile placement, with the
release's budgets, read +5.5 ps setup and +1.1 ps hold.
