.. ===========================================================================
.. 022_release_1_3.rst
.. Release 1.3 from a clean checkout
.. ===========================================================================

======================================
Run 022: release 1.3, clean checkout
======================================

A fresh clone of commit 91fb77a beside the locked limits, with ``build/`` a
link to an empty folder, ran ``make THREADS=8 signoff`` and then ``make
THREADS=8 handoff-1.3`` at the same commit. The first exited with 0 after
12,634 s, beside two CI runs of later commits, and the second with 0 after
416 s. The flow rebuilt the tile, the
released top, the flare offset ECO, base B's tile and top and the reserved
header ECO from synthesis to GDS, and the sign-off command passed all six
levels, each record check and lock check included:

::

   SIGNOFF PASS hrre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hrre_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS hrre_top_flare: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS hrre_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hrre_top_1600: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS hrre_top_1600_reserved: 32 passed; not applicable: antenna, rebuilt

Every figure equals that of the runs that recorded it (017, 020 and 021),
and the final netlists, DEFs and GDS of all six levels are byte-identical
to those of the working build from which runs 020 and 021 signed off. The
bench gives 1.0 pixel per cycle and 23 cycles at every level.

Each level's record check passed 16 of 16 items, and the lock check, which
compares the locked limits beside the clone, passed at every level. The
sign-off figures of release 1.3 are listed below.

=============================  =========  ==========  ==========  =========  ====================
level                          period     setup (ps)  hold (ps)   power      checks
=============================  =========  ==========  ==========  =========  ====================
``hrre_tile_1600`` (base B)    625 ps     +7.5        +10.7       7.21 mW    28
``hrre_top_1600`` (base B)     625 ps     +22.1       +10.7       385.54 mW  31
``hrre_top_1600_reserved``     625 ps     +22.1       +10.7       385.54 mW  32, goals 10 of 10
=============================  =========  ==========  ==========  =========  ====================

The released tile (+11.8 ps, +10.5 ps), the released top (+6.1 ps,
+12.2 ps) and the flare offset ECO's top (+5.7 ps, +12.6 ps) kept the
figures of run 017 at 709 ps. The power figures are estimates, since the
macro has a typical-only view and the locked limits add their own
allowance. The revision 1.2 top's frozen table kept ports, pins, pin order,
outline, clock tree and base layers, with 0 cells added, removed, resized
or moved and 18 nets rerouted, and its planted fault was caught.

1 Own checks
============

The project's own checks of every top passed in the same run. The lines of
base B and of the revision 1.2 top are these:

::

   pass VDD: tile 0.194 % + top 2.500 % = 2.694 % (at most 3.0)
   pass VSS: tile 0.218 % + top 1.635 % = 1.853 % (at most 3.0)
   VT SHARE PASS build/hrre_tile_1600/final.v: SLVT 20.9% of 17532 cells (L 13867, SL 3665), limit 25%
   VT SHARE PASS build/hrre_top_1600/final.v: SLVT 22.1% of 40986 cells (L 31912, R 36, SL 9038), limit 25%
   pass largest distance from a logic cell to a complete group: 13.88 um (15.0 um at most)
   pass largest distance from a logic cell to a complete group: 19.06 um (20.0 um at most)
   macro clock (ps)     52.5 to 57.3 over 48 macro clock pins, target 35 to 65, met
   hold buffers         267 of 2880 line-buffer nets
   BASE DIGEST EQUAL hrre_top: 748540 instances in 18 bands
   changed nets: 17 (60 at most)
   pass used spares: 8, 8 expected
   SPARE CHECK PASS build/hrre_top_1600_reserved/final.def: 0 failures
   PASS scan shift hrre_top
   PASS four-state hrre_top

Flat timing of base B and of the revision 1.2 top at 625 ps gave +14.7 ps
of setup at SS and +10.4 ps of hold at FF in mode ``func``, with the macro
clock offsets of run 020 (38.7 to 43.0 ps at FF). Base B's thinnest
margins are thus +10.7 ps (tile hold, sign-off) and +14.7 ps (flat setup),
against release 1.2's +1.2 and +1.1 ps. The released top's and the flare
offset ECO's checks gave the figures of run 017 (IR sum 2.414% VDD and
1.701% VSS).

2 Hand-off
==========

``make handoff-1.3`` wrote base B's two levels, the revision 1.2 top and the
base-layer digests into ``build/handoff_1.3`` and read them back:

::

   pins           97, in the same order, each on the same side and layer and at the same place
   pins           308, in the same order, each on the same side and layer and at the same place
   chains         28, scan_in[n] to scan_out[n], 13 inverting at scan_out
   flops          27509 of 27509 on chains, 724 to 1026 a chain
   hrre_tile      12 places in final.def, each at the same origin and orientation in hrre_top.gds
   largest residual     0.05 ps at lb_rd_data[0] (setup inputs), over 610 port checks, tolerance 0.5 ps
   port clock (ps)      mean 431.3, 421.0 to 442.5 over 37 registers on in_* and out_* paths, from clk

Pin order equals release 1.0's at both levels, every stand-alone SDC agrees
with its mode constraints within 0.05 ps, and the port registers' insertion
delay is that of run 020 (431.3, 320.2 and 257.2 ps at SS, TT and FF). All
138 hand-off files other than logs equal those written in the working
build.

3 Tile area
===========

The tile's utilization stays a listed miss (``tile_utilization``). Before
this run, the recovery that 625 ps leaves was measured on base B's tile
database after the clock tree, with placement parasitics, in one-off
sessions that are not part of the flow. Cells other than fill, taps
included, take 2,428.0 um2 of the final tile:

==========================  ======  =========  =====
class                       cells   area um2   share
==========================  ======  =========  =====
combinational logic         13,448  1,451.6    59.8%
flops and clock gates       2,065   768.9      31.7%
hold buffers                1,011   78.1       3.2%
repair buffers              760     61.5       2.5%
clock tree                  152     35.5       1.5%
taps                        733     21.4       0.9%
spare cells                 96      11.1       0.5%
==========================  ======  =========  =====

``repair_timing -recover_power`` (50% and 100% of the paths) downsized
3.7 um2, 0.16% of the cell area, and cost 3.0 ps of setup (+13.1 to
+10.1 ps). Taking out the tree stage's 650 hold buffers and repairing hold
again with a margin of 5 ps in place of 10 ps left 457 buffers and saved
15.1 um2 (0.64%), at the cost of half the hold margin that sign-off
measures. A 70% tile would need about 240 um2 less. Neither change was
taken into base B, whose digests and ECO it would have changed for less
than one point of utilization.

4 CI
====

CI (``.ci/run`` with an empty HOME, on a clean clone) passed at ba750a5 in
3,202 s beside this run, with the new target ``reserved-mutants`` (7
mutants, 0 failures). An earlier CI run at a2f265e, started at low
priority beside the same run, failed:

::

   FAIL  mutants      1 of 2 items passed, 456 s
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent, 1 set aside)
           note: survivor 93 (control): .../hrre_reduce.sv:119: 'assign_active[k] <= ASSIGN_OFF' stuck at 0

The draw was the same as in the working build, where mutant 93 is set
aside by rule. Under load that analysis did not finish, so the mutant
counted as a survivor and the control draw fell below its bar. The same
check at normal priority beside this run passed (93 set aside). The
top's control draw meets its bar with no room, and the pending row
``mutant_survivors_top`` now says so.

What was not run: the hand-off of releases 1.0 to 1.2 was not written
again, and release 1.2 was not rebuilt from its own commit in this run (a
clean clone of edec440 rebuilt it in run 021).
