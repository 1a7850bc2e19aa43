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
# Release 1.3 delivers grade 1600 with spares (base B) at both levels and
# base B's top after the reserved header ECO (revision 1.2), release 1.1
# the top of the flare offset ECO and release 1.0 the released top. Each
# release is written to its own folder, so all can be kept. Releases 1.0
# and 1.1 hold the same tile, release 1.3 base B's tile in both its parts.
# The pins of every level must stay exactly where and in the order that
# the base release put them. Release 1.2, grade 1600 without spares, is
# written from its own commit.
HANDOFF_RELEASES     = 1.3 1.3r 1.1 1.0
HANDOFF_1.3          = $(BUILD)/handoff_1.3/base_b
HANDOFF_1.3r         = $(BUILD)/handoff_1.3/revision_1.2
HANDOFF_1.1          = $(BUILD)/handoff
HANDOFF_1.0          = $(BUILD)/handoff_1.0
HANDOFF_BASE_1.3     = 1.0
HANDOFF_BASE_1.3r    = 1.0
HANDOFF_BASE_1.1     = 1.0

# The clock arrival that the stand-alone constraints resolve port delays
# with (flow/handoff_sdc.tcl): releases 1.0 and 1.1 keep the mean over the
# registers that they were released with, release 1.3 takes the arrival
# at the mode's reference register.
HANDOFF_ARRIVAL_1.3  = reference
HANDOFF_ARRIVAL_1.3r = reference
HANDOFF_ARRIVAL_1.1  = mean
HANDOFF_ARRIVAL_1.0  = mean

# source levels
hrre_tile_SOURCE_1.3  = $(GRADE_TILE)
hrre_tile_SOURCE_1.3r = $(GRADE_TILE)
hrre_tile_SOURCE_1.1  = $(BUILD)/hrre_tile
hrre_tile_SOURCE_1.0  = $(BUILD)/hrre_tile
hrre_top_SOURCE_1.3   = $(BUILD)/hrre_top_1600
hrre_top_SOURCE_1.3r  = $(RESERVED)
hrre_top_SOURCE_1.1   = $(FLARE)
hrre_top_SOURCE_1.0   = $(BUILD)/hrre_top

# port lists
hrre_tile_PORTS_1.3   = $(FLARE_SRC)/rtl/hrre_tile.sv
hrre_tile_PORTS_1.3r  = $(FLARE_SRC)/rtl/hrre_tile.sv
hrre_tile_PORTS_1.1   = rtl/hrre_tile.sv
hrre_tile_PORTS_1.0   = rtl/hrre_tile.sv
hrre_top_PORTS_1.3    = $(FLARE_SRC)/rtl/hrre_top.sv
hrre_top_PORTS_1.3r   = $(RESERVED_SRC)/rtl/hrre_top.sv
hrre_top_PORTS_1.1    = $(FLARE_SRC)/rtl/hrre_top.sv
hrre_top_PORTS_1.0    = rtl/hrre_top.sv

# mode constraints, one file a mode: PREFIX.MODE.sdc
hrre_tile_CONSTRAINTS_1.3  = constraints/hrre_tile_1600
hrre_tile_CONSTRAINTS_1.3r = constraints/hrre_tile_1600
hrre_tile_CONSTRAINTS_1.1  = constraints/hrre_tile
hrre_tile_CONSTRAINTS_1.0  = constraints/hrre_tile
hrre_top_CONSTRAINTS_1.3   = constraints/hrre_top_1600
hrre_top_CONSTRAINTS_1.3r  = constraints/hrre_top_1600
hrre_top_CONSTRAINTS_1.1   = constraints/hrre_top
hrre_top_CONSTRAINTS_1.0   = constraints/hrre_top

# Flavours of every session on a release's files. The grade's netlists hold
# the SLVT cells of its timing repair, which must be read with the others.
$(foreach release,1.3 1.3r,$(eval hrre_tile_VT_$(release) = $(hrre_tile_1600_VT)) \
  $(eval hrre_tile_REPAIR_VT_$(release) = $(hrre_tile_1600_REPAIR_VT)) \
  $(eval hrre_top_VT_$(release) = $(hrre_top_1600_VT)) \
  $(eval hrre_top_REPAIR_VT_$(release) = $(hrre_top_1600_REPAIR_VT)))

handoff_vt        = $(or $($(1)_VT_$(2)),$(VT))
handoff_repair_vt = $($(1)_REPAIR_VT_$(2))

# A level reads each of its blocks from the views of that block's source
# level in the same release.
handoff_block_dirs  = $(foreach block,$($(1)_BOXES),$($(block)_SOURCE_$(2)))
handoff_block_views = $(foreach block,$($(1)_BOXES),$($(block)_SOURCE_$(2))/views/$(block).lef \
  $(VIEW_CORNERS:%=$($(block)_SOURCE_$(2))/views/$(block)_%.lib))

# The top's port registers, whose clock insertion delay the read-back
# reports.
hrre_top_CLOCK_PORTS = in_* out_*

# The ECOs' and the grade's port lists come from the patched copies of the
# RTL.
$(FLARE_SRC)/rtl/hrre_top.sv $(FLARE_SRC)/rtl/hrre_tile.sv: $(FLARE_SRC)/patched.md5
$(RESERVED_SRC)/rtl/hrre_top.sv: $(RESERVED_SRC)/patched.md5

# ---------------------------------------------------------------- top views
# The top's abstract and timing views are written from its final database,
# one session a view, as the tile's are. Their SDC leaves out the driving
# cells and the scan_en case analysis, so that the views hold the arcs of
# both modes. Each session records the block views it read, and a view is
# written again while its record is missing.
# top_views(source, release)
define top_views
$(1)/views/hrre_top.views.sdc: $(hrre_top_CONSTRAINTS_$(2)).func.sdc $(1)/final.odb
	@mkdir -p $$(@D)/logs
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $$< > $$@

$(foreach view,lef $(VIEW_CORNERS),$(eval $(call top_view,$(1),$(2),$(view))))
endef

# top_view(source, release, view)
define top_view
$(1)/views/$(if $(filter lef,$(3)),hrre_top.lef,hrre_top_$(3).lib) $(1)/views/logs/blocks.views.$(3).txt &: \
  $(1)/views/hrre_top.views.sdc $(call handoff_block_views,hrre_top,$(2)) \
  flow/views.tcl flow/block_record.tcl flow/open.tcl flow/kit.tcl
	@mkdir -p $(1)/views/logs
	@echo "$(notdir $(1)) views $(3)"
	@rm -f $(1)/views/logs/blocks.views.$(3).txt
	@LEVEL=hrre_top BUILD_DIR=$(1) THREADS=$(THREADS) BOXES='$(hrre_top_BOXES)' \
	  VT='$(call handoff_vt,hrre_top,$(2))' REPAIR_VT='$(call handoff_repair_vt,hrre_top,$(2))' \
	  BLOCK_DIRS='$(call handoff_block_dirs,hrre_top,$(2))' \
	  SDC=$(1)/views/hrre_top.views.sdc VIEW=$(3) VIEW_SOURCE=final \
	  ROUTING_LAYERS=$(hrre_top_MIN_ROUTING_LAYER)-$(hrre_top_MAX_ROUTING_LAYER) \
	  SESSION=flow/views.tcl BLOCK_RECORD=$(1)/views/logs/blocks.views.$(3).txt \
	  $(PNR) flow/block_record.tcl > $(1)/views/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(1)/views/logs/$(3).log; exit 1; }
endef

# Every top source is built once, with the settings of the first release
# that takes it.
$(foreach source,$(sort $(foreach release,$(HANDOFF_RELEASES),$(hrre_top_SOURCE_$(release)))), \
  $(eval $(call top_views,$(source),$(firstword $(foreach release,$(HANDOFF_RELEASES), \
    $(if $(filter $(source),$(hrre_top_SOURCE_$(release))),$(release)))))))

# ---------------------------------------------------------------- each level
# GDS, netlists, parasitics, abstract, timing views, the stand-alone
# constraints of each mode and corner, pin order, scan chains and the
# read-back report.
# The final stage writes the parasitics, DEF and netlist beside its
# database, which stands for all of them as a prerequisite.
# handoff_level(level, release)
define handoff_level
handoff_$(1)_$(2) = $(addprefix $(HANDOFF_$(2))/$(1)/,$(1).gds $(1).v $(1).physical.v $(1).spef $(1).lef \
  $(VIEW_CORNERS:%=$(1)_%.lib) $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(1).$(mode).%.sdc)) \
  pin_order.csv scan_chains.json $(1).readback.txt)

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
# Each session records the block views it read beside its log.
$(HANDOFF_$(2))/$(1)/$(1).%.sdc $(HANDOFF_$(2))/$(1)/logs/blocks.sdc.%.txt: \
  $($(1)_SOURCE_$(2))/final.odb $(HANDOFF_$(2))/$(1)/logs/source.txt $(call handoff_block_views,$(1),$(2)) \
  $(HANDOFF_MODES:%=$($(1)_CONSTRAINTS_$(2)).%.sdc) flow/handoff_sdc.tcl flow/block_record.tcl flow/open.tcl flow/kit.tcl
	@echo "$(1) hand-off constraints $$*, release $(2)"
	@rm -f $(HANDOFF_$(2))/$(1)/logs/blocks.sdc.$$*.txt
	@LEVEL=$(1) BUILD_DIR=$($(1)_SOURCE_$(2)) THREADS=$(THREADS) BOXES='$($(1)_BOXES)' \
	  VT='$(call handoff_vt,$(1),$(2))' REPAIR_VT='$(call handoff_repair_vt,$(1),$(2))' \
	  BLOCK_DIRS='$(call handoff_block_dirs,$(1),$(2))' \
	  MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) ARRIVAL=$(HANDOFF_ARRIVAL_$(2)) \
	  SDC=$($(1)_CONSTRAINTS_$(2)).$$(basename $$*).sdc HANDOFF_SDC=$(HANDOFF_$(2))/$(1)/$(1).$$*.sdc \
	  ROUTING_LAYERS=$($(1)_MIN_ROUTING_LAYER)-$($(1)_MAX_ROUTING_LAYER) \
	  SESSION=flow/handoff_sdc.tcl BLOCK_RECORD=$(HANDOFF_$(2))/$(1)/logs/blocks.sdc.$$*.txt \
	  $(PNR) flow/block_record.tcl > $(HANDOFF_$(2))/$(1)/logs/$$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_$(2))/$(1)/logs/$$*.log; exit 1; }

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
	@LEVEL=$(1) CORNER=$$* HANDOFF_DIR=$(HANDOFF_$(2))/$(1) REPORT=$$@ THREADS=$(THREADS) \
	  VT='$(call handoff_vt,$(1),$(2))' REPAIR_VT='$(call handoff_repair_vt,$(1),$(2))' \
	  BOXES='$($(1)_BOXES)' CLOCK_PORTS='$($(1)_CLOCK_PORTS)' $(PNR) flow/readback.tcl > $$(@D)/$$*.log 2>&1 \
	  || { tail -n 30 $$(@D)/$$*.log; rm -f $$@; exit 1; }

# Both modes' hand-off constraints against the mode's own, at each corner.
$(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(1)/readback/constraints.$(mode).%.txt)): \
  $(HANDOFF_$(2))/$(1)/readback/constraints.%.txt: $(HANDOFF_$(2))/$(1)/$(1).%.sdc \
  $(HANDOFF_MODES:%=$($(1)_CONSTRAINTS_$(2)).%.sdc) $(HANDOFF_$(2))/$(1)/$(1).v $(HANDOFF_$(2))/$(1)/$(1).spef \
  $(foreach block,$($(1)_BOXES),$(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(block)/$(block)_%.lib) \
    $(HANDOFF_$(2))/$(block)/$(block).lef) \
  flow/sdc_compare.tcl flow/kit.tcl
	@mkdir -p $$(@D)
	@echo "$(1) constraints compared $$*, release $(2)"
	@LEVEL=$(1) MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) HANDOFF_DIR=$(HANDOFF_$(2))/$(1) \
	  MODE_SDC=$($(1)_CONSTRAINTS_$(2)).$$(basename $$*).sdc TOLERANCE=$(SDC_TOLERANCE) REPORT=$$@ \
	  THREADS=$(THREADS) VT='$(call handoff_vt,$(1),$(2))' REPAIR_VT='$(call handoff_repair_vt,$(1),$(2))' \
	  BOXES='$($(1)_BOXES)' \
	  $(PNR) flow/sdc_compare.tcl > $$(@D)/constraints.$$*.log 2>&1 \
	  || { tail -n 30 $$(@D)/constraints.$$*.log; rm -f $$@; exit 1; }

# Scan chains from the hand-off netlists, the blocks' with the level's.
# Each chain must run from its own scan_in bit to the scan_out bit of the
# same index, and every scan flop must be on a chain.
$(HANDOFF_$(2))/$(1)/scan_chains.json $(HANDOFF_$(2))/$(1)/readback/scan_chains.txt &: \
  $(foreach block,$($(1)_BOXES),$(HANDOFF_$(2))/$(block)/$(block).v) $(HANDOFF_$(2))/$(1)/$(1).v \
  scripts/scan_description.py scripts/scan_chains.py
	@mkdir -p $(HANDOFF_$(2))/$(1)/readback
	@echo "$(1) scan chains, release $(2)"
	@$(PYTHON) scripts/scan_description.py --top $(1) --output $(HANDOFF_$(2))/$(1)/scan_chains.json \
	  --summary $(HANDOFF_$(2))/$(1)/readback/scan_chains.txt \
	  $(foreach block,$($(1)_BOXES),$(HANDOFF_$(2))/$(block)/$(block).v) $(HANDOFF_$(2))/$(1)/$(1).v \
	  > $(HANDOFF_$(2))/$(1)/readback/scan_chains.log 2>&1 \
	  || { cat $(HANDOFF_$(2))/$(1)/readback/scan_chains.log; \
	       rm -f $(HANDOFF_$(2))/$(1)/scan_chains.json $(HANDOFF_$(2))/$(1)/readback/scan_chains.txt; exit 1; }

ifneq ($($(1)_BOXES),)
# blocks
# Both grades' tiles have the same ports and outline, so a level built or
# read with the other grade's tile would pass every other check. The
# level's GDS must hold exactly each block's GDS of the same release, each
# place of it where and as the level's DEF puts it, its database the
# block's abstract, and each of its sessions the block's timing views.
$(HANDOFF_$(2))/$(1)/readback/blocks_layout.txt: $(HANDOFF_$(2))/$(1)/$(1).gds \
  $(foreach block,$($(1)_BOXES),$(HANDOFF_$(2))/$(block)/$(block).gds $(HANDOFF_$(2))/$(block)/$(block).lef) \
  $($(1)_SOURCE_$(2))/final.odb $(HANDOFF_$(2))/$(1)/logs/source.txt flow/readback_blocks.py
	@mkdir -p $$(@D)
	@echo "$(1) blocks in the layout, release $(2)"
	@LEVEL=$(1) GDS=$$< BLOCKS='$($(1)_BOXES)' DEF=$($(1)_SOURCE_$(2))/final.def \
	  BLOCK_GDS='$(foreach block,$($(1)_BOXES),$(HANDOFF_$(2))/$(block)/$(block).gds)' \
	  BLOCK_LEFS='$(foreach block,$($(1)_BOXES),$(HANDOFF_$(2))/$(block)/$(block).lef)' REPORT=$$@ \
	  $(KLAYOUT) -r flow/readback_blocks.py > $$(@D)/blocks_layout.log 2>&1 \
	  || { cat $$(@D)/blocks_layout.log; rm -f $$@; exit 1; }

$(1)_RECORDS_$(2) = $(foreach view,lef $(VIEW_CORNERS),$($(1)_SOURCE_$(2))/views/logs/blocks.views.$(view).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(1)/logs/blocks.sdc.$(mode).%.txt))

$(HANDOFF_$(2))/$(1)/readback/blocks_views.txt: $$($(1)_RECORDS_$(2)) $($(1)_SOURCE_$(2))/final.odb \
  $(HANDOFF_$(2))/$(1)/logs/source.txt \
  $(foreach block,$($(1)_BOXES),$(HANDOFF_$(2))/$(block)/$(block).lef $(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(block)/$(block)_%.lib)) \
  flow/block_abstract.tcl scripts/block_identity.py flow/kit.tcl
	@mkdir -p $$(@D)
	@echo "$(1) block views, release $(2)"
	@BLOCKS='$($(1)_BOXES)' DATABASE=$($(1)_SOURCE_$(2))/final.odb OUTPUT=$$(@D)/abstract_level.txt \
	  $(PNR) flow/block_abstract.tcl > $$(@D)/abstract_level.log 2>&1 \
	  || { tail -n 20 $$(@D)/abstract_level.log; exit 1; }
	@BLOCKS='$($(1)_BOXES)' BLOCK_LEFS='$(foreach block,$($(1)_BOXES),$(HANDOFF_$(2))/$(block)/$(block).lef)' \
	  OUTPUT=$$(@D)/abstract_blocks.txt $(PNR) flow/block_abstract.tcl > $$(@D)/abstract_blocks.log 2>&1 \
	  || { tail -n 20 $$(@D)/abstract_blocks.log; exit 1; }
	@$(PYTHON) scripts/block_identity.py --level $(1) \
	  $(foreach block,$($(1)_BOXES),--block $(block)=$(HANDOFF_$(2))/$(block)) \
	  --level-abstract $$(@D)/abstract_level.txt --block-abstract $$(@D)/abstract_blocks.txt \
	  --report $$@ $$($(1)_RECORDS_$(2)) > $$(@D)/blocks_views.log 2>&1 \
	  || { cat $$(@D)/blocks_views.log; rm -f $$@; exit 1; }
endif

$(HANDOFF_$(2))/$(1)/$(1).readback.txt: \
  $(if $(HANDOFF_BASE_$(2)),$(HANDOFF_$(2))/$(1)/readback/pin_order.txt) \
  $(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(1)/readback/%.txt) \
  $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF_$(2))/$(1)/readback/constraints.$(mode).%.txt)) \
  $(HANDOFF_$(2))/$(1)/readback/scan_chains.txt \
  $(if $($(1)_BOXES),$(HANDOFF_$(2))/$(1)/readback/blocks_layout.txt $(HANDOFF_$(2))/$(1)/readback/blocks_views.txt)
	awk 'FNR == 1 && NR > 1 { print "" } { print }' $$^ > $$@
	@cat $$@
endef

$(foreach release,$(HANDOFF_RELEASES),$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_level,$(level),$(release)))))

# ---------------------------------------------------------------- base layers
# Release 1.3 carries the committed digest of base B's base layers, which
# a later metal-only fix must start from.
HANDOFF_DIGESTS = $(addprefix $(BUILD)/handoff_1.3/base_layers/,$(notdir $(BASE_DIGEST_TILE) $(BASE_DIGEST_TOP)))

$(HANDOFF_DIGESTS): $(BUILD)/handoff_1.3/base_layers/%: signoff/% $(RESERVED)/reports/0_start.txt
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- targets
# make handoff writes release 1.1 to $(BUILD)/handoff, make handoff-1.0
# release 1.0 to $(BUILD)/handoff_1.0 and make handoff-1.3 release 1.3,
# base B and revision 1.2, to $(BUILD)/handoff_1.3.
.PHONY: handoff handoff-tile handoff-top handoff-1.0 handoff-1.3

handoff: handoff-tile handoff-top

handoff-tile: $(handoff_hrre_tile_1.1)
handoff-top:  $(handoff_hrre_top_1.1)
handoff-1.0:  $(handoff_hrre_tile_1.0) $(handoff_hrre_top_1.0)
handoff-1.3:  $(handoff_hrre_tile_1.3) $(handoff_hrre_top_1.3) $(handoff_hrre_tile_1.3r) $(handoff_hrre_top_1.3r) \
              $(HANDOFF_DIGESTS)
