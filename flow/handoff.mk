# ============================================================================
# handoff.mk
# Hand-off views of both levels for chip integration
# ============================================================================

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

# ---------------------------------------------------------------- releases
# Release 1.1 delivers the top of the flare offset ECO, release 1.0 the
# released top. Each release is written to its own folder, so both can be
# kept, and both hold the same tile. The pins of every level must stay
# exactly where and in the order that the base release put them.
HANDOFF_RELEASES     = 1.1 1.0
HANDOFF_1.1          = $(BUILD)/handoff
HANDOFF_1.0          = $(BUILD)/handoff_1.0
HANDOFF_BASE_1.1     = 1.0

hrre_tile_SOURCE_1.1 = $(BUILD)/hrre_tile
hrre_tile_SOURCE_1.0 = $(BUILD)/hrre_tile
hrre_top_SOURCE_1.1  = $(FLARE)
hrre_top_SOURCE_1.0  = $(BUILD)/hrre_top

hrre_tile_PORTS_1.1  = rtl/hrre_tile.sv
hrre_tile_PORTS_1.0  = rtl/hrre_tile.sv
hrre_top_PORTS_1.1   = $(FLARE_SRC)/rtl/hrre_top.sv
hrre_top_PORTS_1.0   = rtl/hrre_top.sv

# The ECO's port list comes from its patched copy of the RTL.
$(FLARE_SRC)/rtl/hrre_top.sv: $(FLARE_SRC)/patched.md5

# ---------------------------------------------------------------- top views
# The top's abstract and timing views are written from its final database,
# one session a view, as the tile's are. Their SDC leaves out the driving
# cells and the scan_en case analysis, so that the views hold the arcs of
# both modes.
define top_views
$(1)/views/hrre_top.views.sdc: $(hrre_top_SDC) $(1)/final.odb
	@mkdir -p $$(@D)/logs
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $$< > $$@

$(1)/views/hrre_top.lef $(VIEW_CORNERS:%=$(1)/views/hrre_top_%.lib): $(1)/views/hrre_top.views.sdc \
  $(hrre_top_BLOCK_VIEWS) flow/views.tcl flow/open.tcl flow/kit.tcl
	@echo "$(notdir $(1)) views $$(top_view)"
	@LEVEL=hrre_top BUILD_DIR=$(1) THREADS=$(THREADS) VT='$(VT)' BOXES='$(hrre_top_BOXES)' \
	  SDC=$$< VIEW=$$(top_view) VIEW_SOURCE=final \
	  ROUTING_LAYERS=$(hrre_top_MIN_ROUTING_LAYER)-$(hrre_top_MAX_ROUTING_LAYER) \
	  $(PNR) flow/views.tcl > $(1)/views/logs/$$(top_view).log 2>&1 \
	  || { tail -n 20 $(1)/views/logs/$$(top_view).log; exit 1; }
endef

top_view = $(if $(filter %.lef,$@),lef,$(patsubst hrre_top_%.lib,%,$(@F)))

$(foreach source,$(sort $(foreach release,$(HANDOFF_RELEASES),$(hrre_top_SOURCE_$(release)))), \
  $(eval $(call top_views,$(source))))

# ---------------------------------------------------------------- each level
# GDS, netlists, parasitics, abstract, timing views, the stand-alone
# constraints of each mode and corner, pin order and the read-back report.
# The final stage writes the parasitics, DEF and netlist beside its
# database, which stands for all of them as a prerequisite.
# handoff_level(level, release)
define handoff_level
handoff_$(1)_$(2) = $(addprefix $(HANDOFF_$(2))/$(1)/,$(1).gds $(1).v $(1).physical.v $(1).spef $(1).lef \
  $(VIEW_CORNERS:%=$(1)_%.lib) $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(1).$(mode).%.sdc)) \
  pin_order.csv $(1).readback.txt)

# source build
# Each folder notes the build that its views are taken from, and every view
# hangs on that note. A view written earlier from the other top can be
# newer than this build's database, so its date alone would keep it.
$(HANDOFF_$(2))/$(1)/logs/source.txt: FORCE
	@mkdir -p $$(@D)
	@echo '$($(1)_SOURCE_$(2))' > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

# layout and views
$(HANDOFF_$(2))/$(1)/$(1).gds: $($(1)_SOURCE_$(2))/final.gds $(HANDOFF_$(2))/$(1)/logs/source.txt
	cp $$< $$@

$(HANDOFF_$(2))/$(1)/$(1).spef: $($(1)_SOURCE_$(2))/final.odb $(HANDOFF_$(2))/$(1)/logs/source.txt
	cp $($(1)_SOURCE_$(2))/final.spef $$@

$(HANDOFF_$(2))/$(1)/$(1).lef $(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(1)/$(1)_%.lib): $(HANDOFF_$(2))/$(1)/%: \
  $($(1)_SOURCE_$(2))/views/% $(HANDOFF_$(2))/$(1)/logs/source.txt
	cp $$< $$@

# netlists
$(HANDOFF_$(2))/$(1)/$(1).physical.v: $($(1)_SOURCE_$(2))/final.odb $(HANDOFF_$(2))/$(1)/logs/source.txt \
  flow/write_netlist.tcl
	@echo "$(1) hand-off netlist, release $(2)"
	@DATABASE=$$< NETLIST=$$@ $(PNR) flow/write_netlist.tcl > $$(@D)/logs/netlist.log 2>&1 \
	  || { tail -n 20 $$(@D)/logs/netlist.log; exit 1; }

$(HANDOFF_$(2))/$(1)/$(1).v: $(HANDOFF_$(2))/$(1)/$(1).physical.v
	grep -Ev '^ *$(PHYSICAL_CELLS) [^ ]+ \(\);' $$< > $$@.new
	@if grep -Eq '^ *$(PHYSICAL_CELLS) ' $$@.new; then \
	  echo "$(1): physical-only cells with connections are left in $$@.new"; exit 1; fi
	@mv $$@.new $$@

# constraints, one session for each mode and corner
$(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(1)/$(1).$(mode).%.sdc)): \
  $(HANDOFF_$(2))/$(1)/$(1).%.sdc: $($(1)_SOURCE_$(2))/final.odb $(HANDOFF_$(2))/$(1)/logs/source.txt \
  $($(1)_BLOCK_VIEWS) $(HANDOFF_MODES:%=constraints/$(1).%.sdc) flow/handoff_sdc.tcl flow/open.tcl flow/kit.tcl
	@echo "$(1) hand-off constraints $$*, release $(2)"
	@LEVEL=$(1) BUILD_DIR=$($(1)_SOURCE_$(2)) THREADS=$(THREADS) VT='$(VT)' BOXES='$($(1)_BOXES)' \
	  MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) \
	  SDC=constraints/$(1).$$(basename $$*).sdc HANDOFF_SDC=$$@ \
	  ROUTING_LAYERS=$($(1)_MIN_ROUTING_LAYER)-$($(1)_MAX_ROUTING_LAYER) \
	  $(PNR) flow/handoff_sdc.tcl > $$(@D)/logs/$$*.log 2>&1 \
	  || { tail -n 20 $$(@D)/logs/$$*.log; exit 1; }

# pin order
$(HANDOFF_$(2))/$(1)/pin_order.csv: $($(1)_SOURCE_$(2))/final.odb $(HANDOFF_$(2))/$(1)/logs/source.txt \
  $($(1)_PORTS_$(2)) scripts/pin_order.py scripts/check_floorplan.py
	$(PYTHON) scripts/pin_order.py $($(1)_SOURCE_$(2))/final.def $$@ $($(1)_PORTS_$(2))

ifneq ($(HANDOFF_BASE_$(2)),)
$(HANDOFF_$(2))/$(1)/readback/pin_order.txt: $(HANDOFF_$(2))/$(1)/pin_order.csv \
  $(HANDOFF_$(HANDOFF_BASE_$(2)))/$(1)/pin_order.csv
	@mkdir -p $$(@D)
	@cmp -s $$^ || { diff $$^ | head -n 20; rm -f $$@; \
	  echo "$(1): the pin order of release $(2) differs from that of release $(HANDOFF_BASE_$(2))"; exit 1; }
	@awk -v level=$(1) -v base=$(HANDOFF_BASE_$(2)) 'END { \
	  print level " pin order against release " base; \
	  printf "  %-14s %d, in the same order, each on the same side and layer and at the same place\n", "pins", NR - 1 }' \
	  $$< > $$@
endif

# read-back
# A failed session leaves no report behind, so the next run tries again.
$(HANDOFF_$(2))/$(1)/readback/layout_pins.txt: $(HANDOFF_$(2))/$(1)/$(1).gds flow/readback_gds.py
	@mkdir -p $$(@D)
	@LEVEL=$(1) GDS=$$< LAYOUT_PINS=$$@ $(KLAYOUT) -r flow/readback_gds.py > $$(@D)/layout_pins.log 2>&1 \
	  || { cat $$(@D)/layout_pins.log; rm -f $$@; exit 1; }

$(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(1)/readback/%.txt): $(HANDOFF_$(2))/$(1)/readback/%.txt: \
  $(HANDOFF_$(2))/$(1)/readback/layout_pins.txt $(HANDOFF_$(2))/$(1)/$(1)_%.lib \
  $(HANDOFF_$(2))/$(1)/$(1).func.%.sdc $(HANDOFF_$(2))/$(1)/$(1).v $(HANDOFF_$(2))/$(1)/$(1).spef \
  $(HANDOFF_$(2))/$(1)/$(1).lef \
  $(foreach block,$($(1)_BOXES),$(HANDOFF_$(2))/$(block)/$(block)_%.lib $(HANDOFF_$(2))/$(block)/$(block).lef) \
  flow/readback.tcl flow/kit.tcl
	@echo "$(1) read-back $$*, release $(2)"
	@LEVEL=$(1) CORNER=$$* HANDOFF_DIR=$(HANDOFF_$(2))/$(1) REPORT=$$@ THREADS=$(THREADS) VT='$(VT)' \
	  BOXES='$($(1)_BOXES)' $(PNR) flow/readback.tcl > $$(@D)/$$*.log 2>&1 \
	  || { tail -n 30 $$(@D)/$$*.log; rm -f $$@; exit 1; }

# Both modes' hand-off constraints against the mode's own, at each corner.
$(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(1)/readback/constraints.$(mode).%.txt)): \
  $(HANDOFF_$(2))/$(1)/readback/constraints.%.txt: $(HANDOFF_$(2))/$(1)/$(1).%.sdc \
  $(HANDOFF_MODES:%=constraints/$(1).%.sdc) $(HANDOFF_$(2))/$(1)/$(1).v $(HANDOFF_$(2))/$(1)/$(1).spef \
  $(foreach block,$($(1)_BOXES),$(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(block)/$(block)_%.lib) \
    $(HANDOFF_$(2))/$(block)/$(block).lef) \
  flow/sdc_compare.tcl flow/kit.tcl
	@mkdir -p $$(@D)
	@echo "$(1) constraints compared $$*, release $(2)"
	@LEVEL=$(1) MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) HANDOFF_DIR=$(HANDOFF_$(2))/$(1) \
	  MODE_SDC=constraints/$(1).$$(basename $$*).sdc TOLERANCE=$(SDC_TOLERANCE) REPORT=$$@ \
	  THREADS=$(THREADS) VT='$(VT)' BOXES='$($(1)_BOXES)' \
	  $(PNR) flow/sdc_compare.tcl > $$(@D)/constraints.$$*.log 2>&1 \
	  || { tail -n 30 $$(@D)/constraints.$$*.log; rm -f $$@; exit 1; }

$(HANDOFF_$(2))/$(1)/$(1).readback.txt: \
  $(if $(HANDOFF_BASE_$(2)),$(HANDOFF_$(2))/$(1)/readback/pin_order.txt) \
  $(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(1)/readback/%.txt) \
  $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(1)/readback/constraints.$(mode).%.txt))
	awk 'FNR == 1 && NR > 1 { print "" } { print }' $$^ > $$@
	@cat $$@
endef

$(foreach release,$(HANDOFF_RELEASES),$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_level,$(level),$(release)))))

# ---------------------------------------------------------------- targets
# make handoff writes release 1.1 to $(BUILD)/handoff, make handoff-1.0
# writes release 1.0 to $(BUILD)/handoff_1.0.
.PHONY: handoff handoff-tile handoff-top handoff-1.0

handoff: handoff-tile handoff-top

handoff-tile: $(handoff_hrre_tile_1.1)
handoff-top:  $(handoff_hrre_top_1.1)
handoff-1.0:  $(handoff_hrre_tile_1.0) $(handoff_hrre_top_1.0)
