# ============================================================================
# equivalence.mk
# Equivalence of each level's last netlist with its RTL
# ============================================================================

# ---------------------------------------------------------------- last netlists
# The checks and flat timing read the netlist of each level's last layout
# stage, written from that stage's database. They take the database as it
# stands and never rerun the layout, so its stamp sums the file itself.
hrre_tile_DATABASE = $(BUILD)/hrre_tile/final.odb
hrre_top_DATABASE  = $(BUILD)/hrre_top/final.odb
hrre_tile_NETLIST  = $(BUILD)/hrre_tile/final.v
hrre_top_NETLIST   = $(BUILD)/hrre_top/final.v

# The flare offset ECO's top is checked against the patched RTL.
hrre_top_flare_DATABASE = $(BUILD)/hrre_top_flare/final.odb
hrre_top_flare_NETLIST  = $(BUILD)/hrre_top_flare/final.v
hrre_top_flare_TOP      = hrre_top

# Both levels of grade 1600 are checked against the patched RTL too.
hrre_tile_1600_DATABASE = $(BUILD)/hrre_tile_1600/final.odb
hrre_tile_1600_NETLIST  = $(BUILD)/hrre_tile_1600/final.v
hrre_top_1600_DATABASE  = $(BUILD)/hrre_top_1600/final.odb
hrre_top_1600_NETLIST   = $(BUILD)/hrre_top_1600/final.v

# The reserved header ECO's top is checked against revision 1.2's RTL.
hrre_top_1600_reserved_DATABASE = $(BUILD)/hrre_top_1600_reserved/final.odb
hrre_top_1600_reserved_NETLIST  = $(BUILD)/hrre_top_1600_reserved/final.v

# Both levels of derivative 3T are checked against its patched RTL.
hrre_tile_3tap_DATABASE = $(BUILD)/hrre_tile_3tap/final.odb
hrre_tile_3tap_NETLIST  = $(BUILD)/hrre_tile_3tap/final.v
hrre_top_3tap_DATABASE  = $(BUILD)/hrre_top_3tap/final.odb
hrre_top_3tap_NETLIST   = $(BUILD)/hrre_top_3tap/final.v

$(STAMPS)/6_netlist.md5: FORCE
	$(call stamp,$(BUILD)/$*/6_dplace.odb flow/write_netlist.tcl,)

$(BUILD)/hrre_tile/6_dplace.v $(BUILD)/hrre_top/6_dplace.v: $(BUILD)/%/6_dplace.v: $(STAMPS)/6_netlist.md5
	$(call stage,6_netlist,DATABASE=$(BUILD)/$*/6_dplace.odb NETLIST=$@ $(PNR) flow/write_netlist.tcl)

# Levels with spare groups. Their unused spares have no function with scan
# off, and the netlist copy leaves them out (drop_spares.py).
hrre_tile_1600_SPARES         = 1
hrre_top_1600_SPARES          = 1
hrre_top_1600_reserved_SPARES = 1
hrre_tile_3tap_SPARES         = 1
hrre_top_3tap_SPARES          = 1

# ---------------------------------------------------------------- settings
EQCHECK_THREADS  = 4
EQCHECK_BUDGET   = 1800
hrre_tile_DESIGN = designs/hrre_tile.json
hrre_top_DESIGN  = design.json
hrre_top_flare_DESIGN = eco/flare_offset/design.json
hrre_tile_1600_DESIGN = designs/hrre_tile_1600.json
hrre_top_1600_DESIGN  = designs/hrre_top_1600.json
hrre_top_1600_reserved_DESIGN = eco/reserved_header/design.json
hrre_tile_3tap_DESIGN = designs/hrre_tile_3tap.json
hrre_top_3tap_DESIGN  = designs/hrre_top_3tap.json

# Module name of a level
level_top = $(or $($(1)_TOP),$(1))

# RTL files in the order of the level's design description
design_files = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $($(1)_DESIGN))

# Slow-corner cells of every flavour that the level uses, then the
# line-buffer macro
EQCHECK_LIBERTY = $(shell echo 'source flow/kit.tcl; puts [concat [cell_libs ss] $$macro_lib]' | \
  VT='$(or $($*_VT),$(VT))' REPAIR_VT='$($*_REPAIR_VT)' tclsh)

comma := ,
empty :=
space := $(empty) $(empty)

# ---------------------------------------------------------------- targets
.PHONY: equivalence equivalence-flare equivalence-1600 equivalence-reserved equivalence-3tap eqcheck eqcheck-tile \
        eqcheck-top eqcheck-top_flare eqcheck-tile_1600 eqcheck-top_1600 eqcheck-top_1600_reserved eqcheck-tile_3tap \
        eqcheck-top_3tap

equivalence: eqcheck

# The flare offset ECO's top against the patched RTL
equivalence-flare: eqcheck-top_flare

# Both levels of grade 1600 against the patched RTL
equivalence-1600: eqcheck-tile_1600 eqcheck-top_1600

# The reserved header ECO's top against revision 1.2's RTL
equivalence-reserved: eqcheck-top_1600_reserved

# Both levels of derivative 3T against its patched RTL
equivalence-3tap: eqcheck-tile_3tap eqcheck-top_3tap

eqcheck: eqcheck-tile eqcheck-top

# A level without its database fails here, plainly.
eqcheck-tile eqcheck-top eqcheck-top_flare eqcheck-tile_1600 eqcheck-top_1600 eqcheck-top_1600_reserved \
eqcheck-tile_3tap eqcheck-top_3tap: eqcheck-%:
	@test -f $(hrre_$*_DATABASE) || { echo "eqcheck-$*: $(hrre_$*_DATABASE) is missing, so hrre_$* has no netlist to check"; exit 1; }
	@$(MAKE) --no-print-directory $(BUILD)/hrre_$*/eqcheck/pass

# ---------------------------------------------------------------- inputs
EQCHECK_DIR = $(BUILD)/%/eqcheck

$(EQCHECK_DIR)/setup.md5: FORCE
	$(call stamp,$($*_DESIGN) $(call design_files,$*) tools/equivalence.mk tools/eqcheck/job.yaml tools/eqcheck/drop_ports.py \
	  $(if $($*_SPARES),tools/eqcheck/drop_spares.py),$(VT) $($*_BOXES))

$(EQCHECK_DIR)/job.yaml: $(EQCHECK_DIR)/setup.md5
	@sed -e 's|@TOP@|$(call level_top,$*)|' \
	     -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_LIBERTY),'$(lib)'))|" \
	     -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET)|' \
	     tools/eqcheck/job.yaml > $@

# The scan chains end at scan_out, so the reference and the netlist copy
# both leave it out.
$(EQCHECK_DIR)/inputs/ref.v: $(EQCHECK_DIR)/job.yaml
	@mkdir -p $(@D)
	@echo "$* eqcheck reference"
	@$(GATESYN) ref --top $(call level_top,$*) $(addprefix --lib ,$(EQCHECK_LIBERTY)) $(addprefix --blackbox ,$($*_BOXES)) \
	  --remove-port scan_out --findings $(BUILD)/$*/eqcheck/ref.findings -o $@ $(call design_files,$*) \
	  > $(BUILD)/$*/eqcheck/ref.log 2>&1 || { tail -n 20 $(BUILD)/$*/eqcheck/ref.log; exit 1; }

# The netlist's stamp holds its path and content, so that a netlist named
# on the command line is never mistaken for the last one checked.
$(BUILD)/hrre_tile/eqcheck/netlist.md5: $(hrre_tile_NETLIST)
$(BUILD)/hrre_top/eqcheck/netlist.md5:  $(hrre_top_NETLIST)
$(BUILD)/hrre_top_flare/eqcheck/netlist.md5: $(hrre_top_flare_NETLIST)
$(BUILD)/hrre_tile_1600/eqcheck/netlist.md5: $(hrre_tile_1600_NETLIST)
$(BUILD)/hrre_top_1600/eqcheck/netlist.md5: $(hrre_top_1600_NETLIST)
$(BUILD)/hrre_top_1600_reserved/eqcheck/netlist.md5: $(hrre_top_1600_reserved_NETLIST)
$(BUILD)/hrre_tile_3tap/eqcheck/netlist.md5: $(hrre_tile_3tap_NETLIST)
$(BUILD)/hrre_top_3tap/eqcheck/netlist.md5: $(hrre_top_3tap_NETLIST)
$(EQCHECK_DIR)/netlist.md5: FORCE
	$(call stamp,$($*_NETLIST),)

$(EQCHECK_DIR)/inputs/net.v: $(EQCHECK_DIR)/netlist.md5 $(EQCHECK_DIR)/job.yaml
	@mkdir -p $(@D)
	@$(PYTHON) tools/eqcheck/drop_ports.py $($*_NETLIST) $@ scan_out
	@$(if $($*_SPARES),$(PYTHON) tools/eqcheck/drop_spares.py $@ $@.spares && mv $@.spares $@)

# ---------------------------------------------------------------- check
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one below. Only
# exit 0 passes. A difference, a time-out and a refused input all fail.
$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs/ref.v $(EQCHECK_DIR)/inputs/net.v
	@rm -f $@
	@echo "$* eqcheck $($*_NETLIST)"
	@cd -P $(@D) && start=$$(date +%s.%N); \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v stage="$* eqcheck" \
	  'BEGIN { printf "%s %.1f s\n", stage, end - start }' | tee -a runtimes.txt; \
	grep -q 'Verdict' run.log || tail -n 20 run.log; \
	grep -h 'Verdict' run.log | sed 's/^.*Verdict/Verdict/'; \
	if [ $$status -ne 0 ]; then grep -h 'diagnosis' run.log | sed 's/^.*diagnosis/diagnosis/' | head -n 8; exit 1; fi; \
	grep -h 'Verdict' run.log > pass
