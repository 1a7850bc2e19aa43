.. ===========================================================================
.. 014_handoff.rst
.. Hand-off views of both levels and their read-back
.. ===========================================================================

=====================================
Run 014: hand-off views read back
=====================================

``make handoff`` on the closure build (commit ccdacee, with the read-back
fix of the following commit) wrote, for each level, the GDS, the netlist
with and without fill and tap cells, the SPEF, the LEF abstract, Liberty
views at SS, TT and FF holding the arcs of both modes, stand-alone SDCs of
each mode and corner, and the pin order in the order of the port list. Each
view was then read back in a fresh session of the layout tool at its own
corner: the LEF against the GDS, and the Liberty view in a one-cell wrapper
against the routed netlist with its SPEF, both under the hand-off SDC of
``func`` at that corner, on the boundary paths only.

The LEF and the GDS agree at both levels: the tile is 40.554 x 80.190 um
with 308 signal pins, the top 444.960 x 177.930 um with 97, none missing,
extra or off the abstract's shape. Every loaded driver in each SPEF is
annotated. The worst boundary slacks, view against netlist, are listed
below in ps.

==========  ======  =============  =============  =============  =============
level       corner  setup, inputs  setup, outputs hold, inputs   hold, outputs
==========  ======  =============  =============  =============  =============
hrre_tile   SS      69.3 / 68.5    173.5 / 174.8  34.2 / 35.2    67.2 / 66.7
hrre_tile   TT      128.4 / 127.6  232.3 / 233.5  21.2 / 22.1    38.0 / 37.4
hrre_tile   FF      159.6 / 158.9  266.1 / 267.2  10.4 / 11.2    19.1 / 18.7
hrre_top    SS      98.8 / 98.3    30.1 / 32.9    51.1 / 53.0    62.7 / 61.2
hrre_top    TT      200.3 / 199.7  126.6 / 129.0  31.1 / 32.7    42.5 / 40.9
hrre_top    FF      255.9 / 255.1  181.5 / 183.8  17.3 / 19.1    30.9 / 29.4
==========  ======  =============  =============  =============  =============

The views agree with the netlists within 1.4 ps at the tile and 2.8 ps at
the top. On the first read-back the derate had been taken off the view's
instance, on the belief that a view carries it, and the outputs then read
up to 21 ps optimistic. A view written by ``write_timing_model`` holds its
delay arcs at nominal delay and its setup and hold arcs with the level's own
derate, so the instance keeps the constraints' cell derate, as the top
applies it to the tile. The hold to the outputs reads 0.4 to 1.6 ps
optimistic in the view; that difference is the accuracy of the model, not
a margin.

Each hand-off SDC resolves the budgets of its mode to numbers from the
clock source at its corner: an input's maximum takes the mean late arrival
at the registers, its minimum the mean early arrival, and an output the
mean early or late arrival less the spread at the tree's root, which the
timer gives back as common path. On the trial build of run 011, read
against the mode SDC in the same session, the boundary slacks agreed
within 0.5 ps, except the top's outputs at SS, 7.0 ps more pessimistic in
the hand-off SDC, where the mode SDC's reference register shares more of
the tree with ``scan_out[18]``. That comparison was not repeated on the
closure build.

What was not read back: the ``scan_shift`` SDCs were generated and timed
once but not compared; the GDS of the macro does not exist, so the merged
GDS holds it as an abstract.
