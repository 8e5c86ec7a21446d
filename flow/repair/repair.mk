# ------------------------------------------------------------------------
# repair.mk    Release 1.5: the top's repairs, implemented again
# ------------------------------------------------------------------------
# Included after power.mk. Release 1.5 is release 1.4's tile under a top
# implemented again from its RTL with ECO 1's, ECO 2's, the power patch and
# the repair patch, by the top's own rules in folders of its own, with the
# spare clusters placed on it again.

REPAIR            ?= $(BUILD)/repair
REPAIR_SRC         = $(REPAIR)/src
REPAIR_TOP         = $(REPAIR)/$(TOP_DESIGN)
REPAIR_SPARES      = $(REPAIR)/spares
REPAIR_SPARE_TOP   = $(REPAIR_SPARES)/$(TOP_DESIGN)
REPAIR_RTL_PATCH   = eco/repair_rtl.patch
REPAIR_BENCH_PATCH = eco/repair_top_bench.patch

REPAIR_SIGNOFF_TOP_OUT = $(BUILD)/signoff_top_repair_whole

.PHONY: repair-sources repair-top repair repair-picture repair-checks repair-project-checks repair-power-reports \
        repair-breakdown repair-signoff

ifeq ($(ECO_SUBMAKE),)

# ------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------

# The power patch's sources with the repair of the top's RTL, and its
# testbench with the repair's cases. The model and the vectors are ECO 2's
# as they are.
$(REPAIR_SRC)/rtl.sig: $(POWER_SRC)/applied FORCE
	$(call signature,$(REPAIR_RTL_PATCH),$(wildcard $(POWER_SRC)/rtl/*/*.sv) $(REPAIR_RTL_PATCH))

$(REPAIR_SRC)/rtl_applied: $(REPAIR_SRC)/rtl.sig
	@echo "repair RTL -> $(REPAIR_SRC)/rtl"
	@rm -rf $(REPAIR_SRC)/rtl
	@cp -r $(POWER_SRC)/rtl $(REPAIR_SRC)/
	@patch -d $(REPAIR_SRC) -p1 -s --no-backup-if-mismatch < $(REPAIR_RTL_PATCH)
	@touch $@

$(REPAIR_SRC)/bench.sig: $(POWER_SRC)/applied FORCE
	$(call signature,$(REPAIR_BENCH_PATCH),$(wildcard $(POWER_SRC)/tb/*/*.sv) $(wildcard $(REPAIR_BENCH_PATCH)))

$(REPAIR_SRC)/applied: $(REPAIR_SRC)/bench.sig $(REPAIR_SRC)/rtl_applied
	@echo "repair testbench -> $(REPAIR_SRC)"
	@rm -rf $(REPAIR_SRC)/tb $(REPAIR_SRC)/model $(REPAIR_SRC)/tests
	@cp -r $(POWER_SRC)/tb $(POWER_SRC)/model $(POWER_SRC)/tests $(REPAIR_SRC)/
	@test -s $(REPAIR_BENCH_PATCH) || { echo "missing or empty $(REPAIR_BENCH_PATCH)"; exit 1; }
	@patch -d $(REPAIR_SRC) -p1 -s --no-backup-if-mismatch < $(REPAIR_BENCH_PATCH)
	@touch $@

repair-sources: $(REPAIR_SRC)/applied

# ------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------

# A new implementation by the top's own rules from release 1.0's floorplan
# script, outline, macro places, pins, grid and scan plan, on the patched
# RTL and on release 1.4's spare tile. The file list is expanded in the
# sub-make, once the patched copy exists.
REPAIR_TOP_RTL = $$(sort $$(wildcard $(REPAIR_SRC)/rtl/common/*.sv)) $$(sort $$(wildcard $(REPAIR_SRC)/rtl/top/*_pkg.sv)) \
                 $$(filter-out %_pkg.sv,$$(sort $$(wildcard $(REPAIR_SRC)/rtl/top/*.sv)))

# The ECO stage on the routed top takes its last hold misses, with the
# fabric inputs timed harder for flat timing's sake (flow/repair/
# top_eco.tcl). A hold margin of 8 ps there keeps the top under 4,000 hold
# cells (run vihuela_repair).
REPAIR_ECO              = flow/repair/top_eco.tcl
REPAIR_ECO_SETUP_MARGIN = 15
REPAIR_ECO_HOLD_MARGIN  = 8

REPAIR_TOP_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TOP_BUILD=$(REPAIR_TOP) TOP_RTL='$(REPAIR_TOP_RTL)' \
                  TILE_VIEWS=$(POWER_SPARE_TILE)/views TOP_TILE_GDS=$(POWER_SPARE_TILE)/$(DESIGN).gds \
                  TOP_ECO=$(REPAIR_ECO) TOP_ECO_SETUP_MARGIN=$(REPAIR_ECO_SETUP_MARGIN) \
                  TOP_ECO_HOLD_MARGIN=$(REPAIR_ECO_HOLD_MARGIN)

# one stage at a time, for work on the new layout
repair-top-%: power-tile $(REPAIR_SRC)/rtl_applied FORCE
	@$(REPAIR_TOP_MAKE) $*

$(REPAIR_TOP)/final.odb: power-tile $(REPAIR_SRC)/rtl_applied FORCE
	@$(REPAIR_TOP_MAKE) $@

# hold cells by endpoint group
$(REPAIR_TOP)/hold_cells_final.rpt: $(REPAIR_TOP)/final.odb
	@$(REPAIR_TOP_MAKE) $@

# The spare stage's own rules on the new top, with release 1.4's tile under
# both layouts. The new top's DEF must be the one that release 1.5 was
# signed off with.
REPAIR_TOP_SHA ?= f264b59061f81df9c72566cffaae904fdd96d518d8088693a74ae1f5395b3979

# The new top puts the stream input's flops against the north edge, and
# repair buffers at the east end of the band above tile 7, where release
# 1.3's grid left them 50.2 and 51.7 um from a cluster. The third row 3 um
# higher, and one cluster at the band's east end, which the first row's
# points on the channels leave out, keep every cell within 47.6 um.
REPAIR_SPARES_GRID = --grid 0 71.01 1133.892 84.99 70.848 13.98 0.5 0 \
                     --grid 1063.044 71.01 1133.892 84.99 70.848 13.98 0 0 \
                     --grid 0 111 1133.892 125 70.848 14 0.25 0 \
                     --grid 0 152 1133.892 166 70.848 14 0 0 \
                     --grid 0 0 1133.892 4.32 87.22 4.32 0 0

REPAIR_SPARES_MAKE = $(MAKE) --no-print-directory SPARES=$(REPAIR_SPARES) SPARES_TOP_GRID="$(REPAIR_SPARES_GRID)" \
                     SPARES_TILE_START=$(POWER_TILE) SPARES_TILE_START_SHA=$(POWER_TILE_SHA) \
                     SPARES_TOP_START=$(REPAIR_TOP) SPARES_TOP_START_SHA=$(REPAIR_TOP_SHA) \
                     SPARES_TOP_START_TILE=$(POWER_SPARE_TILE) SPARES_TOP_TILE=$(POWER_SPARE_TILE)

repair-top: $(REPAIR_TOP)/final.odb $(REPAIR_TOP)/hold_cells_final.rpt
	@test -n "$(REPAIR_TOP_SHA)" || { echo "REPAIR_TOP_SHA names no top DEF"; exit 1; }
	@$(REPAIR_SPARES_MAKE) spares-top $(REPAIR_SPARE_TOP)/spare_report.txt

repair: power-tile repair-top

# the routed top with its spares, every layer but the supply nets
repair-picture: repair
	@if [ $(REPAIR_SPARE_TOP)/final.png -ot $(REPAIR_SPARE_TOP)/final.odb ]; then rm -f $(REPAIR_SPARE_TOP)/final.png; fi
	@$(MAKE) --no-print-directory ECO_SUBMAKE=1 TOP_BUILD=$(REPAIR_SPARE_TOP) -o $(REPAIR_SPARE_TOP)/final.odb \
	    TILE_VIEWS=$(POWER_SPARE_TILE)/views $(REPAIR_SPARE_TOP)/final.png

# ------------------------------------------------------------------------
# Project checks and power
# ------------------------------------------------------------------------

# The same checks as for release 1.4, by the same rules, on release 1.4's
# spare tile and the new top. The top's chains are traced from the new top.
REPAIR_CHECKS_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TILE=$(POWER_SPARE_TILE) TOP_BUILD=$(REPAIR_SPARE_TOP) \
    CHECK_TOP_STAGE=final -o $(POWER_SPARE_TILE)/final.odb -o $(REPAIR_SPARE_TOP)/final.odb \
    TILE_VIEWS=$(POWER_SPARE_TILE)/views BIST_CASES="clean low high running" \
    CHECKS_TILE_CHAINS=$(POWER_TILE)/scan_chains.txt CHECKS_TOP_CHAINS=$(REPAIR_TOP)/scan_chains.txt \
    CHECKS_BUILD=$(REPAIR)/netlist_checks CHECKS_OUT=$(REPAIR)/signoff_checks REPORTS_OUT=$(REPAIR)/power_reports \
    POWER_DESIGN=designs/$(TOP_DESIGN)_repair.json \
    REPORT_ARGS_tile_full="signoff/$(DESIGN)_power.toml --only power,ir,lvs" \
    REPORT_ARGS_top="signoff/$(TOP_DESIGN)_repair.toml --only power,ir -D tile_report=$(REPAIR)/power_reports/tile_full/report.json"

repair-checks: repair-project-checks
	$(MAKE) --no-print-directory repair-power-reports

repair-project-checks: repair repair-sources
	$(REPAIR_CHECKS_MAKE) netlist-checks flat-timing power-ratios

repair-power-reports: repair repair-sources
	$(REPAIR_CHECKS_MAKE) -j 3 power-reports

# release 1.5's power by level, unit, class and register group
repair-breakdown: repair repair-sources
	$(REPAIR_CHECKS_MAKE) -j 3 power-breakdown

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

# The tile is release 1.4's, whose whole run the top's reads. The frozen
# table of the top's run starts from release 1.1's top, whose DEF make
# checks by its checksum.
repair-signoff: repair repair-sources power-sources $(ECO_TOP)/final.odb
	signoff lock
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN)_power.toml --out $(POWER_SIGNOFF_TILE_OUT)
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP_DESIGN)_repair.toml --out $(REPAIR_SIGNOFF_TOP_OUT) \
	    -D tile_report=$(POWER_SIGNOFF_TILE_OUT)/report.json
	$(MAKE) --no-print-directory repair-checks

# ------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------

# Release 1.5's views go beside the earlier releases', by the same rules,
# with release 1.4's tile and the new top's chains and spare-cell lists.
HANDOFF_1_5 = $(HANDOFF)/release_1_5

.PHONY: handoff-1.5
handoff-1.5: repair $(POWER_SPARE_TILE)/spare_report.txt
	@$(MAKE) --no-print-directory ECO_SUBMAKE=1 HANDOFF=$(HANDOFF_1_5) TOP_BUILD=$(REPAIR_SPARE_TOP) \
	    -o $(POWER_SPARE_TILE)/final.odb -o $(REPAIR_SPARE_TOP)/final.odb -o $(REPAIR_SPARE_TOP)/final.gds \
	    TOP_TILE_GDS=$(POWER_SPARE_TILE)/$(DESIGN).gds TILE_VIEWS=$(POWER_SPARE_TILE)/views \
	    HANDOFF_TILE_SOURCE=$(POWER_SPARE_TILE) HANDOFF_TOP_SOURCE=$(REPAIR_SPARE_TOP) \
	    HANDOFF_TILE_SIGNOFF=$(POWER_SIGNOFF_TILE_OUT) HANDOFF_TOP_SIGNOFF=$(REPAIR_SIGNOFF_TOP_OUT) \
	    HANDOFF_TILE_STITCH=$(POWER_TILE)/scan_chains.txt HANDOFF_TOP_STITCH=$(REPAIR_TOP)/scan_chains.txt \
	    HANDOFF_TILE_EXTRA=$(POWER_SPARE_TILE)/spares.txt:$(DESIGN).spares.txt \
	    HANDOFF_TOP_EXTRA=$(REPAIR_SPARE_TOP)/spares.txt:$(TOP_DESIGN).spares.txt \
	    handoff-views

handoff: handoff-1.5

endif
