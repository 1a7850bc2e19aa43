.. ===========================================================================
.. 005_mutants.rst
.. First mutant draws and the better reset test
.. ===========================================================================

====================================
Run 005: mutants at both levels
====================================

The first draw at the top caught 13 of 20 control mutants, one short of the
bar of 14. The tile passed with 28 of 30 and 17 of 20.

Two survivors showed real gaps in the reset test. A weight bank whose clock
gate misses the reset kept its power-up values, but the reset_random run
only sent a tile with no configuration, in which every term is disabled, so
the weights never reached an output. A column bank that also took other
terms' coefficient words was not seen either. The reset_random case now
starts from a random state, and after each of four later resets it leaves
some coefficient, weight or assignment items unwritten. The model confirms
for each such item that its old value would change the output
(commit 018c7d9).

=====================  ==============  ==============
figure                 first draw      after the fix
=====================  ==============  ==============
top, all modules       28 of 30        29 of 30
top, control logic     13 of 20        14 of 20
tile, all modules      28 of 30        28 of 30
tile, control logic    17 of 20        17 of 20
=====================  ==============  ==============

Seven survivors remain at the top and five at the tile. Each either adds
``term_valid`` pulses that the reduction never reads without its own marker,
or repeats a line-buffer write of the same word with the same data, or
writes words 126, 127, 0 and 1, which no output pixel reads. Three stress
streams with cut tiles at every phase, random idle gaps and resets at
random phases did not show them either. They are listed in tb/pending.
