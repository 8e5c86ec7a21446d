# ------------------------------------------------------------------------
# power.mk    Release 1.4: the tile implemented again for power
# ------------------------------------------------------------------------
# Included after eco2.mk. Release 1.4 is release 1.3 with the tile
# implemented again from its RTL with ECO 1's and the power patch, by the
# tile's own rules in folders of its own, and the spare clusters placed on
# it again. The top keeps the ECO 2 top's routed database. The plan is in
# the power recovery description (Vihuela-DFT release 1.4).

POWER           ?= $(BUILD)/power
POWER_SRC        = $(POWER)/src
POWER_TILE       = $(POWER)/$(DESIGN)
POWER_SPARES     = $(POWER)/spares
POWER_SPARE_TILE = $(POWER_SPARES)/$(DESIGN)
POWER_TOP        = $(POWER)/$(TOP_DESIGN)
POWER_RTL_PATCH ?= eco/power_rtl.patch

# Release 1.3's outline and pins, the frozen top's budgets and the plan's
# layout fix. The router also puts its vias inside the M1 pins: beside a pin
# it joined them with a short M1 wire, which broke the kit's rule
# V0.M1.AUX.3 where the wire crossed a cell's V0 (run vihuela_power_signoff).
POWER_TILE_DIE      = 133.38 66.69
POWER_TILE_SDC      = $(POWER)/$(DESIGN).func.sdc
POWER_TILE_SETTINGS = CTS_MAX_SLEW=60 VIA_IN_PIN_LAYER=M1

# The spare stage starts from the new tile, whose DEF must be the one
# that release 1.4 was signed off with.
POWER_TILE_SHA ?= a5cc5b58dba8e9a7ef73eb02360b01329a8a0273bf084ef0f9f8aa69fef2c4b8

POWER_SIGNOFF_TILE_OUT = $(BUILD)/signoff_tile_power_whole
POWER_SIGNOFF_TOP_OUT  = $(BUILD)/signoff_top_power_whole

.PHONY: power-sources power-tile power-top power power-checks power-project-checks \
        power-power-reports power-breakdown-1.4 power-signoff

# Sub-makes that build with the levels' own rules on these folders pass
# ECO_SUBMAKE, so that these rules stay out of their way.
ifeq ($(ECO_SUBMAKE),)

# ------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------

# ECO 2's sources with the power patch on the tile's RTL. The testbenches,
# the model and the vectors are ECO 2's as they are.
$(POWER_SRC)/patch.sig: $(ECO2_SRC)/applied FORCE
	$(call signature,$(POWER_RTL_PATCH),$(wildcard $(ECO2_SRC)/rtl/*/*.sv) $(POWER_RTL_PATCH))

$(POWER_SRC)/applied: $(POWER_SRC)/patch.sig
	@echo "power patch -> $(POWER_SRC)"
	@rm -rf $(POWER_SRC)/rtl $(POWER_SRC)/tb $(POWER_SRC)/model $(POWER_SRC)/tests
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(POWER_SRC)/
	@patch -d $(POWER_SRC) -p1 -s --no-backup-if-mismatch < $(POWER_RTL_PATCH)
	@touch $@

power-sources: $(POWER_SRC)/applied

# ------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------

POWER_TILE_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TILE=$(POWER_TILE) RTL_ROOT=$(POWER_SRC)/rtl \
                  TILE_DIE="$(POWER_TILE_DIE)" TILE_PINS_DEF=$(SPARES_TILE)/final.def SYNTH_SDC=$(POWER_TILE_SDC) \
                  $(POWER_TILE_SETTINGS)

$(POWER_TILE_SDC): $(SYNTH_SDC) flow/power/tile_budgets.sdc
	@mkdir -p $(@D)
	@cat $^ > $@

# The tile's own rules decide from their signatures what to build again.
# The pins come from release 1.3's tile, which is made first where it is
# missing.
power-tile-layout: power-sources $(POWER_TILE_SDC) $(SPARES_TILE)/final.def
	@$(POWER_TILE_MAKE) ci-tile route-tile views-tile

# The spare stage's own rules, on the new tile. Release 1.3's grid left
# cells of the new placement 26.6 um from a cluster, since two clusters by
# the south edge found their free sites 2 to 4 um north of their points;
# its first row shifted by a tenth of the pitch keeps every cell within
# 25 um with the same 18 clusters.
POWER_SPARES_GRID = --grid 1.08 1.08 132.3 65.61 21.87 21.51 0.1 0
POWER_SPARES_MAKE = $(MAKE) --no-print-directory SPARES=$(POWER_SPARES) SPARES_TILE_START=$(POWER_TILE) \
                    SPARES_TILE_START_SHA=$(POWER_TILE_SHA) SPARES_TILE_GRID="$(POWER_SPARES_GRID)"

power-tile: power-tile-layout
	@test -n "$(POWER_TILE_SHA)" || { echo "POWER_TILE_SHA names no tile DEF"; exit 1; }
	@$(POWER_SPARES_MAKE) spares-tile $(POWER_SPARE_TILE)/spare_report.txt

# ------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------

# The ECO 2 top's routed database as it is, with its timestamps, so that
# the copies stay in their order. Its GDS, views and reports are written
# again on the new tile by the top's own rules.
POWER_TOP_FILES = final.odb final.def final.v

$(POWER_TOP)/copied.txt: $(addprefix $(ECO2_TOP)/,$(POWER_TOP_FILES))
	@mkdir -p $(POWER_TOP)
	@for file in $(POWER_TOP_FILES); do cp -p $(ECO2_TOP)/$$file $(POWER_TOP)/$$file || exit 1; done
	@cd $(ECO2_TOP) && sha256sum $(POWER_TOP_FILES) > $(abspath $@).new
	@cd $(POWER_TOP) && sha256sum --quiet -c $(abspath $@).new || { rm $(abspath $@).new; exit 1; }
	@mv $@.new $@
	@echo "routed top of release 1.3 -> $(POWER_TOP)"

POWER_TOP_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 -o $(POWER_TOP)/final.odb TOP_BUILD=$(POWER_TOP) \
                 TILE_VIEWS=$(POWER_SPARE_TILE)/views TOP_TILE_GDS=$(POWER_SPARE_TILE)/$(DESIGN).gds

POWER_TOP_RESULTS = $(POWER_TOP)/final.gds $(foreach corner,SS TT FF,$(POWER_TOP)/final_$(corner).rpt) \
                    $(foreach corner,SS TT FF,$(POWER_TOP)/views/$(TOP_DESIGN)_$(corner).lib) \
                    $(POWER_TOP)/views/$(TOP_DESIGN).v

power-top: power-tile $(POWER_TOP)/copied.txt
	@$(POWER_TOP_MAKE) $(POWER_TOP_RESULTS)

power: power-tile power-top

# ------------------------------------------------------------------------
# Project checks and power
# ------------------------------------------------------------------------

# The same checks as for release 1.3, by the same rules, on the new spare
# tile and the ECO 2 top. The chains are traced from the new tile.
POWER_CHECKS_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TILE=$(POWER_SPARE_TILE) TOP_BUILD=$(POWER_TOP) \
    CHECK_TOP_STAGE=final -o $(POWER_SPARE_TILE)/final.odb -o $(POWER_TOP)/final.odb \
    TILE_VIEWS=$(POWER_SPARE_TILE)/views BIST_CASES="clean low high running" \
    CHECKS_TILE_CHAINS=$(POWER_TILE)/scan_chains.txt CHECKS_TOP_CHAINS=$(TOP_BUILD)/scan_chains.txt \
    CHECKS_BUILD=$(POWER)/netlist_checks CHECKS_OUT=$(POWER)/signoff_checks REPORTS_OUT=$(POWER)/power_reports \
    POWER_DESIGN=designs/$(TOP_DESIGN)_power.json \
    REPORT_ARGS_tile_full="signoff/$(DESIGN)_power.toml --only power,ir,lvs" \
    REPORT_ARGS_top="signoff/$(TOP_DESIGN)_power.toml --only power,ir -D tile_report=$(POWER)/power_reports/tile_full/report.json"

power-checks: power-project-checks
	$(MAKE) --no-print-directory power-power-reports

power-project-checks: power power-sources
	$(POWER_CHECKS_MAKE) netlist-checks flat-timing power-ratios

power-power-reports: power power-sources
	$(POWER_CHECKS_MAKE) -j 3 power-reports

# release 1.4's power by level, unit, class and register group
power-breakdown-1.4: power power-sources
	$(POWER_CHECKS_MAKE) -j 3 power-breakdown

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

power-signoff: power power-sources
	signoff lock
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN)_power.toml --out $(POWER_SIGNOFF_TILE_OUT)
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP_DESIGN)_power.toml --out $(POWER_SIGNOFF_TOP_OUT) \
	    -D tile_report=$(POWER_SIGNOFF_TILE_OUT)/report.json
	$(MAKE) --no-print-directory power-checks

# ------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------

# Release 1.4's views go beside the earlier releases', by the same rules,
# with the new tile's chains and spare-cell list and the ECO 2 top's list.
HANDOFF_1_4 = $(HANDOFF)/release_1_4

.PHONY: handoff-1.4
handoff-1.4: power $(POWER_SPARE_TILE)/spare_report.txt $(ECO2_TOP)/spare_cells.txt
	@$(MAKE) --no-print-directory ECO_SUBMAKE=1 HANDOFF=$(HANDOFF_1_4) TOP_BUILD=$(POWER_TOP) \
	    -o $(POWER_SPARE_TILE)/final.odb -o $(POWER_TOP)/final.odb -o $(POWER_TOP)/final.gds \
	    TOP_TILE_GDS=$(POWER_SPARE_TILE)/$(DESIGN).gds TILE_VIEWS=$(POWER_SPARE_TILE)/views \
	    HANDOFF_TILE_SOURCE=$(POWER_SPARE_TILE) HANDOFF_TOP_SOURCE=$(POWER_TOP) \
	    HANDOFF_TILE_SIGNOFF=$(POWER_SIGNOFF_TILE_OUT) HANDOFF_TOP_SIGNOFF=$(POWER_SIGNOFF_TOP_OUT) \
	    HANDOFF_TILE_STITCH=$(POWER_TILE)/scan_chains.txt HANDOFF_TOP_STITCH=$(TOP_BUILD)/scan_chains.txt \
	    HANDOFF_TILE_EXTRA=$(POWER_SPARE_TILE)/spares.txt:$(DESIGN).spares.txt \
	    HANDOFF_TOP_EXTRA=$(ECO2_TOP)/spare_cells.txt:$(TOP_DESIGN).spares.txt \
	    handoff-views


endif
