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

# A metal-only ECO's patch is mapped onto the spare cell types alone.
PATCH_SCRIPT = tools/eco_patch.tcl
PATCH_SYNTH  = $(GATESYN) $(PATCH_SCRIPT)

# ---------------------------------------------------------------- layout
PNR          = $(LAYPNR) -no_splash -threads $(THREADS) -exit

# The tree builder spends skew on timing unless its own -max_skew bounds it.
TREE_OPTIONS = -max_skew $($*_CLOCK_SKEW)

# ---------------------------------------------------------------- versions
# The versions that built a base, as a digest of its base layers records
# them, by step and without the tools' names.
TOOL_VERSIONS = { echo "synthesis $$($(GATESYN) --version | head -n 1 | sed 's/$(GATESYN) *//')"; \
                  echo "layout $$($(LAYPNR) -version 2>&1 | head -n 1 | sed 's/ *$(LAYPNR)//')"; }
