.. ===========================================================================
.. release_notes.rst
.. Releases of the renderer and their sign-off figures
.. ===========================================================================

======================================
Hornero-RRE renderer: release notes
======================================

1 Releases
==========

Hornero-RRE is hardened in two levels on ASAP7, the tile ``hrre_tile``,
placed twelve times, and the top ``hrre_top``. A release is one commit of
this repository, the sign-off run that records it in the run table
(runs/), and the hand-off views that a make target writes from that commit
for chip integration. The current release is 1.3, whose targets are given
in the README. The earlier releases follow, newest first.

The releases are listed below with their commits, runs and hand-off
targets.

=======  ============================================  =======================  ========  ========================
release  content                                       commit                   run       hand-off
=======  ============================================  =======================  ========  ========================
1.3      grade 1600 with spare cells (base B) and      91fb77a, sign-off and    022       ``make handoff-1.3``
         revision 1.2 on base B's top                  hand-off
1.2      grade 1600, revision 1.1 at 625 ps            edec440, hand-off at     019       ``make handoff-1600``
                                                       dd718bf
1.1      revision 1.1, the flare offset ECO's top      54f7fcd                  017       ``make handoff``
1.0      the released tile and top at 709 ps           1ba4bad                  015       ``make handoff-1.0``
=======  ============================================  =======================  ========  ========================

Every figure in these notes names the commit and run that produced it.
Timing figures are sign-off's, on extracted parasitics with 5% OCV and the
specified uncertainty, unless marked flow or flat. Figures that rest on the
line-buffer macro's typical-only view, or on its missing GDS, are estimates
and are marked (e).

2 Release 1.2
=============

Release 1.2 delivers grade 1600, which is revision 1.1 implemented again at
1.6 GHz (625 ps) with the same ports, pins, die, tile outline and latency.
It is built by ``flow/grade.mk`` from revision 1.1's RTL (the released RTL
with the flare offset ECO's patch) from synthesis, as the levels
``hrre_tile_1600`` and ``hrre_top_1600``.

Release 1.2 was recorded from a clean checkout of commit edec440 with
``build/`` empty (run 019). ``make signoff`` passed there, with SIGNOFF PASS
at ``hrre_tile_1600`` and ``hrre_top_1600`` at 625 ps, at the released tile
and top and at the ECO's top, and with the own checks of every top.
``make handoff-1600`` then passed at commit dd718bf, which changes only the
hand-off scripts, tests and documents. Release 1.0 and the flare offset ECO
are built by the same scripts, and in run 019 they gave the sign-off
figures of run 017 again.

2.1 Rebuilding
--------------

Release 1.3 supersedes release 1.2 as the layout of grade 1600, because
base B places spare cells at both levels of the grade. Release 1.2 stays
buildable from its own commit. In a checkout of commit edec440,
``make flow-1600`` rebuilds its final netlists and layouts and
``make signoff-1600`` signs them off. At commit dd718bf,
``make handoff-1600`` writes its hand-off into ``build/handoff_1600/``,
with each level's scan description.

A fresh clone of commit edec440, with ``build/`` empty, ran ``make
THREADS=8 flow-1600`` after release 1.3's base B was built, and its final
netlists and DEFs of both grade levels equal those of run 019 byte for byte
(run 021).

2.2 Targets and results
-----------------------

The targets of grade 1600 are listed below against its figures and those of
revision 1.1. Timing figures are sign-off's unless marked flow or flat.

==============================================  ==============================  ============================================  ==============================  ==================  ======================
target                                          specification                   grade 1600                                    revision 1.1                    status              commit, run
==============================================  ==============================  ============================================  ==============================  ==================  ======================
tile sign-off                                   SIGNOFF PASS                    SIGNOFF PASS, 27 checks beside the locked     SIGNOFF PASS                    closed              d3d5790, run 018;
                                                                                limits (run 018); again from a clean                                                              edec440, run 019
                                                                                checkout (run 019)
top sign-off                                    SIGNOFF PASS                    SIGNOFF PASS, 30 checks beside the locked     SIGNOFF PASS (ECO top)          closed              d043748, run 018;
                                                                                limits (run 018); again from a clean                                                              edec440, run 019
                                                                                checkout (run 019)
core clock, tile, SS 0.63 V 100 C               625 ps                          setup +20.0 ps, hold +1.2 ps                  709 ps: +11.8 ps, +10.5 ps      met                 d3d5790, run 018
core clock, top                                 625 ps                          setup +4.2 ps, hold +11.5 ps (e)              709 ps: +5.7 ps, +12.6 ps       met                 d043748, run 018
scan shift                                      5.0 ns                          tile hold +1.2 ps at FF, top met                                              met                 d043748, run 018
flat timing across both levels                  625 ps, both modes, SS and FF   +1.1 ps setup at SS, +10.9 ps hold at FF,     709 ps: +0.9 ps, +10.6 ps       met                 668141a, run 018
                                                                                flow's extraction (e)
macro clock ahead of the line-buffer registers  35 to 65 ps, derived again for  51.2 to 57.3 ps at SS, 47.1 to 51.0 ps at FF  45.6 to 49.3, 38.8 to 41.6 ps   met                 668141a, run 018
                                                625 ps                          (e)
line-buffer nets with a hold buffer             at most 10%                     0 of 2,880                                    70 of 2,880                     met                 668141a, run 018
SLVT share                                      at most 25% per level           tile 20.1%, top 20.7% of the final netlists'  0%                              met                 668141a, run 018
                                                                                cells
static IR drop                                  tile 0.4%, top 2.6%, sum 3%     tile 0.27%, top 2.49% VDD, 1.63% VSS; sums    tile 0.28%, top 2.18%           met                 d043748, run 018
                                                per rail                        2.76% and 1.90% (e)
clock slew at TT                                at most 60 ps                   tile 23.0 ps, top 23.5 ps                     tile 23.2 ps, top 22.6 ps       met                 d043748, run 018
throughput and latency at 625 ps                1.0 pixel per cycle, 23 cycles  1.0000, 23 cycles in every run                1.0000, 23                      met                 d043748, run 018
                                                exactly
power on the workload                           3 mW a macro                    384.01 mW with 10.7 mW a macro; tile 7.20 mW  345.05 mW; tile 6.22 mW         open, see pending   d043748, run 018
                                                                                (e)
tile outline and utilization                    release's 40.554 x 80.190 um    the same outline, 78.1% placed, 76.7% final,  71.2% placed                    recorded            668141a, run 018
                                                                                routed with no violation
die, rows, pins and pin order                   the release's                   identical, by the floorplan check against                                     met                 668141a, run 018
                                                                                the release's placed DEFs
equivalence                                     each netlist equal to the       EQUIVALENT; tile 24.3 s, top 41.1 s                                           met                 668141a, run 018
                                                patched RTL
scan shift and four-state simulation            every chain; no unknown         28 chains shifted; four-state pass                                            met                 668141a, run 018
                                                control output
hand-off read-back                              ``make handoff-1600`` passes    pin order equal to release 1.0's; each tile   SDCs within 0.20 ps             met                 dd718bf, run 019
                                                                                in the top's GDS the grade tile's layout, at
                                                                                its DEF place; SDCs within 0.05 ps of the
                                                                                mode constraints
insertion delay to the port registers           recorded beside revision 1.1's  386.1 ps at SS, 232.4 ps at FF                367.6 ps, 218.8 ps              recorded            dd718bf, run 019
==============================================  ==============================  ============================================  ==============================  ==================  ======================

2.3 Closed and open
-------------------

Grade 1600 is signed off. Its thinnest margins are the tile's hold in scan
shift at FF, +1.2 ps on its ``scan_in`` path, and flat setup at SS,
+1.1 ps on the top's ``c16`` path. Both are met at sign-off and in flat
timing, and neither has room for a later change without timing it again.
Power stays open with the locked limits' count of 10.7 mW a macro against
the specified 3 mW, as in revision 1.1 (section 3.3).

3 Release 1.1
=============

Release 1.1 is commit 54f7fcd. It delivers the top of revision 1.1, which
adds the flare offset F (interface datasheet, sections 5.1 and 6.2) to
every output intensity. The offset is built by the scripted ECO of
``eco/flare_offset/`` into the final database of release 1.0, with the
tile, the macros, the ports, the pin order and the latency of release 1.0.
The ECO added the flare bank's 47 registers, three clock gates and 258
logic and repair cells, removed 16 logic cells that the new output cone
replaced, moved no released cell, and routed 445 nets again on M2 to M7
(run 016).

``make signoff`` and ``make handoff`` passed from a clean checkout of that
commit with ``build/`` empty (run 017). Sign-off gave SIGNOFF PASS at the
tile, at the released top and at the ECO's top, the project's own checks
passed on both tops, and every view read back. Later commits change
documents, run records and the name of one make target.

3.1 Check counts
----------------

Each check count depends on where the checkout stands. Beside the locked
limits the lock check runs and passes, which adds one check at each level,
and the tile then gives 28 checks. A clean checkout elsewhere has no locked
limits to compare, so the lock check is not applicable there, and the tile
gives 27. Each row of section 3.2 says which setting its count comes from.

3.2 Targets and results
-----------------------

The targets of revision 1.1 are listed below against its figures, with
those of release 1.0 where they differ.

=====================================================  ==============================  ============================================  ==============================  ==================  ====================
target                                                 specification                   revision 1.1                                  release 1.0, where it differs   status              commit, run
=====================================================  ==============================  ============================================  ==============================  ==================  ====================
tile sign-off                                          SIGNOFF PASS                    SIGNOFF PASS, 27 checks (clean checkout, no                                   closed              54f7fcd, run 017
                                                                                       locked limits beside it); 28 with the lock
                                                                                       check beside them
top sign-off                                           SIGNOFF PASS                    SIGNOFF PASS, 30 checks (clean checkout)                                      closed              54f7fcd, run 017
ECO sign-off, frozen table and goals                   SIGNOFF PASS                    SIGNOFF PASS, 31 checks in a clean checkout   none                            closed              54f7fcd, run 017;
                                                                                       (record compared, lock not applicable); 31                                                        2775644, run 016
                                                                                       beside the locked limits with the record
                                                                                       written
ECO cells                                              logic added at most 400,        308 added, 16 removed, 0 moved; fill: 5,063   none                            met                 2775644, run 016
                                                       removed at most 40, none moved  removed and 3,742 added in the windows
core clock, tile, SS 0.63 V 100 C                      709 ps                          setup +11.8 ps, hold +10.5 ps                                                 met                 ccdacee, run 011
core clock, top                                        709 ps                          setup +5.7 ps, hold +12.6 ps (e)              +6.1 ps, +12.2 ps               met                 2775644, run 016
scan shift, top                                        5.0 ns                          setup +3.63 ns, hold +12.6 ps                 hold +12.2 ps                   met                 2775644, run 016
flat timing across both levels                         709 ps, both modes, SS and FF   func +0.9 ps at SS, hold +10.6 ps at FF, on   +1.2 ps at SS                   met                 2775644, run 016
                                                                                       the flow's extraction (e)
tile budgets no kinder than flat timing                each boundary class             tile alone 38 to 64 ps stricter in setup, 19                                  met                 ccdacee, run 012
                                                                                       to 38 ps in hold
macro clock ahead of the tile's line-buffer registers  35 to 65 ps at SS and FF        45.6 to 49.3 ps at SS, 38.8 to 41.6 ps at FF  45.6 to 49.4, 38.9 to 41.7 ps   met                 2775644, run 016
                                                                                       (e)
line-buffer nets with a hold buffer at the top         at most 10%                     70 of 2,880 (2.4%)                                                            met                 2775644, run 016
throughput, workload run                               1.0 pixel per cycle             1.0000                                                                        met                 2775644, run 016
latency                                                at most 28 cycles; 23 in        23 in every run                                                               met                 2775644, run 016
                                                       revision 1.1
tile outline                                           about 1:2, 70%, at most 3,300   40.554 x 80.190 um (3,252 um2), 67.5% of the                                  met                 ccdacee, run 011
                                                       um2                             scan netlist
top outline                                            about 2.5:1, channels at most   444.96 x 177.93 um (79,172 um2), 2.50:1, 8.0                                  met                 ccdacee, run 011
                                                       12 um, at most 81,000 um2       um channels
cells, requirements' estimate about 330,000 placed     TAPS 3 to 5                     233,597 placed without fill and taps at TAPS  233,305 (top 37,117)            recorded            2775644, run 016
                                                                                       5 (tile 16,349, top 37,409)
SLVT share                                             at most 25% per level           0% at both levels                                                             met                 2775644, run 016
scan chains                                            2 per tile, 4 at the top,       1,021 and 1,022; 690 to 710; shifted in       top 690 to 691                  met                 2775644, run 016
                                                       within 10%                      simulation
static IR drop                                         3% per rail, tile 0.75%, top    tile 0.28%, top 2.18%, sum 2.41% VDD and                                      met                 54f7fcd, run 017
                                                       2.25%                           1.70% VSS (e)
clock slew at TT                                       at most 60 ps                   tile 23.2 ps, top 22.6 ps at registers; 48.3                                  met                 ccdacee, run 011
                                                                                       ps at the macros (e)
power on the workload                                  3 mW a macro                    345.05 mW with 10.7 mW a macro (e)            345.00 mW                       open, see pending   2775644, run 016
mutants                                                26 of 30, 14 of 20 in control   ECO top 29 and 14, no survivor in the flare                                   met, 7 survivors    2775644, run 016
                                                                                       logic; top 29 and 14, tile 30 and 20                                          listed
coverage                                               90% of lines and branches       99.6% of lines, 99.0% of branches at the                                      met                 2775644, run 016
                                                                                       ECO's top; passes at both levels
equivalence                                            ECO netlist equal to the        EQUIVALENT                                                                    met                 2775644, run 016
                                                       patched RTL
hand-off views read back                               views match the layout,         LEF and GDS agree; views within 1.4 ps        SDCs not compared in release    met                 54f7fcd, run 017
                                                       hand-off SDC matches the mode   (tile) and 2.8 ps (top) of the netlists;      1.0
                                                       SDC                             every hand-off SDC within 0.29 ps of its
                                                                                       mode SDC per port, both modes
=====================================================  ==============================  ============================================  ==============================  ==================  ====================

3.3 Closed and open
-------------------

The open items, with their figures and causes, are kept in
``signoff/pending``. They are the top's seven mutant survivors, which change
one placed tile and show only at that tile's ports, two limits of the model
and the bench, and the locked limits' count of 10.7 mW a macro against the
specified 3 mW.

The release 1.0 case ``malformed`` writes target 0x22 among its unknown
targets, so on revision 1.1 its last 530 outputs rise by the F that it
writes, as the interface datasheet requires. The other nine release cases
give identical outputs, and the ECO's patch carries the new expected
outputs of ``malformed``.

4 Release 1.0
=============

Release 1.0 is commit 1ba4bad (run 015). It delivers the released tile and
top at 1.41 GHz (709 ps). ``make`` still rebuilds it exactly, and
``make handoff-1.0`` writes its views into ``build/handoff_1.0/``. Its
figures, where they differ from those of revision 1.1, are given in
section 3.2.

RTL freeze was declared at commit 3ee8a74. The released RTL has not changed
since, and revision 1.1 changes it only through the ECO's patch.
