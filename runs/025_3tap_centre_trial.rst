.. ===========================================================================
.. 025_3tap_centre_trial.rst
.. Derivative 3T centre column and channel trials
.. ===========================================================================

==================================================
Run 025: derivative 3T centre and channel trials
==================================================

The top's outline was fixed by two trials on its first placement (working
build, sources of commit 100e277, scripts as committed in 24cf6ff).

The first kept the release's centre area. With 2.6 um channels and the
tile of 32.292 x 63.450 um, an outline of exactly 2.5:1 leaves about
14,100 um2 to the centre column, so the width was widened until the
centre held 14,508 um2 (94.436 um), and the aspect is 2.517. A trial
global route of that placement (``reports/7_groute.rpt``) gave:

::

   setup wns ss (ps)          31.6
   centre setup wns ss (ps)   31.6
   centre worst path          u_reduce.c16_cross_i[4][2]$_DFF_P_/QN -> u_reduce.c17_magnitude[4][11]$_DFF_P_/D
   overflow                   0 (0 horizontal, 0 vertical)
   centre column cells        3889.6 of 14102.9 um2 (27.6%)

The release's top had +3.9 ps, no overflow and 27.8% in its centre at the
same stage (run 004). The derivative's centre is no more crowded, and its
worst path has more margin, so the release's area was kept. A smaller
centre was not tried.

The second placed the same netlist with the release's 8 um channels
between units (``make place-top-3tap-channel8``, die 408.348 x 153.630 um).
The floorplan check failed, as it must:

::

   FAIL channel between tiles g_term[0].u_tile and g_term[1].u_tile 17.39 um along 29.85 um with no macro between (limit 12.0)
   FAIL channel between tiles g_term[1].u_tile and g_term[2].u_tile 17.34 um along 29.85 um with no macro between (limit 12.0)
   FLOORPLAN FAIL top: 8 failures

With 2.6 um channels the same check measures 11.92 to 11.96 um between
every pair of neighbouring tiles and passes. ``make deriv-channel-trial``
repeats the trial and fails unless the check fails.
