.. ===========================================================================
.. 027_3tap_first_pass.rst
.. Derivative 3T first full pass and RTL freeze
.. ===========================================================================

=============================================
Run 027: derivative 3T first full pass
=============================================

Both derivative levels were taken from the sources of commit 100e277
through the clock tree, routing, the repair round, fill and GDS with the
scripts of commit 0730095, and the sign-off command ran on each, the tile
first, with ``--record`` (working build). The tile's outline was frozen in
its script before these runs, and the rebuild gave final netlists, DEFs
and GDS byte for byte equal to the first build. The CI run of 0730095 on a
clean clone with ``build/`` empty rebuilt the same files.

::

   SIGNOFF PASS hrre_tile_3tap: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hrre_top_3tap: 30 passed; not applicable: frozen, antenna, rebuilt, record

The first runs of both levels, before the figures were recorded, failed
only the record check (no row in ``runs/signoff.csv``), and the top's
levels check, which read the tile's verdict. Their figures equal those
below. The sign-off figures of both levels are listed below.

=================================  ==================  ==================
figure                             tile                top
=================================  ==================  ==================
setup slack, SS                    +11.8 ps            +13.2 ps
hold slack, FF                     +11.3 ps            +11.2 ps
static IR drop, VDD and VSS        0.338%, 0.381%      1.421%, 1.498%
power on the workload, TT          3.86 mW             186.81 mW
synthesized cells                  8,444               23,682
cell area                          1,448.3 um2         4,437.9 um2
die area                           2,048.9 um2         59,416 um2
latency, pixels per cycle          23, 1.0             23, 1.0
=================================  ==================  ==================

The top's worst setup path is in the reduction's squaring stage
(``c16_low`` to ``c17_magnitude``), as at the release's top. Its mutant
check caught 29 of 30 in the whole draw and 14 of 20 in the control draw,
the bar, with three reset values of ``u_reduce`` proved equivalent. The
six control survivors are the tile control changes that the released tops
show too, and ``make tile-mutants-3tap`` catches all six with the bench's
reference tile (listed in ``signoff/pending``). Coverage was 99.57% of
lines and 99.05% of branches, missing only ``hrre_reduce.sv`` line 191.

The project's own checks ran on the same build:

=====================================  ============================================================
check                                  result
=====================================  ============================================================
IR sum                                 VDD 0.338% + 1.421% = 1.759%, VSS 0.381% + 1.498% = 1.879%
flat timing, func                      setup +8.7 ps SS, hold +11.5 ps FF
flat timing, scan_shift                setup +3,614.7 ps SS, hold +11.5 ps FF
macro clock offsets                    55.9 to 58.3 ps SS, 39.7 to 41.2 ps FF, 0 of 1,536 nets
                                       hold-buffered
floorplan                              tile PASS; top PASS, tiles 11.92 to 11.96 um apart
channel trial (8 um channels)          fails as it must, 17.34 to 17.39 um (run 025)
scan shift                             tile chains 674 and 675, top chains 719, 719, 719 and 720,
                                       19,065 scan flops shifted
four-state start                       RTL and netlist PASS
spare groups                           tile 6, 12.87 um reach; top 68, 18.59 um, 2.12% of cells
SLVT share                             0% at both levels
equivalence                            tile EQUIVALENT (8 s), top EQUIVALENT (56 s)
tile-mutants-3tap                      6 of 6 caught
=====================================  ============================================================

The first equivalence run of the top was refused on an undriven net: two
unused spare flops stood next to each other on one chain, and the netlist
copy had joined the chain across only one of them. The copy now joins
each run of dropped flops (commit fccdc8f).

No RTL change followed, so the derivative's RTL is frozen at 100e277 with
the outlines of the specification, section 17.10. The figures are those
of a first pass, and closure, hand-off views and release 1.4 follow. Not
run in this record: the hand-off views and their read-back, and a full
``make signoff`` of all eight levels from a clean checkout (started at
commit dd1c36b, see the run table).
