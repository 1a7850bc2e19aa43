.. ===========================================================================
.. 009_signoff.rst
.. Whole sign-off runs of the tile and the top
.. ===========================================================================

==========================================
Runs 009 and 010: whole sign-off runs
==========================================

The first whole run of the tile failed two checks (commit 0cb0422). The
structure check found ``cov_eol`` unread, since the tile counts pixels from
``cov_sot``, and the record check found no row in runs/signoff.csv. The
input is now listed under ``[[allow]]`` with that reason, and the run with
``--record`` gave SIGNOFF PASS with 26 checks passed (commit 3cc2d61):

::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed   (VDD 0.19 %, VSS 0.24 %, at most 0.75)
   SIGNOFF PASS hrre_tile: 26 passed

The first whole run of the top (run 009, commit 3cc2d61) stopped every netlist check: a tie
net named after its hierarchical instance, ``g_term[0].u_line_ram_hi.
u_regfile_tielo``, was read back with no width inside a bus concatenation,
and its parasitics went unmatched. The planted dropped-pixel fault named
``goals``, which is not a check that can catch a fault. With plain tie net
names and the fault on the bench, the second run failed only IR drop:

::

   FAIL  ir    drop/VDD: 4.2554 % (at most 2.25), 29.8 mV at g_term[10].u_line_ram_lo.u_regfile
               drop/VSS: 4.7099 % (at most 2.25), 33 mV at g_term[7].u_line_ram_lo.u_regfile

The drop sat at the macros, which draw 3 mW each through thin M5 straps at
2.976 um. A grid of its own over each macro column brought it to 2.48% and
2.84%, with the worst point moving to a tile, and M8 straps of 2.0 um at
6.25 um in place of 1.6 um at 12.5 um brought it to 2.19% and 1.43%
(run 010, commit 8548192). Added to the tile's drop, that is 2.38% on VDD and 1.67% on VSS,
against 3% per rail.

=================  =======  =======  =======
top drop (%)       run 009  trial    run 010
=================  =======  =======  =======
VDD                4.26     2.48     2.19
VSS                4.71     2.84     1.43
=================  =======  =======  =======

The top's total power on the workload is 347 mW, with 72 mW in the macros
and 6.2 mW in each tile, above the plan's estimate of 220 mW.

The whole run of the top on that build gave SIGNOFF PASS with 30 checks
passed, setup +19.0 ps and hold +11.2 ps:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.19 %, VSS 1.43 %, at most 2.25)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS hrre_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

``make signoff`` was then run from a clean checkout (commit b9517bb,
build outside the checkout). It rebuilt both levels to GDS, gave SIGNOFF
PASS at the tile with 26 checks and at the top with 30, and the IR sum, the
floorplan check, flat timing and both simulations passed (exit 0).
