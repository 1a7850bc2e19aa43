.. ===========================================================================
.. 023_mutant_bar.rst
.. The top's control mutant bar under load
.. ===========================================================================

=========================================
Run 023: the top's control mutant bar
=========================================

The CI run of commit 86f3190 failed after 2,560 s in the sign-off
command's mutant check of the revision 1.2 top, with every other check of
that run passing:

::

   FAIL  mutants      1 of 2 items passed, 341 s
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent, 1 set aside)
           note: survivor 93 (control): .../hrre_reduce.sv:119: 'assign_active[k] <= ASSIGN_OFF' stuck at 0, in the logic of u_reduce.assign_active

The design, the bench and the draw were those of run 022, which passed
the same check with 14 of 20. The difference is mutant 93, the reset value
of the reduction's active assignment. The first start-of-tile marker
overwrites that register before any output follows a reset, so no output
can show the change. The command sets such a mutant aside by an analysis
of its own, which runs under a limit of 20 CPU seconds. The times that its
prover reported for that mutant are listed below.

===========================================  ============  =====================
run                                          top           mutant 93
===========================================  ============  =====================
run 022, make signoff                        ``hrre_top``  9.4 s, set aside
run 022, make signoff                        flare ECO     2.8 s, set aside
run 022, make signoff                        base B        2.9 s, set aside
run 022, make signoff                        revision 1.2  5.6 s, set aside
CI at ba750a5, beside run 022                ``hrre_top``  21.9 s, set aside
CI at ba750a5, beside run 022                revision 1.2  15.9 s, set aside
CI at a2f265e, low priority, beside run 022  revision 1.2  did not end, survivor
CI at 86f3190                                revision 1.2  did not end, survivor
this run, ``--only ...,mutants``             revision 1.2  6.8 s, set aside
===========================================  ============  =====================

Every top's control draw catches exactly 14 of 20, so the verdict turns
on whether that analysis ends in time, which depends on the load of the
machine and not on the design. The six other control survivors are the
same at every top. They change the stage valids of one tile's line
control (``stage3_valid`` and ``stage4_valid`` held high, the reset value
of ``lb_wr_en``, the halo compare of ``row_issue``) or the reset value of
its column pass's ``stage3_valid``. Each adds line-buffer writes that
repeat the last write, or writes to words 0, 1, 126 and 127, or a
``term_valid`` in a cycle whose result no output uses. Lines 0 to 3 of
every coverage tile only fill the buffer, and the output formatter sends
interior pixels alone, so none of them reaches a top port (interface
datasheet, section 8). The bench may not look inside the top, and the
command's proof of each change ends without a verdict within its CPU
limit. No better test at the top's ports exists for them.

The item is therefore listed as a fault of the command, under the key
``hrre_top*:mutants:control`` with a reason that starts with 'tool:',
in place of the project's own row ``mutant_survivors_top`` (commit
e52738a). A run of ``signoff run signoff/hrre_top_1600_reserved.toml
--only lock,design,bench,coverage,mutants`` at e52738a passed the check
with 14 of 20 and printed:

::

   PASS  mutants      2 of 2 items passed, 339 s
           note: nothing fails under the pending row hrre_top*:mutants:control in signoff 1.6d: remove the row if its fault is mended

The row therefore matches the check's item. It is kept, since the next
run under load can fail again.

What stands in for the item is the target ``tile-mutants``. The six
survivor changes are kept as patches in ``tests/cases/tile_mutants`` and
applied to a copy of the released sources, so that all twelve tiles and
the bench's reference tile carry each one. The case
``resets_back_to_back`` must pass on the unchanged copy and fail on each
patch:

::

   unchanged: BENCH PASS, as expected
   column_stage3_reset_high: BENCH FAIL, as expected, 6 mismatches (6 of the reference tile and 0 at the top's ports among those printed)
   full_high: BENCH FAIL, as expected, 2976 mismatches (12 of the reference tile and 0 at the top's ports among those printed)
   halo_ignored: BENCH FAIL, as expected, 152 mismatches (12 of the reference tile and 0 at the top's ports among those printed)
   stage3_valid_high: BENCH FAIL, as expected, 3595 mismatches (12 of the reference tile and 0 at the top's ports among those printed)
   stage4_valid_high: BENCH FAIL, as expected, 3607 mismatches (12 of the reference tile and 0 at the top's ports among those printed)
   write_reset_high: BENCH FAIL, as expected, 65 mismatches (12 of the reference tile and 0 at the top's ports among those printed)
   tile-mutants: 6 mutants, 0 failures

With an equivalent rewrite of ``row_issue`` added as a seventh patch, the
target failed (``zz_equivalent: BENCH PASS, expected BENCH FAIL``, 1
failure). The bench prints only its first 12 mismatches, so a copy of it
with that limit lifted, which was not committed, ran each of the six
patches on the cases ``workload``, ``idle``, ``config_offsets``,
``line_order``, ``reset_mid`` and ``resets_back_to_back``. All 36 runs
failed, and every one of their mismatches came from the reference tile
and none from the top's ports, with the change in all twelve tiles.

No layout, netlist or bench changed, so the sign-off figures of run 022
stand. The full sign-off of the six levels was not run again. Mutant 93
itself has no patch in ``tile-mutants``, since it lies in the top's
reduction and no output, port or reference model shows it.
