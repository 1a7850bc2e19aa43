.. ===========================================================================
.. design_review.rst
.. Design review findings of the renderer plan
.. ===========================================================================

=====================================
Hornero-RRE renderer: design review
=====================================

1 Findings
==========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it.

====  ==============================================  ========  ==================================================  ==========================================
id    failing case                                    severity  fix or reason for none                              covered by
====  ==============================================  ========  ==================================================  ==========================================
R1    a column packet 1 to 11 beats after a           high      shadow, next and active copies, the whole shadow    bench run ``config_offsets``: packets of
      start-of-tile reached the row pass at the old             copied at the bank's write stage and each stage     every kind at offsets 1 to 32 after a
      copy and the column pass part-new, and weight             loading its active copy as the start-of-tile        start-of-tile and directly before one
      words after a start-of-tile landed in that                marker passes (specification, section 6)
      tile
R2    configuration banks gated only by their         high      the enable of every gated group with reset          bench run ``reset_random`` from a random
      write never took the synchronous reset, so                registers includes the reset (specification,        start, then a tile with no configuration
      terms meant to be disabled added into random              section 7.3)                                        and tiles after resets with banks left
      groups                                                                                                        partly unwritten; gate-level runs from
                                                                                                                    random starts; the four-state simulation
R3    the write rule put the newest row in            high      write {word[83:0], R(y, x)} (interface datasheet,   bench run ``line_order``: one-hot and
      bits [111:84], which a symmetric kernel hides             section 8)                                          antisymmetric column kernels on every tap
R4    hold at every macro input missed by about       high      each tile's macros clocked from a branch of RVT     flat timing at SS and FF in both modes,
      27 ps at FF, with no row for repair in the                buffers built by script after the tree, 35 to 65    which fails outside 35 to 65 ps: 45.6 to
      seam                                                      ps ahead of the tile's line-buffer registers, and   49.4 ps at SS, 38.9 to 41.7 ps at FF, hold
                                                                a hold budget on the tile's ``lb_*`` outputs so     buffers on 70 of 2,880 ``lb_*`` nets
                                                                that padding lands inside the tile (specification,  (run 011), and the top's full sign-off run
                                                                sections 8.2 and 9.4)
R5    south-row macros placed only R0 or MY, so all   medium    every macro takes its tile's orientation, and the   floorplan check in CI (macro orientation
      256 tile-to-macro nets of a south tile                    low and high macros follow the tile's pin order     and stack order against the tile's)
      crossed with jogs up to 31 um                             (specification, section 9.2)
R6    the top's drop share was too small for about    high      share 0.75% to the tile and 2.25% to the top, and   sign-off IR check at each level and the
      2.3 W/mm2, with one source point per bump                 model each bump as source points under its 16 um    project's script that adds the two levels'
                                                                pad (specification, section 11)                     drops against 3% per rail
R7    the planned widths summed to about 2.08:1,      medium    the spare width goes to the centre column, at       floorplan check in CI (aspect ratio and
      short of 2.5:1                                            about 25% cell density (specification, section 9)   channel widths), the top's congestion map
R8    the throughput figure was undefined: counted    medium    ``FIGURE pixels_per_cycle`` counts only tiles       bench run ``workload``, and a planted fault
      at the output a correct design reads 0.938,               whose every output arrived, matched and met the     that loses one output pixel and lowers the
      at the input it is 1.0 by construction                    bound (specification, section 12)                   figure
R9    the cell limits are twice the estimates         high as   no change: the counts in the requirements are       size check at each level, and the counts
                                                      raised    estimates, the limit is a ceiling, and the size is  recorded for each ``TAPS`` setting
                                                                steered by ``TAPS``
====  ==============================================  ========  ==================================================  ==========================================

2 Revision 1.1
==============

The flare offset ECO was reviewed the same way against the requirements and
the plan of the change. The findings and their fixes are listed below.

====  ==============================================  ========  ==================================================  ==========================================
id    failing case                                    severity  fix or reason for none                              covered by
====  ==============================================  ========  ==================================================  ==========================================
R10   copying only the new registers' cones left out  high      each new gate is copied with its enable cone, only  equivalence of the ECO's netlist to the
      their clock gates, so the shadow loaded the               the gate joins a leaf of the released tree, the     patched RTL (``make equivalence-flare``),
      parser's write data in every cycle and a                  flops hang on it, and the hold from its insertion   gate-level runs of the ECO's sign-off, and
      weight packet just before a start-of-tile set             delay is repaired (specification, section 13.2)     the release cases on revision 1.1
      F to that weight
R11   removing and restoring all fill renamed every   medium    fill is taken out of windows around the new cells   the frozen check of the ECO's sign-off and
      filler of the top, so the frozen placement                only and put back there under its own prefix, and   its ``cells_added`` and ``cells_removed``
      check and the cell bounds failed                          the goals count logic cells apart from fill         goals
R12   a design that loads the active copy from the    low       the bench runs back-to-back tiles with the last     bench run ``flare`` and the mutant check of
      shadow passed every planned run, since a                  word of a 0x22 packet on the beat before a          the ECO's sign-off
      randomly placed word falls in the 20 cycles               start-of-tile pixel and with its data word on the
      that tell them apart about 20 times in 16,384             beat after one
====  ==============================================  ========  ==================================================  ==========================================

3 Grade 1600
============

The faster grade was reviewed the same way against the requirements and the
plan of the grade. The findings and their fixes are listed below.

====  ==============================================  ========  ==================================================  ==========================================
id    failing case                                    severity  fix or reason for none                              covered by
====  ==============================================  ========  ==================================================  ==========================================
R13   scaled to 625 ps the top's drop would be about  high      the limit is shared as 0.4% in the tile and 2.6%    the ir check of both grade levels and the
      2.41 to 2.47% against a top share of 2.5%,                at the top, and the grid is strengthened only       IR sum of each rail (``make
      with no room for SLVT leakage, while the tile             where the release's IR map shows the worst drop     grade-checks``)
      kept 0.18 points it could not use                         (specification, section 14.6)
R14   clock slew was planned at TT only, so a pin     medium    sign-off holds 60 ps at TT, and the grade's SDC     the clocks check of both grade levels
      with less margin than the SS to TT difference             sets no clock-path slew limit, so no own check of
      would fail at SS                                          it is needed (specification, section 14.4)
R15   a 3,300 um2 tile at 1:2 needs 2.1 um more of    medium    the grade keeps the release's tile outline and      the floorplan check against the release's
      the die's height than two rows of the                     records its utilization at each stage; the tile     placed DEFs (``make
      release's tile leave                                      routes at 78% placed                                grade-floorplan-check``), the
                                                                                                                    ``die_area_um2`` goal
R16   the grade's chains and clock latency differ     medium    the grade hands off its own scan description, and   the grade's read-back, and scan shift
      from revision 1.1, so its patterns and the                the insertion delay to its port registers at SS     through every chain of the grade
      chip's tree balance do not carry over                     and FF is recorded beside revision 1.1's
                                                                (integration notes, section on grade 1600)
R17   faster adder and multiplier structures can      medium    the proof time is measured on the first speed       ``make equivalence-1600`` in CI, proof times
      make the equivalence proofs overrun CI                    netlist and recorded; settings whose netlist        in the run table
                                                                cannot be proved in CI's time are not used
R18   two tiles named ``hrre_tile`` in one build      low       each top's read-back compares the tile merged into  the read-back of every top, seen to fail
      could be mixed up without an error                        its GDS and the tile views its sessions read with   with the other release's tile, and with
                                                                the release's own tile files, and each tile place   a top GDS from before the merge fix of
                                                                in the GDS with the top's DEF                       run 018; ``tests/test_handoff_checks.py``
R19   the bench at 625 ps cannot show a timing miss,  low       the 1.6 GHz claim rests on timing sign-off and      the timing checks of both grade levels and
      and repeating its RTL runs spends CI time on              flat timing; CI runs the bench, coverage and        flat timing at 625 ps
      fixed results                                             mutants once, for ``hrre_tile`` and
                                                                ``hrre_top_flare``, whose sources are the grade's
R20   a metal-only rewiring that left the old cone's  medium    the ECO rewires only at the old cone's boundary:    the structure, equiv and rtl checks of the
      gates in place with their outputs open left               the old roots' loads move to the spare outputs,     ECO's sign-off, ``make
      the next gate's input undriven, and a shared              every gate inside the old cone stays connected, a   equivalence-reserved`` (base B's netlist
      header decode lost its driver                             gate with a load outside the changed cones is       against revision 1.2's RTL:
                                                                never counted as replaced, the old root feeds the   NOT-EQUIVALENT),
                                                                spare gate where the change is a new term, and a    ``tests/test_eco_spares.py`` with a shared
                                                                root left without loads is listed by name           gate in the old cone
                                                                (specification, section 15.4)
R21   the frozen check compares the ECO with a        medium    release 1.3 commits a digest of base B's base       the ECO's start check, ``make
      rebuild of base B, so a rebuild with cells on             layers at both levels, and the ECO stops before     reserved-start-probe`` (fails on base B
      other sites would pass as metal-only                      its first stage on any difference (specification,   with one cell moved by one site),
                                                                section 15.4)                                       ``tests/test_base_digest.py``
R22   the grade's tile is placed at 78.1% (76.7%      medium    a listed miss in ``signoff/pending`` with release   the pending row ``tile_utilization`` and
      final) against the required 70%, and the                  1.2's and base B's figures; the outline and die     the figures of runs 018 and 020; the area
      README called it recorded                                 stay, since a 70% tile would take about 29 um from  recovery measured on base B's tile in run
                                                                the centre column (specification, section 15.2)     022 (0.16% by downsizing)
R23   tying a spare flop's scan enable would stop     low       the spare flop's clock, scan enable, scan input     ``make grade-spare-check`` on both base B
      its chain, and a check that wants every unused            and chain output are fixed connections, only D is   levels, scan shift through every chain,
      output open fails on every chained spare flop             tied, and the spare check tests its output only     ``tests/test_spare_check.py``
                                                                for loads beyond the chain
====  ==============================================  ========  ==================================================  ==========================================

4 Derivative 3T
===============

The plan of derivative 3T was reviewed the same way against the
requirements and the plan. Its findings and their fixes are listed below.

====  ==============================================  ========  ==================================================  ==========================================
id    failing case                                    severity  fix or reason for none                              covered by
====  ==============================================  ========  ==================================================  ==========================================
R24   the top's chains keep about 720 flops while a   medium    no chain crosses the tile boundary, the top's       scan shift of the derivative's routed
      derivative tile chain falls to about 675, so a            chains set the shift length, each level's chains    netlists through every chain (tile 674 and
      shift length planned from the tile chains is              are balanced within 10%, and the specification      675, top 719 and 720, run 027); the
      short                                                     gives each level's lengths (specification, section  floorplan check's chain spread
                                                                17.5)
R25   with the release's 8 um channels, derivative    medium    channels between units of 2.6 um, and the           ``make deriv-floorplan-check`` (11.92 to
      tiles stand 17.36 um apart where the macro                floorplan check measures from tile to tile          11.96 um); the channel trial with 8 um
      does not cover the edge, and a unit-to-unit               wherever no macro stands between (specification,    channels fails (17.34 to 17.39 um, run
      check passes it                                           section 17.6)                                       025); ``tests/test_own_checks.py``; the
                                                                                                                    released tops' 17.38 um listed as
                                                                                                                    ``tile_channels``
R26   the centre column shrank to about 12,900 um2    medium    the centre keeps the release's 14,500 um2 unless a  the trial global route of the placed top
      with the height, and the stated outline did               trial global route shows that less will do, and     (no overflow, centre +31.6 ps, run 025);
      not add up                                                the outline joins the limits at the RTL freeze      the built centre of 14,508 um2; the
                                                                (specification, sections 17.6 and 17.10)            outlines in section 17.10
R27   the macro's seam, track alignment and clock     low       a 1.0 um seam without rows, line-buffer pins on     flat timing's macro offsets (55.9 to 58.3
      rested on sections that the plan lacked, with             the M4 tracks of the macro's pins, the macro at     ps SS, 39.7 to 41.2 ps FF, 0 of 1,536 nets
      heads far from the middle channel                         the middle-channel end of the edge, and the branch  hold-buffered, run 027); the floorplan
                                                                head in the middle channel (specification,          check's seams of 1.00 um
                                                                sections 17.6 and 17.7)
R28   one RTL with a generate on the word width       low       the derivative is its own patched source with one   ``make equivalence-3tap`` (both levels
      would build only its three-tap branch, so the             ``u_line_ram`` per tile and its own equivalence     EQUIVALENT); the released levels rebuilt
      two-macro branch would never be proved                    check; the released sources stay as they are        unchanged in CI
====  ==============================================  ========  ==================================================  ==========================================
