.. ===========================================================================
.. 028_signoff_clean.rst
.. Sign-off of every level from a clean checkout
.. ===========================================================================

==============================================
Run 028: every level from a clean checkout
==============================================

A clean clone of commit dd1c36b, whose build the CI run of 0730095 had
made from an empty ``build/`` (run table, CI times), ran ``make THREADS=8
signoff``. No layout stage reran. Its six released levels gave:

::

   SIGNOFF PASS hrre_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hrre_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS hrre_top_flare: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS hrre_tile_1600: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hrre_top_1600: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS hrre_top_1600_reserved: 31 passed; not applicable: lock, antenna, rebuilt

Each record check compared equal to ``runs/signoff.csv``, so every figure
of the released levels equals run 022. The lock check was not applicable
in the clone, which has no locked limits beside it. Beside that run, the
same clone ran ``signoff run`` on derivative 3T's tile and then its top,
whose record checks compared equal to run 027:

::

   SIGNOFF PASS hrre_tile_3tap: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hrre_top_3tap: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The make target went on to sign off the derivative's levels again and to
run the own checks of every top. That part had not ended when this record
was written and is not part of it. The own checks ran in the CI runs of
0730095 and 516dcca and in run 027.
