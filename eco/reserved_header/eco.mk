# ============================================================================
# eco.mk
# Reserved header ECO, metal only, on base B's top
# ============================================================================

# Revision 1.2 is made on the final top of grade 1600 with spares (base B).
# Its patch applies after revision 1.1's to a copy of the sources. No cell
# is added, removed, moved or resized: the new logic is built from spare
# cells, and only the changed nets are routed.
RESERVED         = $(BUILD)/hrre_top_1600_reserved
RESERVED_SRC     = $(RESERVED)/src
RESERVED_PATCH   = eco/reserved_header/reserved_header.patch
RESERVED_RTL     = $(addprefix $(RESERVED_SRC)/,$(hrre_top_RTL))
RESERVED_SCRIPTS = eco/reserved_header
BASE_TOP         = $(BUILD)/hrre_top_1600
BASE_TILE        = $(BUILD)/hrre_tile_1600
RESERVED_LEFS    = $(GRADE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(GRADE_TILE_VIEW_DIR)/hrre_tile.lef

# Registers whose next state the change alters, and the modules whose
# registers are all compared to prove that no other one changes.
RESERVED_CHANGED = u_parser.packet_open*
RESERVED_SCOPE   = u_parser

# The committed digests of base B's base layers, which the rebuilt start
# must match before the first stage.
BASE_DIGEST_TILE = signoff/hrre_tile_1600.base.txt
BASE_DIGEST_TOP  = signoff/hrre_top_1600.base.txt

hrre_top_1600_reserved_TOP               = hrre_top
hrre_top_1600_reserved_SDC               = $(hrre_top_1600_SDC)
hrre_top_1600_reserved_BOXES             = $(hrre_top_BOXES)
hrre_top_1600_reserved_BLOCK_LEVELS      = hrre_tile_1600
hrre_top_1600_reserved_MIN_ROUTING_LAYER = $(hrre_top_1600_MIN_ROUTING_LAYER)
hrre_top_1600_reserved_MAX_ROUTING_LAYER = $(hrre_top_1600_MAX_ROUTING_LAYER)
hrre_top_1600_reserved_GDS_ALLOW_EMPTY   = $(hrre_top_GDS_ALLOW_EMPTY)
hrre_top_1600_reserved_VT                = $(hrre_top_1600_VT)
hrre_top_1600_reserved_REPAIR_VT         = $(hrre_top_1600_REPAIR_VT)

.PHONY: reserved-src reserved reserved-gds reserved-start digest-1600

reserved-src:   $(RESERVED_SRC)/patched.md5
reserved-start: $(RESERVED)/reports/0_start.txt
reserved:       $(RESERVED)/final.odb
reserved-gds:   $(RESERVED)/final.gds

# ---------------------------------------------------------------- patched sources
$(RESERVED)/stamps/src.md5: $(BUILD)/%/stamps/src.md5: FORCE
	$(call stamp,$(FLARE_PATCH) $(RESERVED_PATCH) $(shell find $(FLARE_SOURCES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort),)

$(RESERVED_SRC)/patched.md5: $(RESERVED)/stamps/src.md5
	@rm -rf $(RESERVED_SRC)
	@mkdir -p $(RESERVED_SRC)
	cp -r $(FLARE_SOURCES) $(RESERVED_SRC)/
	patch -d $(RESERVED_SRC) -p1 -s --no-backup-if-mismatch < $(FLARE_PATCH)
	patch -d $(RESERVED_SRC) -p1 -s --no-backup-if-mismatch < $(RESERVED_PATCH)
	cd $(RESERVED_SRC) && find $(FLARE_SOURCES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs md5sum > patched.md5

# ---------------------------------------------------------------- base-layer digests
# Written once from base B's final layouts and committed. The versions of
# the tools come from tools.mk.
digest-1600: $(BASE_TILE)/final.odb $(BASE_TOP)/final.odb
	@mkdir -p $(BUILD)/digests
	$(TOOL_VERSIONS) > $(BUILD)/digests/versions.txt
	$(PYTHON) scripts/base_digest.py write $(BASE_TILE)/final.def --versions $(BUILD)/digests/versions.txt -o $(BASE_DIGEST_TILE)
	$(PYTHON) scripts/base_digest.py write $(BASE_TOP)/final.def --versions $(BUILD)/digests/versions.txt -o $(BASE_DIGEST_TOP)

# The ECO starts only from the base layers that were delivered, so a
# rebuild that placed any cell elsewhere stops it here.
$(RESERVED)/stamps/0_start.md5: $(BUILD)/%/stamps/0_start.md5: $(BASE_TILE)/final.odb $(BASE_TOP)/final.odb FORCE
	$(call stamp,$(BASE_TILE)/final.def $(BASE_TOP)/final.def $(BASE_DIGEST_TILE) $(BASE_DIGEST_TOP) scripts/base_digest.py,)

$(RESERVED)/reports/0_start.txt: $(RESERVED)/stamps/0_start.md5
	@mkdir -p $(@D)
	$(TOOL_VERSIONS) > $(RESERVED)/versions.txt
	$(PYTHON) scripts/base_digest.py check $(BASE_TILE)/final.def --digest $(BASE_DIGEST_TILE) \
	  --versions $(RESERVED)/versions.txt > $@.new
	$(PYTHON) scripts/base_digest.py check $(BASE_TOP)/final.def --digest $(BASE_DIGEST_TOP) \
	  --versions $(RESERVED)/versions.txt >> $@.new
	@mv $@.new $@
	@cat $@

# ---------------------------------------------------------------- synthesis
# The patched RTL is synthesized whole with the grade's settings, and only
# the changed registers' cones are taken from it.
$(RESERVED)/stamps/1_synth.md5: $(BUILD)/%/stamps/1_synth.md5: $(RESERVED_SRC)/patched.md5 $(RESERVED)/reports/0_start.txt FORCE
	$(call stamp,$(RESERVED_RTL) flow/kit.tcl $(SYNTH_SCRIPT) $(hrre_top_1600_SDC),$(hrre_top_1600_VT) $(hrre_top_1600_REPAIR_VT) $(hrre_top_BOXES) $(SYNTH_EFFORT))

$(RESERVED)/1_synth.v: $(BUILD)/%/1_synth.v: $(RESERVED)/stamps/1_synth.md5
	$(call stage,1_synth,LEVEL=hrre_top_1600 MODULE=hrre_top SDC=$(hrre_top_1600_SDC) RTL='$(RESERVED_RTL)' \
	  VT='$(hrre_top_1600_VT)' REPAIR_VT='$(hrre_top_1600_REPAIR_VT)' SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH))

# ---------------------------------------------------------------- patch onto spares
# The new function of each changed register, written over its old next
# state where that serves, is mapped onto the spare cell types and then
# placed on the nearest free spares.
RESERVED_LIBERTY = $(shell echo 'source flow/kit.tcl; puts [cell_libs ss]' | \
  VT='$(hrre_top_1600_VT)' REPAIR_VT='$(hrre_top_1600_REPAIR_VT)' tclsh)

$(RESERVED)/stamps/2_patch.md5: $(BUILD)/%/stamps/2_patch.md5: $(RESERVED)/1_synth.v $(BASE_TOP)/final.odb FORCE
	$(call stamp,$(RESERVED)/stamps/1_synth.md5 $(BASE_TOP)/final.v $(BASE_TOP)/final.def scripts/eco_spares.py \
	  $(PATCH_SCRIPT),$(RESERVED_CHANGED) $(RESERVED_SCOPE))

$(RESERVED)/rewire.tcl: $(BUILD)/%/rewire.tcl: $(RESERVED)/stamps/2_patch.md5
	@mkdir -p $(RESERVED)/patch $(RESERVED)/reports
	$(PYTHON) scripts/eco_spares.py rectify $(RESERVED)/1_synth.v $(BASE_TOP)/final.v $(RESERVED)/patch \
	  --liberty $(RESERVED_LIBERTY) --lef $(RESERVED_LEFS) \
	  --changed '$(RESERVED_CHANGED)' --scope $(RESERVED_SCOPE) > $(RESERVED)/reports/2_rectify.txt \
	  || { cat $(RESERVED)/reports/2_rectify.txt; exit 1; }
	@cat $(RESERVED)/reports/2_rectify.txt
	$(call stage,2_patch_synth,PATCH=$(RESERVED)/patch/patch.v VT='$(hrre_top_1600_VT)' $(PATCH_SYNTH))
	$(PYTHON) scripts/eco_spares.py assign $(RESERVED)/patch/patch.json $(RESERVED)/eco_patch_mapped.v \
	  $(BASE_TOP)/final.def --lef $(RESERVED_LEFS) --net-prefix reserved_eco_net_ \
	  --tcl $@ --report $(RESERVED)/reports/2_spares.txt
	@cat $(RESERVED)/reports/2_spares.txt

# ---------------------------------------------------------------- layout stages
RESERVED_KIT   = flow/kit.tcl flow/open.tcl flow/summary.tcl $(hrre_top_1600_SDC) $(GRADE_TILE_VIEWS)
RESERVED_STAGE = CORNERS='$(ROUTE_CORNERS)' BASE_DIR=$(BASE_TOP) BOXES=hrre_tile BLOCK_DIRS=$(BASE_TILE) \
                 HOLD_MARGIN=$(hrre_top_1600_HOLD_MARGIN) SETUP_MARGIN=$(hrre_top_1600_SETUP_MARGIN)

$(RESERVED)/stamps/3_route.md5: $(BUILD)/%/stamps/3_route.md5: $(RESERVED)/rewire.tcl FORCE
	$(call stamp,$(RESERVED)/stamps/2_patch.md5 $(RESERVED)/rewire.tcl $(RESERVED_KIT) $(RESERVED_SCRIPTS)/route.tcl,)

$(RESERVED)/3_route.odb: $(BUILD)/%/3_route.odb: $(RESERVED)/stamps/3_route.md5
	$(call stage,3_route,$(RESERVED_STAGE) $(PNR) $(RESERVED_SCRIPTS)/route.tcl)

$(RESERVED)/stamps/4_final.md5: $(BUILD)/%/stamps/4_final.md5: $(RESERVED)/3_route.odb FORCE
	$(call stamp,$(RESERVED)/stamps/3_route.md5 $(RESERVED_KIT) $(RESERVED_SCRIPTS)/final.tcl,)

$(RESERVED)/final.odb: $(BUILD)/%/final.odb: $(RESERVED)/stamps/4_final.md5
	$(call stage,4_final,$(RESERVED_STAGE) $(PNR) $(RESERVED_SCRIPTS)/final.tcl)
	@cat $(RESERVED)/reports/4_final.rpt

$(RESERVED)/stamps/5_gds.md5: $(BUILD)/%/stamps/5_gds.md5: $(RESERVED)/final.odb $(BASE_TILE)/final.gds FORCE
	$(call stamp,$(RESERVED)/stamps/4_final.md5 flow/merge_gds.py $(BASE_TILE)/final.gds,$(hrre_top_GDS_ALLOW_EMPTY))

$(RESERVED)/final.gds: $(BUILD)/%/final.gds: $(RESERVED)/stamps/5_gds.md5
	$(call stage,5_gds,GDS_ALLOW_EMPTY='$(hrre_top_GDS_ALLOW_EMPTY)' VT='$(hrre_top_1600_VT) $(hrre_top_1600_REPAIR_VT)' \
	  $(KLAYOUT) -r flow/merge_gds.py)

# ============================================================================
# Checks of the ECO
# ============================================================================

RESERVED_SIGNOFF = signoff/hrre_top_1600_reserved.toml
RESERVED_USED    = 8

.PHONY: reserved-ci reserved-bench-ci reserved-early-ci reserved-frozen-check reserved-start-probe \
        reserved-flow-gate reserved-floorplan-check reserved-spare-check reserved-checks

# Revision 1.2's model tests, bench, coverage and mutants, and the
# hand-written mutants of its parser term
reserved-bench-ci: reserved-src
	cd $(RESERVED_SRC) && $(PYTHON) -m pytest -q tests/model_test.py
	$(MAKE) --no-print-directory reserved-mutants
	$(SIGNOFF) run $(RESERVED_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/hrre_top_1600_reserved.bench

reserved-early-ci: reserved-gds
	$(SIGNOFF) run $(RESERVED_SIGNOFF) --early $(RESERVED)/final.def --out $(CI_OUT)/hrre_top_1600_reserved.early

# The ECO's final layout keeps base B's base layers exactly, as the
# committed digest gives them, and routes no more nets than its goal.
RESERVED_NETS_MAX = $(shell awk '/figure = "nets_rerouted"/ { getline; print $$3 }' $(RESERVED_SIGNOFF))

reserved-frozen-check: reserved-gds
	$(PYTHON) scripts/base_digest.py check $(RESERVED)/final.def --digest $(BASE_DIGEST_TOP)
	@nets=$$(wc -l < $(RESERVED)/reports/changed_nets.txt); \
	echo "changed nets: $$nets ($(RESERVED_NETS_MAX) at most)"; \
	test -n "$(RESERVED_NETS_MAX)" && test $$nets -le $(RESERVED_NETS_MAX)

# The start check stops on a base with one cell moved by one site.
reserved-start-probe: $(BASE_TOP)/final.odb
	@mkdir -p $(RESERVED)/probe
	$(PYTHON) scripts/base_digest.py shift $(BASE_TOP)/final.def $(RESERVED)/probe/moved.def --sites 1
	@if $(PYTHON) scripts/base_digest.py check $(RESERVED)/probe/moved.def --digest $(BASE_DIGEST_TOP) \
	    > $(RESERVED)/probe/check.txt; then \
	  cat $(RESERVED)/probe/check.txt; echo "start probe: a moved cell was not seen"; exit 1; \
	else \
	  tail -n 4 $(RESERVED)/probe/check.txt; echo "start probe: the moved cell stops the ECO, as it must"; \
	fi

reserved-flow-gate: reserved-gds
	$(PYTHON) scripts/flow_gate.py signoff/pending $(RESERVED)/reports/4_integrity.rpt $(RESERVED)/reports/4_final.rpt

reserved-floorplan-check: reserved-gds
	$(PYTHON) scripts/check_floorplan.py top $(RESERVED)/final.def --lef $(RESERVED_LEFS) \
	  --settings flow/hrre_top_1600/config.mk --reference $(BUILD)/hrre_top/6_dplace.def --pending signoff/pending

# Spares used by the ECO and those left in each region
reserved-spare-check: reserved-gds
	$(PYTHON) scripts/spare_check.py $(RESERVED)/final.def --lef $(RESERVED_LEFS) \
	  --groups-min $(hrre_top_1600_SPARE_GROUPS) --distance-max $(hrre_top_1600_SPARE_RADIUS) \
	  --used $(RESERVED)/reports/spares_used.txt --expect-used $(RESERVED_USED)

reserved-ci: reserved-bench-ci reserved-gds reserved-start-probe reserved-early-ci reserved-frozen-check \
             reserved-flow-gate reserved-spare-check equivalence-reserved

# ---------------------------------------------------------------- sign-off checks
# The own checks of the ECO's top: the drops with base B's tile, the
# floorplan, the frozen base, the spares, flat timing with base B's tile,
# scan shift through every chain, and the four-state start.
RESERVED_OWN = $(MAKE) --no-print-directory \
  hrre_tile_NETLIST=$(GRADE_TILE)/final.v hrre_top_NETLIST=$(RESERVED)/final.v \
  hrre_tile_SPEF=$(GRADE_TILE)/final.spef hrre_top_SPEF=$(RESERVED)/final.spef \
  hrre_tile_DATABASE=$(GRADE_TILE)/final.odb hrre_top_DATABASE=$(RESERVED)/final.odb \
  FLAT=$(BUILD)/flat_reserved FLAT_SDC=constraints/hrre_top_1600 FLAT_VT=$(hrre_top_1600_VT) \
  FLAT_REPAIR_VT=$(hrre_top_1600_REPAIR_VT) FLAT_HOLD_SHARE=0.10 \
  SIM_DIR=$(BUILD)/sim_reserved SIM_TOP_NETLIST=$(RESERVED)/final.v \
  SIM_SLVT=1 FOUR_STATE_RTL='$(RESERVED_RTL)'

reserved-checks: reserved-gds
	$(PYTHON) scripts/ir_sum.py $(SIGNOFF_OUT)/hrre_tile_1600/report.json $(SIGNOFF_OUT)/hrre_top_1600_reserved/report.json
	$(MAKE) --no-print-directory reserved-floorplan-check reserved-frozen-check reserved-spare-check
	$(RESERVED_OWN) flat-timing scan-shift-sim-top four-state-sim
	$(MAKE) --no-print-directory reserved-mutants
