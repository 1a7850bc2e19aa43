# ============================================================================
# grade.mk
# Levels of grade 1600, revision 1.1 at 625 ps
# ============================================================================

# The grade builds revision 1.1's RTL, the released sources with the flare
# offset patch applied, from synthesis with the stages of the release. Its
# levels have folders of their own and keep the release's module names.
GRADE_LEVELS = hrre_tile_1600 hrre_top_1600

include flow/hrre_tile_1600/config.mk flow/hrre_top_1600/config.mk

hrre_tile_1600_TOP = hrre_tile
hrre_top_1600_TOP  = hrre_top
hrre_tile_1600_RTL = $(addprefix $(FLARE_SRC)/,$(hrre_tile_RTL))
hrre_top_1600_RTL  = $(FLARE_RTL)
hrre_tile_1600_SDC = constraints/hrre_tile_1600.func.sdc
hrre_top_1600_SDC  = constraints/hrre_top_1600.func.sdc

# The grade's scripts source the release's, which count among their inputs.
hrre_tile_1600_SHARED_SCRIPTS = $(wildcard flow/hrre_tile/*.tcl)
hrre_top_1600_SHARED_SCRIPTS  = $(wildcard flow/hrre_top/*.tcl)

$(GRADE_LEVELS:%=$(BUILD)/%/stamps/1_synth.md5): $(FLARE_SRC)/patched.md5

# ---------------------------------------------------------------- tile views
# As the release's tile views, each in a session of its own, from the
# grade tile's final database.
GRADE_TILE          = $(BUILD)/hrre_tile_1600
GRADE_TILE_VIEW_DIR = $(GRADE_TILE)/views
GRADE_TILE_VIEWS    = $(GRADE_TILE_VIEW_DIR)/hrre_tile.lef $(VIEW_CORNERS:%=$(GRADE_TILE_VIEW_DIR)/hrre_tile_%.lib)

define grade_view
	@mkdir -p $(GRADE_TILE_VIEW_DIR)/logs
	@echo "hrre_tile_1600 views $(1)"
	@start=$$(date +%s.%N); \
	LEVEL=hrre_tile_1600 MODULE=hrre_tile BUILD_DIR=$(GRADE_TILE) THREADS=$(THREADS) \
	  VT='$(hrre_tile_1600_VT)' REPAIR_VT='$(hrre_tile_1600_REPAIR_VT)' \
	  SDC=$(GRADE_TILE_VIEW_DIR)/hrre_tile.views.sdc VIEW=$(1) VIEW_SOURCE=final \
	  ROUTING_LAYERS=$(hrre_tile_1600_MIN_ROUTING_LAYER)-$(hrre_tile_1600_MAX_ROUTING_LAYER) \
	  $(PNR) flow/views.tcl > $(GRADE_TILE_VIEW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(GRADE_TILE_VIEW_DIR)/logs/$(1).log; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v stage="hrre_tile_1600 views $(1)" \
	  'BEGIN { printf "%s %.1f s\n", stage, end - start }' | tee -a $(GRADE_TILE_VIEW_DIR)/logs/runtimes.txt
endef

$(GRADE_TILE_VIEW_DIR)/stamps/views.md5: $(GRADE_TILE)/final.odb FORCE
	$(call stamp,$(GRADE_TILE)/stamps/11_final.md5 flow/kit.tcl flow/open.tcl flow/views.tcl \
	  flow/hrre_tile_1600/config.mk $(hrre_tile_1600_SDC),$(hrre_tile_1600_VT) $(hrre_tile_1600_REPAIR_VT))

$(GRADE_TILE_VIEW_DIR)/hrre_tile.views.sdc: $(GRADE_TILE_VIEW_DIR)/stamps/views.md5
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $(hrre_tile_1600_SDC) > $@

$(GRADE_TILE_VIEW_DIR)/hrre_tile.lef: $(GRADE_TILE_VIEW_DIR)/hrre_tile.views.sdc
	$(call grade_view,lef)

$(GRADE_TILE_VIEW_DIR)/hrre_tile_%.lib: $(GRADE_TILE_VIEW_DIR)/hrre_tile.views.sdc
	$(call grade_view,$*)

# ---------------------------------------------------------------- top
hrre_top_1600_BOXES         = hrre_tile
hrre_top_1600_BLOCK_LEVELS  = hrre_tile_1600
hrre_top_1600_BLOCK_VIEWS   = $(GRADE_TILE_VIEWS)
hrre_top_1600_BLOCK_REPORTS = $(GRADE_TILE)/reports/line_buffer_clock.txt

$(BUILD)/hrre_top_1600/stamps/2_floorplan.md5: $(GRADE_TILE_VIEWS)
$(BUILD)/hrre_top_1600/stamps/12_gds.md5: $(GRADE_TILE)/final.gds

# ---------------------------------------------------------------- targets
.PHONY: synth-tile-1600 place-tile-1600 final-tile-1600 views-tile-1600 synth-top-1600 place-top-1600 \
        final-top-1600 flow-1600

synth-tile-1600: $(GRADE_TILE)/1_synth.v
place-tile-1600: $(GRADE_TILE)/reports/7_report.rpt
final-tile-1600: $(GRADE_TILE)/final.gds
views-tile-1600: $(GRADE_TILE_VIEWS)
synth-top-1600:  $(BUILD)/hrre_top_1600/1_synth.v
place-top-1600:  $(BUILD)/hrre_top_1600/reports/7_report.rpt $(BUILD)/hrre_top_1600/reports/7_groute.rpt
final-top-1600:  $(BUILD)/hrre_top_1600/final.gds

flow-1600: place-tile-1600 final-tile-1600 views-tile-1600 synth-top-1600 place-top-1600 final-top-1600

# ============================================================================
# Checks of the grade
# ============================================================================

GRADE_TOP     = $(BUILD)/hrre_top_1600
GRADE_SIGNOFF = signoff/hrre_tile_1600.toml signoff/hrre_top_1600.toml

# The project's own checks read the grade's netlists, parasitics and
# constraints in place of the release's.
GRADE_OWN = $(MAKE) --no-print-directory \
  hrre_tile_NETLIST=$(GRADE_TILE)/final.v hrre_top_NETLIST=$(GRADE_TOP)/final.v \
  hrre_tile_SPEF=$(GRADE_TILE)/final.spef hrre_top_SPEF=$(GRADE_TOP)/final.spef \
  hrre_tile_DATABASE=$(GRADE_TILE)/final.odb hrre_top_DATABASE=$(GRADE_TOP)/final.odb \
  FLAT=$(BUILD)/flat_1600 FLAT_SDC=constraints/hrre_top_1600 FLAT_VT=$(hrre_top_1600_VT) \
  FLAT_REPAIR_VT=$(hrre_top_1600_REPAIR_VT) FLAT_HOLD_SHARE=0.10 \
  SIM_DIR=$(BUILD)/sim_1600 SIM_TILE_NETLIST=$(GRADE_TILE)/final.v SIM_TOP_NETLIST=$(GRADE_TOP)/final.v \
  SIM_SLVT=1 FOUR_STATE_RTL='$(FLARE_RTL)'

GRADE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)

.PHONY: grade-ci grade-bench-ci grade-early-ci grade-floorplan-check grade-flow-gate grade-vt-share \
        grade-spare-check grade-checks grade-own signoff-1600

# Constraints and design of both levels; the bench, coverage and mutants of
# the same sources run for hrre_tile and hrre_top_flare.
grade-bench-ci: flare-src
	for config in $(GRADE_SIGNOFF); do \
	  $(SIGNOFF) run $$config --only lock,design --out $(CI_OUT)/$$(basename $$config .toml).design || exit 1; \
	done

grade-early-ci: flow-1600
	$(SIGNOFF) run signoff/hrre_tile_1600.toml --early $(GRADE_TILE)/6_dplace.def --out $(CI_OUT)/hrre_tile_1600.early
	$(SIGNOFF) run signoff/hrre_top_1600.toml --early $(GRADE_TOP)/6_dplace.def --out $(CI_OUT)/hrre_top_1600.early

# The grade keeps the release's die, tile outline, rows and pins. Its tile
# holds a larger netlist in that outline, placed at about 77%.
grade-floorplan-check: flow-1600 flow-ci
	$(PYTHON) scripts/check_floorplan.py tile $(GRADE_TILE)/6_dplace.def --lef $(GRADE_LEFS) \
	  --settings flow/hrre_tile_1600/config.mk --reference $(BUILD)/hrre_tile/6_dplace.def --utilization 0.65 0.80
	$(PYTHON) scripts/check_floorplan.py top $(GRADE_TOP)/6_dplace.def \
	  --lef $(GRADE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(GRADE_TILE_VIEW_DIR)/hrre_tile.lef \
	  --settings flow/hrre_top_1600/config.mk --reference $(BUILD)/hrre_top/6_dplace.def --pending signoff/pending

grade-flow-gate: flow-1600
	$(PYTHON) scripts/flow_gate.py signoff/pending $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/reports/7_report.rpt) \
	  $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/reports/11_final.rpt)

# Spare groups of each final layout: complete groups, their reach from
# every logic cell, and tied inputs and unloaded outputs
GRADE_SPARE_LEFS = $(GRADE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(GRADE_TILE_VIEW_DIR)/hrre_tile.lef

grade-spare-check: flow-1600
	$(PYTHON) scripts/spare_check.py $(GRADE_TILE)/final.def --lef $(GRADE_SPARE_LEFS) \
	  --groups-min $(hrre_tile_1600_SPARE_GROUPS) --distance-max $(hrre_tile_1600_SPARE_RADIUS)
	$(PYTHON) scripts/spare_check.py $(GRADE_TOP)/final.def --lef $(GRADE_SPARE_LEFS) \
	  --groups-min $(hrre_top_1600_SPARE_GROUPS) --distance-max $(hrre_top_1600_SPARE_RADIUS)

# SLVT share of each final netlist
grade-vt-share: flow-1600
	$(PYTHON) scripts/vt_share.py $(GRADE_TILE)/final.v
	$(PYTHON) scripts/vt_share.py $(GRADE_TOP)/final.v

grade-ci: grade-bench-ci flow-1600 grade-early-ci grade-floorplan-check grade-flow-gate grade-vt-share grade-spare-check \
          equivalence-1600

# ---------------------------------------------------------------- sign-off
# The tile first, since the top's levels check reads its verdict. The own
# checks: the IR sum of the grade's levels, the floorplan, the SLVT share,
# flat timing at 625 ps with the macro clock offsets and the hold buffers
# on the line-buffer nets, scan shift through every chain, and the
# four-state start of the grade's netlists.
signoff-1600: flow-1600
	$(SIGNOFF) run signoff/hrre_tile_1600.toml; tile=$$?; \
	$(SIGNOFF) run signoff/hrre_top_1600.toml; top=$$?; \
	$(MAKE) --no-print-directory grade-checks || exit 1; \
	test $$tile -eq 0 -a $$top -eq 0

grade-checks: flow-1600
	$(PYTHON) scripts/ir_sum.py $(SIGNOFF_OUT)/hrre_tile_1600/report.json $(SIGNOFF_OUT)/hrre_top_1600/report.json
	$(MAKE) --no-print-directory grade-own

# The own checks that need no sign-off run
grade-own: flow-1600
	$(MAKE) --no-print-directory grade-floorplan-check grade-vt-share grade-spare-check
	$(GRADE_OWN) flat-timing scan-shift-sim four-state-sim-netlist

# ---------------------------------------------------------------- parser registers
# The parser's packet-state registers, where a metal-only fix of the
# configuration format lands, on base B's final top.
PARSER_REGISTERS = u_parser.packet_open* u_parser.target* u_parser.count* u_parser.item*

.PHONY: parser-slack-1600
parser-slack-1600: $(GRADE_TOP)/final.odb
	LEVEL=hrre_top_1600 MODULE=hrre_top BUILD_DIR=$(GRADE_TOP) THREADS=$(THREADS) SDC=$(hrre_top_1600_SDC) \
	  VT='$(hrre_top_1600_VT)' REPAIR_VT='$(hrre_top_1600_REPAIR_VT)' BOXES=hrre_tile BLOCK_DIRS=$(GRADE_TILE) \
	  CORNERS='ss ff' ROUTING_LAYERS=$(hrre_top_1600_MIN_ROUTING_LAYER)-$(hrre_top_1600_MAX_ROUTING_LAYER) \
	  REGISTERS='$(PARSER_REGISTERS)' REPORT=$(GRADE_TOP)/reports/parser_slack.txt \
	  $(PNR) flow/register_slack.tcl > $(GRADE_TOP)/logs/parser_slack.log 2>&1 \
	  || { tail -n 20 $(GRADE_TOP)/logs/parser_slack.log; exit 1; }
	@cat $(GRADE_TOP)/reports/parser_slack.txt
