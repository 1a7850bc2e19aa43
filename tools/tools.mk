# ============================================================================
# tools.mk
# Tool commands of the synthesis and layout stages
# ============================================================================

GATESYN      = gatesyn
LAYPNR       = laypnr
POPPY        = poppy
EQCHECK      = eqcheck

# ---------------------------------------------------------------- synthesis
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT = high
SYNTH        = $(GATESYN) $(SYNTH_SCRIPT)

# ---------------------------------------------------------------- layout
PNR          = $(LAYPNR) -no_splash -threads $(THREADS) -exit

# The tree builder spends skew on timing unless its own -max_skew bounds it.
TREE_OPTIONS = -max_skew $($*_CLOCK_SKEW)
