# ============================================================================
# eco.mk
# Flare offset ECO on the released top
# ============================================================================

# The ECO starts from the released top's final database and never edits
# the released sources. The patch applies to a copy of the RTL, model,
# cases and testbench, from which the new logic is synthesized.
FLARE          = $(BUILD)/hrre_top_flare
FLARE_SRC      = $(FLARE)/src
FLARE_PATCH    = eco/flare_offset/flare_offset.patch
FLARE_SOURCES  = rtl model tests tb
FLARE_RTL      = $(addprefix $(FLARE_SRC)/,$(hrre_top_RTL))
FLARE_SCRIPTS  = eco/flare_offset
RELEASED_TOP   = $(BUILD)/hrre_top
FLARE_LEFS     = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef) $(TILE_VIEW_DIR)/hrre_tile.lef

# Registers of the release whose next state the change alters
FLARE_CHANGED  = u_out_format.out_data*

# The ECO's layout stages run as the top, in a folder of their own.
hrre_top_flare_SDC               = $(hrre_top_SDC)
hrre_top_flare_BOXES             = $(hrre_top_BOXES)
hrre_top_flare_MIN_ROUTING_LAYER = $(hrre_top_MIN_ROUTING_LAYER)
hrre_top_flare_MAX_ROUTING_LAYER = $(hrre_top_MAX_ROUTING_LAYER)
hrre_top_flare_HOLD_MARGIN       = $(hrre_top_HOLD_MARGIN)
hrre_top_flare_SETUP_MARGIN      = $(hrre_top_SETUP_MARGIN)
hrre_top_flare_GDS_ALLOW_EMPTY   = $(hrre_top_GDS_ALLOW_EMPTY)

.PHONY: flare-src flare flare-gds

flare-src: $(FLARE_SRC)/patched.md5
flare:     $(FLARE)/final.odb
flare-gds: $(FLARE)/final.gds

# ---------------------------------------------------------------- patched sources
$(FLARE)/stamps/src.md5: $(BUILD)/%/stamps/src.md5: FORCE
	$(call stamp,$(FLARE_PATCH) $(shell find $(FLARE_SOURCES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort),)

$(FLARE_SRC)/patched.md5: $(FLARE)/stamps/src.md5
	@rm -rf $(FLARE_SRC)
	@mkdir -p $(FLARE_SRC)
	cp -r $(FLARE_SOURCES) $(FLARE_SRC)/
	patch -d $(FLARE_SRC) -p1 -s --no-backup-if-mismatch < $(FLARE_PATCH)
	cd $(FLARE_SRC) && find $(FLARE_SOURCES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs md5sum > patched.md5

# ---------------------------------------------------------------- synthesis
# The patched RTL is synthesized whole, with the released settings and a
# bound on the flare sum, and only the cones of the new and changed
# registers are taken from it.
$(FLARE)/stamps/1_synth.md5: $(BUILD)/%/stamps/1_synth.md5: $(FLARE_SRC)/patched.md5 FORCE
	$(call stamp,$(FLARE_RTL) flow/kit.tcl $(SYNTH_SCRIPT) $(hrre_top_SDC) $(FLARE_SCRIPTS)/synth.sdc,$(VT) $(hrre_top_BOXES) $(SYNTH_EFFORT))

$(FLARE)/1_synth.v: $(BUILD)/%/1_synth.v: $(FLARE)/stamps/1_synth.md5
	cat $(hrre_top_SDC) $(FLARE_SCRIPTS)/synth.sdc > $(FLARE)/synth.sdc
	$(call stage,1_synth,LEVEL=hrre_top SDC=$(FLARE)/synth.sdc RTL='$(FLARE_RTL)' SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH))

# ---------------------------------------------------------------- cones
$(FLARE)/stamps/cones.md5: $(BUILD)/%/stamps/cones.md5: $(FLARE)/1_synth.v $(RELEASED_TOP)/final.odb FORCE
	$(call stamp,$(FLARE)/stamps/1_synth.md5 $(RELEASED_TOP)/stamps/11_final.md5 scripts/eco_cones.py,$(FLARE_CHANGED))

$(FLARE)/cones.tcl: $(FLARE)/stamps/cones.md5
	$(PYTHON) scripts/eco_cones.py $(FLARE)/1_synth.v $(RELEASED_TOP)/final.v $@ \
	  --lef $(FLARE_LEFS) --changed '$(FLARE_CHANGED)'

# ---------------------------------------------------------------- layout stages
# Each stage saves its database, and its stamp sums the stage before it.
FLARE_KIT   = flow/kit.tcl flow/open.tcl flow/summary.tcl $(hrre_top_SDC) $(hrre_top_BLOCK_VIEWS)
FLARE_STAGE = CORNERS='$(ROUTE_CORNERS)' RELEASED_DIR=$(RELEASED_TOP) \
              HOLD_MARGIN=$(hrre_top_HOLD_MARGIN) SETUP_MARGIN=$(hrre_top_SETUP_MARGIN)

# flare_stage(stage, script, stage before, its output, output)
define flare_stage
$(FLARE)/stamps/$(1).md5: $(BUILD)/%/stamps/$(1).md5: $(4) FORCE
	$$(call stamp,$(FLARE)/stamps/$(3).md5 $(FLARE_KIT) $(FLARE_SCRIPTS)/$(2).tcl,$(VT) $(hrre_top_HOLD_MARGIN) $(hrre_top_SETUP_MARGIN))

$(5): $(BUILD)/%/$(notdir $(5)): $(FLARE)/stamps/$(1).md5
	$$(call stage,$(1),$(FLARE_STAGE) $(PNR) $(FLARE_SCRIPTS)/$(2).tcl)
endef

$(FLARE)/stamps/2_import.md5: $(BUILD)/%/stamps/2_import.md5: $(FLARE)/cones.tcl FORCE
	$(call stamp,$(FLARE)/stamps/cones.md5 $(FLARE_KIT) $(FLARE_SCRIPTS)/import.tcl,$(VT))

$(FLARE)/2_import.odb: $(BUILD)/%/2_import.odb: $(FLARE)/stamps/2_import.md5
	$(call stage,2_import,$(FLARE_STAGE) $(PNR) $(FLARE_SCRIPTS)/import.tcl)

$(eval $(call flare_stage,3_trial,place_trial,2_import,$(FLARE)/2_import.odb,$(FLARE)/3_trial.txt))
$(eval $(call flare_stage,3_place,place,3_trial,$(FLARE)/3_trial.txt,$(FLARE)/3_place.odb))
$(eval $(call flare_stage,4_clock,clock,3_place,$(FLARE)/3_place.odb,$(FLARE)/4_clock.odb))
$(eval $(call flare_stage,5_scan,scan,4_clock,$(FLARE)/4_clock.odb,$(FLARE)/5_scan.odb))
$(eval $(call flare_stage,6_route,route,5_scan,$(FLARE)/5_scan.odb,$(FLARE)/6_route.odb))
$(eval $(call flare_stage,7_repair,repair,6_route,$(FLARE)/6_route.odb,$(FLARE)/7_repair.odb))
$(eval $(call flare_stage,8_final,final,7_repair,$(FLARE)/7_repair.odb,$(FLARE)/final.odb))

$(FLARE)/stamps/9_gds.md5: $(BUILD)/%/stamps/9_gds.md5: $(FLARE)/final.odb $(BUILD)/hrre_tile/final.gds FORCE
	$(call stamp,$(FLARE)/stamps/8_final.md5 flow/merge_gds.py $(BUILD)/hrre_tile/final.gds,$(VT) $(hrre_top_GDS_ALLOW_EMPTY))

$(FLARE)/final.gds: $(BUILD)/%/final.gds: $(FLARE)/stamps/9_gds.md5
	$(call stage,9_gds,LEVEL=hrre_top GDS_ALLOW_EMPTY='$(hrre_top_GDS_ALLOW_EMPTY)' $(KLAYOUT) -r flow/merge_gds.py)
