# ------------------------------------------------------------------------
# eco2.mk    ECO 2 of release 1.3, on the spare base
# ------------------------------------------------------------------------

ECO2     = $(BUILD)/eco2
ECO2_SRC = $(ECO2)/src

# applied in this order to a copy of ECO 1's patched sources
ECO2_RTL_PATCH     = eco/eco2_rtl.patch
ECO2_BENCH_PATCHES = $(wildcard eco/eco2_model.patch) eco/eco2_top_bench.patch

.PHONY: eco2-sources

ifeq ($(ECO_SUBMAKE),)

# ------------------------------------------------------------------------
# Patched sources and their vectors
# ------------------------------------------------------------------------

$(ECO2_SRC)/rtl.sig: $(ECO_SRC)/rtl_applied FORCE
	$(call signature,$(ECO2_RTL_PATCH),$(wildcard $(ECO_SRC)/rtl/*/*.sv) $(ECO2_RTL_PATCH))

$(ECO2_SRC)/rtl_applied: $(ECO2_SRC)/rtl.sig
	@echo "ECO 2 RTL -> $(ECO2_SRC)/rtl"
	@rm -rf $(ECO2_SRC)/rtl
	@cp -r $(ECO_SRC)/rtl $(ECO2_SRC)/
	@patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $(ECO2_RTL_PATCH)
	@touch $@

$(ECO2_SRC)/bench.sig: $(ECO_SRC)/applied FORCE
	$(call signature,$(ECO2_BENCH_PATCHES),$(wildcard $(ECO_SRC)/tb/*/*.sv $(ECO_SRC)/model/*.py) $(wildcard $(ECO2_BENCH_PATCHES)))

$(ECO2_SRC)/applied: $(ECO2_SRC)/bench.sig $(ECO2_SRC)/rtl_applied
	@echo "ECO 2 testbenches and model -> $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests
	@cp -r $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO2_SRC)/
	@for patch_file in $(ECO2_BENCH_PATCHES); do \
	    test -s $$patch_file || { echo "missing or empty $$patch_file"; exit 1; }; \
	    patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@python3 $(ECO2_SRC)/model/gen_tile_cases.py $(ECO2_SRC)/tests/cases/tile > $(ECO2_SRC)/cases.log
	@python3 $(ECO2_SRC)/model/gen_top_cases.py --out $(ECO2_SRC)/tests/cases/top >> $(ECO2_SRC)/cases.log
	@touch $@

eco2-sources: $(ECO2_SRC)/applied

endif
