# ============================================================================
# flat.mk
# Parasitics and sessions of the flat top timing
# ============================================================================

FLAT         = $(BUILD)/flat
FLAT_MODES   = func scan_shift
FLAT_CORNERS = ss ff
FLAT_RUNS    = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode).$(corner)/summary.txt))

# ---------------------------------------------------------------- parasitics
# Both levels are routed, and each gives the parasitics extracted from its
# final database.
hrre_tile_SPEF = $(BUILD)/hrre_tile/final.spef
hrre_top_SPEF  = $(BUILD)/hrre_top/final.spef

# ---------------------------------------------------------------- sessions
# One session for each mode and corner. Its stamp sums the netlists and
# parasitics too, so that files named on the command line count.
# Static rules make a missing input an error rather than a stale pass.
# FLAT_SDC names the top's constraints less the mode, and FLAT_VT and
# FLAT_REPAIR_VT the flavours that the netlists use.
FLAT_INPUTS    = $(hrre_top_NETLIST) $(hrre_tile_NETLIST) $(hrre_top_SPEF) $(hrre_tile_SPEF)
FLAT_SDC       = constraints/hrre_top
FLAT_VT        = $(VT)
FLAT_REPAIR_VT =
FLAT_HOLD_SHARE =

$(FLAT_RUNS:summary.txt=inputs.md5): $(FLAT)/%/inputs.md5: $(FLAT_INPUTS) FORCE
	$(call stamp,$(FLAT_INPUTS) flow/kit.tcl flow/flat_timing.tcl $(FLAT_SDC).$(basename $*).sdc,$(FLAT_VT) $(FLAT_REPAIR_VT) $(FLAT_HOLD_SHARE))

$(FLAT_RUNS): $(FLAT)/%/summary.txt: $(FLAT)/%/inputs.md5
	@rm -f $@
	@echo "flat timing $(basename $*) $(subst .,,$(suffix $*))"
	@start=$$(date +%s.%N); \
	MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) REPORT_DIR=$(@D) VT='$(FLAT_VT)' REPAIR_VT='$(FLAT_REPAIR_VT)' \
	  TOP_SDC=$(FLAT_SDC).$(basename $*).sdc HOLD_SHARE='$(FLAT_HOLD_SHARE)' \
	  TOP_NETLIST=$(hrre_top_NETLIST) TILE_NETLIST=$(hrre_tile_NETLIST) \
	  TOP_SPEF=$(hrre_top_SPEF) TILE_SPEF=$(hrre_tile_SPEF) \
	  $(PNR) flow/flat_timing.tcl > $(@D)/flat.log 2>&1 || { tail -n 20 $(@D)/flat.log; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v run="flat timing $*" \
	  'BEGIN { printf "%s %.1f s\n", run, end - start }' | tee -a $(FLAT)/runtimes.txt

# ---------------------------------------------------------------- target
.PHONY: flat-timing

# Both levels have to be routed first, and a missing database fails here.
flat-timing:
	@for database in $(hrre_tile_DATABASE) $(hrre_top_DATABASE); do \
	  test -f $$database || { echo "flat-timing: $$database is missing, so that level is not routed yet"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory $(FLAT_RUNS)
	@cat $(FLAT_RUNS)
