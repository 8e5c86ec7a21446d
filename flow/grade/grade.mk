# ------------------------------------------------------------------------
# grade.mk    The 1,100 MHz speed grade of release 1.1
# ------------------------------------------------------------------------
# Included after eco.mk. The grade is release 1.1's function signed off at
# a core_clk period of 0.909 ns. It builds in folders of its own by the
# levels' own rules and scripts, with the period's constraints and the
# grade's settings as variables, so the released flows and databases do not
# change. Its plan is in the constraints derivation, section 6.

GRADE_TAG       = 1100mhz
GRADE_PERIOD_PS = 909
GRADE          ?= $(BUILD)/grade_$(GRADE_TAG)
GRADE_TILE      = $(GRADE)/$(DESIGN)
GRADE_TOP       = $(GRADE)/$(TOP_DESIGN)

GRADE_TILE_SDC      = constraints/$(DESIGN)_$(GRADE_TAG).func.sdc
GRADE_TOP_SDC       = constraints/$(TOP_DESIGN)_$(GRADE_TAG).func.sdc
GRADE_TOP_SHIFT_SDC = constraints/$(TOP_DESIGN)_$(GRADE_TAG).shift.sdc

GRADE_SIGNOFF_TILE_OUT = $(BUILD)/signoff_tile_$(GRADE_TAG)_whole
GRADE_SIGNOFF_TOP_OUT  = $(BUILD)/signoff_top_$(GRADE_TAG)_whole

.PHONY: grade-sdc grade-sdc-check grade-tile grade-top grade grade-checks grade-project-checks \
        grade-power-reports grade-signoff

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# grade file, 1.0 GHz source, core_clk definitions and max delays of one
# period that the source must hold
GRADE_SDC_FILES = $(GRADE_TILE_SDC):constraints/$(DESIGN).func.sdc:1:0 \
                  $(GRADE_TOP_SDC):constraints/$(TOP_DESIGN).func.sdc:1:4 \
                  $(GRADE_TOP_SHIFT_SDC):constraints/$(TOP_DESIGN).shift.sdc:0:1

# target folder, then each entry as above
grade_sdc_write = for entry in $(GRADE_SDC_FILES); do \
    IFS=: read -r target source clocks delays <<< "$$entry"; \
    python3 flow/grade/grade_sdc.py $$source $(1)$$target --period-ps $(GRADE_PERIOD_PS) \
        --clocks $$clocks --max-delays $$delays || exit 1; \
    done

# writes the committed grade files again from their sources
grade-sdc:
	@$(call grade_sdc_write,)
	@echo "grade constraints -> $(foreach entry,$(GRADE_SDC_FILES),$(firstword $(subst :, ,$(entry))))"

# the committed grade files must be what their sources give now
grade-sdc-check:
	@rm -rf $(GRADE)/sdc && mkdir -p $(GRADE)/sdc/constraints
	@$(call grade_sdc_write,$(GRADE)/sdc/)
	@for entry in $(GRADE_SDC_FILES); do target=$${entry%%:*}; \
	    cmp -s $$target $(GRADE)/sdc/$$target || { echo "FAIL $$target is not what make grade-sdc writes"; exit 1; }; \
	    echo "PASS $$target"; done

# Sub-makes that build with the levels' own rules on the grade's folders
# pass ECO_SUBMAKE, so that the ECO's and these rules stay out of their way.
ifeq ($(ECO_SUBMAKE),)

# ------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------

# The routed tile of release 1.1 meets the grade's constraints as it stands
# (constraints derivation, section 6), so the grade's tile is a copy of it,
# and only its reports and timing views are written again from the grade's
# constraints. Timestamps are kept, so that the copies stay in their order.
GRADE_TILE_FILES = final.odb final.def final.v $(DESIGN).gds views/$(DESIGN).spef views/$(DESIGN).v

$(GRADE_TILE)/copied.txt: $(addprefix $(ECO_TILE)/,$(GRADE_TILE_FILES))
	@mkdir -p $(GRADE_TILE)/views
	@for file in $(GRADE_TILE_FILES); do cp -p $(ECO_TILE)/$$file $(GRADE_TILE)/$$file || exit 1; done
	@cd $(ECO_TILE) && sha256sum $(GRADE_TILE_FILES) > $(abspath $@).new
	@cd $(GRADE_TILE) && sha256sum --quiet -c $(abspath $@).new || { rm $(abspath $@).new; exit 1; }
	@mv $@.new $@
	@echo "routed tile of release 1.1 -> $(GRADE_TILE)"

GRADE_TILE_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TILE=$(GRADE_TILE) SYNTH_SDC=$(GRADE_TILE_SDC) \
                  -o $(GRADE_TILE)/final.odb -o $(GRADE_TILE)/$(DESIGN).gds -o $(GRADE_TILE)/views/$(DESIGN).spef

GRADE_TILE_VIEWS   = $(GRADE_TILE)/views/$(DESIGN).lef $(foreach corner,SS TT FF,$(GRADE_TILE)/views/$(DESIGN)_$(corner).lib)
GRADE_TILE_RESULTS = $(GRADE_TILE_VIEWS) $(foreach corner,SS TT FF,$(GRADE_TILE)/final_$(corner).rpt)

$(GRADE_TILE_RESULTS): $(GRADE_TILE)/copied.txt $(GRADE_TILE_SDC) FORCE
	@$(GRADE_TILE_MAKE) $@

grade-tile: $(GRADE_TILE_RESULTS)

# ------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------

# A new implementation from the release's floorplan script, outline, macro
# places, pins, grid and scan plan, synthesized and repaired against the
# grade's constraints, on the grade tile's views.
# The grade's own settings of the router's repairs, and its ECO stage on
# the routed top. The ECO's hold margin covers the 8.7 ps by which the
# router's extraction read FF hold above sign-off's, and the reference
# register that the router takes at the slow corner. Its setup margin
# leaves hold cells room on the stream inputs, where sign-off kept 33 ps.
GRADE_EFFORT           ?= normal
GRADE_ECO              ?= flow/grade/top_eco.tcl
GRADE_ECO_SETUP_MARGIN ?= 15
GRADE_ECO_HOLD_MARGIN  ?= 20

GRADE_TOP_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TOP_BUILD=$(GRADE_TOP) \
                 TOP_GRADE=$(GRADE_TAG) TOP_GRADE_EFFORT=$(GRADE_EFFORT) \
                 TOP_ECO=$(GRADE_ECO) TOP_ECO_SETUP_MARGIN=$(GRADE_ECO_SETUP_MARGIN) \
                 TOP_ECO_HOLD_MARGIN=$(GRADE_ECO_HOLD_MARGIN) \
                 TOP_SDC=$(GRADE_TOP_SDC) TOP_SHIFT_SDC=$(GRADE_TOP_SHIFT_SDC) \
                 TILE_VIEWS=$(GRADE_TILE)/views TOP_TILE_GDS=$(GRADE_TILE)/$(DESIGN).gds

GRADE_TOP_RESULTS = $(GRADE_TOP)/final.gds $(foreach corner,SS TT FF,$(GRADE_TOP)/final_$(corner).rpt) \
                    $(foreach corner,SS TT FF,$(GRADE_TOP)/views/$(TOP_DESIGN)_$(corner).lib) \
                    $(GRADE_TOP)/views/$(TOP_DESIGN).v $(GRADE_TOP)/hold_cells_final.rpt

# one stage at a time, for work on the grade's layout
grade-top-%: $(GRADE_TILE_RESULTS) FORCE
	@$(GRADE_TOP_MAKE) $*

$(GRADE_TOP_RESULTS): $(GRADE_TILE_RESULTS) $(GRADE_TOP_SDC) $(GRADE_TOP_SHIFT_SDC) FORCE
	@$(GRADE_TOP_MAKE) $@

grade-top: $(GRADE_TOP_RESULTS)

grade: grade-tile grade-top

# ------------------------------------------------------------------------
# Project checks on the grade's netlists
# ------------------------------------------------------------------------

# The same checks as for release 1.1, by the same rules, on the grade's
# layouts, constraints and sign-off configurations. The netlist benches run
# at the grade's period, and so do the power runs, whose SRAM model is
# scaled to 1,100 MHz. The tile's chains are release 1.0's.
GRADE_CHECKS_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TILE=$(GRADE_TILE) TOP_BUILD=$(GRADE_TOP) \
    CHECK_TOP_STAGE=final -o $(GRADE_TILE)/final.odb -o $(GRADE_TOP)/final.odb \
    TOP_SDC=$(GRADE_TOP_SDC) TOP_SHIFT_SDC=$(GRADE_TOP_SHIFT_SDC) SYNTH_SDC=$(GRADE_TILE_SDC) \
    TILE_VIEWS=$(GRADE_TILE)/views \
    CHECKS_TILE_CHAINS=$(TILE)/scan_chains.txt CHECKS_TOP_CHAINS=$(GRADE_TOP)/scan_chains.txt \
    CHECKS_BUILD=$(GRADE)/netlist_checks CHECKS_OUT=$(GRADE)/signoff_checks REPORTS_OUT=$(GRADE)/power_reports \
    RESET_TOP_CLOCK="core_clk=0.909 ring_clk=10" BIST_CORE_CLOCK=core_clk=0.909 \
    POWER_DESIGN=designs/$(TOP_DESIGN)_$(GRADE_TAG).json POWER_PLUSARGS=+period_ns=0.909 \
    POWER_SRAM_MW="8.8 0.5" REPORT_MACROS_full=signoff/$(TOP_DESIGN)_$(GRADE_TAG).macros_full.toml \
    REPORT_MACROS_one_tile=signoff/$(TOP_DESIGN)_$(GRADE_TAG).macros_full.toml \
    REPORT_ARGS_tile_full="signoff/$(DESIGN)_$(GRADE_TAG).toml --only power,ir,lvs" \
    REPORT_ARGS_top="signoff/$(TOP_DESIGN)_$(GRADE_TAG).toml --only power,ir -D tile_report=$(GRADE)/power_reports/tile_full/report.json"

grade-checks: grade-project-checks
	$(MAKE) --no-print-directory grade-power-reports

grade-project-checks: grade eco-sources
	$(GRADE_CHECKS_MAKE) netlist-checks flat-timing power-ratios

grade-power-reports: grade eco-sources
	$(GRADE_CHECKS_MAKE) -j 3 power-reports

# ------------------------------------------------------------------------
# Sign-off of the grade
# ------------------------------------------------------------------------

# Both levels get a whole run, the tile first, since the top's run reads
# its report, and the project's checks follow.
grade-signoff: grade eco-sources
	signoff lock
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN)_$(GRADE_TAG).toml --out $(GRADE_SIGNOFF_TILE_OUT) \
	    -D build=$(GRADE_TILE)
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP_DESIGN)_$(GRADE_TAG).toml --out $(GRADE_SIGNOFF_TOP_OUT) \
	    -D build=$(GRADE_TOP) -D synth=$(GRADE_TOP)/synth.v -D tile_views=$(GRADE_TILE)/views \
	    -D tile_gds=$(GRADE_TILE)/$(DESIGN).gds -D tile_report=$(GRADE_SIGNOFF_TILE_OUT)/report.json
	$(MAKE) --no-print-directory grade-checks

# ------------------------------------------------------------------------
# Hand-off of the grade
# ------------------------------------------------------------------------

# The grade's views go beside release 1.1's, by the hand-off's own rules
# on the grade's folders, constraints and sign-off runs.
GRADE_HANDOFF = $(HANDOFF)/grade_$(GRADE_TAG)

.PHONY: grade-handoff
grade-handoff: grade
	@$(MAKE) --no-print-directory ECO_SUBMAKE=1 HANDOFF=$(GRADE_HANDOFF) TOP_BUILD=$(GRADE_TOP) \
	    -o $(GRADE_TILE)/final.odb -o $(GRADE_TOP)/final.odb -o $(GRADE_TOP)/final.gds \
	    TOP_TILE_GDS=$(GRADE_TILE)/$(DESIGN).gds \
	    HANDOFF_TILE_SOURCE=$(GRADE_TILE) HANDOFF_TOP_SOURCE=$(GRADE_TOP) \
	    HANDOFF_TILE_SIGNOFF=$(GRADE_SIGNOFF_TILE_OUT) HANDOFF_TOP_SIGNOFF=$(GRADE_SIGNOFF_TOP_OUT) \
	    HANDOFF_TILE_STITCH=$(TILE)/scan_chains.txt HANDOFF_TOP_STITCH=$(GRADE_TOP)/scan_chains.txt \
	    HANDOFF_SDC_tile="$(GRADE_TILE_SDC) constraints/$(DESIGN).shift.sdc" \
	    TOP_SDC=$(GRADE_TOP_SDC) TOP_SHIFT_SDC=$(GRADE_TOP_SHIFT_SDC) TILE_VIEWS=$(GRADE_TILE)/views \
	    handoff-views

handoff: grade-handoff

endif
