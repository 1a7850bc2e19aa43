# ============================================================================
# simulation.mk
# Scan shift, four-state start and hand-written mutants
# ============================================================================

SIM_DIR     = $(BUILD)/sim
SIM_THREADS = 4
SIM_TIMEOUT = 300
SIM         = timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS)

# ---------------------------------------------------------------- netlists
# Each level's last netlist, the routed one where it exists. Name another on
# the command line, e.g. SIM_TOP_NETLIST=build/hrre_top/final.v.
last_netlist     = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/6_dplace.v)
SIM_TILE_NETLIST = $(call last_netlist,hrre_tile)
SIM_TOP_NETLIST  = $(call last_netlist,hrre_top)

# ---------------------------------------------------------------- cell models
# The kit ships behavioural models of its RVT cells only, and the netlists
# use the L flavour, so the models are renamed into the build. Timing
# checks stay off, and the flops and latches start at X.
SIM_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_DIR  = $(SIM_DIR)/cells
SIM_CELLS     = $(addprefix $(SIM_CELL_DIR)/,AO OA INVBUF SEQ SIMPLE empty INVBUF_R) $(if $(SIM_SLVT),$(SIM_SL_CELLS))

# Netlists of grade 1600 also hold SLVT cells, renamed from the same models.
SIM_SLVT      =
SIM_SL_CELLS  = $(addprefix $(SIM_CELL_DIR)/,AO_SL OA_SL INVBUF_SL SEQ_SL SIMPLE_SL)

$(SIM_SL_CELLS): $(SIM_CELL_DIR)/%_SL: FORCE
	@mkdir -p $(@D)
	@kit=$$(ls $(SIM_KIT_CELLS)/asap7sc7p5t_$*_RVT_*.v 2>/dev/null | head -n 1); \
	  test -n "$$kit" || { echo "no kit model for $* in $(SIM_KIT_CELLS)"; exit 1; }; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$kit > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SIM_CELL_DIR)/%: FORCE
	@mkdir -p $(@D)
	@kit=$$(ls $(SIM_KIT_CELLS)/asap7sc7p5t_$*_RVT_*.v $(SIM_KIT_CELLS)/$*.v 2>/dev/null | head -n 1); \
	  test -n "$$kit" || { echo "no kit model for $* in $(SIM_KIT_CELLS)"; exit 1; }; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$kit > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The buffers of the macros' clock branch are RVT cells and keep their names.
$(SIM_CELL_DIR)/INVBUF_R: FORCE
	@mkdir -p $(@D)
	@kit=$$(ls $(SIM_KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_*.v 2>/dev/null | head -n 1); \
	  test -n "$$kit" || { echo "no kit model for INVBUF in $(SIM_KIT_CELLS)"; exit 1; }; \
	  cp $$kit $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------- scan shift
.PHONY: scan-shift-sim scan-shift-sim-tile scan-shift-sim-top four-state-sim

SCAN_DIR         = $(SIM_DIR)/scan
SCAN_BENCH       = tools/sim/scan_shift_tb.sv
SCAN_tile_TOP    = hrre_tile
SCAN_top_TOP     = hrre_top
SCAN_tile_CHAINS = 2
SCAN_top_CHAINS  = 28
SCAN_tile_FILES  = $(SIM_TILE_NETLIST)
SCAN_top_FILES   = $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) tb/models/fakeregfile_128x64.sv

scan-shift-sim: scan-shift-sim-tile scan-shift-sim-top

# The netlist is traced for each chain's flops and inversions, the chains
# are shifted from X, and the response must match the trace and the pattern.
scan-shift-sim-tile scan-shift-sim-top: scan-shift-sim-%: $(SIM_CELLS)
	@mkdir -p $(SCAN_DIR)/$*
	@for file in $(SCAN_$*_FILES); do test -f $$file || { echo "scan-shift-sim-$*: $$file is missing"; exit 1; }; done
	@echo "scan shift $*: $(filter %.v,$(SCAN_$*_FILES))"
	@$(PYTHON) scripts/scan_chains.py trace --top $(SCAN_$*_TOP) --output $(SCAN_DIR)/$*/trace.json \
	  $(filter %.v,$(SCAN_$*_FILES)) > $(SCAN_DIR)/$*/trace.log || { cat $(SCAN_DIR)/$*/trace.log; exit 1; }
	@$(PYTHON) scripts/scan_chains.py patterns --trace $(SCAN_DIR)/$*/trace.json --output $(SCAN_DIR)/$*/patterns.txt
	@printf '%s\n' $(SIM_CELLS) $(abspath $(SCAN_$*_FILES)) $(abspath $(SCAN_BENCH)) > $(SCAN_DIR)/$*/files.f
	@rm -f $(SCAN_DIR)/$*/response.txt
	@start=$$(date +%s.%N); \
	$(SIM) -f $(SCAN_DIR)/$*/files.f --top scan_shift_tb -nospecify \
	  +define+SCAN_CHAINS=$(SCAN_$*_CHAINS) +define+SCAN_TOP=$(SCAN_$*_TOP) \
	  +patterns=$(SCAN_DIR)/$*/patterns.txt +response=$(SCAN_DIR)/$*/response.txt \
	  > $(SCAN_DIR)/$*/sim.log 2>&1 || { tail -n 20 $(SCAN_DIR)/$*/sim.log; echo "scan-shift-sim-$*: simulation failed"; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "scan shift $*: simulated in %.1f s\n", end - start }'
	@$(PYTHON) scripts/scan_chains.py check --trace $(SCAN_DIR)/$*/trace.json \
	  --patterns $(SCAN_DIR)/$*/patterns.txt --response $(SCAN_DIR)/$*/response.txt \
	  > $(SCAN_DIR)/$*/check.log; status=$$?; cat $(SCAN_DIR)/$*/check.log; exit $$status

# ---------------------------------------------------------------- four-state start
# The RTL is checked at the top's ports and at every tile's. The netlist,
# whose tile instances bear escaped names, is checked at the top's ports.
.PHONY: four-state-sim-rtl four-state-sim-netlist

FOUR_STATE_DIR   = $(SIM_DIR)/four_state
FOUR_STATE_BENCH = tools/sim/four_state_tb.sv
FOUR_STATE_RTL   = $(hrre_top_RTL)
FOUR_STATE_rtl_FILES     = $(FOUR_STATE_RTL) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv
FOUR_STATE_netlist_FILES = $(SIM_CELLS) $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) \
                           tb/models/fakeregfile_128x64.sv $(PKG_RTL)
FOUR_STATE_rtl_OPTIONS     =
FOUR_STATE_netlist_OPTIONS = -nospecify +define+FOUR_STATE_PORTS_ONLY

four-state-sim: four-state-sim-rtl four-state-sim-netlist

four-state-sim-netlist: $(SIM_CELLS)

four-state-sim-rtl four-state-sim-netlist: four-state-sim-%:
	@mkdir -p $(FOUR_STATE_DIR)/$*
	@for file in $(FOUR_STATE_$*_FILES) $(FOUR_STATE_BENCH); do test -f $$file || { echo "four-state-sim-$*: $$file is missing"; exit 1; }; done
	@printf '%s\n' $(abspath $(FOUR_STATE_$*_FILES) $(FOUR_STATE_BENCH)) > $(FOUR_STATE_DIR)/$*/files.f
	@start=$$(date +%s.%N); \
	$(SIM) -f $(FOUR_STATE_DIR)/$*/files.f --top four_state_tb $(FOUR_STATE_$*_OPTIONS) \
	  > $(FOUR_STATE_DIR)/$*/sim.log 2>&1; status=$$?; \
	grep -iE '^(error|fatal)' $(FOUR_STATE_DIR)/$*/sim.log | head -n 20; grep 'four-state' $(FOUR_STATE_DIR)/$*/sim.log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "four-state $*: simulated in %.1f s\n", end - start }'; \
	test $$status -eq 0 && grep -q '^PASS four-state' $(FOUR_STATE_DIR)/$*/sim.log \
	  || { echo "four-state-sim-$*: failed, see $(FOUR_STATE_DIR)/$*/sim.log"; exit 1; }

# ---------------------------------------------------------------- hand-written mutants
# Each mutant is applied to its own copy of a source tree, and one case must
# fail on it. The unchanged copy runs first and must pass, so that a bench
# that can't run is never counted as a catch. Arguments: target, folder of
# patches, source tree, case, clock period in ns, and the folder of cases
# in the source tree where it is not tests/cases.
MUTANT_TB = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv tb/hrre_tb.sv

define run_mutants
@patches="$(sort $(wildcard $(2)/*.patch))"; \
test -n "$$patches" || { echo "$(1): no mutant in $(2)"; exit 1; }; \
rm -rf $(SIM_DIR)/$(1); failures=0; \
for patch in unchanged $$patches; do \
  name=$$(basename $$patch .patch); work=$(abspath $(SIM_DIR))/$(1)/$$name; \
  mkdir -p $$work; cp -r $(3)/rtl $(3)/tb $$work/; \
  if test $$patch != unchanged; then \
    patch -d $$work -p1 -s --no-backup-if-mismatch < $$patch > $$work/patch.log 2>&1 \
      || { echo "$$name: the mutant does not apply"; failures=$$((failures + 1)); continue; }; \
  fi; \
  printf "$$work/%s\n" $(hrre_top_RTL) $(MUTANT_TB) > $$work/files.f; \
  $(SIM) -f $$work/files.f --top hrre_tb +test=$(4) \
    +cases=$(abspath $(3))/$(or $(6),tests/cases) +period_ns=$(5) > $$work/sim.log 2>&1; \
  verdict=$$(grep -oE '^BENCH (PASS|FAIL)' $$work/sim.log | tail -n 1); \
  expected="BENCH FAIL"; test $$patch = unchanged && expected="BENCH PASS"; \
  reference=$$(grep -c '^MISMATCH .*: reference tile:' $$work/sim.log); \
  ports=$$(grep '^MISMATCH ' $$work/sim.log | grep -vc ': reference tile:'); \
  if test -z "$$verdict"; then \
    echo "$$name: no verdict, see $$work/sim.log"; failures=$$((failures + 1)); \
  elif test "$$verdict" = "$$expected"; then \
    count=$$(grep -oE '[0-9]+ mismatches' $$work/sim.log | head -n 1); \
    echo "$$name: $$verdict, as expected$${count:+, $$count ($$reference of the reference tile and $$ports at the top's ports among those printed)}"; \
  else \
    echo "$$name: $$verdict, expected $$expected"; failures=$$((failures + 1)); \
  fi; \
done; \
echo "$(1): $$(echo $$patches | wc -w) mutants, $$failures failures"; \
test $$failures -eq 0
endef

# Revision 1.2's parser term, on the patched sources
.PHONY: reserved-mutants tile-mutants tile-mutants-3tap

reserved-mutants: reserved-src
	$(call run_mutants,reserved-mutants,tests/cases/reserved_mutants,$(RESERVED_SRC),reserved_header,0.625)

# The tile's control changes that no top port shows, on the released sources
tile-mutants:
	$(call run_mutants,tile-mutants,tests/cases/tile_mutants,.,resets_back_to_back,0.709)

# The same changes on derivative 3T's sources, whose tile RTL they fit
tile-mutants-3tap: deriv-src
	$(call run_mutants,tile-mutants-3tap,tests/cases/tile_mutants,$(DERIV_SRC),resets_back_to_back,0.709,tests/cases/3tap)
