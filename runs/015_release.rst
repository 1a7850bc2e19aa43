.. ===========================================================================
.. 015_release.rst
.. Release 1.0 from a clean checkout
.. ===========================================================================

=====================================
Run 015: release 1.0, clean checkout
=====================================

Release 1.0 is commit 1ba4bad. A fresh clone of it, with ``build/`` a link
to an empty folder, ran ``make signoff`` and then ``make handoff``. Both
exited with 0. The flow rebuilt both levels from synthesis to GDS, and the
sign-off command passed both levels, the record check included, since every
figure matched runs/signoff.csv of the closure build:

::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrre_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed
           note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: hrre_tile
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrre_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The project's own checks that ``make signoff`` runs after the command all
passed:

::

   pass VDD: tile 0.231 % + top 2.184 % = 2.414 % (at most 3.0)
   pass VSS: tile 0.281 % + top 1.420 % = 1.701 % (at most 3.0)
   FLOORPLAN PASS tile: 0 failures
   FLOORPLAN PASS top: 0 failures
   macro clock (ps)     45.6 to 49.4 over 48 macro clock pins, target 35 to 65, met   (func SS)
   macro clock (ps)     38.9 to 41.7 over 48 macro clock pins, target 35 to 65, met   (func FF)
   hold buffers         70 of 2880 line-buffer nets
   PASS scan shift hrre_tile
   PASS scan shift hrre_top
   PASS four-state hrre_top

The figures of the run are listed below. They are those of run 011 to the
last digit, since the flow repeats exactly at its fixed thread count.

==========================  ==============  ==============
figure                      hrre_tile       hrre_top
==========================  ==============  ==============
setup slack, SS             +11.8 ps        +6.1 ps
hold slack, FF              +10.5 ps        +12.2 ps
scan shift setup, SS        +3.78 ns        +3.63 ns
IR drop, worst rail         0.28%           2.18%
power on the workload       6.22 mW         345.0 mW (e)
cells placed                16,349          37,117
cell area                   2,385.3 um2     4,554.7 um2
die area                    3,252.0 um2     79,171.7 um2
pixels per cycle            1.0             1.0
latency                     23 cycles       23 cycles
==========================  ==============  ==============

(e) an estimate, since it rests on the macro's typical-only view.

Flat timing in the same run gave +1.2 ps of setup at SS and +10.6 ps of
hold at FF in ``func``, on the flow's extraction. ``make handoff`` wrote
every view of both levels and read them back with the figures of run 014.
The CI entry point, ``.ci/run`` with an empty ``HOME``, passed on a clean
clone of the same commit in 10 min 47 s.

Later commits change only documents and run records.
