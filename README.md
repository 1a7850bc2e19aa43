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

Both levels are signed off: `make signoff` from a clean checkout of commit
b9517bb rebuilt both levels to GDS, gave SIGNOFF PASS at the tile
(26 checks) and at the top (30 checks), and passed the project's own checks.
`signoff/pending` lists what is still open, among them the macro clock
offset, which is short of the plan. RTL freeze is declared at commit
3ee8a74: a later RTL change needs a reason from a report, a review finding
or a failing test, stated in its commit.

## Targets and results

Each figure names the commit and run that produced it. The runs are in
[runs/runs.rst](runs/runs.rst). Timing figures are sign-off's, on extracted
parasitics with 5% OCV and the specified uncertainty.

| target | specification | measured | status | commit, run |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | closed | 3cc2d61, run 009 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | closed | 8548192, run 010 |
| core clock, tile, SS 0.63 V 100 C | 709 ps | setup +25.6 ps, hold +11.4 ps | met | 3cc2d61, run 009 |
| core clock, top | 709 ps | setup +19.0 ps, hold +11.2 ps | met | 8548192, run 010 |
| flat timing across both levels | 709 ps, both modes, SS and FF | func +0.6 ps at SS, hold +11.4 ps at FF | met | f01ec8c, run 008 |
| throughput, workload run | 1.0 pixel per cycle | 1.0000 | met | 018c7d9, bench |
| latency | at most 28 cycles | 23 in every run | met | 018c7d9, bench |
| tile cells (estimate 24,000, limit 48,000) | TAPS 3 to 5, nearest 24,000 | 13,587 logic cells at TAPS 5 | within limit | 21ca1a6, run 001 |
| top cells (estimate 38,000, limit 76,000) | nearest 38,000 | 24,340 logic cells | within limit | 21ca1a6, run 001 |
| tile outline and utilization | about 1:2, 70% | 40.55 x 80.19 um, 70.6% placed | met | f565cac, run 003 |
| top outline | about 2.5:1, channels at most 12 um | 444.96 x 177.93 um, 2.50:1, 8.0 um channels | met | e191494, run 004 |
| SLVT share | at most 25% per level | 0% at both levels | met | f01ec8c, run 008 |
| scan chains | 2 per tile, 4 at the top, within 10% | 1,021 and 1,022; 690 to 691 | met, shifted in simulation | 1bdc4cf |
| static IR drop | 3% per rail, tile 0.75%, top 2.25% | tile 0.24%, top 2.19%, sum 2.38% | met | 8548192, runs 009 and 010 |
| clock slew at TT | at most 60 ps | tile 27.6 ps, top 33.2 ps | met | run 009, run 008 |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 14, tile 28 and 17 | met | 018c7d9, run 005 |
| coverage | 90% of lines and branches | passes at both levels | met | run 009 |
| macro clock ahead of the tile's line-buffer registers | about 50 ps | 2 to 24 ps at FF, hold met by buffers | open | f01ec8c, run 008 |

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
and then the top, and runs the project's own checks. `make handoff`
collects each level's GDS, netlist, parasitics, LEF abstract, SS, TT and FF
timing views, constraints and pin order under `build/handoff/`. A stage
reruns only when the content of its inputs changes.
