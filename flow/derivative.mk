# ============================================================================
# derivative.mk
# Layout levels and checks of derivative 3T
# ============================================================================

# Derivative 3T builds the patched sources of derivative/derivative.mk
# with the release's stages. Its levels have folders of their own and keep
# the release's module names. Each tile has one line-buffer macro.
DERIV_LEVELS = hrre_tile_3tap hrre_top_3tap
DERIV_TILE   = $(BUILD)/hrre_tile_3tap
DERIV_TOP    = $(BUILD)/hrre_top_3tap

include flow/hrre_tile_3tap/config.mk flow/hrre_top_3tap/config.mk

hrre_tile_3tap_TOP = hrre_tile
hrre_top_3tap_TOP  = hrre_top
hrre_tile_3tap_RTL = $(addprefix $(DERIV_SRC)/,$(hrre_tile_RTL))
hrre_top_3tap_RTL  = $(DERIV_RTL)
hrre_tile_3tap_SDC = constraints/hrre_tile_3tap.func.sdc
hrre_top_3tap_SDC  = constraints/hrre_top_3tap.func.sdc

# The levels' scripts source some of the release's, which count among
# their inputs.
hrre_tile_3tap_SHARED_SCRIPTS = flow/hrre_tile/pdn.tcl flow/hrre_tile/final.tcl
hrre_top_3tap_SHARED_SCRIPTS  = flow/hrre_top/pdn.tcl flow/hrre_top/pins.tcl flow/hrre_top/cts.tcl \
                                flow/hrre_top/macro_clock_nets.tcl

$(DERIV_LEVELS:%=$(BUILD)/%/stamps/1_synth.md5): $(DERIV_SRC)/patched.md5

# ---------------------------------------------------------------- tile views
# As the release's tile views, each in a session of its own, from the
# derivative tile's final database.
DERIV_TILE_VIEW_DIR = $(DERIV_TILE)/views
DERIV_TILE_VIEWS    = $(DERIV_TILE_VIEW_DIR)/hrre_tile.lef $(VIEW_CORNERS:%=$(DERIV_TILE_VIEW_DIR)/hrre_tile_%.lib)

define deriv_view
	@mkdir -p $(DERIV_TILE_VIEW_DIR)/logs
	@echo "hrre_tile_3tap views $(1)"
	@start=$$(date +%s.%N); \
	LEVEL=hrre_tile_3tap MODULE=hrre_tile BUILD_DIR=$(DERIV_TILE) THREADS=$(THREADS) VT='$(hrre_tile_3tap_VT)' \
	  SDC=$(DERIV_TILE_VIEW_DIR)/hrre_tile.views.sdc VIEW=$(1) VIEW_SOURCE=final \
	  ROUTING_LAYERS=$(hrre_tile_3tap_MIN_ROUTING_LAYER)-$(hrre_tile_3tap_MAX_ROUTING_LAYER) \
	  $(PNR) flow/views.tcl > $(DERIV_TILE_VIEW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(DERIV_TILE_VIEW_DIR)/logs/$(1).log; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v stage="hrre_tile_3tap views $(1)" \
	  'BEGIN { printf "%s %.1f s\n", stage, end - start }' | tee -a $(DERIV_TILE_VIEW_DIR)/logs/runtimes.txt
endef

$(DERIV_TILE_VIEW_DIR)/stamps/views.md5: $(DERIV_TILE)/final.odb FORCE
	$(call stamp,$(DERIV_TILE)/stamps/11_final.md5 flow/kit.tcl flow/open.tcl flow/views.tcl \
	  flow/hrre_tile_3tap/config.mk $(hrre_tile_3tap_SDC),$(hrre_tile_3tap_VT))

$(DERIV_TILE_VIEW_DIR)/hrre_tile.views.sdc: $(DERIV_TILE_VIEW_DIR)/stamps/views.md5
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $(hrre_tile_3tap_SDC) > $@

$(DERIV_TILE_VIEW_DIR)/hrre_tile.lef: $(DERIV_TILE_VIEW_DIR)/hrre_tile.views.sdc
	$(call deriv_view,lef)

$(DERIV_TILE_VIEW_DIR)/hrre_tile_%.lib: $(DERIV_TILE_VIEW_DIR)/hrre_tile.views.sdc
	$(call deriv_view,$*)

# ---------------------------------------------------------------- top
hrre_top_3tap_BOXES         = hrre_tile
hrre_top_3tap_BLOCK_LEVELS  = hrre_tile_3tap
hrre_top_3tap_BLOCK_VIEWS   = $(DERIV_TILE_VIEWS)
hrre_top_3tap_BLOCK_REPORTS = $(DERIV_TILE)/reports/line_buffer_clock.txt

$(DERIV_TOP)/stamps/2_floorplan.md5: $(DERIV_TILE_VIEWS)
$(DERIV_TOP)/stamps/12_gds.md5: $(DERIV_TILE)/final.gds

# ---------------------------------------------------------------- power sources
# The sign-off power check feeds each rail at the bump points that the top's
# power grid script writes with the floorplan. make power-3tap writes the
# committed copy, and the check compares it with the build's.
DERIV_POWER = signoff/hrre_top_3tap.power.toml

define deriv_power
	{ echo '# ------------------------------------------------------------------'; \
	  echo '# hrre_top_3tap.power.toml'; \
	  echo '# Bump feed points of the derivative 3T top'; \
	  echo '# ------------------------------------------------------------------'; \
	  echo; \
	  echo '# Written by make power-3tap from $(DERIV_TOP)/power_sources.toml,'; \
	  echo '# which the power grid script of the floorplan stage writes.'; \
	  echo; \
	  echo '[power]'; \
	  cat $(DERIV_TOP)/power_sources.toml; }
endef

power-3tap: $(DERIV_TOP)/2_floorplan.odb
	$(deriv_power) > $(DERIV_POWER)

deriv-power-check: $(DERIV_TOP)/2_floorplan.odb
	@$(deriv_power) | diff -q - $(DERIV_POWER) > /dev/null \
	  || { echo "deriv-power-check: $(DERIV_POWER) differs from the floorplan's feed points, run make power-3tap"; exit 1; }
	@echo "deriv-power-check: $(DERIV_POWER) equals the floorplan's $$(grep -c '"M9"' $(DERIV_POWER)) feed points"

# ---------------------------------------------------------------- targets
.PHONY: synth-tile-3tap place-tile-3tap final-tile-3tap views-tile-3tap synth-top-3tap place-top-3tap \
        final-top-3tap flow-3tap power-3tap deriv-power-check

synth-tile-3tap: $(DERIV_TILE)/1_synth.v
place-tile-3tap: $(DERIV_TILE)/reports/7_report.rpt $(DERIV_TILE)/reports/placed.png
final-tile-3tap: $(DERIV_TILE)/final.gds
views-tile-3tap: $(DERIV_TILE_VIEWS)
power-3tap:      $(DERIV_POWER)
synth-top-3tap:  $(DERIV_TOP)/1_synth.v
place-top-3tap:  $(DERIV_TOP)/reports/7_report.rpt $(DERIV_TOP)/reports/7_groute.rpt $(DERIV_TOP)/reports/placed.png
final-top-3tap:  $(DERIV_TOP)/final.gds

flow-3tap: place-tile-3tap final-tile-3tap views-tile-3tap synth-top-3tap place-top-3tap final-top-3tap

# ---------------------------------------------------------------- channel trial
# The top placed once with the release's 8 um channels between units, in a
# folder of its own, from the derivative top's netlist and hooks. The
# floorplan check of this placement must fail on the gap between tiles.
DERIV_TRIAL          = $(BUILD)/hrre_top_3tap_channel8
DERIV_TRIAL_CHANNEL  = 8.0
DERIV_TRIAL_STAGES   = 2_floorplan:floorplan 3_scan:scan_swap 4_gplace:global_place 5_stitch:scan_stitch \
                       6_dplace:detail_place
DERIV_TRIAL_SETTINGS = LEVEL=hrre_top_3tap MODULE=hrre_top BUILD_DIR=$(DERIV_TRIAL) THREADS=$(THREADS) \
  SDC=$(hrre_top_3tap_SDC) VT='$(hrre_top_3tap_VT)' BLOCK_DIRS='$(DERIV_TILE)' BOXES='$(hrre_top_3tap_BOXES)' \
  ROUTING_LAYERS=$(hrre_top_3tap_MIN_ROUTING_LAYER)-$(hrre_top_3tap_MAX_ROUTING_LAYER) \
  PLACE_DENSITY=$(hrre_top_3tap_PLACE_DENSITY) SCAN_CHAINS='$(hrre_top_3tap_SCAN_CHAINS)' \
  SPARE_RADIUS=$(hrre_top_3tap_SPARE_RADIUS) SPARE_CLOCK=clk UNIT_CHANNEL=$(DERIV_TRIAL_CHANNEL)

$(DERIV_TRIAL)/stamps/trial.md5: $(DERIV_TOP)/1_synth.v $(DERIV_TILE_VIEWS) FORCE
	$(call stamp,$(DERIV_TOP)/stamps/1_synth.md5 flow/kit.tcl flow/open.tcl flow/hrre_top_3tap/config.mk \
	  $(hrre_top_3tap_SDC) $(DERIV_TILE_VIEWS) $(hrre_top_3tap_SHARED_SCRIPTS) $(wildcard flow/hrre_top_3tap/*.tcl) \
	  $(foreach stage,$(DERIV_TRIAL_STAGES),flow/$(lastword $(subst :, ,$(stage))).tcl) flow/spares.tcl,$(DERIV_TRIAL_CHANNEL))

$(DERIV_TRIAL)/6_dplace.def: $(DERIV_TRIAL)/stamps/trial.md5
	@mkdir -p $(DERIV_TRIAL)/logs
	cp $(DERIV_TOP)/1_synth.v $(DERIV_TRIAL)/1_synth.v
	@for stage in $(DERIV_TRIAL_STAGES); do \
	  name=$${stage%%:*}; script=flow/$${stage##*:}.tcl; echo "hrre_top_3tap channel trial $$name"; \
	  $(DERIV_TRIAL_SETTINGS) $(PNR) $$script > $(DERIV_TRIAL)/logs/$$name.log 2>&1 \
	    || { tail -n 40 $(DERIV_TRIAL)/logs/$$name.log; exit 1; }; \
	done

.PHONY: place-top-3tap-channel8
place-top-3tap-channel8: $(DERIV_TRIAL)/6_dplace.def

# ============================================================================
# Checks of the derivative
# ============================================================================

DERIV_LEFS       = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
DERIV_TOP_LEFS   = $(DERIV_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                   $(DERIV_TILE_VIEW_DIR)/hrre_tile.lef
DERIV_SPARE_LEFS = $(DERIV_TOP_LEFS) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: deriv-ci deriv-early-ci deriv-flow-gate deriv-floorplan-check deriv-channel-trial deriv-spare-check \
        deriv-vt-share deriv-flat-timing deriv-macro-clock deriv-checks

# Constraints and taps of each placed level
deriv-early-ci: flow-3tap
	$(SIGNOFF) run signoff/hrre_tile_3tap.toml --early $(DERIV_TILE)/6_dplace.def --out $(CI_OUT)/hrre_tile_3tap.early
	$(SIGNOFF) run signoff/hrre_top_3tap.toml --early $(DERIV_TOP)/6_dplace.def --out $(CI_OUT)/hrre_top_3tap.early

# Layout results against the open items
deriv-flow-gate: flow-3tap
	$(PYTHON) scripts/flow_gate.py signoff/pending $(foreach level,$(DERIV_LEVELS),$(BUILD)/$(level)/reports/7_report.rpt) \
	  $(foreach level,$(DERIV_LEVELS),$(BUILD)/$(level)/reports/11_final.rpt)

# Placed designs against the floorplan and scan targets
deriv-floorplan-check: flow-3tap
	$(PYTHON) scripts/check_floorplan.py tile $(DERIV_TILE)/6_dplace.def --lef $(DERIV_LEFS) \
	  --settings flow/hrre_tile_3tap/config.mk
	$(PYTHON) scripts/check_floorplan.py top $(DERIV_TOP)/6_dplace.def --lef $(DERIV_TOP_LEFS) \
	  --settings flow/hrre_top_3tap/config.mk --macros-per-tile 1

# The channel trial against the same targets, which must fail
deriv-channel-trial: $(DERIV_TRIAL)/6_dplace.def
	@if $(PYTHON) scripts/check_floorplan.py top $(DERIV_TRIAL)/6_dplace.def --lef $(DERIV_TOP_LEFS) \
	  --settings flow/hrre_top_3tap/config.mk --macros-per-tile 1 > $(DERIV_TRIAL)/floorplan_check.txt; then \
	  cat $(DERIV_TRIAL)/floorplan_check.txt; echo "deriv-channel-trial: $(DERIV_TRIAL_CHANNEL) um channels pass"; exit 1; \
	fi; \
	grep -E '^FAIL|^FLOORPLAN' $(DERIV_TRIAL)/floorplan_check.txt

# Spare groups of each final layout
deriv-spare-check: flow-3tap
	$(PYTHON) scripts/spare_check.py $(DERIV_TILE)/final.def --lef $(DERIV_SPARE_LEFS) \
	  --groups-min $(hrre_tile_3tap_SPARE_GROUPS) --distance-max $(hrre_tile_3tap_SPARE_RADIUS)
	$(PYTHON) scripts/spare_check.py $(DERIV_TOP)/final.def --lef $(DERIV_SPARE_LEFS) \
	  --groups-min $(hrre_top_3tap_SPARE_GROUPS) --distance-max $(hrre_top_3tap_SPARE_RADIUS)

# SLVT share of each final netlist
deriv-vt-share: flow-3tap
	$(PYTHON) scripts/vt_share.py $(DERIV_TILE)/final.v
	$(PYTHON) scripts/vt_share.py $(DERIV_TOP)/final.v

# ---------------------------------------------------------------- own checks
# Flat timing, scan shift and the four-state start read the derivative's
# netlists, parasitics and constraints in place of the release's. The
# four-state netlist run takes the derivative's package.
DERIV_OWN = $(MAKE) --no-print-directory \
  hrre_tile_NETLIST=$(DERIV_TILE)/final.v hrre_top_NETLIST=$(DERIV_TOP)/final.v \
  hrre_tile_SPEF=$(DERIV_TILE)/final.spef hrre_top_SPEF=$(DERIV_TOP)/final.spef \
  hrre_tile_DATABASE=$(DERIV_TILE)/final.odb hrre_top_DATABASE=$(DERIV_TOP)/final.odb \
  FLAT=$(BUILD)/flat_3tap FLAT_SDC=constraints/hrre_top_3tap FLAT_VT=$(hrre_top_3tap_VT) FLAT_HOLD_SHARE=0.10 \
  SIM_DIR=$(BUILD)/sim_3tap SIM_TILE_NETLIST=$(DERIV_TILE)/final.v SIM_TOP_NETLIST=$(DERIV_TOP)/final.v \
  FOUR_STATE_RTL='$(DERIV_RTL)' \
  FOUR_STATE_netlist_FILES='$$(SIM_CELLS) $$(SIM_TILE_NETLIST) $$(SIM_TOP_NETLIST) tb/models/fakeregfile_128x64.sv $(DERIV_SRC)/rtl/hrre_pkg.sv'

deriv-flat-timing: flow-3tap
	$(DERIV_OWN) flat-timing

# Offsets of every macro clock pin at SS and FF, from the flat runs
deriv-macro-clock: deriv-flat-timing
	@for corner in $(FLAT_CORNERS); do \
	  echo "macro clock, func $$corner"; cat $(BUILD)/flat_3tap/func.$$corner/macro_clock.rpt; \
	done

deriv-scan-four-state: flow-3tap deriv-src
	$(DERIV_OWN) scan-shift-sim four-state-sim

# ---------------------------------------------------------------- all
deriv-checks: deriv-floorplan-check deriv-channel-trial deriv-spare-check deriv-vt-share deriv-power-check \
              deriv-flat-timing deriv-scan-four-state tile-mutants-3tap
deriv-ci: flow-3tap deriv-early-ci deriv-flow-gate deriv-checks

# ---------------------------------------------------------------- sign-off
# The tile first, since the top's levels check reads its verdict, then the
# IR sum of both levels and the derivative's own checks.
deriv-sum:
	$(PYTHON) scripts/ir_sum.py $(SIGNOFF_OUT)/hrre_tile_3tap/report.json $(SIGNOFF_OUT)/hrre_top_3tap/report.json

signoff-3tap: flow-3tap
	$(SIGNOFF) run signoff/hrre_tile_3tap.toml; tile=$$?; \
	$(SIGNOFF) run signoff/hrre_top_3tap.toml; top=$$?; \
	$(MAKE) --no-print-directory deriv-sum deriv-checks equivalence-3tap || exit 1; \
	test $$tile -eq 0 -a $$top -eq 0
