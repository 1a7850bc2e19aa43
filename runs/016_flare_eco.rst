.. ===========================================================================
.. 016_flare_eco.rst
.. Flare offset ECO on the released top
.. ===========================================================================

======================================
Run 016: flare offset ECO, revision 1.1
======================================

The flare offset of revision 1.1 was built into the final database of the
released top (release 1.0, commit 1ba4bad) by the stages of
``eco/flare_offset/eco.mk``, at commit 2775644. The released sources and
scripts were not edited, and the released top rebuilt to the same figures
before the ECO started (setup +1.2 ps, hold +12.9 ps on the flow's
extraction, as in run 015).

1 What the ECO changed
======================

Synthesis of the patched RTL gave 2,809 registers and 34 clock gates, 47
and 3 more than the release. ``scripts/eco_cones.py`` found 50 new
registers and gates and 16 changed registers (``out_data``), whose cones
hold 155 logic cells on 213 nets. The stages then reported the figures
below.

==========================================  ==========  ===================================
item                                        count       stage
==========================================  ==========  ===================================
logic cells, registers and gates added      205         import
cells added by the repair                   103         repair (79 repeaters and slew
                                                        buffers, 24 hold buffers)
released logic cells removed                16          import (the old ``out_data`` ANDs)
released cells moved                        0           sign-off, ``cells_moved``
released fill removed                       5,063       place 3,342, repair 1,721
fill added (``eco_flare_fill_*``)           3,742       final
nets routed again                           445         sign-off, ``nets_rerouted``
router violations                           0           route, repair, final
scan chains (top)                           704, 710,   scan; released 690, 691, 690, 691
                                            690, 705
==========================================  ==========  ===================================

Every rerouted net lies on M2 to M7, and wire grew on each of them, most on
M6 (47.4 to 52.2 mm) and M4 (55.9 to 58.3 mm). The three new gates drive 14
flops each as ICGx3 and hang on leaves 1.8 to 8.4 um from their nearest
register. The five new marker flops hang on two leaves that clock registers
only.

2 Timing before and after
=========================

Sign-off's slack in ps, on its own extraction with 5% OCV, before (run 015)
and after the ECO, is listed below.

===============  =============  ==============  =============  ==============
mode, corner     setup before   setup after     hold before    hold after
===============  =============  ==============  =============  ==============
func, SS         +6.1           +5.7            +33.3          +33.6
func, FF         +210.2         +209.6          +12.2          +12.6
scan_shift, SS   +3,634.6       +3,634.7        +33.3          +33.6
scan_shift, FF   +3,792.0       +3,792.6        +12.2          +12.6
===============  =============  ==============  =============  ==============

The worst setup path is still the release's own, ``u_reduce.c18_low`` to
``c19_weighted``. The next-to-active path of F, about 230 um from the centre
to the east strip, is not among the 20 worst. Flat timing with the released
tile gave +0.9 ps of setup at SS and +10.6 ps of hold at FF in ``func`` on
the flow's extraction (release: +1.2 and +10.6). The macro clock offsets are
45.6 to 49.3 ps at SS and 38.8 to 41.6 ps at FF (release: 45.6 to 49.4 and
38.9 to 41.7), with hold buffers on the same 70 of 2,880 line-buffer nets.

3 What failed on the way
========================

* The legalizer keeps new cells off sites whose pins the released wires
  block, so windows chosen from fill alone left 55 cells up to 55 um from
  their targets. A trial stage now takes out all fill, lets the legalizer
  place the new cells, and only then opens windows at those places.
* The first net-based placement pulled the flare chain along the middle
  channel (the shadow 75 um from any register). The module's released
  registers now pull each new register three times as strongly as its nets,
  which put the shadow and next copies beside the weights and the active
  copy in the output formatter.
* The first synthesis built the flare sum as a ripple of 16 full adders, and
  with the gate's late launch (ICGx1 on 14 flops, 111 ps of slew) the sum
  missed by 93.7 ps. The ECO's synthesis now bounds the sum to 450 ps, and
  each gate takes one drive unit for every five flops; the path then met.
* An ICG sized after placement overlapped its neighbours (7 router
  violations, then an extraction stop on shorts). Gates are now sized in
  the import stage, before placement.
* Hanging a new flop on a leaf that also clocks a released gate moved that
  gate's branch, which holds ``c18_low``, by 3.2 ps, and the reduction path
  read -1.1 ps on the flow's extraction. Leaves with a released gate are no
  longer used.
* Repair buffers on the long new nets found no free site in the windows of
  the placement, and the legalizer stopped (DPL-0036). Each repair cell now
  opens a window of its own, widened while the legalizer finds no place.
* The sign-off's frozen check counts neither fill nor added logic cells as
  a change and fails on an exception that matches none, so a frozen table
  that named the windows' fill failed with 5,322 unmatched names. The table
  now excepts the 16 removed cells and the 50 new registers and gates, and
  the windows' fill is listed in the ECO's reports.

4 Sign-off
==========

``signoff run signoff/hrre_top_flare.toml --record`` on this build, beside
the locked limits:

::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 16 changes
           note: clock_tree: frozen.except allows 50 changes
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       1 of 1 items passed
   figures: ... power_mw=345.05 ... setup_slack_ns=0.005749 hold_slack_ns=0.012587
   SIGNOFF PASS hrre_top_flare: 31 passed; not applicable: antenna, rebuilt, record

The goals read 308 cells added (at most 400), 16 removed (at most 40), none
moved, and a latency of 23. Power on the workload is 345.05 mW (release
345.00 mW) and the static drop 2.18% (release 2.18%). The clock skew that
sign-off reports grew from 35.2 to 57.9 ps, from the gated flops of the new
banks, and the clocks check still passes. The project's own checks on the
ECO's top passed: floorplan (chains of 704, 710, 690 and 705 flops, within
2.8%), scan shift through all 28 chains (27,325 flops), four-state start of
the patched RTL and of the netlist, and flat timing as above.

5 Verification
==============

The bench's 11 runs pass on the patched RTL. The ten release cases run from
the patched copy, whose files equal the release's except one; nine give
outputs identical to release 1.0. The tenth, ``malformed``, writes target 0x22 among
its unknown targets, so on revision 1.1 its last 530 outputs rise by the F
that it writes (5,207), and the patch carries its new expected outputs. Run
against the release 1.0 file, revision 1.1 fails it with those 530
mismatches, as the interface datasheet requires. Equivalence of the ECO's
netlist to the patched RTL: EQUIVALENT in 22 s. Mutants of the ECO's
sign-off: 29 of 30 and 14 of 20, with the flare mutant of the draw caught;
two more draws (seeds 1 and 2) caught their three flare mutants. Of 18
mutants written by hand into the flare logic, 16 were caught; the two
survivors drop the reset of the next and active copies, which no output can
show, since a start of tile reloads both before any output pixel.

6 Picture
=========

The picture below is drawn by ``make picture-flare`` from the ECO's GDS and
DEF. It shows the whole top with each window of the placement in red and
13 zoomed groups of them. The new logic cells are dark blue and the new
fill light blue.

.. image:: top_flare_windows.png

The placement's 205 windows lie in the channel between the two rows of
tiles, most of them at x 179 to 223 um and 407 to 430 um. The fill outside
any window in the zoom of group H is the fill that repair took out around
its own cells (1,721 names in ``reports/repair_removed_fill.txt``) and
replaced afterwards. Those openings are not written to
``reports/windows.txt``, so the picture shows them only by their fill.
