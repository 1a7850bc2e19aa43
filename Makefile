# ============================================================================
# Makefile
# Synthesis and layout stages of the renderer tile and top
# ============================================================================

THREADS = 8
VT      = L
BUILD   = build

include tools/tools.mk
include flow/hrre_tile/config.mk flow/hrre_top/config.mk

# ---------------------------------------------------------------- sources
PKG_RTL       = rtl/hrre_pkg.sv
hrre_tile_RTL = $(PKG_RTL) rtl/hrre_clock_gate.sv rtl/hrre_tile_cfg.sv rtl/hrre_row_pass.sv \
                rtl/hrre_line_ctrl.sv rtl/hrre_col_pass.sv rtl/hrre_tile.sv
hrre_top_RTL  = $(PKG_RTL) $(filter-out $(PKG_RTL),$(sort $(wildcard rtl/*.sv)))

hrre_tile_SDC = constraints/hrre_tile.func.sdc
hrre_top_SDC  = constraints/hrre_top.func.sdc

# The top is built around the hardened tile, which it reads as an abstract
# and a timing view of each corner.
hrre_tile_BOXES =
hrre_top_BOXES  = hrre_tile

VIEW_CORNERS          = SS TT FF
hrre_tile_VIEW_STAGE  = 11_final
hrre_tile_VIEW_SOURCE = final
TILE_VIEW_DIR         = $(BUILD)/hrre_tile/views
TILE_VIEWS            = $(TILE_VIEW_DIR)/hrre_tile.lef $(VIEW_CORNERS:%=$(TILE_VIEW_DIR)/hrre_tile_%.lib)
hrre_top_BLOCK_VIEWS  = $(TILE_VIEWS)
hrre_top_BLOCK_LEVELS = hrre_tile

# The top sizes its macros' clock branch from the tile's insertion delay to
# its line-buffer registers, which the tile's final stage reports.
hrre_top_BLOCK_REPORTS = $(BUILD)/hrre_tile/reports/line_buffer_clock.txt

# ---------------------------------------------------------------- targets
.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile final-tile views-tile synth-top \
        floorplan-top place-top cts-top route-top final-top flow-ci clean-tile clean-top FORCE

synth-tile:     $(BUILD)/hrre_tile/1_synth.v
floorplan-tile: $(BUILD)/hrre_tile/2_floorplan.odb
place-tile:     $(BUILD)/hrre_tile/reports/7_report.rpt
cts-tile:       $(BUILD)/hrre_tile/7_cts.odb
route-tile:     $(BUILD)/hrre_tile/9_droute.odb
final-tile:     $(BUILD)/hrre_tile/final.gds
views-tile:     $(TILE_VIEWS)
synth-top:      $(BUILD)/hrre_top/1_synth.v
floorplan-top:  $(BUILD)/hrre_top/2_floorplan.odb
place-top:      $(BUILD)/hrre_top/reports/7_report.rpt $(BUILD)/hrre_top/reports/7_groute.rpt \
                $(BUILD)/hrre_top/reports/placed.png
cts-top:        $(BUILD)/hrre_top/7_cts.odb
route-top:      $(BUILD)/hrre_top/9_droute.odb
final-top:      $(BUILD)/hrre_top/final.gds

# Each level as far as its flow goes.
flow-ci: place-tile final-tile views-tile synth-top place-top final-top

clean-tile clean-top: clean-%:
	rm -rf $(BUILD)/hrre_$*

# ---------------------------------------------------------------- content stamps
# A stamp holds the md5 of a stage's inputs and settings, and is rewritten
# only when that sum changes. Stages depend on stamps, never on source dates,
# so a fresh checkout redoes nothing and any changed input redoes its stage
# and those after it.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } | md5sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$* $(@F): inputs changed"; fi
endef

# A level's flavours: its own or the default, then those that only setup
# repair may choose, with their share of the cells.
LEVEL_VT = $(or $($*_VT),$(VT)) $($*_REPAIR_VT) $($*_REPAIR_VT_SHARE)

# Runs one stage into its log and records how long it took. A level names
# its module when that differs from the level, and the levels of the blocks
# it holds.
define stage
	@mkdir -p $(BUILD)/$*/logs
	@echo "$* $(1)"
	@start=$$(date +%s.%N); \
	LEVEL=$* MODULE=$(call level_top,$*) BUILD_DIR=$(BUILD)/$* THREADS=$(THREADS) SDC=$($*_SDC) \
	  VT='$(or $($*_VT),$(VT))' REPAIR_VT='$($*_REPAIR_VT)' REPAIR_VT_SHARE='$($*_REPAIR_VT_SHARE)' \
	  BLOCK_DIRS='$(addprefix $(BUILD)/,$($*_BLOCK_LEVELS))' \
	  ROUTING_LAYERS=$($*_MIN_ROUTING_LAYER)-$($*_MAX_ROUTING_LAYER) \
	  UTILIZATION=$($*_UTILIZATION) PLACE_DENSITY=$($*_PLACE_DENSITY) \
	  BOXES='$($*_BOXES)' SCAN_CHAINS='$($*_SCAN_CHAINS)' \
	  $(2) > $(BUILD)/$*/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$*/logs/$(1).log; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v stage="$* $(1)" \
	  'BEGIN { printf "%s %.1f s\n", stage, end - start }' | tee -a $(BUILD)/$*/logs/runtimes.txt
endef

STAMPS     = $(BUILD)/%/stamps
LAYOUT_KIT = flow/kit.tcl flow/open.tcl flow/$*/config.mk $($*_SDC) $($*_BLOCK_VIEWS) $($*_SHARED_SCRIPTS)

# Each stamp past the first hangs on the stage before it and sums that
# stage's stamp, so a stage reruns only when its own inputs or an earlier
# stage's inputs changed.
$(STAMPS)/1_synth.md5: FORCE
	$(call stamp,flow/kit.tcl $(SYNTH_SCRIPT) $($*_RTL) $($*_SDC),$(LEVEL_VT) $($*_BOXES) $(SYNTH_EFFORT))

$(STAMPS)/2_floorplan.md5: $(BUILD)/%/1_synth.v FORCE
	$(call stamp,$(@D)/1_synth.md5 $(LAYOUT_KIT) flow/floorplan.tcl $(wildcard flow/$*/*.tcl),$(LEVEL_VT) $($*_UTILIZATION))

$(STAMPS)/3_scan.md5: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$(@D)/2_floorplan.md5 $(LAYOUT_KIT) flow/scan_swap.tcl $(if $($*_SPARE_RADIUS),flow/spares.tcl),$(LEVEL_VT) $($*_SPARE_RADIUS))

$(STAMPS)/4_gplace.md5: $(BUILD)/%/3_scan.odb FORCE
	$(call stamp,$(@D)/3_scan.md5 $(LAYOUT_KIT) flow/global_place.tcl,$(LEVEL_VT) $($*_PLACE_DENSITY))

$(STAMPS)/5_stitch.md5: $(BUILD)/%/4_gplace.odb FORCE
	$(call stamp,$(@D)/4_gplace.md5 $(LAYOUT_KIT) flow/scan_stitch.tcl,$(LEVEL_VT))

$(STAMPS)/6_dplace.md5: $(BUILD)/%/5_stitch.odb FORCE
	$(call stamp,$(@D)/5_stitch.md5 $(LAYOUT_KIT) flow/detail_place.tcl,$(LEVEL_VT))

$(STAMPS)/7_report.md5: $(BUILD)/%/6_dplace.odb FORCE
	$(call stamp,$(@D)/6_dplace.md5 $(LAYOUT_KIT) flow/report.tcl,$(LEVEL_VT))

# ---------------------------------------------------------------- stages
$(BUILD)/%/1_synth.v: $(STAMPS)/1_synth.md5
	$(call stage,1_synth,RTL='$($*_RTL)' BOXES='$($*_BOXES)' SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH))

$(BUILD)/%/2_floorplan.odb: $(STAMPS)/2_floorplan.md5
	$(call stage,2_floorplan,$(PNR) flow/floorplan.tcl)

$(BUILD)/%/3_scan.odb: $(STAMPS)/3_scan.md5
	$(call stage,3_scan,SPARE_RADIUS=$($*_SPARE_RADIUS) SPARE_REGION=$($*_SPARE_REGION) SPARE_CLOCK=clk \
	  $(PNR) flow/scan_swap.tcl)

$(BUILD)/%/4_gplace.odb: $(STAMPS)/4_gplace.md5
	$(call stage,4_gplace,$(PNR) flow/global_place.tcl)

$(BUILD)/%/5_stitch.odb: $(STAMPS)/5_stitch.md5
	$(call stage,5_stitch,$(PNR) flow/scan_stitch.tcl)

$(BUILD)/%/6_dplace.odb: $(STAMPS)/6_dplace.md5
	$(call stage,6_dplace,$(PNR) flow/detail_place.tcl)

$(BUILD)/%/reports/7_report.rpt: $(STAMPS)/7_report.md5
	$(call stage,7_report,$(PNR) flow/report.tcl)
	@cat $@

# ---------------------------------------------------------------- routed levels
# A routed level goes on from its placement through the clock tree, global
# and detailed routing and a repair round on extracted parasitics, to fill
# and its final database, netlist, parasitics and GDS. These stages load
# the typical corner too, at which clock slew is judged.
ROUTED_LEVELS = hrre_tile hrre_top hrre_tile_1600 hrre_top_1600 hrre_tile_3tap hrre_top_3tap
ROUTE_CORNERS = ss ff tt
ROUTE_KIT     = $(LAYOUT_KIT) flow/summary.tcl flow/repair.tcl
ROUTE_STAGE   = CORNERS='$(ROUTE_CORNERS)' HOLD_MARGIN=$($*_HOLD_MARGIN) SETUP_MARGIN=$($*_SETUP_MARGIN)
KLAYOUT       = klayout -b

routed = $(ROUTED_LEVELS:%=$(BUILD)/%/$(1))

$(call routed,stamps/7_cts.md5): $(STAMPS)/7_cts.md5: $(BUILD)/%/6_dplace.odb FORCE
	$(call stamp,$(@D)/6_dplace.md5 $(ROUTE_KIT) flow/cts.tcl $(wildcard flow/$*/cts.tcl flow/$*/macro_clock*.tcl),$(LEVEL_VT) $(TREE_OPTIONS) $($*_HOLD_MARGIN) $($*_SETUP_MARGIN))

$(call routed,stamps/8_groute.md5): $(STAMPS)/8_groute.md5: $(BUILD)/%/7_cts.odb FORCE
	$(call stamp,$(@D)/7_cts.md5 $(ROUTE_KIT) flow/global_route.tcl,$(LEVEL_VT) $($*_HOLD_MARGIN) $($*_SETUP_MARGIN))

$(call routed,stamps/9_droute.md5): $(STAMPS)/9_droute.md5: $(BUILD)/%/8_groute.odb FORCE
	$(call stamp,$(@D)/8_groute.md5 $(ROUTE_KIT) flow/detail_route.tcl,$(LEVEL_VT))

$(call routed,stamps/10_eco.md5): $(STAMPS)/10_eco.md5: $(BUILD)/%/9_droute.odb FORCE
	$(call stamp,$(@D)/9_droute.md5 $(ROUTE_KIT) flow/eco.tcl $(wildcard flow/$*/eco.tcl flow/$*/macro_clock_nets.tcl) $($*_BLOCK_REPORTS),$(LEVEL_VT) $($*_HOLD_MARGIN) $($*_SETUP_MARGIN))

$(call routed,stamps/11_final.md5): $(STAMPS)/11_final.md5: $(BUILD)/%/10_eco.odb FORCE
	$(call stamp,$(@D)/10_eco.md5 $(ROUTE_KIT) flow/final.tcl,$(LEVEL_VT))

# A level's GDS takes in the GDS of each block it holds.
$(call routed,stamps/12_gds.md5): $(STAMPS)/12_gds.md5: $(BUILD)/%/final.odb FORCE
	$(call stamp,$(@D)/11_final.md5 flow/merge_gds.py $($*_BLOCK_LEVELS:%=$(BUILD)/%/final.gds),$(LEVEL_VT) $($*_GDS_ALLOW_EMPTY))

$(call routed,7_cts.odb): $(BUILD)/%/7_cts.odb: $(STAMPS)/7_cts.md5
	$(call stage,7_cts,$(ROUTE_STAGE) TREE_OPTIONS='$(TREE_OPTIONS)' $(PNR) flow/cts.tcl)

$(call routed,8_groute.odb): $(BUILD)/%/8_groute.odb: $(STAMPS)/8_groute.md5
	$(call stage,8_groute,$(ROUTE_STAGE) $(PNR) flow/global_route.tcl)

$(call routed,9_droute.odb): $(BUILD)/%/9_droute.odb: $(STAMPS)/9_droute.md5
	$(call stage,9_droute,$(ROUTE_STAGE) $(PNR) flow/detail_route.tcl)

$(call routed,10_eco.odb): $(BUILD)/%/10_eco.odb: $(STAMPS)/10_eco.md5
	$(call stage,10_eco,$(ROUTE_STAGE) $(PNR) flow/eco.tcl)

$(call routed,final.odb): $(BUILD)/%/final.odb: $(STAMPS)/11_final.md5
	$(call stage,11_final,$(ROUTE_STAGE) $(PNR) flow/final.tcl)
	@cat $(BUILD)/$*/reports/11_final.rpt

$(call routed,final.gds): $(BUILD)/%/final.gds: $(STAMPS)/12_gds.md5
	$(call stage,12_gds,GDS_ALLOW_EMPTY='$($*_GDS_ALLOW_EMPTY)' VT='$(or $($*_VT),$(VT)) $($*_REPAIR_VT)' $(KLAYOUT) -r flow/merge_gds.py)

# ---------------------------------------------------------------- tile views
# The top reads the tile as an abstract and one timing view a corner, each
# written in a session of its own from the tile's final database. The
# views take the tile's constraints less the driving cells, whose delay
# would otherwise enter every arc, and less the scan_en case analysis, so
# that each view holds the arcs of both modes. With the extracted
# parasitics of the routed tile, the arcs count through its clock tree.
# Their delay arcs are nominal and take the top's derate like any cell,
# while their setup and hold arcs carry the tile's own derate.

# Runs one view session of the tile into its log.
define view
	@mkdir -p $(TILE_VIEW_DIR)/logs
	@echo "hrre_tile views $(1)"
	@start=$$(date +%s.%N); \
	LEVEL=hrre_tile BUILD_DIR=$(BUILD)/hrre_tile THREADS=$(THREADS) VT='$(VT)' \
	  SDC=$(TILE_VIEW_DIR)/hrre_tile.views.sdc VIEW=$(1) VIEW_SOURCE=$(hrre_tile_VIEW_SOURCE) \
	  ROUTING_LAYERS=$(hrre_tile_MIN_ROUTING_LAYER)-$(hrre_tile_MAX_ROUTING_LAYER) \
	  $(PNR) flow/views.tcl > $(TILE_VIEW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(TILE_VIEW_DIR)/logs/$(1).log; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v stage="hrre_tile views $(1)" \
	  'BEGIN { printf "%s %.1f s\n", stage, end - start }' | tee -a $(TILE_VIEW_DIR)/logs/runtimes.txt
endef

$(TILE_VIEW_DIR)/stamps/views.md5: $(BUILD)/hrre_tile/$(hrre_tile_VIEW_SOURCE).odb FORCE
	$(call stamp,$(BUILD)/hrre_tile/stamps/$(hrre_tile_VIEW_STAGE).md5 flow/kit.tcl flow/open.tcl \
	  flow/views.tcl flow/hrre_tile/config.mk $(hrre_tile_SDC),$(VT) $(hrre_tile_VIEW_SOURCE))

$(TILE_VIEW_DIR)/hrre_tile.views.sdc: $(TILE_VIEW_DIR)/stamps/views.md5
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $(hrre_tile_SDC) > $@

$(TILE_VIEW_DIR)/hrre_tile.lef: $(TILE_VIEW_DIR)/hrre_tile.views.sdc
	$(call view,lef)

$(TILE_VIEW_DIR)/hrre_tile_%.lib: $(TILE_VIEW_DIR)/hrre_tile.views.sdc
	$(call view,$*)

# The top's floorplan waits for the views it reads, and its GDS for the
# tile's.
$(BUILD)/hrre_top/stamps/2_floorplan.md5: $(TILE_VIEWS)
$(BUILD)/hrre_top/stamps/12_gds.md5: $(BUILD)/hrre_tile/final.gds

# ---------------------------------------------------------------- top trial route
# A trial global route of the placed top gives its congestion and its
# timing on routed wire estimates before the clock tree.
$(STAMPS)/7_groute.md5: $(BUILD)/%/6_dplace.odb FORCE
	$(call stamp,$(@D)/6_dplace.md5 $(LAYOUT_KIT) flow/$*/global_route.tcl,$(LEVEL_VT))

$(BUILD)/%/reports/7_groute.rpt: $(STAMPS)/7_groute.md5
	$(call stage,7_groute,$(PNR) flow/$*/global_route.tcl)
	@cat $@

# ---------------------------------------------------------------- pictures
# The layout tools draw no pictures, so OpenROAD draws the placed DEF.
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

$(STAMPS)/8_picture.md5: $(BUILD)/%/6_dplace.odb FORCE
	$(call stamp,$(@D)/6_dplace.md5 flow/kit.tcl flow/picture.tcl $($*_BLOCK_VIEWS),$(LEVEL_VT))

$(BUILD)/%/reports/placed.png: $(STAMPS)/8_picture.md5
	$(call stage,8_picture,DEF=$(BUILD)/$*/6_dplace.def IMAGE=$@ $(OPENROAD) flow/picture.tcl)

# The small picture of the routed top in runs/ and the README.
picture-top: $(BUILD)/hrre_top/final.def
	BUILD_DIR=$(BUILD)/hrre_top BOXES=hrre_tile VT='$(VT)' DEF=$< IMAGE=runs/top_routed.png RESOLUTION=0.6 \
	  $(OPENROAD) flow/picture.tcl > $(BUILD)/hrre_top/logs/picture_routed.log 2>&1

# The grade's routed top for the README, and the flare offset ECO's top
# around its fill windows for its run record.
picture-top-1600: $(BUILD)/hrre_top_1600/final.def
	BUILD_DIR=$(BUILD)/hrre_top_1600 BOXES=hrre_tile BLOCK_DIRS=$(BUILD)/hrre_tile_1600 VT='L SL' DEF=$< \
	  IMAGE=runs/top_1600_routed.png RESOLUTION=0.6 \
	  $(OPENROAD) flow/picture.tcl > $(BUILD)/hrre_top_1600/logs/picture_routed.log 2>&1

picture-flare: $(addprefix $(BUILD)/hrre_top_flare/,final.gds final.def reports/windows.txt)
	GDS=$(FLARE)/final.gds DEF=$(FLARE)/final.def WINDOWS=$(FLARE)/reports/windows.txt \
	  NEW_CELLS='$(FLARE)/reports/added_cells.txt $(FLARE)/reports/repair_cells.txt' NEW_FILL=eco_flare_fill_ \
	  LEFS='$(FLARE_LEFS)' BLOCKS='$(hrre_top_BOXES)' THREADS=4 IMAGE=runs/top_flare_windows.png \
	  $(KLAYOUT) -r flow/picture_windows.py

# Base B's routed top with its spare groups for the README, and the
# reserved header ECO's top around its used spares for its run record.
picture-spares-1600: $(addprefix $(BUILD)/hrre_top_1600/,final.gds final.def)
	GDS=$(BASE_TOP)/final.gds DEF=$(BASE_TOP)/final.def LEFS='$(RESERVED_LEFS)' BLOCKS='$(hrre_top_BOXES)' \
	  THREADS=4 IMAGE=runs/top_1600_spares.png $(KLAYOUT) -r flow/picture_spares.py

picture-reserved: $(addprefix $(BUILD)/hrre_top_1600_reserved/,final.gds final.def reports/2_spares.txt)
	GDS=$(RESERVED)/final.gds DEF=$(RESERVED)/final.def USED=$(RESERVED)/reports/2_spares.txt \
	  NEW_NETS=reserved_eco_net_ LEFS='$(RESERVED_LEFS)' BLOCKS='$(hrre_top_BOXES)' THREADS=4 \
	  IMAGE=runs/top_reserved_spares.png $(KLAYOUT) -r flow/picture_spares.py

# Keep every stamp and database that a chain of patterns builds.
.SECONDARY:

# ============================================================================
# Checks and continuous integration
# ============================================================================

include tools/equivalence.mk tools/simulation.mk flow/flat.mk
include eco/flare_offset/eco.mk
include flow/grade.mk
include eco/reserved_header/eco.mk
include derivative/derivative.mk
include flow/derivative.mk

PYTHON    ?= python3
SIGNOFF    = signoff
CI_OUT     = $(BUILD)/ci
LEVELS     = hrre_tile hrre_top

.PHONY: ci test-model bench-ci early-ci floorplan-check flow-gate

# Model and own-check tests
test-model:
	$(PYTHON) -m pytest -q tests tools/eqcheck

# Bench, coverage and mutants at both levels
bench-ci:
	$(SIGNOFF) lock
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$$level.bench || exit 1; \
	done
	$(MAKE) --no-print-directory tile-mutants

# Constraints of each placed level
early-ci: flow-ci
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/6_dplace.def --out $(CI_OUT)/$$level.early || exit 1; \
	done

# Placed designs against the floorplan and scan targets
floorplan-check: flow-ci
	$(PYTHON) scripts/check_floorplan.py tile $(BUILD)/hrre_tile/6_dplace.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --settings flow/hrre_tile/config.mk
	$(PYTHON) scripts/check_floorplan.py top $(BUILD)/hrre_top/6_dplace.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(BUILD)/hrre_tile/views/hrre_tile.lef \
	  --settings flow/hrre_top/config.mk --pending signoff/pending

# Layout results against the open items
flow-gate: flow-ci
	$(PYTHON) scripts/flow_gate.py signoff/pending $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/7_report.rpt) \
	  $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/11_final.rpt)

ci: test-model bench-ci flow-ci early-ci floorplan-check flow-gate equivalence flat-timing scan-shift-sim four-state-sim \
    flare-ci grade-ci reserved-ci deriv-ci-all

# The same checks in three runs side by side: the model tests and benches,
# which read only sources, beside the layouts and their checks, and beside
# derivative 3T's bench and layouts, each run in its own order. The patched
# sources come first, since more than one run reads them.
CI_BENCHES = test-model bench-ci flare-bench-ci grade-bench-ci reserved-bench-ci
CI_LAYOUTS = flow-ci early-ci floorplan-check flow-gate equivalence flat-timing scan-shift-sim four-state-sim \
             flare-gds flare-early-ci flare-frozen-check flare-flow-gate flare-floorplan-check equivalence-flare \
             flow-1600 grade-early-ci grade-floorplan-check grade-flow-gate grade-vt-share grade-spare-check \
             equivalence-1600 \
             reserved-gds reserved-start-probe reserved-early-ci reserved-frozen-check reserved-flow-gate \
             reserved-spare-check equivalence-reserved
CI_DERIVATIVE = deriv-bench-ci flow-3tap deriv-early-ci deriv-flow-gate deriv-floorplan-check deriv-spare-check \
                deriv-vt-share deriv-power-check equivalence-3tap

.PHONY: ci-parallel ci-benches ci-layouts ci-derivative deriv-ci-all
ci-parallel:
	$(MAKE) --no-print-directory flare-src reserved-src deriv-src
	$(MAKE) --no-print-directory -j3 --output-sync=line ci-benches ci-layouts ci-derivative

deriv-ci-all: $(CI_DERIVATIVE)

ci-derivative:
	$(MAKE) --no-print-directory -j1 $(CI_DERIVATIVE)

ci-benches:
	$(MAKE) --no-print-directory -j1 $(CI_BENCHES)

ci-layouts:
	$(MAKE) --no-print-directory -j1 $(CI_LAYOUTS)

# ---------------------------------------------------------------- flare offset ECO
# The ECO runs on the released top: the patched model's tests, its bench,
# coverage and mutants, its layout stages, its early check, its frozen
# table against the stage reports, the flow gate and its equivalence.
FLARE_SIGNOFF = signoff/hrre_top_flare.toml
FLARE_FLOORPLAN_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(BUILD)/hrre_tile/views/hrre_tile.lef

.PHONY: flare-ci flare-bench-ci flare-early-ci flare-frozen-check flare-flow-gate flare-floorplan-check

flare-bench-ci: flare-src
	cd $(FLARE_SRC) && $(PYTHON) -m pytest -q tests/model_test.py
	$(SIGNOFF) run $(FLARE_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/hrre_top_flare.bench

flare-early-ci: flare-gds
	$(SIGNOFF) run $(FLARE_SIGNOFF) --early $(FLARE)/final.def --out $(CI_OUT)/hrre_top_flare.early

flare-frozen-check: flare-gds
	$(PYTHON) scripts/eco_frozen.py $(FLARE)/reports signoff/hrre_top_flare.frozen.toml --check

flare-flow-gate: flare-gds
	$(PYTHON) scripts/flow_gate.py signoff/pending $(FLARE)/reports/8_integrity.rpt $(FLARE)/reports/8_final.rpt

flare-floorplan-check: flare-gds
	$(PYTHON) scripts/check_floorplan.py top $(FLARE)/final.def --lef $(FLARE_FLOORPLAN_LEFS) \
	  --settings flow/hrre_top/config.mk --pending signoff/pending

flare-ci: flare-bench-ci flare-gds flare-early-ci flare-frozen-check flare-flow-gate flare-floorplan-check equivalence-flare

# ============================================================================
# Sign-off of both levels
# ============================================================================

SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: signoff ir-sum

# The tile first, since the top's levels check reads the tile's verdict.
# The flare offset ECO's top is signed off after the released top, then
# base B's tile and top of grade 1600, the reserved header ECO's top, and
# derivative 3T's tile and top. The project's own checks run on every top.
signoff: flow-ci flare-gds flow-1600 reserved-gds flow-3tap
	$(SIGNOFF) run signoff/hrre_tile.toml; tile=$$?; \
	$(SIGNOFF) run signoff/hrre_top.toml; top=$$?; \
	$(SIGNOFF) run $(FLARE_SIGNOFF); flare=$$?; \
	$(SIGNOFF) run signoff/hrre_tile_1600.toml; grade_tile=$$?; \
	$(SIGNOFF) run signoff/hrre_top_1600.toml; grade_top=$$?; \
	$(SIGNOFF) run $(RESERVED_SIGNOFF); reserved=$$?; \
	$(SIGNOFF) run signoff/hrre_tile_3tap.toml; deriv_tile=$$?; \
	$(SIGNOFF) run signoff/hrre_top_3tap.toml; deriv_top=$$?; \
	$(MAKE) --no-print-directory ir-sum floorplan-check flat-timing scan-shift-sim four-state-sim tile-mutants || exit 1; \
	$(MAKE) --no-print-directory flare-checks || exit 1; \
	$(MAKE) --no-print-directory grade-checks || exit 1; \
	$(MAKE) --no-print-directory reserved-checks || exit 1; \
	$(MAKE) --no-print-directory deriv-sum deriv-checks equivalence-3tap || exit 1; \
	test $$tile -eq 0 -a $$top -eq 0 -a $$flare -eq 0 -a $$grade_tile -eq 0 -a $$grade_top -eq 0 -a $$reserved -eq 0 \
	  -a $$deriv_tile -eq 0 -a $$deriv_top -eq 0

# Static drops of the two levels add per rail.
ir-sum:
	$(PYTHON) scripts/ir_sum.py $(SIGNOFF_OUT)/hrre_tile/report.json $(SIGNOFF_OUT)/hrre_top/report.json

# The own checks of the ECO's top: the drops with the tile's, the floorplan,
# flat timing with the released tile, scan shift through every chain, and
# the four-state start of the patched RTL and of the ECO's netlist.
FLARE_OWN = $(MAKE) --no-print-directory hrre_top_NETLIST=$(FLARE)/final.v hrre_top_SPEF=$(FLARE)/final.spef \
  hrre_top_DATABASE=$(FLARE)/final.odb FLAT=$(BUILD)/flat_flare SIM_DIR=$(BUILD)/sim_flare \
  SIM_TOP_NETLIST=$(FLARE)/final.v FOUR_STATE_RTL='$(FLARE_RTL)'

.PHONY: flare-checks
flare-checks: flare-gds
	$(PYTHON) scripts/ir_sum.py $(SIGNOFF_OUT)/hrre_tile/report.json $(SIGNOFF_OUT)/hrre_top_flare/report.json
	$(MAKE) --no-print-directory flare-floorplan-check flare-frozen-check
	$(FLARE_OWN) flat-timing scan-shift-sim-top four-state-sim

# ============================================================================
# Hand-off views
# ============================================================================

include flow/handoff.mk
