.. ===========================================================================
.. 017_release_1_1.rst
.. Release 1.1 from a clean checkout
.. ===========================================================================

=======================================
Run 017: release 1.1, clean checkout
=======================================

Release 1.1 is commit 54f7fcd. A fresh clone of it, with ``build/`` a link
to an empty folder and no locked limits beside it, ran ``make signoff`` and
then ``make handoff``. Both exited with 0. The flow rebuilt the tile, the
released top and the flare offset ECO from synthesis to GDS, and the
sign-off command passed all three, each record check included:

::

   PASS  slack        30 of 30 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrre_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrre_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrre_top_flare: 31 passed; not applicable: lock, antenna, rebuilt

The lock check is not applicable here, since the clone has no locked limits
beside it. From the working checkout beside them it passes, and the tile
then counts 28 checks. The figures equal those of runs 015 and 016.

The project's own checks passed on the released top and on the ECO's top:

::

   pass VDD: tile 0.231 % + top 2.184 % = 2.414 % (at most 3.0)
   pass VSS: tile 0.281 % + top 1.420 % = 1.701 % (at most 3.0)
   FLOORPLAN PASS top: 0 failures
   PASS scan shift hrre_top
   PASS four-state hrre_top

Flat timing with the released tile read +1.2 ps of setup at SS and +10.6 ps
of hold at FF for the released top, and +0.9 ps and +10.6 ps for the ECO's
top, with macro clock offsets of 45.6 to 49.3 ps at SS. The drops of the
ECO's top are those of the released top to the last digit.

``make handoff`` wrote release 1.1 into ``build/handoff`` (the tile, and the
ECO's top under the name ``hrre_top``) and release 1.0 into
``build/handoff_1.0`` for the pin order comparison. The read-back passed.
Each level's pin order equals release 1.0's (308 tile pins, 97 top pins, same
order, side, layer and place), the ECO top's LEF and GDS agree (97 signal
pins, none missing, extra or off the abstract), and its views read within
2.8 ps of the netlist with SPEF. Every hand-off SDC agrees with its mode SDC
port by port, in both modes and at all three corners, within a residual of
0.20 ps at the tile and 0.15 ps at the top, against a tolerance of 0.5 ps.
The worst-slack differences, up to 18.3 ps stricter in the hand-off SDC at
the tile's ``scan_shift`` outputs at SS, are the mode SDC's credit for clock
path shared with its reference register beyond the clock root, which no
register outside the level shares.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same
commit in 42 minutes, run side by side with this one.

What was not run: the clean checkout read no locked limits, so its lock
check did not compare anything.
