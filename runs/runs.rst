.. ===========================================================================
.. runs.rst
.. Table of the renderer's runs
.. ===========================================================================

=======================
Hornero-RRE: run table
=======================

Every run that decided something is listed below, with its record. Timing is
at SS for setup and at FF for hold, 709 ps (625 ps in runs 018, 020 and 021 and the grade, base B and revision 1.2 rows of runs 019 and 022), with 5% OCV and 21 ps of setup
uncertainty. Before a level's clock tree the clocks are ideal and the
parasitics are estimated from placement.

=====  =======  =====  ================  ========  ========  =========  ========  =====  ==========  ==============================
run    commit   level  stage reached     WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    cell area   record
=====  =======  =====  ================  ========  ========  =========  ========  =====  ==========  ==============================
001    21ca1a6  tile   synthesis         met       0         --         --        --     1,936 um2   001_first_synthesis.rst
001    21ca1a6  top    synthesis         met       0         --         --        --     3,248 um2   001_first_synthesis.rst
002    --       tile   placement         +13.5     0         +1.2       --        --     2,198 um2   002_tile_placement.rst
003    f565cac  tile   placement         +14.6     0         +1.7       --        --     2,203 um2   002_tile_placement.rst
004    e191494  top    global route      +3.9      0         -10.5      0         --     50,220 um2  004_top_placement.rst
005    018c7d9  both   mutants           --        --        --         --        --     --          005_mutants.rst
006    0cb0422  top    placement         -429.0    -8,424.6  +4.2       --        --     50,220 um2  006_top_routed_views.rst
007    0cb0422  tile   GDS               +22.1     0         +11.8      0         0      2,396 um2   007_tile_routed.rst
008    f01ec8c  top    GDS               +0.6      0         +11.4      6         0      51,143 um2  008_top_routed.rst
009    3cc2d61  tile   sign-off PASS     +25.6     0         +11.4      --        0      2,374 um2   009_signoff.rst
009    938c4a9  top    sign-off, IR      +4.3      0         +10.6      --        0      5,083 um2   009_signoff.rst
010    8548192  top    sign-off PASS     +19.0     0         +11.2      --        0      5,161 um2   009_signoff.rst
011    2bfacec  tile   sign-off PASS     +16.2     0         +11.8      --        0      2,354 um2   011_macro_clock.rst
011    2bfacec  top    sign-off PASS     +12.2     0         +11.2      --        0      4,610 um2   011_macro_clock.rst
011    ccdacee  tile   sign-off PASS     +11.8     0         +10.5      0         0      2,385 um2   011_macro_clock.rst
011    ccdacee  top    sign-off PASS     +6.1      0         +12.2      1         0      4,555 um2   011_macro_clock.rst
012    ccdacee  both   flat timing       +1.2      0         +10.6      --        --     --          012_hierarchy_margins.rst
013    ccdacee  both   power, size       --        --        --         --        --     --          013_power_and_size.rst
014    ccdacee  both   hand-off views    --        --        --         --        --     --          014_handoff.rst
015    1ba4bad  tile   sign-off PASS     +11.8     0         +10.5      0         0      2,385 um2   015_release.rst
015    1ba4bad  top    sign-off PASS     +6.1      0         +12.2      1         0      4,555 um2   015_release.rst
016    2775644  ECO    GDS               +0.9      0         +13.1      --        0      4,594 um2   016_flare_eco.rst
016    2775644  ECO    sign-off PASS     +5.7      0         +12.6      --        0      4,594 um2   016_flare_eco.rst
017    54f7fcd  tile   sign-off PASS     +11.8     0         +10.5      0         0      2,385 um2   017_release_1_1.rst
017    54f7fcd  top    sign-off PASS     +6.1      0         +12.2      1         0      4,555 um2   017_release_1_1.rst
017    54f7fcd  ECO    sign-off PASS     +5.7      0         +12.6      --        0      4,594 um2   017_release_1_1.rst
018    --       tile   grade run 1       +8.6      0         +11.3      0         0      2,407 um2   018_grade_1600.rst
018    --       top    grade run 1       -9.0      -35.3     +10.6      0         0      --          018_grade_1600.rst
018    --       tile   grade run 3       -3.2      -3.2      +11.6      0         0      --          018_grade_1600.rst
018    668141a  tile   grade run 4       +14.5     0         +10.9      0         0      2,375 um2   018_grade_1600.rst
018    668141a  top    grade run 4       +1.1      0         +11.7      0         0      --          018_grade_1600.rst
018    668141a  both   grade flat        +1.1      0         +10.9      --        --     --          018_grade_1600.rst
018    d3d5790  tile   grade PASS        +20.0     0         +1.2       0         0      2,375 um2   018_grade_1600.rst
018    d043748  top    grade PASS        +4.2      0         +11.5      0         0      4,821 um2   018_grade_1600.rst
019    edec440  tile   sign-off PASS     +11.8     0         +10.5      --        0      2,385 um2   019_release_1_2.rst
019    edec440  top    sign-off PASS     +6.1      0         +12.2      --        0      4,555 um2   019_release_1_2.rst
019    edec440  ECO    sign-off PASS     +5.7      0         +12.6      --        0      4,594 um2   019_release_1_2.rst
019    edec440  tile   grade PASS        +20.0     0         +1.2       --        0      2,375 um2   019_release_1_2.rst
019    edec440  top    grade PASS        +4.2      0         +11.5      --        0      4,821 um2   019_release_1_2.rst
020    --       tile   base B run 2      +18.1     0         +0.05      0         0      2,407 um2   020_base_b.rst
020    --       top    base B run 3      +10.2     0         +10.4      0         0      --          020_base_b.rst
020    d043bb9  top    base B run 4      +10.2     0         +10.4      0         0      --          020_base_b.rst
020    d043bb9  both   base B flat       +14.7     0         +10.4      --        --     --          020_base_b.rst
020    d043bb9  tile   base B PASS       +7.5      0         +10.7      0         0      2,407 um2   020_base_b.rst
020    d043bb9  top    base B PASS       +22.1     0         +10.7      0         0      4,808 um2   020_base_b.rst
021    d560788  ECO    rev 1.2 GDS       +10.2     0         +10.4      0         0      --          021_reserved_eco.rst
021    7d92c50  ECO    rev 1.2 PASS      +22.1     0         +10.7      --        0      4,808 um2   021_reserved_eco.rst
022    91fb77a  tile   sign-off PASS     +11.8     0         +10.5      --        0      2,385 um2   022_release_1_3.rst
022    91fb77a  top    sign-off PASS     +6.1      0         +12.2      --        0      4,555 um2   022_release_1_3.rst
022    91fb77a  ECO    sign-off PASS     +5.7      0         +12.6      --        0      4,594 um2   022_release_1_3.rst
022    91fb77a  tile   base B PASS       +7.5      0         +10.7      --        0      2,407 um2   022_release_1_3.rst
022    91fb77a  top    base B PASS       +22.1     0         +10.7      --        0      4,808 um2   022_release_1_3.rst
022    91fb77a  ECO    rev 1.2 PASS      +22.1     0         +10.7      --        0      4,808 um2   022_release_1_3.rst
023    e52738a  tops   mutants           --        --        --         --        --     --          023_mutant_bar.rst
024    100e277  tile   3T synthesis      --        --        --         --        --     1,208 um2   024_3tap_synthesis.rst
024    100e277  top    3T synthesis      --        --        --         --        --     3,208 um2   024_3tap_synthesis.rst
025    24cf6ff  top    3T trial route    +31.6     0         +3.1       0         --     --          025_3tap_centre_trial.rst
025    24cf6ff  top    3T 8 um trial     --        --        --         --        --     --          025_3tap_centre_trial.rst
026    24cf6ff  tile   3T placement      +22.5     0         +1.3       --        --     1,390 um2   026_3tap_placed.rst
026    24cf6ff  top    3T placement      +30.7     0         +4.1       --        --     --          026_3tap_placed.rst
027    0730095  tile   3T GDS            +8.7      0         +11.5      0         0      1,483 um2   027_3tap_first_pass.rst
027    0730095  top    3T GDS            +11.3     0         +11.5      0         0      --          027_3tap_first_pass.rst
027    0730095  both   3T flat           +8.7      0         +11.5      --        --     --          027_3tap_first_pass.rst
027    0730095  tile   3T sign-off PASS  +11.8     0         +11.3      --        0      1,448 um2   027_3tap_first_pass.rst
027    0730095  top    3T sign-off PASS  +13.2     0         +11.2      --        0      4,438 um2   027_3tap_first_pass.rst
028    dd1c36b  all    sign-off PASS     --        --        --         --        --     --          028_signoff_clean.rst
=====  =======  =====  ================  ========  ========  =========  ========  =====  ==========  ==============================

Runs 024 to 027 are derivative 3T (levels ``hrre_tile_3tap`` and
``hrre_top_3tap``) at 709 ps. The GDS rows give the flow's extraction and
the sign-off rows the command's own. The top's cell area counts its own
cells.

CI runs every landing on a clean clone with ``build/`` empty. Its times
are listed below.

=======  ==========  ======================================================
commit   time        note
=======  ==========  ======================================================
4f93b4d  2,102 s     two runs side by side, before derivative 3T
0730095  3,074 s     three runs side by side, derivative 3T added, beside a
                     full sign-off run of the derivative top on the same
                     machine
516dcca  2,444 s     three runs side by side, beside ``make signoff`` of a
                     clean checkout of dd1c36b on the same machine
=======  ==========  ======================================================

Runs 020 and 021 are release 1.3: base B, grade 1600 with spare groups,
and revision 1.2 on its top (level ``hrre_top_1600_reserved``). Base B's
run 2 row gives sign-off's tile, and its run 3 and 4 rows the flow's
top, whose flat timing failed its hold-buffer bound in run 3. The ECO's GDS
row gives the flow's extraction of the whole top; its changed paths have
+153.2 ps of setup and +49.1 ps of hold.

Run 016 is the flare offset ECO of revision 1.1 on the released top
(level ``hrre_top_flare``); its GDS row gives the flow's extraction. Run
018 is grade 1600 at 625 ps (levels ``hrre_tile_1600`` and
``hrre_top_1600``); its rows of runs 1 to 4 give the flow's extraction,
and runs 1 to 3 ran from the work tree before the grade's first commit. The
proof times of its netlists are 13.3 s (run 2's tile, the first speed
netlist), 24.3 s (run 4's tile) and 41.1 s (run 4's top).

The cell area of the top in runs 004 to 008 includes the twelve tiles and
24 macros that it places as blocks; sign-off's figure in run 009 counts the
top's own cells. Runs 009 and 010 give sign-off's slack, from its own
extraction, as do the sign-off rows of run 011; the top's overflow there is
that of its global route, which detailed routing cleared. The overflow of
run 008 is that of global routing, which detailed routing cleared too. Run 002 was not committed: its outline setting was
changed before the commit of run 003.
