# ============================================================================
# derivative.mk
# Sources and cases of derivative 3T
# ============================================================================

# Derivative 3T is revision 1.2 at three taps. Its patch applies after
# revision 1.1's and 1.2's to a copy of the RTL, model, cases and
# testbench, and holds source changes only. Its cases are written by the
# patched generator into a folder of their own and committed.
DERIV         = $(BUILD)/hrre_3tap
DERIV_SRC     = $(DERIV)/src
DERIV_PATCH   = derivative/taps3.patch
DERIV_RTL     = $(addprefix $(DERIV_SRC)/,$(hrre_top_RTL))
DERIV_CASES   = tests/cases/3tap

.PHONY: deriv-src cases-3tap

deriv-src: $(DERIV_SRC)/patched.md5

# ---------------------------------------------------------------- patched sources
$(DERIV)/stamps/src.md5: $(BUILD)/%/stamps/src.md5: FORCE
	$(call stamp,$(FLARE_PATCH) $(RESERVED_PATCH) $(DERIV_PATCH) $(shell find $(FLARE_SOURCES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort),)

$(DERIV_SRC)/patched.md5: $(DERIV)/stamps/src.md5
	@rm -rf $(DERIV_SRC)
	@mkdir -p $(DERIV_SRC)
	cp -r $(FLARE_SOURCES) $(DERIV_SRC)/
	patch -d $(DERIV_SRC) -p1 -s --no-backup-if-mismatch < $(FLARE_PATCH)
	patch -d $(DERIV_SRC) -p1 -s --no-backup-if-mismatch < $(RESERVED_PATCH)
	patch -d $(DERIV_SRC) -p1 -s --no-backup-if-mismatch < $(DERIV_PATCH)
	cd $(DERIV_SRC) && find $(FLARE_SOURCES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs md5sum > patched.md5

# ---------------------------------------------------------------- cases
# The patched generator writes the derivative's cases into the checkout,
# where they are committed. The check writes them again elsewhere and
# compares, so that a generator change without new cases fails.
cases-3tap: deriv-src
	rm -rf $(DERIV_CASES)
	cd $(DERIV_SRC) && $(PYTHON) tests/gen_cases.py --taps 3 --out $(abspath $(DERIV_CASES))

cases-3tap-check: deriv-src
	@rm -rf $(DERIV)/cases
	cd $(DERIV_SRC) && $(PYTHON) tests/gen_cases.py --taps 3 --out $(abspath $(DERIV)/cases)
	diff -r $(DERIV_CASES) $(DERIV)/cases > $(DERIV)/cases.diff \
	  || { head -n 20 $(DERIV)/cases.diff; echo "cases-3tap-check: the committed cases differ from the generator's"; exit 1; }
	@echo "cases-3tap-check: $$(find $(DERIV_CASES) -type f | wc -l) files equal to the generator's"

# ---------------------------------------------------------------- bench
# The patched model's own tests, then the bench, coverage and mutants of
# both levels on the patched sources, and the tile's hand-written control
# mutants that stand in for the top's survivors.
DERIV_SIGNOFF = signoff/hrre_tile_3tap.toml signoff/hrre_top_3tap.toml

.PHONY: deriv-bench-ci cases-3tap-check
deriv-bench-ci: deriv-src cases-3tap-check
	cd $(DERIV_SRC) && $(PYTHON) -m pytest -q tests/model_test.py
	for config in $(DERIV_SIGNOFF); do \
	  $(SIGNOFF) run $$config --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$$(basename $$config .toml).bench || exit 1; \
	done
	$(MAKE) --no-print-directory tile-mutants-3tap
