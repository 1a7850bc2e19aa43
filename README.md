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
reduction network.

![Routed top level](runs/top_routed.png)

Release 1.0 is commit 1ba4bad. Both levels are signed off: `make signoff`
from a clean checkout of that commit, with `build/` empty, rebuilt both
levels to GDS, gave SIGNOFF PASS at the tile (27 checks) and at the top (30
checks), and passed the project's own checks, and `make handoff` then wrote
and read back every view (run 015). Its figures equal those of run 011 to
the last digit. Later commits change only documents and run records.
`signoff/pending` lists what stays open. RTL freeze was declared at commit
3ee8a74, and the RTL has not changed since.

## Targets and results

Each figure names the commit and run that produced it. The runs are in
[runs/runs.rst](runs/runs.rst). Timing figures are sign-off's, on extracted
parasitics with 5% OCV and the specified uncertainty. Figures that rest on
the line-buffer macro's typical-only view, or on its missing GDS, are
estimates and marked (e).

| target | specification | measured | status | commit, run |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | closed | 1ba4bad, run 015 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | closed | 1ba4bad, run 015 |
| core clock, tile, SS 0.63 V 100 C | 709 ps | setup +11.8 ps, hold +10.5 ps | met | ccdacee, run 011 |
| core clock, top | 709 ps | setup +6.1 ps, hold +12.2 ps (e) | met | ccdacee, run 011 |
| scan shift, top | 5.0 ns | setup +3.63 ns, hold +12.2 ps | met | ccdacee, run 011 |
| flat timing across both levels | 709 ps, both modes, SS and FF | func +1.2 ps at SS, hold +10.6 ps at FF, on the flow's extraction (e) | met | ccdacee, run 012 |
| tile budgets no kinder than flat timing | each boundary class | tile alone 38 to 64 ps stricter in setup, 19 to 38 ps in hold | met | ccdacee, run 012 |
| macro clock ahead of the tile's line-buffer registers | 35 to 65 ps at SS and FF | 45.6 to 49.4 ps at SS, 38.9 to 41.7 ps at FF (e) | met | ccdacee, run 011 |
| line-buffer nets with a hold buffer at the top | at most 10% | 70 of 2,880 (2.4%) | met | ccdacee, run 011 |
| throughput, workload run | 1.0 pixel per cycle | 1.0000 | met | ccdacee, run 011 |
| latency | at most 28 cycles | 23 in every run | met | ccdacee, run 011 |
| tile outline | about 1:2, 70%, at most 3,300 um2 | 40.554 x 80.190 um (3,252 um2), 67.5% of the scan netlist | met | ccdacee, run 011 |
| top outline | about 2.5:1, channels at most 12 um, at most 81,000 um2 | 444.96 x 177.93 um (79,172 um2), 2.50:1, 8.0 um channels | met | ccdacee, run 011 |
| cells, requirements' estimate about 330,000 placed | TAPS 3 to 5 | 233,305 placed without fill and taps at TAPS 5 (tile 16,349, top 37,117) | recorded | ccdacee, run 013 |
| SLVT share | at most 25% per level | 0% at both levels | met | ccdacee, run 011 |
| scan chains | 2 per tile, 4 at the top, within 10% | 1,021 and 1,022; 690 to 691; shifted in simulation | met | ccdacee, run 011 |
| static IR drop | 3% per rail, tile 0.75%, top 2.25% | tile 0.28%, top 2.18%, sum 2.41% VDD and 1.70% VSS (e) | met | ccdacee, run 011 |
| clock slew at TT | at most 60 ps | tile 23.2 ps, top 22.6 ps at registers; 48.3 ps at the macros (e) | met | ccdacee, run 011 |
| power on the workload | 3 mW a macro | 345.0 mW with 10.7 mW a macro; top's own cells 13.1 mW (e) | open, see pending | ccdacee, run 013 |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 14, tile 30 and 20 | met, 7 survivors listed | ccdacee, run 011 |
| coverage | 90% of lines and branches | passes at both levels | met | ccdacee, run 011 |
| hand-off views read back | views match the layout | LEF and GDS agree; views within 1.4 ps (tile) and 2.8 ps (top) of the netlists | met | ccdacee, run 014 |

Open items, with their figures and causes, are in `signoff/pending`: the
top's seven mutant survivors, which change one placed tile and show only at
that tile's ports; two limits of the model and the bench; and the locked
limits' count of 10.7 mW a macro against the specified 3 mW.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface datasheet, design review |
| `rtl/` | SystemVerilog, one module per file, sizes in `hrre_pkg.sv` |
| `model/` | bit-exact reference model |
| `tests/` | case generator and generated cases, model and own-check tests, planted faults |
| `tb/` | self-checking testbench, simulation models of the macro and the clock gate |
| `constraints/` | SDC of each level by mode |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO and GDS stages |
| `tools/` | synthesis script, tool commands, equivalence and simulation stages, tool notes ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | own checks: floorplan, flow gate, scan chains, IR sum, pin order |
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
through every chain and the four-state simulation after reset. `.ci/run`
installs what it needs and calls it.

`make signoff` rebuilds both levels, runs the sign-off command on the tile
and then the top, and runs the project's own checks. `make handoff` writes,
for each level under `build/handoff/LEVEL/`, the GDS, the netlist with and
without fill and tap cells, SPEF, the LEF abstract, Liberty views at SS, TT
and FF holding both modes' arcs, a stand-alone SDC of each mode and corner,
the pin order and a read-back report. [doc/integration.rst](doc/integration.rst)
describes them for chip integration. A stage reruns only when the content of
its inputs changes.
