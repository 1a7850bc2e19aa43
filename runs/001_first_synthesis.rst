.. ===========================================================================
.. 001_first_synthesis.rst
.. First synthesis of both levels at TAPS 5
.. ===========================================================================

=================================
Run 001: first synthesis, TAPS 5
=================================

Both levels were synthesized at 709 ps on the slow-corner LVT libraries,
from the RTL of commit 703385f with the script of commit 21ca1a6. The top
holds the tiles and the macros as black boxes. Timing met at both levels in
synthesis, and every RTL register was kept.

=========  ===========  =========  ===========  =========  ==========
level      logic cells  registers  clock gates  inverters  cell area
=========  ===========  =========  ===========  =========  ==========
hrre_tile  13,587       2,043      22           2,976      1,936 um2
hrre_top   24,340       2,762      31           4,820      3,248 um2
=========  ===========  =========  ===========  =========  ==========

The planning estimates were 24,000 per tile and 38,000 at the top. Both
levels came out below them, and 5 is the largest ``TAPS`` that the
architecture accepts, so ``TAPS`` stays at 5. Smaller settings would move
the counts further from the estimates and were not synthesized.
