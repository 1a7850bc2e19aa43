.. ===========================================================================
.. 024_3tap_synthesis.rst
.. Derivative 3T first synthesis counts
.. ===========================================================================

=============================================
Run 024: derivative 3T first synthesis counts
=============================================

Both derivative levels were synthesized from the sources of commit 100e277
(``make synth-tile-3tap synth-top-3tap``) with the release's script and
settings. The counts are those of each level's ``1_synth_counts.txt``,
against the release's levels of run 001.

============================  ===========  ===========  ===========  ===========
figure                        tile 3T      tile 5T      top 3T       top 5T
============================  ===========  ===========  ===========  ===========
cells                         8,444        13,791       23,682       24,344
registers                     1,343        2,043        2,809        2,762
clock gates                   22           22           34           31
inverters                     1,825        3,054        4,531        4,820
cell area                     1,208.1 um2  1,956.0 um2  3,208.1 um2  3,248.4 um2
============================  ===========  ===========  ===========  ===========

The tile takes 61% of the release tile's cells and 62% of its area, where
the plan estimated about 60% and 1,400 um2 of cells once placed. Placed,
the tile holds 1,389.7 um2 (run 026). The register count equals the
specification's count from the RTL (section 17.5), 1,343 against 2,043.
The release's top is revision 1.0. The derivative's top holds revision
1.1's flare offset and revision 1.2's parser term as well, so it has 47
registers and three clock gates more, and still 3% fewer cells, with 12
macros in place of 24 and narrower line-buffer buses.

The first synthesis of the tile, with the release's tile budgets, gave
8,492 cells and 1,208.5 um2. The budgets were then set from the
derivative's flat timing (``constraints/hrre_tile_3tap.func.sdc``), and the
counts above are those of the committed constraints. Both were built in
the working build, and the CI run of commit 0730095 on a clean clone
synthesized the same netlists.
