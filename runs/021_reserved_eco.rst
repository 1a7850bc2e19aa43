.. ===========================================================================
.. 021_reserved_eco.rst
.. Revision 1.2 as a metal-only ECO on base B's top
.. ===========================================================================

================================================
Run 021: revision 1.2, metal-only ECO on base B
================================================

Revision 1.2 reserves configuration headers whose bits [7:5] are not all
zero (specification, section 15.3). It was made on base B's final top
(run 020) as the level ``hrre_top_1600_reserved``, with no cell added,
removed, moved or resized, and signed off at d560788.

1 Verification of the change
============================

The patch adds the case ``reserved_header`` (29 reserved headers: each of
bits 7, 6 and 5 alone and all three, to a row, column, weight, assignment,
flare and unknown target, one closing an open packet, one with count 0, one
cut by a start-of-tile pixel, one on the beat before one, and valid headers
after reserved ones). Its generator checks that each reserved header shows
in the outputs, by rendering the stream again with the header's bits
cleared, with the header left out and with the words already written left
out. Of its 2,728 outputs, 1,551 differ from revision 1.1's model.

The revision 1.1 case ``malformed`` writes 10 headers with bits [7:5]
non-zero, its junk headers, so 13,571 of its 15,906 outputs change. Its
stimulus is unchanged and the patch carries its new expected outputs, a
listed item (``reserved_malformed_case``). The other ten cases give the
same outputs, and with the reserved headers cleared or left out of every
stream the models of both revisions agree in every cycle. The bench passes
every case on revision 1.2's RTL, and on revision 1.1's RTL fails
``reserved_header`` (1,551 mismatches) and ``malformed`` (13,571). Seven
hand-written mutants of the new term (a bit dropped, AND for OR, the test
on data words, the open packet kept, the header not taken as one) were all
caught by ``reserved_header``, in a scratch copy that is not kept. Model tests: 52 pass, 16 of them new.

2 Patch and spares
==================

The start check found base B's rebuilt DEFs equal to the committed
digests, and stops on a start with one cell moved by one site:

::

   moved _33947_ (INVx2_ASAP7_75t_L) by 1 sites of 54 units to x 182520
   BASE DIGEST DIFFERENT hrre_top: 2 differences against signoff/hrre_top_1600.base.txt
   start probe: the moved cell stops the ECO, as it must

All 75 registers of the parser were compared with base B's by name, over
every value of their 24-signal support, and only ``packet_open`` differs.
Its new next state is the old one with a new term,

::

   new = old & (~beat_data[14] | ~beat_data[15] | ~beat_valid | (~beat_data[5] & ~beat_data[6] & ~beat_data[7]))

written with the input registers' QN outputs, so the old root stays and
feeds the spares, and no root is left without loads. Synthesis onto the
spare types gave 8 gates (3 NAND2, 3 NOR2, 2 inverters), placed on six
spares of ``spare_west_6`` and two of ``spare_west_3``, the nearest groups,
25 um apart. The west strip keeps 5 to 7 of each gate type.

The first routing took as changed only the nets whose pin count changed.
The old root's net lost the register's D pin and gained a spare input, so
its count stayed and its old wire to the D pin was kept. The nets' pins
are now compared (commit d560788), and 17 nets are routed again, with 0
router violations and every cell fixed. Setup and hold of the changed
paths are +153.2 ps at SS and +49.1 ps at FF in the flow, so no spare
buffer was needed.

3 Sign-off and own checks
=========================

The first sign-off failed its planted fault only: the fault of the flare
ECO names the flare copy's sources and never applied to the reserved copy,
so no bench item failed. The ECO has a fault of its own since commit
7d92c50 (``tests/faults/reserved_header_opens.patch``, which undoes the new
term), and the second run at 7d92c50 passed every check, the record check
against the figures written by the first included:

::

   PASS  frozen       12 of 12 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   figures: ... power_mw=385.54 period_ns=0.625 setup_slack_ns=0.022144 hold_slack_ns=0.010726 ...
   SIGNOFF PASS hrre_top_1600_reserved: 32 passed; not applicable: antenna, rebuilt

The frozen check found no cell added, removed, resized or moved, base B's
base layers and M7 to M9 with their vias unchanged, and 18 nets rerouted
(the 17 changed nets and one neighbour that the router moved). Setup and
hold at sign-off are those of base B's top (+22.1 ps, +10.7 ps), since the
changed paths keep over 150 ps and 49 ps. The mutant runs on the patched
sources left survivors only in the tile's control logic, as on every top
(``mutant_survivors_top``), and none in the parser.

The own checks of the ECO's top (``make reserved-checks``) pass:

::

   pass VDD: tile 0.194 % + top 2.500 % = 2.694 % (at most 3.0)
   pass VSS: tile 0.218 % + top 1.635 % = 1.853 % (at most 3.0)
   FLOORPLAN PASS top: 0 failures
   BASE DIGEST EQUAL hrre_top: 748540 instances in 18 bands
   pass used spares: 8, 8 expected
   SPARE CHECK PASS build/hrre_top_1600_reserved/final.def: 0 failures
   PASS scan shift hrre_top
   PASS four-state hrre_top

Flat timing with base B's tile gives +14.7 ps of setup at SS and +10.4 ps
of hold at FF, with macro clock offsets of 52.5 to 57.3 ps at SS and 38.7 to
43.0 ps at FF, as on base B. The equivalence check proves the ECO's netlist
equal to revision 1.2's RTL in 30.2 s, and base B's netlist against the
same RTL gives NOT-EQUIVALENT. The scan shift simulation first failed on
the SLVT fillers that the ECO's final stage left in its netlist, which it
now removes as the flow's final stage does (commit 7d92c50).

The power of the ECO's top on the workload by class is listed below, in mW;
the workload holds no reserved header, and the figures equal base B's.

::

   line-buffer macros                    24    206.606      0.061      3.094    209.761   54.41
   line-buffer macro allowance           24          -          -          -     72.000   18.67
   tiles                                 12     59.523     26.399      0.629     86.551   22.45
   clock tree                           535      4.004      3.603      0.002      7.609    1.97
   hold buffers                       2,830      0.236      0.150      0.004      0.390    0.10
   repair buffers                     6,308      0.480      1.008      0.018      1.506    0.39
   spare cells                        1,056      0.177      0.000      0.001      0.178    0.05
   combinational logic               25,695      1.045      1.172      0.080      2.298    0.60
   sum of classes                   748,540                                     385.545

``make handoff-1.3`` wrote and read back the ECO's top with base B's tile:
pin order equal to release 1.0's, SDCs within 0.05 ps of the mode
constraints, 28 chains with all 27,509 flops.

4 Picture
=========

The picture shows the ECO's top with every spare group, the two groups
used, the used cells by role and the new nets' wires
(``make picture-reserved``).

.. image:: top_reserved_spares.png

5 Release 1.2 rebuilt
=====================

Release 1.2 stays buildable from its own commit. A fresh clone of edec440
with ``build/`` empty ran ``make THREADS=8 flow-1600`` (synthesis 39.0 s
tile, 91.4 s top), and the final netlists and DEFs of ``hrre_tile_1600``
and ``hrre_top_1600`` equal those of run 019's clean build byte for byte.

Not run here: ``make signoff`` and ``make handoff-1.3`` from a clean
checkout with ``build/`` empty.
