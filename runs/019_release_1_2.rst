.. ===========================================================================
.. 019_release_1_2.rst
.. Release 1.2 (grade 1600) from a clean checkout
.. ===========================================================================

===================================================
Run 019: release 1.2 (grade 1600), clean checkout
===================================================

A fresh clone of commit edec440, with ``build/`` a link to an empty folder
and no locked limits beside it, ran ``make THREADS=8 signoff``, which
exited with 0 after 8,443 s. The flow rebuilt the tile, the released top,
the flare offset ECO and both grade levels from synthesis to GDS, and the
sign-off command passed all five, each record check included:

::

   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrre_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrre_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrre_top_flare: 31 passed; not applicable: lock, antenna, rebuilt
   PASS  record       16 of 16 items passed
   figures: ... power_mw=7.1955 period_ns=0.625 setup_slack_ns=0.020019 hold_slack_ns=0.00121 ...
   SIGNOFF PASS hrre_tile_1600: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   figures: ... power_mw=384.01 period_ns=0.625 setup_slack_ns=0.004171 hold_slack_ns=0.011514 ...
   SIGNOFF PASS hrre_top_1600: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The figures lines are shortened to the grade's power and slack. Every
figure equals that of runs 017 and 018, which the record checks compare,
and the final netlists, DEFs, SPEFs and GDS of all five levels are
byte-identical to those of the working build from which run 018 signed off
the grade. The lock check is not applicable in the clone, since no locked
limits stand beside it. The bench gives 1.0000 pixel per cycle and 23
cycles at both grade levels.

1 Own checks
============

The project's own checks of every top passed in the same run:

::

   pass VDD: tile 0.231 % + top 2.184 % = 2.414 % (at most 3.0)
   pass VDD: tile 0.270 % + top 2.493 % = 2.763 % (at most 3.0)
   pass VSS: tile 0.268 % + top 1.631 % = 1.899 % (at most 3.0)
   VT SHARE PASS build/hrre_tile_1600/final.v: SLVT 20.1% of 17389 cells (L 13895, SL 3494), limit 25%
   VT SHARE PASS build/hrre_top_1600/final.v: SLVT 20.7% of 40085 cells (L 31765, R 36, SL 8284), limit 25%
   pass pins against build/hrre_top/6_dplace.def: 99 pins, 0 moved or missing [], 0 new []
   FLOORPLAN PASS top: 0 failures
   macro clock (ps)     51.2 to 57.3 over 48 macro clock pins, target 35 to 65, met
   hold buffers         0 of 2880 line-buffer nets
   PASS scan shift hrre_top
   PASS four-state hrre_top

The first line is the released top's, the next two the grade's. Flat
timing of the grade at 625 ps gave +1.1 ps of setup at SS and +10.9 ps of
hold at FF in mode ``func``, as in run 018. The released top and the ECO's
top gave the flat timing, scan shift and four-state results of run 017.

2 Hand-off
==========

The clone was then brought to commit dd718bf, which changes only the
hand-off scripts, tests and documents, so no stage of the flow ran again.
``make THREADS=8 handoff-1600`` (153 s) and then ``make THREADS=8 handoff
handoff-1.0`` (252 s) exited with 0. Their 102 files equal those written in
the working build, and release 1.0's and 1.1's constraints equal those
written before dd718bf.

The read-back of release 1.2 passed:

::

   hrre_top pin order against release 1.0
     pins           97, in the same order, each on the same side and layer and at the same place
   hrre_top scan chains in hrre_tile.v and hrre_top.v
     chains         28, scan_in[n] to scan_out[n], 13 inverting at scan_out
     flops          27325 of 27325 on chains, 702 to 1022 a chain
   hrre_top blocks in hrre_top.gds against their own layouts
     hrre_tile      12 places, 32 layers, 3974444 shapes, the same on every layer as hrre_tile.gds
     hrre_tile      12 places in final.def, each at the same origin and orientation in hrre_top.gds
   hrre_top func at SS, hrre_top.func.SS.sdc against hrre_top_1600.func.sdc
     reference      u_reduce.c14_q[0][0][4]$_DFF_P_/CLK
     largest residual     0.04 ps at out_data[11] (hold outputs), over 188 port checks, tolerance 0.5 ps

The tile's pin order equals release 1.0's (308 pins), and its two chains
hold all 2,043 flops. The views read within 0.6 ps of the netlist with SPEF
at the tile and 2.9 ps at the top, on every boundary path. Every
stand-alone SDC of release 1.2 agrees with its mode constraints within a
residual of 0.05 ps at both levels, in both modes and at all three
corners. The insertion delay to the top's 37 port registers is 386.1 ps at
SS, 288.0 ps at TT and 232.4 ps at FF, against revision 1.1's 367.6, 272.7
and 218.8 ps from the same read-back.

3 What failed on the way
========================

* The first ``make handoff-1600`` on the grade's final layouts (in the
  working build, at edec440) failed its constraint read-back at SS: the
  top's stand-alone SDC, resolved with the mean clock arrival over the
  registers, read 0.58 ps from the mode constraints, against a tolerance of
  0.5 ps. The mode constraints time the outside register at the register
  nearest the mean, which sat 0.6 ps from it. Release 1.2 now resolves the
  delays at that reference register (dd718bf); releases 1.0 and 1.1 keep
  the mean and their files are unchanged.
* The new placement check of the read-back (0439cda) was run on the grade
  top's hand-off GDS written before the merge fix of run 018. It failed on
  nine of the twelve tiles, each mirrored or turned tile one tile width
  from its DEF place, which is the fault that sign-off's drc and lvs found
  in run 018.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
cbf2e3e in 2,726 s, with 72 tests, the grade's flow to GDS and the grade's
equivalence proofs (tile 14.6 s, top 30.2 s).

What was not run: the clean checkout read no locked limits, so its lock
check compared nothing. The hand-off ran at dd718bf and not at the commit
of the sign-off run.
