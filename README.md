# Hornero-RRE renderer

Hornero-RRE is the separable-kernel reference renderer of a die-to-database
reticle inspection ASIC. It renders the expected image of one swath stripe
from 8-bit coverage pixels. Twelve tiles each run a row pass and a column
pass of complex coefficients for one rank-one term, and a central reduction
network sums the terms into six kernel groups, squares and weights each
group, and sends one 16-bit intensity per interior pixel. It takes one pixel
per cycle at 1.41 GHz (709 ps) on ASAP7, with a fixed latency of 23 cycles,
and is hardened in two levels: `hrre_tile`, placed twelve times, and
`hrre_top`, which holds the parser, the 24 line-buffer macros and the
reduction network. Revision 1.1 adds a programmable flare offset to every
output intensity, made as a functional ECO on the released top. Grade 1600
is revision 1.1 implemented again at 1.6 GHz (625 ps), with the same ports,
pins, die, tile outline and latency.

![Routed top level of grade 1600](runs/top_1600_routed.png)

Release 1.2 delivers grade 1600, built by `flow/grade.mk` from revision
1.1's RTL (the released RTL with the ECO's patch) from synthesis, as the
levels `hrre_tile_1600` and `hrre_top_1600`. Release 1.2 was recorded
from a clean checkout of commit edec440 with `build/` empty (run 019):
`make signoff` passed, with SIGNOFF PASS at `hrre_tile_1600` and
`hrre_top_1600` at 625 ps, at the released tile and top and at the ECO's
top, and the own checks of every top. `make handoff-1600` then passed at
commit dd718bf, which changes only the hand-off scripts, tests and
documents. Grade 1600 is signed off. Release 1.0 and the flare offset ECO
are built by the same scripts, and in run 019 they gave the sign-off
figures of run 017 again.

## Grade 1600 targets and results

Each figure names the commit and run that produced it. Timing figures are
sign-off's unless marked flow or flat.

| target | specification | grade 1600 | revision 1.1 | status | commit, run |
|---|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks beside the locked limits (run 018); again from a clean checkout (run 019) | SIGNOFF PASS | closed | d3d5790, run 018; edec440, run 019 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks beside the locked limits (run 018); again from a clean checkout (run 019) | SIGNOFF PASS (ECO top) | closed | d043748, run 018; edec440, run 019 |
| core clock, tile, SS 0.63 V 100 C | 625 ps | setup +20.0 ps, hold +1.2 ps | 709 ps: +11.8 ps, +10.5 ps | met | d3d5790, run 018 |
| core clock, top | 625 ps | setup +4.2 ps, hold +11.5 ps (e) | 709 ps: +5.7 ps, +12.6 ps | met | d043748, run 018 |
| scan shift | 5.0 ns | tile hold +1.2 ps at FF, top met |  | met | d043748, run 018 |
| flat timing across both levels | 625 ps, both modes, SS and FF | +1.1 ps setup at SS, +10.9 ps hold at FF, flow's extraction (e) | 709 ps: +0.9 ps, +10.6 ps | met | 668141a, run 018 |
| macro clock ahead of the line-buffer registers | 35 to 65 ps, derived again for 625 ps | 51.2 to 57.3 ps at SS, 47.1 to 51.0 ps at FF (e) | 45.6 to 49.3, 38.8 to 41.6 ps | met | 668141a, run 018 |
| line-buffer nets with a hold buffer | at most 10% | 0 of 2,880 | 70 of 2,880 | met | 668141a, run 018 |
| SLVT share | at most 25% per level | tile 20.1%, top 20.7% of the final netlists' cells | 0% | met | 668141a, run 018 |
| static IR drop | tile 0.4%, top 2.6%, sum 3% per rail | tile 0.27%, top 2.49% VDD, 1.63% VSS; sums 2.76% and 1.90% (e) | tile 0.28%, top 2.18% | met | d043748, run 018 |
| clock slew at TT | at most 60 ps | tile 23.0 ps, top 23.5 ps | tile 23.2 ps, top 22.6 ps | met | d043748, run 018 |
| throughput and latency at 625 ps | 1.0 pixel per cycle, 23 cycles exactly | 1.0000, 23 cycles in every run | 1.0000, 23 | met | d043748, run 018 |
| power on the workload | 3 mW a macro | 384.01 mW with 10.7 mW a macro; tile 7.20 mW (e) | 345.05 mW; tile 6.22 mW | open, see pending | d043748, run 018 |
| tile outline and utilization | release's 40.554 x 80.190 um | the same outline, 78.1% placed, 76.7% final, routed with no violation | 71.2% placed | recorded | 668141a, run 018 |
| die, rows, pins and pin order | the release's | identical, by the floorplan check against the release's placed DEFs |  | met | 668141a, run 018 |
| equivalence | each netlist equal to the patched RTL | EQUIVALENT; tile 24.3 s, top 41.1 s |  | met | 668141a, run 018 |
| scan shift and four-state simulation | every chain; no unknown control output | 28 chains shifted; four-state pass |  | met | 668141a, run 018 |
| hand-off read-back | `make handoff-1600` passes | pin order equal to release 1.0's; each tile in the top's GDS the grade tile's layout, at its DEF place; SDCs within 0.05 ps of the mode constraints | SDCs within 0.20 ps | met | dd718bf, run 019 |
| insertion delay to the port registers | recorded beside revision 1.1's | 386.1 ps at SS, 232.4 ps at FF | 367.6 ps, 218.8 ps | recorded | dd718bf, run 019 |

The grade's thinnest margins are the tile's hold in scan shift at FF,
+1.2 ps on its `scan_in` path, and flat setup at SS, +1.1 ps on the top's
`c16` path. Both are met at sign-off and in flat timing, and neither has
room for a later change without timing it again.

Release 1.1 is commit 54f7fcd. It delivers the top of revision 1.1: the
flare offset F (interface datasheet, sections 5.1 and 6.2) built by the
scripted ECO of `eco/flare_offset/` into the final database of release 1.0,
with the tile, the macros, the ports, the pin order and the latency of
release 1.0. The ECO added the flare bank's 47 registers, three clock gates
and 258 logic and repair cells, removed 16 logic cells that the new output
cone replaced, moved no released cell, and routed 445 nets again on M2 to
M7 (run 016). `make signoff` and `make handoff` from a clean checkout of
that commit, with `build/` empty, passed (run 017): SIGNOFF PASS at the
tile, at the released top and at the ECO's top, the project's own checks on
both tops, and the read-back of every view. Later commits change documents,
run records and the name of one make target.

Release 1.0 is commit 1ba4bad (run 015), and `make` still rebuilds it
exactly; `make handoff-1.0` writes its views. `signoff/pending` lists what
stays open. RTL freeze was declared at commit 3ee8a74; the released RTL has
not changed since, and revision 1.1 changes it only through the ECO's patch.

## Revision 1.1 targets and results

Each figure names the commit and run that produced it. The runs are in
[runs/runs.rst](runs/runs.rst). Timing figures are sign-off's, on extracted
parasitics with 5% OCV and the specified uncertainty. Figures that rest on
the line-buffer macro's typical-only view, or on its missing GDS, are
estimates and marked (e).

| target | specification | revision 1.1 | release 1.0, where it differs | status | commit, run |
|---|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (clean checkout, no locked limits beside it); 28 with the lock check beside them | | closed | 54f7fcd, run 017 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (clean checkout) | | closed | 54f7fcd, run 017 |
| ECO sign-off, frozen table and goals | SIGNOFF PASS | SIGNOFF PASS, 31 checks in a clean checkout (record compared, lock not applicable); 31 beside the locked limits with the record written | none | closed | 54f7fcd, run 017; 2775644, run 016 |
| ECO cells | logic added at most 400, removed at most 40, none moved | 308 added, 16 removed, 0 moved; fill: 5,063 removed and 3,742 added in the windows | none | met | 2775644, run 016 |
| core clock, tile, SS 0.63 V 100 C | 709 ps | setup +11.8 ps, hold +10.5 ps | | met | ccdacee, run 011 |
| core clock, top | 709 ps | setup +5.7 ps, hold +12.6 ps (e) | +6.1 ps, +12.2 ps | met | 2775644, run 016 |
| scan shift, top | 5.0 ns | setup +3.63 ns, hold +12.6 ps | hold +12.2 ps | met | 2775644, run 016 |
| flat timing across both levels | 709 ps, both modes, SS and FF | func +0.9 ps at SS, hold +10.6 ps at FF, on the flow's extraction (e) | +1.2 ps at SS | met | 2775644, run 016 |
| tile budgets no kinder than flat timing | each boundary class | tile alone 38 to 64 ps stricter in setup, 19 to 38 ps in hold | | met | ccdacee, run 012 |
| macro clock ahead of the tile's line-buffer registers | 35 to 65 ps at SS and FF | 45.6 to 49.3 ps at SS, 38.8 to 41.6 ps at FF (e) | 45.6 to 49.4, 38.9 to 41.7 ps | met | 2775644, run 016 |
| line-buffer nets with a hold buffer at the top | at most 10% | 70 of 2,880 (2.4%) | | met | 2775644, run 016 |
| throughput, workload run | 1.0 pixel per cycle | 1.0000 | | met | 2775644, run 016 |
| latency | at most 28 cycles; 23 in revision 1.1 | 23 in every run | | met | 2775644, run 016 |
| tile outline | about 1:2, 70%, at most 3,300 um2 | 40.554 x 80.190 um (3,252 um2), 67.5% of the scan netlist | | met | ccdacee, run 011 |
| top outline | about 2.5:1, channels at most 12 um, at most 81,000 um2 | 444.96 x 177.93 um (79,172 um2), 2.50:1, 8.0 um channels | | met | ccdacee, run 011 |
| cells, requirements' estimate about 330,000 placed | TAPS 3 to 5 | 233,597 placed without fill and taps at TAPS 5 (tile 16,349, top 37,409) | 233,305 (top 37,117) | recorded | 2775644, run 016 |
| SLVT share | at most 25% per level | 0% at both levels | | met | 2775644, run 016 |
| scan chains | 2 per tile, 4 at the top, within 10% | 1,021 and 1,022; 690 to 710; shifted in simulation | top 690 to 691 | met | 2775644, run 016 |
| static IR drop | 3% per rail, tile 0.75%, top 2.25% | tile 0.28%, top 2.18%, sum 2.41% VDD and 1.70% VSS (e) | | met | 54f7fcd, run 017 |
| clock slew at TT | at most 60 ps | tile 23.2 ps, top 22.6 ps at registers; 48.3 ps at the macros (e) | | met | ccdacee, run 011 |
| power on the workload | 3 mW a macro | 345.05 mW with 10.7 mW a macro (e) | 345.00 mW | open, see pending | 2775644, run 016 |
| mutants | 26 of 30, 14 of 20 in control | ECO top 29 and 14, no survivor in the flare logic; top 29 and 14, tile 30 and 20 | | met, 7 survivors listed | 2775644, run 016 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches at the ECO's top; passes at both levels | | met | 2775644, run 016 |
| equivalence | ECO netlist equal to the patched RTL | EQUIVALENT | | met | 2775644, run 016 |
| hand-off views read back | views match the layout, hand-off SDC matches the mode SDC | LEF and GDS agree; views within 1.4 ps (tile) and 2.8 ps (top) of the netlists; every hand-off SDC within 0.29 ps of its mode SDC per port, both modes | SDCs not compared in release 1.0 | met | 54f7fcd, run 017 |

Each check count depends on where the checkout stands. Beside the locked
limits the lock check runs and passes, which adds one check at each level:
the tile then gives 28 checks. A clean checkout elsewhere has no locked
limits to compare, so the lock check is not applicable there, and the tile
gives 27. Each row says which setting its count comes from.

Open items, with their figures and causes, are in `signoff/pending`: the
top's seven mutant survivors, which change one placed tile and show only at
that tile's ports; two limits of the model and the bench; and the locked
limits' count of 10.7 mW a macro against the specified 3 mW. The release
1.0 case `malformed` writes target 0x22 among its unknown targets, so on
revision 1.1 its last 530 outputs rise by the F that it writes, as the
interface datasheet requires; the other nine release cases give identical
outputs, and the ECO's patch carries the new expected outputs of
`malformed`.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface datasheet, design review |
| `rtl/` | SystemVerilog, one module per file, sizes in `hrre_pkg.sv` |
| `model/` | bit-exact reference model |
| `eco/` | the flare offset ECO of revision 1.1: its patch, stages, synthesis bound and make include |
| `tests/` | case generator and generated cases, model and own-check tests, planted faults |
| `tb/` | self-checking testbench, simulation models of the macro and the clock gate |
| `constraints/` | SDC of each level by mode |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO and GDS stages; grade 1600 in `flow/grade.mk` |
| `tools/` | synthesis script, tool commands, equivalence and simulation stages, tool notes ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | own checks (floorplan, flow gate, scan chains, IR sum, pin order) and the ECO's cone and frozen-table scripts |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The flow needs the installed ASAP7 kit under `$FLOW_HOME/platforms/asap7`,
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python 3
with NumPy and pytest, and the sign-off command `signoff`, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

Make `build/` a link to a folder outside the checkout, then run the test
command:

    make ci

It runs the model and own-check tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of both levels
to GDS, `signoff run --early` on each placed DEF, the floorplan check, the
flow gate against `signoff/pending`, the equivalence check of each level's
final netlist, flat timing across the hierarchy, the scan shift simulation
through every chain and the four-state simulation after reset. It then
runs the flare offset ECO on the released top: the patched model's tests,
its bench, coverage and mutants, its layout stages, its early check, its
frozen table against the stage reports, the flow gate, the floorplan check
and the equivalence of its netlist to the patched RTL. Last it runs grade
1600: `signoff run --only lock,design` at both grade levels, both levels
through detailed routing to GDS, the early check of each placed DEF, the
floorplan check against the release's placed DEFs, the flow gate, the SLVT
share of each final netlist and the equivalence of each grade netlist to
the patched RTL. The grade's RTL bench, coverage and mutants are not run
again, because its sources are exactly those whose bench, coverage and
mutants CI runs for `hrre_tile` and `hrre_top_flare`. `.ci/run` installs
what it needs and calls it.

`make signoff` rebuilds both levels, the ECO and both grade levels, runs
the sign-off command on the tile, the released top, the ECO's top
(`hrre_top_flare`), the grade's tile and the grade's top, and runs the
project's own checks on every top. `make signoff-1600` does the same for
grade 1600 alone, and `make handoff-1600` writes release 1.2 into
`build/handoff_1600/`, with each level's scan description. `make handoff` writes release 1.1,
for each level under `build/handoff/LEVEL/`: the GDS, the netlist with and
without fill and tap cells, SPEF, the LEF abstract, Liberty views at SS, TT
and FF holding both modes' arcs, a stand-alone SDC of each mode and corner,
the pin order and a read-back report, which compares every hand-off SDC with
its mode SDC and each pin order with release 1.0's, and checks that each
tile in a top's GDS is its release's tile, at the place and in the
orientation that the top's DEF gives. `make handoff-1.0`
writes release 1.0 into `build/handoff_1.0/`. [doc/integration.rst](doc/integration.rst)
describes them for chip integration. A stage reruns only when the content of
its inputs changes.
