# Hornero-RRE renderer

Hornero-RRE is the separable-kernel reference renderer of a die-to-database
reticle inspection ASIC. It renders the expected image of one swath stripe
from 8-bit coverage pixels. Twelve tiles each run a row pass and a column
pass of complex coefficients for one rank-one term, and a central reduction
network sums the terms into six kernel groups, squares and weights each
group, and sends one 16-bit intensity per interior pixel. It takes one pixel
per cycle with a fixed latency of 23 cycles on ASAP7, at 1.41 GHz (709 ps)
in releases 1.0 and 1.1, and is hardened in two levels: `hrre_tile`, placed
twelve times, and `hrre_top`, which holds the parser, the 24 line-buffer
macros and the reduction network. Revision 1.1 adds a programmable flare
offset to every output intensity, made as a functional ECO on the released
top. Grade 1600 is revision 1.1 implemented again at 1.6 GHz (625 ps), with
the same ports, pins, die, tile outline and latency. Derivative 3T is
revision 1.2 at three taps per pass, with one line-buffer macro per tile,
implemented at 709 ps as a product of its own (`hrre_tile_3tap`,
`hrre_top_3tap`).

![Base B's routed top with its 88 spare groups marked](runs/top_1600_spares.png)

## Release 1.3

Release 1.3 delivers grade 1600 (625 ps, 1.6 GHz) rebuilt with spare cells,
as base B, at the levels `hrre_tile_1600` and `hrre_top_1600` with revision
1.1's function. It also delivers revision 1.2, a metal-only ECO on base B's
top built from the top's spare cells, as the level `hrre_top_1600_reserved`.
In revision 1.2 a configuration header whose bits [7:5] are not all zero is
reserved. It closes an open packet, and its data words are discarded
(interface datasheet, section 5.1).

The targets are listed below against the figures of run 022, in which a
clean checkout of commit 91fb77a with `build/` empty ran `make THREADS=8
signoff` and `make THREADS=8 handoff-1.3`, both passing. Setup is timed at
SS 0.63 V 100 C and hold at FF.

| target | specification | release 1.3 | status | commit, run |
|---|---|---|---|---|
| tile `hrre_tile_1600` at 625 ps | SIGNOFF PASS | PASS (28 checks), setup +7.5 ps, hold +10.7 ps | met | 91fb77a, run 022 |
| base B top `hrre_top_1600` at 625 ps | SIGNOFF PASS | PASS (31 checks), setup +22.1 ps, hold +10.7 ps | met | 91fb77a, run 022 |
| revision 1.2 top `hrre_top_1600_reserved` at 625 ps | SIGNOFF PASS | PASS (32 checks, goals 10 of 10), setup +22.1 ps, hold +10.7 ps; changed paths +153.2 ps, +49.1 ps (flow) | met | 91fb77a, run 022 |
| released levels and flare ECO at 709 ps | SIGNOFF PASS | `hrre_tile`, `hrre_top`, `hrre_top_flare` PASS with run 017's figures | met | 91fb77a, run 022 |
| flat timing of both levels | setup and hold met | +14.7 ps setup SS, +10.4 ps hold FF | met | 91fb77a, run 022 |
| latency | at most 28 cycles (23 kept) | 23 cycles at every level | met | 91fb77a, run 022 |
| throughput | 1 pixel per cycle | 1.0 pixel per cycle at every level | met | 91fb77a, run 022 |
| static IR drop, VDD, tile + top | 3% | 0.194% + 2.500% = 2.694% | met | 91fb77a, run 022 |
| static IR drop, VSS, tile + top | 3% | 0.218% + 1.635% = 1.853% | met | 91fb77a, run 022 |
| SLVT share | at most 25% per level | tile 20.9%, top 22.1% | met | 91fb77a, run 022 |
| tile utilization | 70% | 78.3% placed, 77.8% final | missed, listed | run 020, 022 |
| spare groups | a group within about 15 um (tile), 20 um (top) of every logic cell | 8 groups, 13.88 um; 88 groups, 19.06 um | met | 91fb77a, run 022 |
| spare area | about 0.5% (tile), 1% (top) | 0.46%; 2.53% | top above plan, listed | run 020 |
| metal-only ECO | no cell added, removed, moved or resized | 0 of each, 8 spares used, 18 nets rerouted, base layers equal to the digest | met | 91fb77a, run 022 |
| equivalence | final netlists equal to their RTL | base B to revision 1.1, revision 1.2 top to its RTL: EQUIVALENT | met | 91fb77a, run 022 |
| hand-off read-back | `make handoff-1.3` passes | pin order equal to release 1.0's, SDCs within 0.05 ps | met | 91fb77a, run 022 |
| power on the workload (estimate) | none stated | base B top 385.54 mW (spares 0.18 mW), tile 7.21 mW | -- | 91fb77a, run 022 |

## Derivative 3T

Derivative 3T takes three taps per pass, which the requirements accept,
so each tile needs one line-buffer macro and the block shrinks by a quarter
of its die. It keeps revision 1.2's function, ports, clocks, budgets and
latency (specification, section 17). Its RTL is frozen at commit 100e277,
and this is its first full pass. The targets are listed below against the
figures of run 027, in which `signoff run` ran on both levels in the
working build of commit 0730095 (`make signoff-3tap`, tile first, with
`--record`).

| target | specification | derivative 3T | status | commit, run |
|---|---|---|---|---|
| tile `hrre_tile_3tap` at 709 ps | SIGNOFF PASS | PASS (26 checks), setup +11.8 ps, hold +11.3 ps | met | 0730095, run 027 |
| top `hrre_top_3tap` at 709 ps | SIGNOFF PASS | PASS (30 checks), setup +13.2 ps, hold +11.2 ps | met | 0730095, run 027 |
| flat timing of both levels, both modes | setup and hold met | +8.7 ps setup SS, +11.5 ps hold FF | met | 0730095, run 027 |
| macro clock offset | 35 to 65 ps at SS and FF | 55.9 to 58.3 ps SS, 39.7 to 41.2 ps FF, 0 of 1,536 nets hold-buffered | met | 0730095, run 027 |
| latency | at most 28 cycles, fixed | 23 cycles in every case at both levels | met | 100e277, run 027 |
| throughput | 1 pixel per cycle | 1.0 pixel per cycle | met | 100e277, run 027 |
| coverage and mutants | the command's bars | top 99.57% of lines, 99.05% of branches; mutants 29 of 30, control 14 of 20 | met, control at the bar (listed, 'tool:') | 100e277, run 027 |
| tile outline | about 1:2, 70% | 32.292 x 63.450 um, 2,048.9 um2, 71.4% placed, 75.3% final | met at placement | 24cf6ff, run 026 |
| top outline | about 2.5:1, channels between tiles at most 12 um | 386.748 x 153.630 um (2.517:1), 59,416 um2; tiles 11.92 to 11.96 um apart | met | 24cf6ff, run 025 |
| static IR drop, tile + top | 3% per rail | VDD 0.338% + 1.421% = 1.759%, VSS 0.381% + 1.498% = 1.879% | met | 0730095, run 027 |
| SLVT share | at most 25% per level | 0% at both levels | met | 24cf6ff, run 027 |
| scan | full scan, 28 chains, no chain across the tile boundary | tile chains 674 and 675, top 719 and 720, every chain shifted | met | 24cf6ff, run 027 |
| spare groups | a group within 15 um (tile), 20 um (top) | 6 groups, 12.87 um; 68 groups, 18.59 um, 2.12% of the top's cell area | met, top area above plan (listed) | 24cf6ff, run 027 |
| equivalence | final netlists equal to their RTL | tile and top EQUIVALENT | met | fccdc8f, run 027 |
| power on the workload (estimate) | none stated | top 186.81 mW, tile 3.86 mW | -- | 0730095, run 027 |

## What is closed and open

Release 1.3 is signed off: base B's tile and top and revision 1.2's top
give SIGNOFF PASS beside the locked limits, with the released levels and
the flare offset ECO, and the project's own checks pass (run 022). The
tile's utilization misses the required 70%, since the release's outline is
kept and 625 ps leaves less than one point of area to recover, and the
top's spare area exceeds the plan's 1% to keep a group within 20 um of
every cell. These and the other open items, with their figures and causes,
are listed in `signoff/pending`, among them the locked limits' count of
10.7 mW a macro against the specified 3 mW.

The sign-off command's mutant check meets its control bar at every top
(14 of 20) only while its own analysis of one mutant, which no output
can show, ends within its CPU limit. In two CI runs it did not, and the
same design, bench and draw gave 13 of 20. That item is listed in
`signoff/pending` as a fault of the command (a 'tool:' row, run 023). The
six other control survivors change only one tile's line-buffer writes or
`term_valid` in cycles that no output uses. `make tile-mutants`, in which
the testbench's reference tile catches each of those six changes, and
`make reserved-mutants` stand in for the item.

A clean checkout of dd1c36b, with the build that CI made from an empty
`build/`, gave SIGNOFF PASS at all eight levels, each record check equal
to runs 022 and 027 (run 028). The own checks of that `make signoff` had
not ended at the time of that record, and ran in CI and in run 027.

The floorplan check now measures the channels from tile to tile. Along
the part of each tile edge that the macro stack leaves free, neighbouring
tiles of the four released tops stand 17.33 to 17.38 um apart against the
specified 12 um, because their 8 um channels were sized from unit to
unit. The released layouts are kept, and the miss is listed in
`signoff/pending` (`tile_channels`).

Derivative 3T has made its first full pass, and its closure, hand-off
views and release 1.4 follow. Both of its levels gave SIGNOFF PASS at
their first pass (run 027), with thin margins: setup +8.7 ps in flat
timing, and macro clock offsets 4.7 ps inside their window at FF. The
outlines given at its RTL freeze (specification, section 17.10) are not
yet among the locked limits. The top's spare area is 2.12% against the
plan's 1%, listed as base B's is. Its top's control mutant
draw meets the bar while the command's proofs of three reset values end in
time, which a 'tool:' row of its own lists, with `make tile-mutants-3tap`
standing in. The derivative's hand-off views are not written yet.

Release 1.2 (grade 1600 without spares) is superseded as the grade's
layout. It is rebuilt from its own commit edec440 with `make flow-1600`
(a clean clone of edec440 rebuilt both grade levels' final netlists and
DEFs byte for byte as in run 019, run 021), and signed off there with `make
signoff-1600`. The targets, figures and notes of
releases 1.0 to 1.2 are in [doc/release_notes.rst](doc/release_notes.rst).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface and integration datasheets, design review, release notes |
| `rtl/` | SystemVerilog, one module per file, sizes in `hrre_pkg.sv` |
| `model/` | bit-exact reference model |
| `eco/` | the flare offset ECO of revision 1.1 and the reserved header ECO of revision 1.2, each with its patch, stages and make include |
| `derivative/` | derivative 3T's patch to three taps over revision 1.2 and the make include that applies it and writes its cases |
| `tests/` | case generator and generated cases, model and own-check tests, planted faults, hand-written mutants of the tile's control and of revision 1.2's parser term |
| `tb/` | self-checking testbench, simulation models of the macro and the clock gate |
| `constraints/` | SDC of each level by mode |
| `flow/` | floorplan, pins, power grid, scan, spare cells, placement, clock tree, routing, ECO and GDS stages; grade 1600 in `flow/grade.mk`, derivative 3T in `flow/derivative.mk` |
| `tools/` | synthesis script, tool commands, equivalence and simulation stages, tool notes ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations, locked limits, base B's base-layer digests and open items |
| `scripts/` | own checks (floorplan, flow gate, scan chains, IR sum, pin order, SLVT share, spare groups) and the ECOs' scripts |
| `runs/` | table of runs ([runs/runs.rst](runs/runs.rst)) and a record of each run that decided something |

## Building and testing

The flow needs the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, Verilator,
OpenROAD, KLayout, Python 3 with NumPy and pytest, and the sign-off command
`signoff`, whose verdict SIGNOFF PASS alone counts as signed off. The
synthesis, layout, simulation and equivalence tools, their versions and the
step that each runs are given in [tools/README.rst](tools/README.rst).

Make `build/` a link to a folder outside the checkout, then run `make ci`.
It runs the model and own-check tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, both levels to GDS with
`signoff run --early` on each placed DEF and the project's own checks, and
then the flare offset ECO, grade 1600, the reserved header ECO and
derivative 3T. `.ci/run` installs what it needs and runs the same checks
as `make ci-parallel`, in three runs side by side: the benches, the
layouts, and derivative 3T's bench and layouts.

`make signoff` rebuilds every level and runs the sign-off command on the
tile, the released top, the flare offset ECO's top (`hrre_top_flare`),
base B's tile and top, revision 1.2's top, and derivative 3T's tile and
top, with the project's own checks on every top. `make signoff-1600` and
`make signoff-3tap` do the same for grade 1600 and for derivative 3T
alone. A stage reruns only when the content of its inputs changes.

`make handoff-1.3` writes release 1.3 into `build/handoff_1.3/`: base B's
two levels, the revision 1.2 top with base B's tile, and the base-layer
digests. Release 1.2's hand-off is written at commit dd718bf with `make
handoff-1600`. `make handoff` writes
release 1.1 into `build/handoff/LEVEL/`, and `make handoff-1.0` writes
release 1.0 into `build/handoff_1.0/` (`make` rebuilds release 1.0). Each
writes the views of every level with a read-back report, and
[doc/integration.rst](doc/integration.rst) describes them for chip
integration.
