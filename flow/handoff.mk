# ============================================================================
# handoff.mk
# Hand-off views of both levels for chip integration
# ============================================================================

HANDOFF        = $(BUILD)/handoff
HANDOFF_LEVELS = hrre_tile hrre_top
HANDOFF_MODES  = func scan_shift

# The hand-off constraints may depart from the mode's by at most this many
# ps at any port, once the mode's common-path credit beyond the root of the
# tree is taken out. What remains comes from the reference register's own
# early-late spread and from writing each delay to 0.1 ps, about 0.3 ps,
# while a budget resolved wrong is off by a whole ps or more.
SDC_TOLERANCE  = 0.5

# Fill, tap and decap cells have no function and stay out of the logical
# netlist.
PHYSICAL_CELLS = (FILLER[a-z0-9]*|TAPCELL|DECAP[a-z0-9]*)_ASAP7_75t_[A-Z]+

# ---------------------------------------------------------------- top views
# The top's abstract and timing views are written from its final database,
# one session a view, as the tile's are. Their SDC leaves out the driving
# cells and the scan_en case analysis, so that the views hold the arcs of
# both modes.
TOP_VIEW_DIR = $(BUILD)/hrre_top/views
TOP_VIEWS    = $(TOP_VIEW_DIR)/hrre_top.lef $(VIEW_CORNERS:%=$(TOP_VIEW_DIR)/hrre_top_%.lib)

$(TOP_VIEW_DIR)/hrre_top.views.sdc: $(hrre_top_SDC) $(BUILD)/hrre_top/final.odb
	@mkdir -p $(@D)/logs
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $< > $@

$(TOP_VIEWS): $(TOP_VIEW_DIR)/hrre_top.views.sdc $(hrre_top_BLOCK_VIEWS) flow/views.tcl flow/open.tcl flow/kit.tcl
	@echo "hrre_top views $(top_view)"
	@LEVEL=hrre_top BUILD_DIR=$(BUILD)/hrre_top THREADS=$(THREADS) VT='$(VT)' BOXES='$(hrre_top_BOXES)' \
	  SDC=$< VIEW=$(top_view) VIEW_SOURCE=final \
	  ROUTING_LAYERS=$(hrre_top_MIN_ROUTING_LAYER)-$(hrre_top_MAX_ROUTING_LAYER) \
	  $(PNR) flow/views.tcl > $(TOP_VIEW_DIR)/logs/$(top_view).log 2>&1 \
	  || { tail -n 20 $(TOP_VIEW_DIR)/logs/$(top_view).log; exit 1; }

top_view = $(if $(filter %.lef,$@),lef,$(patsubst hrre_top_%.lib,%,$(@F)))

# ---------------------------------------------------------------- each level
# GDS, netlists, parasitics, abstract, timing views, the stand-alone
# constraints of each mode and corner, pin order and the read-back report.
# The final stage writes the parasitics, DEF and netlist beside its
# database, which stands for all of them as a prerequisite.
define handoff_level
handoff_$(1) = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).v $(1).physical.v $(1).spef $(1).lef \
  $(VIEW_CORNERS:%=$(1)_%.lib) $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(1).$(mode).%.sdc)) \
  pin_order.csv $(1).readback.txt)

# layout and views
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.spef $$@

$(HANDOFF)/$(1)/$(1).lef $(VIEW_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib): $(HANDOFF)/$(1)/%: $(BUILD)/$(1)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

# netlists
$(HANDOFF)/$(1)/$(1).physical.v: $(BUILD)/$(1)/final.odb flow/write_netlist.tcl
	@mkdir -p $$(@D)/logs
	@echo "$(1) hand-off netlist"
	@DATABASE=$$< NETLIST=$$@ $(PNR) flow/write_netlist.tcl > $$(@D)/logs/netlist.log 2>&1 \
	  || { tail -n 20 $$(@D)/logs/netlist.log; exit 1; }

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/$(1).physical.v
	grep -Ev '^ *$(PHYSICAL_CELLS) [^ ]+ \(\);' $$< > $$@.new
	@if grep -Eq '^ *$(PHYSICAL_CELLS) ' $$@.new; then \
	  echo "$(1): physical-only cells with connections are left in $$@.new"; exit 1; fi
	@mv $$@.new $$@

# constraints, one session for each mode and corner
$(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF)/$(1)/$(1).$(mode).%.sdc)): \
  $(HANDOFF)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/final.odb $($(1)_BLOCK_VIEWS) \
  $(HANDOFF_MODES:%=constraints/$(1).%.sdc) flow/handoff_sdc.tcl flow/open.tcl flow/kit.tcl
	@mkdir -p $$(@D)/logs
	@echo "$(1) hand-off constraints $$*"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) VT='$(VT)' BOXES='$($(1)_BOXES)' \
	  MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) \
	  SDC=constraints/$(1).$$(basename $$*).sdc HANDOFF_SDC=$$@ \
	  ROUTING_LAYERS=$($(1)_MIN_ROUTING_LAYER)-$($(1)_MAX_ROUTING_LAYER) \
	  $(PNR) flow/handoff_sdc.tcl > $$(@D)/logs/$$*.log 2>&1 \
	  || { tail -n 20 $$(@D)/logs/$$*.log; exit 1; }

# pin order
$(HANDOFF)/$(1)/pin_order.csv: $(BUILD)/$(1)/final.odb $(filter %/$(1).sv,$($(1)_RTL)) \
  scripts/pin_order.py scripts/check_floorplan.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/pin_order.py $(BUILD)/$(1)/final.def $$@ $(filter %/$(1).sv,$($(1)_RTL))

# read-back
# A failed session leaves no report behind, so the next run tries again.
$(HANDOFF)/$(1)/readback/layout_pins.txt: $(HANDOFF)/$(1)/$(1).gds flow/readback_gds.py
	@mkdir -p $$(@D)
	@LEVEL=$(1) GDS=$$< LAYOUT_PINS=$$@ $(KLAYOUT) -r flow/readback_gds.py > $$(@D)/layout_pins.log 2>&1 \
	  || { cat $$(@D)/layout_pins.log; rm -f $$@; exit 1; }

$(VIEW_CORNERS:%=$(HANDOFF)/$(1)/readback/%.txt): $(HANDOFF)/$(1)/readback/%.txt: \
  $(HANDOFF)/$(1)/readback/layout_pins.txt $(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/$(1).func.%.sdc \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/$(1).lef \
  $(foreach block,$($(1)_BOXES),$(HANDOFF)/$(block)/$(block)_%.lib $(HANDOFF)/$(block)/$(block).lef) \
  flow/readback.tcl flow/kit.tcl
	@echo "$(1) read-back $$*"
	@LEVEL=$(1) CORNER=$$* HANDOFF_DIR=$(HANDOFF)/$(1) REPORT=$$@ THREADS=$(THREADS) VT='$(VT)' \
	  BOXES='$($(1)_BOXES)' $(PNR) flow/readback.tcl > $$(@D)/$$*.log 2>&1 \
	  || { tail -n 30 $$(@D)/$$*.log; rm -f $$@; exit 1; }

# Both modes' hand-off constraints against the mode's own, at each corner.
$(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF)/$(1)/readback/constraints.$(mode).%.txt)): \
  $(HANDOFF)/$(1)/readback/constraints.%.txt: $(HANDOFF)/$(1)/$(1).%.sdc $(HANDOFF_MODES:%=constraints/$(1).%.sdc) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
  $(foreach block,$($(1)_BOXES),$(VIEW_CORNERS:%=$(HANDOFF)/$(block)/$(block)_%.lib) $(HANDOFF)/$(block)/$(block).lef) \
  flow/sdc_compare.tcl flow/kit.tcl
	@mkdir -p $$(@D)
	@echo "$(1) constraints compared $$*"
	@LEVEL=$(1) MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) HANDOFF_DIR=$(HANDOFF)/$(1) \
	  MODE_SDC=constraints/$(1).$$(basename $$*).sdc TOLERANCE=$(SDC_TOLERANCE) REPORT=$$@ \
	  THREADS=$(THREADS) VT='$(VT)' BOXES='$($(1)_BOXES)' \
	  $(PNR) flow/sdc_compare.tcl > $$(@D)/constraints.$$*.log 2>&1 \
	  || { tail -n 30 $$(@D)/constraints.$$*.log; rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/$(1).readback.txt: $(VIEW_CORNERS:%=$(HANDOFF)/$(1)/readback/%.txt) \
  $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF)/$(1)/readback/constraints.$(mode).%.txt))
	awk 'FNR == 1 && NR > 1 { print "" } { print }' $$^ > $$@
	@cat $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ---------------------------------------------------------------- targets
.PHONY: handoff handoff-tile handoff-top

handoff: handoff-tile handoff-top

handoff-tile: $(handoff_hrre_tile)
handoff-top:  $(handoff_hrre_top)
