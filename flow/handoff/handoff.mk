# ------------------------------------------------------------------------
# handoff.mk    Hand-off views of both levels, and the whole sign-off
# ------------------------------------------------------------------------
# Included at the end of the Makefile, after the tile's and the top's rules.

.PHONY: handoff handoff-views signoff

HANDOFF      = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)_work

# ------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------

# Folders that the views of each level are taken from, and the sign-off
# runs that the timing is compared with. A later release sets them to its
# own folders. Only the default folders are built by the levels' own rules.
HANDOFF_TILE_SOURCE  ?= $(TILE)
HANDOFF_TOP_SOURCE   ?= $(TOP_BUILD)
HANDOFF_TOP_VIEWS    ?= $(HANDOFF_TOP_SOURCE)/views
HANDOFF_TILE_SIGNOFF ?= $(SIGNOFF_TILE_OUT)
HANDOFF_TOP_SIGNOFF  ?= $(SIGNOFF_TOP_OUT)

# Chain lists of the scan stitch that the traced chains must match. A
# folder without one must name the list of the release that it changes, or
# set these empty to leave the comparison out.
HANDOFF_TILE_STITCH ?= $(HANDOFF_TILE_SOURCE)/scan_chains.txt
HANDOFF_TOP_STITCH  ?= $(HANDOFF_TOP_SOURCE)/scan_chains.txt

# ------------------------------------------------------------------------
# Views that the levels' own rules do not write
# ------------------------------------------------------------------------

# The tile's wires, extracted from the routed database. The netlist written
# beside them must equal the routed netlist.
$(TILE)/views/$(DESIGN).spef: $(TILE)/final.odb flow/signoff_checks/parasitics.tcl
	@mkdir -p $(@D)
	@export CHECK_WIRES=extracted CHECK_LIBS= CHECK_NETLIST=$(TILE)/views/$(DESIGN).v CHECK_SPEF=$@; \
	$(call pnr_stage,flow/signoff_checks/parasitics.tcl,$<,-,spef)
	@cmp -s $(TILE)/views/$(DESIGN).v $(TILE)/final.v || \
	    { rm -f $@; echo "$(TILE)/final.v is not the netlist of $<"; exit 1; }

# The final stage writes the tile's netlist beside its database.
$(TILE)/final.v: $(TILE)/final.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# The top's slow-corner session also writes its LEF and wires.
$(TOP_VIEWS)/$(TOP_DESIGN).lef $(TOP_VIEWS)/$(TOP_DESIGN)_SS.spef: $(TOP_VIEWS)/$(TOP_DESIGN)_SS.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# ------------------------------------------------------------------------
# Views of each level
# ------------------------------------------------------------------------

HANDOFF_CORNERS       = SS TT FF
HANDOFF_CHECK_CORNERS = SS FF
HANDOFF_MODES         = func shift
HANDOFF_STA           = sta -no_splash -no_init -exit -threads $(THREADS)

HANDOFF_NETLIST_tile = $(HANDOFF_TILE_SOURCE)/final.v
HANDOFF_SPEF_tile    = $(HANDOFF_TILE_SOURCE)/views/$(DESIGN).spef
HANDOFF_SDC_tile    ?= constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
HANDOFF_MODULE_tile  = $(DESIGN)
HANDOFF_SIGNOFF_tile = $(HANDOFF_TILE_SIGNOFF)
HANDOFF_LAYOUT_tile  = $(HANDOFF_TILE_SOURCE)/final.def $(HANDOFF_TILE_SOURCE)/$(DESIGN).gds
handoff_libs_tile    = $(LIBS_$(1))

HANDOFF_NETLIST_top = $(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN).v
HANDOFF_SPEF_top    = $(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN)_SS.spef
HANDOFF_SDC_top     = $(TOP_SDC) $(TOP_SHIFT_SDC)
HANDOFF_MODULE_top  = $(TOP_DESIGN)
HANDOFF_SIGNOFF_top = $(HANDOFF_TOP_SIGNOFF)
HANDOFF_LAYOUT_top  = $(HANDOFF_TOP_SOURCE)/final.def $(HANDOFF_TOP_SOURCE)/final.gds
handoff_libs_top    = $(call top_libs,$(1)) $(HANDOFF_TILE_SOURCE)/views/$(DESIGN)_$(1).lib $(TOP_SRAM_LIB)

# signed-off constraints of a level and mode
handoff_sdc = $(filter %.$(2).sdc,$(HANDOFF_SDC_$(1)))

# The work folder follows the source folders, since another release's views
# can be older than the files made from the last ones.
HANDOFF_SOURCES = $(HANDOFF_WORK)/sources.sig

$(HANDOFF_SOURCES): $(HANDOFF_NETLIST_tile) $(HANDOFF_NETLIST_top) FORCE
	$(call signature,$(HANDOFF_TILE_SOURCE) $(HANDOFF_TOP_SOURCE) $(HANDOFF_TOP_VIEWS) $(HANDOFF_TILE_STITCH) \
	    $(HANDOFF_TOP_STITCH) $(HANDOFF_TILE_SIGNOFF) $(HANDOFF_TOP_SIGNOFF),$(HANDOFF_NETLIST_tile) $(HANDOFF_NETLIST_top))

# ------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------

# level, mode: the reference pins that at_mean_arrival gives on the
# hand-off views, and the constraints with those pins in its place
define handoff_sdc_rules
$(HANDOFF_WORK)/$(1)/$(2).arrivals: $(HANDOFF_SOURCES) $(HANDOFF_NETLIST_$(1)) $(HANDOFF_SPEF_$(1)) $(call handoff_sdc,$(1),$(2)) \
        $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner))) flow/handoff/arrival.tcl
	@mkdir -p $$(@D)
	@echo "reference pins of $(1) in $(2)"
	@export HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))") \
	    HANDOFF_NETLIST=$(HANDOFF_NETLIST_$(1)) HANDOFF_TOP=$(HANDOFF_MODULE_$(1)) HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)) \
	    HANDOFF_SDC=$(call handoff_sdc,$(1),$(2)) HANDOFF_ARRIVALS=$$@; \
	$(HANDOFF_STA) flow/handoff/arrival.tcl > $$(basename $$@)_arrivals.log 2>&1 || \
	    { grep -E '^Error' $$(basename $$@)_arrivals.log | tail -n 5; exit 1; }

$(HANDOFF_WORK)/$(1)/$(HANDOFF_MODULE_$(1)).$(2).sdc: $(HANDOFF_WORK)/$(1)/$(2).arrivals $(call handoff_sdc,$(1),$(2)) \
        flow/handoff/portable_sdc.py
	@python3 flow/handoff/portable_sdc.py --sdc $(call handoff_sdc,$(1),$(2)) --arrivals $$< \
	    --views "$(HANDOFF_NETLIST_$(1)) and $(HANDOFF_SPEF_$(1))" --out $$@
endef

# level, mode, corner, wires, result: plain OpenSTA reads the hand-off
# constraints, and any message of the read fails
handoff_check = @export HANDOFF_LIBS="$(call handoff_libs_$(1),$(3))" HANDOFF_NETLIST=$(HANDOFF_NETLIST_$(1)) \
        HANDOFF_TOP=$(HANDOFF_MODULE_$(1)) HANDOFF_SPEF=$(4) HANDOFF_RESULT=$(5) \
        HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(HANDOFF_MODULE_$(1)).$(2).sdc; \
    $(HANDOFF_STA) flow/handoff/sdc_check.tcl > $(basename $(5)).log 2>&1 || \
        { grep -E '^Error' $(basename $(5)).log | tail -n 5; exit 1; }; \
    python3 flow/handoff/sdc_report.py judge --result $(5) --name "$(1) $(2) $(3), wires $(4)"

handoff_check_inputs = $(HANDOFF_WORK)/$(1)/$(HANDOFF_MODULE_$(1)).$(2).sdc $(HANDOFF_SOURCES) $(HANDOFF_NETLIST_$(1)) \
    $(4) $(call handoff_libs_$(1),$(3)) flow/handoff/sdc_check.tcl flow/handoff/sdc_report.py

define handoff_check_rule
$(5): $(call handoff_check_inputs,$(1),$(2),$(3),$(4))
	$(call handoff_check,$(1),$(2),$(3),$(4),$(5))
endef

# The same read on the wires that the sign-off run extracted, where that
# run judged the same layout. Elsewhere the result says why it was left out.
define handoff_signoff_rule
$(5): $(call handoff_check_inputs,$(1),$(2),$(3),$(4)) $(wildcard $(HANDOFF_SIGNOFF_$(1))/report.json)
	@if python3 flow/handoff/sdc_report.py same-layout --signoff $(HANDOFF_SIGNOFF_$(1))/report.json \
	        --layout $(HANDOFF_LAYOUT_$(1)) > $(5).layout; then \
	    $(subst @export,export,$(call handoff_check,$(1),$(2),$(3),$(4),$(5))); \
	else echo "skipped $$$$(cat $(5).layout)" > $(5); cat $(5); fi
endef

# The sign-off run's own wires are read too where it left them, so that
# the report tells the wires' part of a difference from the constraints'.
handoff_signoff_wires = $(wildcard $(HANDOFF_SIGNOFF_$(1))/parasitics/$(2).spef)
handoff_result        = $(HANDOFF_WORK)/$(1)/check_$(2)_$(3).txt
handoff_signoff_result = $(if $(call handoff_signoff_wires,$(1),$(3)),$(HANDOFF_WORK)/$(1)/signoff_wires_$(2)_$(3).txt)

define handoff_level_rules
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(1),$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
    $(eval $(call handoff_check_rule,$(1),$(mode),$(corner),$(HANDOFF_SPEF_$(1)),$(call handoff_result,$(1),$(mode),$(corner)))) \
    $(if $(call handoff_signoff_result,$(1),$(mode),$(corner)), \
        $(eval $(call handoff_signoff_rule,$(1),$(mode),$(corner),$(call handoff_signoff_wires,$(1),$(corner)),$(call handoff_signoff_result,$(1),$(mode),$(corner)))))))

HANDOFF_RESULTS_$(1) = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
    $(call handoff_result,$(1),$(mode),$(corner)) $(call handoff_signoff_result,$(1),$(mode),$(corner))))

$(HANDOFF_WORK)/$(1)/$(HANDOFF_MODULE_$(1)).timing.txt: $(HANDOFF_SOURCES) $$(HANDOFF_RESULTS_$(1)) flow/handoff/sdc_report.py \
        $(wildcard $(HANDOFF_SIGNOFF_$(1))/report.json)
	@python3 flow/handoff/sdc_report.py report --level $(HANDOFF_MODULE_$(1)) \
	    --results $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	        $(mode):$(corner):$(call handoff_result,$(1),$(mode),$(corner)):$(call handoff_signoff_result,$(1),$(mode),$(corner)))) \
	    --arrivals $(foreach mode,$(HANDOFF_MODES),$(mode):$(HANDOFF_WORK)/$(1)/$(mode).arrivals) \
	    --sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(HANDOFF_MODULE_$(1)).$(mode).sdc) \
	    --signoff $(HANDOFF_SIGNOFF_$(1))/report.json --layout $(HANDOFF_LAYOUT_$(1)) \
	    --note $(HANDOFF_NOTE_$(1)) --out $$@
endef

HANDOFF_NOTE_top = "At the top, at_mean_arrival in OpenSTA counts the clock pins of the tiles and SRAMs among the \
    registers, which the sign-off's own session leaves out, so the mean and the register chosen move slightly."

$(eval $(call handoff_level_rules,tile))
$(eval $(call handoff_level_rules,top))

# ------------------------------------------------------------------------
# Scan chain definitions
# ------------------------------------------------------------------------

# Traced from the routed netlists. The top's file holds every tile's chains
# on its scan ports, traced through the tile's own netlist, and the shift
# settings are those that the scan shift check runs with.
HANDOFF_SCAN_LEFS = $(CELL_LEF) $(TOP_SRAM_LEF)

$(HANDOFF_WORK)/tile/$(DESIGN).scan.txt: $(HANDOFF_SOURCES) $(HANDOFF_NETLIST_tile) $(wildcard $(HANDOFF_TILE_STITCH)) \
        flow/handoff/scan_chains.py flow/checks/netlist.py
	@mkdir -p $(@D)
	@python3 flow/handoff/scan_chains.py --netlist $(HANDOFF_NETLIST_tile) --top $(DESIGN) --lef $(HANDOFF_SCAN_LEFS) \
	    --clock $(SHIFT_TILE_CLOCK) --enable $(SCAN_ENABLE) --hold $(filter-out $(SCAN_ENABLE)=%,$(SHIFT_TILE_HOLD)) \
	    $(if $(HANDOFF_TILE_STITCH),--stitch $(HANDOFF_TILE_STITCH)) --out $@

$(HANDOFF_WORK)/top/$(TOP_DESIGN).scan.txt: $(HANDOFF_SOURCES) $(HANDOFF_NETLIST_top) $(HANDOFF_NETLIST_tile) \
        $(wildcard $(HANDOFF_TOP_STITCH) $(HANDOFF_TILE_STITCH)) flow/handoff/scan_chains.py flow/checks/netlist.py
	@mkdir -p $(@D)
	@python3 flow/handoff/scan_chains.py --netlist $(HANDOFF_NETLIST_top) --top $(TOP_DESIGN) --lef $(HANDOFF_SCAN_LEFS) \
	    --block $(DESIGN)=$(HANDOFF_NETLIST_tile) --block-copies $(CHECKS_TOP_TILES) \
	    --clock $(SHIFT_TOP_CLOCK) --enable $(TOP_SCAN_ENABLE) --hold $(filter-out $(TOP_SCAN_ENABLE)=%,$(SHIFT_TOP_HOLD)) \
	    $(if $(HANDOFF_TOP_STITCH),--stitch $(HANDOFF_TOP_STITCH)) \
	    $(if $(HANDOFF_TILE_STITCH),--block-stitch $(HANDOFF_TILE_STITCH)) --out $@

# ------------------------------------------------------------------------
# Hand-off folders
# ------------------------------------------------------------------------

# Each entry is source:name in the hand-off folder of its level.
HANDOFF_TILE = \
    $(HANDOFF_TILE_SOURCE)/$(DESIGN).gds:$(DESIGN).gds \
    $(HANDOFF_TILE_SOURCE)/views/$(DESIGN).lef:$(DESIGN).lef \
    $(foreach corner,SS TT FF,$(HANDOFF_TILE_SOURCE)/views/$(DESIGN)_$(corner).lib:$(DESIGN)_$(corner).lib) \
    $(HANDOFF_NETLIST_tile):$(DESIGN).v \
    $(HANDOFF_SPEF_tile):$(DESIGN).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/tile/$(DESIGN).$(mode).sdc:$(DESIGN).$(mode).sdc) \
    $(HANDOFF_WORK)/tile/$(DESIGN).timing.txt:$(DESIGN).timing.txt \
    $(HANDOFF_WORK)/tile/$(DESIGN).scan.txt:$(DESIGN).scan.txt \
    $(HANDOFF_TILE_EXTRA)

HANDOFF_TOP = \
    $(HANDOFF_TOP_SOURCE)/final.gds:$(TOP_DESIGN).gds \
    $(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN).lef:$(TOP_DESIGN).lef \
    $(foreach corner,SS TT FF,$(HANDOFF_TOP_VIEWS)/$(TOP_DESIGN)_$(corner).lib:$(TOP_DESIGN)_$(corner).lib) \
    $(HANDOFF_NETLIST_top):$(TOP_DESIGN).v \
    $(HANDOFF_SPEF_top):$(TOP_DESIGN).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/top/$(TOP_DESIGN).$(mode).sdc:$(TOP_DESIGN).$(mode).sdc) \
    $(HANDOFF_WORK)/top/$(TOP_DESIGN).timing.txt:$(TOP_DESIGN).timing.txt \
    $(HANDOFF_WORK)/top/$(TOP_DESIGN).scan.txt:$(TOP_DESIGN).scan.txt \
    $(HANDOFF_TOP_EXTRA)

handoff_sources = $(foreach entry,$(1),$(firstword $(subst :, ,$(entry))))

# folder, entries: copy each file and list its checksum with the commit
define handoff_copy
@rm -rf $(1)
@mkdir -p $(1)
@for entry in $(2); do cp $${entry%%:*} $(1)/$${entry##*:}; done
@{ echo "# generated by make handoff at commit $(CHECK_COMMIT)"; \
   cd $(1) && sha256sum $(foreach entry,$(2),$(lastword $(subst :, ,$(entry)))); } > $(1)/manifest.txt
@echo "hand-off views -> $(1)"
endef

# Files that a release adds to each level's folder, as source:name
HANDOFF_TILE_EXTRA ?=
HANDOFF_TOP_EXTRA  ?=

# the views of the sources set above; make handoff collects every release's
handoff-views: $(call handoff_sources,$(HANDOFF_TILE) $(HANDOFF_TOP))
	$(call handoff_copy,$(HANDOFF)/$(DESIGN),$(HANDOFF_TILE))
	$(call handoff_copy,$(HANDOFF)/$(TOP_DESIGN),$(HANDOFF_TOP))

handoff: handoff-views

# ------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------

# Release 1.5: release 1.0 is built to GDS, ECO 1 is applied, the spares are
# added to both levels, ECO 2 is made on them, the tile is built again with
# the power patch, and the top is built again with the repair patch on it.
# Both release 1.5 levels get a whole run of the sign-off command (the tile
# first, since the top's run reads its report), the project's own checks
# run on their netlists, and release 1.5's views are collected. The first
# failure stops the target. make signoff-1.1 to make signoff-1.4 sign off
# the earlier releases as they were signed off.
SIGNOFF_JOBS ?= 6
SIGNOFF_TILE_OUT = $(BUILD)/signoff_tile_whole
SIGNOFF_TOP_OUT  = $(BUILD)/signoff_top_whole

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4
signoff:
	$(MAKE) --no-print-directory repair-signoff
	$(MAKE) --no-print-directory handoff-1.5

# release 1.4's tile under the ECO 2 top, their checks and views
signoff-1.4:
	$(MAKE) --no-print-directory power-signoff
	$(MAKE) --no-print-directory handoff-1.4

# the spare base and ECO 2, their checks and views
signoff-1.3:
	$(MAKE) --no-print-directory spares-signoff
	$(MAKE) --no-print-directory eco2-signoff
	$(MAKE) --no-print-directory handoff-1.3

# ECO 1 on release 1.0, both ECO levels, their checks and views
signoff-1.1:
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory handoff-views

# release 1.1 and then the 1,100 MHz grade, with the views of both
signoff-1.2:
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory handoff-views grade-handoff

# the levels of release 1.0 as they were signed off, with their checks
signoff-1.0: route-tile views-tile route-top views-top
	signoff lock
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN).toml --out $(SIGNOFF_TILE_OUT)
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP_DESIGN).toml --out $(SIGNOFF_TOP_OUT) \
	    -D tile_report=$(SIGNOFF_TILE_OUT)/report.json
	$(MAKE) netlist-checks flat-timing power-ratios
	$(MAKE) -j 3 power-reports

# ------------------------------------------------------------------------
# Release 1.3
# ------------------------------------------------------------------------

# The spare base's tile is release 1.3's tile, and the ECO 2 top its top.
SPARES_TILE_DIR ?= $(BUILD)/spares/$(DESIGN)
SPARES_TOP_DIR  ?= $(BUILD)/spares/$(TOP_DESIGN)
ECO2_TOP_DIR    ?= $(BUILD)/eco2/$(TOP_DESIGN)

SPARES_SIGNOFF_TILE_OUT = $(BUILD)/signoff_tile_spares_whole
SPARES_SIGNOFF_TOP_OUT  = $(BUILD)/signoff_top_spares_whole
ECO2_SIGNOFF_OUT        = $(BUILD)/signoff_top_eco2_whole

.PHONY: spares-signoff eco2-signoff handoff-1.3

ifeq ($(ECO_SUBMAKE),)

spares-signoff: spares spares-report eco-sources
	signoff lock
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN)_spares.toml --out $(SPARES_SIGNOFF_TILE_OUT)
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP_DESIGN)_spares.toml --out $(SPARES_SIGNOFF_TOP_OUT) \
	    -D tile_report=$(SPARES_SIGNOFF_TILE_OUT)/report.json

eco2-signoff: eco2 eco2-sources
	signoff lock
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP_DESIGN)_eco2.toml --out $(ECO2_SIGNOFF_OUT) \
	    -D tile_report=$(SPARES_SIGNOFF_TILE_OUT)/report.json
	$(MAKE) --no-print-directory eco2-checks

# Flat timing of the spare base across both levels, for its record, by
# the same rules as the releases' checks
SPARES_CHECKS_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TILE=$(SPARES_TILE_DIR) TOP_BUILD=$(SPARES_TOP_DIR) \
    CHECK_TOP_STAGE=final -o $(SPARES_TILE_DIR)/final.odb -o $(SPARES_TOP_DIR)/final.odb \
    TILE_VIEWS=$(SPARES_TILE_DIR)/views CHECKS_OUT=$(BUILD)/spares/signoff_checks

.PHONY: spares-checks
spares-checks: spares
	$(SPARES_CHECKS_MAKE) flat-timing

# Release 1.3's views go beside release 1.1's, by the same rules, with the
# spare-cell list of each level. The chains are release 1.0's, since no
# spare register is on a chain.
HANDOFF_1_3 = $(HANDOFF)/release_1_3

handoff-1.3: spares eco2 $(SPARES_TILE_DIR)/spare_report.txt $(ECO2_TOP_DIR)/spare_cells.txt
	@$(MAKE) --no-print-directory ECO_SUBMAKE=1 HANDOFF=$(HANDOFF_1_3) TOP_BUILD=$(ECO2_TOP_DIR) \
	    -o $(SPARES_TILE_DIR)/final.odb -o $(ECO2_TOP_DIR)/final.odb -o $(ECO2_TOP_DIR)/final.gds \
	    TOP_TILE_GDS=$(SPARES_TILE_DIR)/$(DESIGN).gds TILE_VIEWS=$(SPARES_TILE_DIR)/views \
	    HANDOFF_TILE_SOURCE=$(SPARES_TILE_DIR) HANDOFF_TOP_SOURCE=$(ECO2_TOP_DIR) \
	    HANDOFF_TILE_SIGNOFF=$(SPARES_SIGNOFF_TILE_OUT) HANDOFF_TOP_SIGNOFF=$(ECO2_SIGNOFF_OUT) \
	    HANDOFF_TILE_STITCH=$(TILE)/scan_chains.txt HANDOFF_TOP_STITCH=$(TOP_BUILD)/scan_chains.txt \
	    HANDOFF_TILE_EXTRA=$(SPARES_TILE_DIR)/spares.txt:$(DESIGN).spares.txt \
	    HANDOFF_TOP_EXTRA=$(ECO2_TOP_DIR)/spare_cells.txt:$(TOP_DESIGN).spares.txt \
	    handoff-views


endif
