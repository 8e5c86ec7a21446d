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
# the grade's own settings of the router's repairs
GRADE_EFFORT ?= normal

GRADE_TOP_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TOP_BUILD=$(GRADE_TOP) \
                 TOP_GRADE=$(GRADE_TAG) TOP_GRADE_EFFORT=$(GRADE_EFFORT) \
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

endif
