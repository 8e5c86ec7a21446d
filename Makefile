# ------------------------------------------------------------------------
# Makefile    Build flow of the tile, and the top's hook
# ------------------------------------------------------------------------

# The top's rules come in first, so the goal is named here.
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/tile/config.mk
-include flow/top/top.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD    = build
TILE    ?= $(BUILD)/$(DESIGN)
FLOW_DIR = flow

RTL_ROOT ?= rtl
TILE_RTL ?= $(RTL_ROOT)/common/clock_gate.sv $(sort $(wildcard $(RTL_ROOT)/tile/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_ROOT)/tile/*.sv)))

export FLOW_DIR PLATFORM_DIR DESIGN LEF_FILES DONT_USE_CELLS PLACE_SITE TAP_CELL TAP_DISTANCE
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY THREADS
export SCAN_PLAIN_FLOP SCAN_FLOP SCAN_ENABLE SCAN_CHAINS SCAN_MAX_LENGTH SCAN_OUT_GATE
export LIBS_SS LIBS_TT LIBS_FF CLOCK_PORT CTS_MAX_SKEW CTS_MAX_SLEW CTS_BUFFERS RECOVER_POWER SETUP_MARGIN HOLD_MARGIN
export ROUTING_ADJUSTMENT TOP_LAYER FILL_CELLS HOLD_DELAY_CELLS VIA_IN_PIN_LAYER

.PHONY: all synth-tile floorplan-tile scan-tile pdn-tile gpl-tile stitch-tile place-tile \
        timing-tile check-tile equiv-tile ci-tile early-tile cts-tile groute-tile route-tile \
        gds-tile views-tile picture-tile picture-routed-tile clean FORCE
.DELETE_ON_ERROR:

# every result: the tile's checked placement, both levels to GDS with their
# hand-off views, and the pictures of both routed levels
all: ci-tile handoff picture-routed-tile picture-routed-top repair-picture

# ------------------------------------------------------------------------
# Content signatures
# ------------------------------------------------------------------------

# A stage reruns when the text of its settings or the content of its
# inputs changes, not when a file is only touched.
define signature
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

# one placement stage: script, input database, output database, log name
pnr_stage = echo "$(4)$(if $(filter -,$(3)),, -> $(3))"; \
    STAGE_IN=$(2) STAGE_OUT=$(3) $(PNR_RUN) -log $(TILE)/$(4).log $(1) > /dev/null || \
    { grep -E 'ERROR|Error' $(TILE)/$(4).log | tail -n 5; exit 1; }

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

SYNTH_FILES = $(TILE_RTL) $(SYNTH_SCRIPT) $(SYNTH_SDC)

$(TILE)/synth.sig: $(SYNTH_FILES) FORCE
	$(call signature,$(DESIGN) $(LIBS_SS) $(DONT_USE_CELLS),$(SYNTH_FILES))

$(TILE)/synth.v: $(TILE)/synth.sig
	@test -n "$(filter-out $(RTL_ROOT)/common/clock_gate.sv,$(TILE_RTL))" || \
	    { echo "no tile RTL under $(RTL_ROOT)/tile"; exit 1; }
	@echo "synthesis -> $@"
	@rm -rf $(TILE)/synth_stages
	@TOP=$(DESIGN) RTL_FILES="$(TILE_RTL)" LIB_FILES="$(LIBS_SS)" SDC_FILE=$(SYNTH_SDC) \
	SDC_DIR=/opt/signoff OUT_DIR=$(TILE) $(SYNTH_RUN) > $(TILE)/synth.log 2>&1 || \
	    { grep -E 'ERROR' $(TILE)/synth.log | tail -n 5; exit 1; }
	@grep -E '^(cells|registers|area)' $(TILE)/synth_results.txt | paste -sd ' '

synth-tile: $(TILE)/synth.v

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

FLOORPLAN_FILES = $(TILE)/synth.v flow/tile/floorplan.py flow/tile/floorplan.tcl \
                  $(FLOW_DIR)/common/libraries.tcl $(SYNTH_SDC)

$(TILE)/floorplan.sig: $(TILE)/synth.v FORCE
	$(call signature,$(UTILIZATION) $(ASPECT) $(CORE_MARGIN) $(TAP_DISTANCE) $(PIN_LAYERS) $(LEF_FILES) $(TILE_DIE),$(FLOORPLAN_FILES) $(TILE_PINS_DEF))

$(TILE)/floorplan.odb: $(TILE)/floorplan.sig
	@python3 flow/tile/floorplan.py --netlist $(TILE)/synth.v --lef $(CELL_LEF) \
	    --utilization $(UTILIZATION) --aspect $(ASPECT) --margin $(CORE_MARGIN) \
	    --pin-layers $(PIN_LAYERS) $(if $(TILE_DIE),--die $(TILE_DIE)) $(if $(TILE_PINS_DEF),--pins-from $(TILE_PINS_DEF)) \
	    --outline-tcl $(TILE)/outline.tcl \
	    --pins-tcl $(TILE)/pins.tcl
	@export NETLIST=$(TILE)/synth.v OUTLINE_TCL=$(TILE)/outline.tcl PINS_TCL=$(TILE)/pins.tcl \
	    LIB_FILES="$(LIBS_SS)" SDC_FILE=$(SYNTH_SDC); \
	$(call pnr_stage,flow/tile/floorplan.tcl,-,$@,floorplan)

floorplan-tile: $(TILE)/floorplan.odb

# ------------------------------------------------------------------------
# Scan swap, power grid, global placement, stitch, placement
# ------------------------------------------------------------------------

# stage, previous stage, settings that it reads, corners that it repairs at
# (SS alone where none are given)
define stage_rule
$(TILE)/$(1).sig: $(TILE)/$(2).odb FORCE
	$$(call signature,$(3) $(4),$(TILE)/$(2).odb flow/tile/$(1).tcl $(FLOW_DIR)/common/open_stage.tcl $(FLOW_DIR)/common/libraries.tcl $(SYNTH_SDC) $(TILE)/pins.tcl)

$(TILE)/$(1).odb: $(TILE)/$(1).sig
	@export LIB_FILES="$$(LIBS_SS)" CORNERS="$(4)" SDC_FILE=$(SYNTH_SDC) TILE_DIR=$(TILE) \
	    PINS_TCL=$(TILE)/pins.tcl FREE_INPUTS="$$(FREE_INPUTS)"; \
	$$(call pnr_stage,flow/tile/$(1).tcl,$(TILE)/$(2).odb,$$@,$(1))
endef

$(eval $(call stage_rule,scan_swap,floorplan,$(SCAN_PLAIN_FLOP) $(SCAN_FLOP) $(SCAN_ENABLE)))
$(eval $(call stage_rule,pdn,scan_swap,))
$(eval $(call stage_rule,global_place,pdn,$(PLACE_DENSITY) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)))
$(eval $(call stage_rule,scan_stitch,global_place,$(SCAN_CHAINS) $(SCAN_MAX_LENGTH) $(SCAN_OUT_GATE)))
$(eval $(call stage_rule,place,scan_stitch,$(PLACE_DENSITY) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(DONT_USE_CELLS) $(FREE_INPUTS)))

scan-tile:   $(TILE)/scan_swap.odb
pdn-tile:    $(TILE)/pdn.odb
gpl-tile:    $(TILE)/global_place.odb
stitch-tile: $(TILE)/scan_stitch.odb
place-tile:  $(TILE)/place.odb $(TILE)/timing_SS.rpt

# ------------------------------------------------------------------------
# Reports and checks of the placed tile
# ------------------------------------------------------------------------

$(TILE)/timing_%.rpt: $(TILE)/place.odb flow/tile/report_timing.tcl
	@export CORNER=$* LIB_FILES="$(LIBS_$*)" SDC_FILE=$(SYNTH_SDC) REPORT=$@ \
	    PARASITICS=placement CLOCK_TREE_BUILT=0; \
	$(call pnr_stage,flow/tile/report_timing.tcl,$<,-,timing_$*)
	@paste -sd ' ' $@

timing-tile: $(TILE)/timing_SS.rpt $(TILE)/timing_FF.rpt

TOP_DEF    ?= $(BUILD)/vihuela/placed.def
CHECK_LEFS ?= $(LEF_FILES) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
              $(wildcard $(or $(TOP_TILE_LEF),$(TILE)/views/$(DESIGN).lef))

# the scan-out gate in any size that repair gave it
SCAN_OUT_FAMILY = $(firstword $(subst x, ,$(SCAN_OUT_GATE)))x

$(TILE)/check.txt: $(TILE)/place.odb flow/check_floorplan.py flow/tile/config.mk FORCE
	@python3 flow/check_floorplan.py --def $(TILE)/place.def --lef $(CHECK_LEFS) \
	    --config flow/tile/config.mk --utilization $(UTILIZATION) --aspect $(ASPECT) \
	    --max-chain $(SCAN_MAX_LENGTH) --scan-out-gate $(SCAN_OUT_FAMILY) --top-layer $(TOP_LAYER) \
	    --top-def $(TOP_DEF) | tee $@.new
	@mv $@.new $@

check-tile: $(TILE)/check.txt

$(TILE)/equiv/result.txt: $(TILE)/place.odb $(TILE)/synth.v tools/equiv.py
	@echo "equivalence of $(TILE)/place.v with the RTL"
	@$(EQUIV_RUN) --top $(DESIGN) --rtl "$(TILE_RTL)" --netlist $(TILE)/place.v \
	    --libs "$(LIBS_SS)" --stages $(TILE)/synth_stages --clock clk \
	    --hold $(SCAN_ENABLE)=0 --scan-out scan_out --dir $(TILE)/equiv

equiv-tile: $(TILE)/equiv/result.txt

ci-tile: $(TILE)/timing_SS.rpt $(TILE)/timing_FF.rpt $(TILE)/check.txt $(TILE)/equiv/result.txt

# constraints and taps of the placed tile, by the project's sign-off
early-tile: $(TILE)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(TILE)/place.def --out $(BUILD)/signoff_tile_early

# ------------------------------------------------------------------------
# Clock tree, global route, detailed route and fill
# ------------------------------------------------------------------------

$(eval $(call stage_rule,cts,place,$(CLOCK_PORT) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(CTS_BUFFERS) $(RECOVER_POWER) $(HOLD_DELAY_CELLS),$(REPAIR_CORNERS)))
$(eval $(call stage_rule,global_route,cts,$(ROUTING_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_DELAY_CELLS),$(REPAIR_CORNERS)))
$(eval $(call stage_rule,route,global_route,$(TOP_LAYER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_DELAY_CELLS) $(VIA_IN_PIN_LAYER),$(REPAIR_CORNERS)))
$(eval $(call stage_rule,final,route,$(FILL_CELLS)))

# stage, wires that its reports time, whether it has a clock tree
define report_rule
$(TILE)/$(1)_%.rpt: $(TILE)/$(1).odb flow/tile/report_timing.tcl
	@export CORNER=$$* LIB_FILES="$$(LIBS_$$*)" SDC_FILE=$(SYNTH_SDC) REPORT=$$@ \
	    PARASITICS=$(2) CLOCK_TREE_BUILT=$(3); \
	$$(call pnr_stage,flow/tile/report_timing.tcl,$$<,-,$(1)_$$*)
	@paste -sd ' ' $$@
endef

$(eval $(call report_rule,cts,placement,1))
$(eval $(call report_rule,global_route,global_routing,1))
$(eval $(call report_rule,final,extracted,1))

$(TILE)/$(DESIGN).gds: $(TILE)/final.odb flow/tile/merge_gds.py
	@echo "GDS -> $@"
	@python3 flow/tile/merge_gds.py --def $(TILE)/final.def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	    --lef $(LEF_FILES) --gds $(CELL_GDS) --out $@ > $(TILE)/gds.log 2>&1 || \
	    { tail -n 5 $(TILE)/gds.log; exit 1; }
	@tail -n 1 $(TILE)/gds.log

cts-tile:    $(TILE)/cts.odb $(TILE)/cts_SS.rpt $(TILE)/cts_FF.rpt
groute-tile: $(TILE)/global_route.odb $(TILE)/global_route_SS.rpt $(TILE)/global_route_FF.rpt
gds-tile:    $(TILE)/$(DESIGN).gds
route-tile:  $(TILE)/$(DESIGN).gds $(foreach corner,SS TT FF,$(TILE)/final_$(corner).rpt)

# ------------------------------------------------------------------------
# Views for the top and pictures
# ------------------------------------------------------------------------

# Each corner's Liberty is written in a session of its own, from the SDC
# without its driving cells, so that no view counts the clock driver. The
# view also leaves scan_en free: held at 0 it would make scan_out constant
# and give it no arc, and the top would then see its scan outputs as
# unconstrained and their tile pins as asynchronous. The top's own case
# analysis still holds scan_en in func.
VIEW_SDC = $(TILE)/views.sdc

$(VIEW_SDC): $(SYNTH_SDC)
	@mkdir -p $(@D)
	@grep -v -e set_driving_cell -e 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	@! grep -q 'set_case_analysis.*scan_en' $@

VIEW_FLOW = $(FLOW_DIR)/common/open_stage.tcl $(FLOW_DIR)/common/libraries.tcl

$(TILE)/views/$(DESIGN).lef: $(TILE)/final.odb flow/tile/abstract.tcl $(VIEW_FLOW)
	@mkdir -p $(@D)
	@export LIB_FILES="$(LIBS_SS)" SDC_FILE=$(SYNTH_SDC) VIEW=$@; \
	$(call pnr_stage,flow/tile/abstract.tcl,$<,-,abstract)

$(TILE)/views/$(DESIGN)_%.lib: $(TILE)/final.odb $(VIEW_SDC) flow/tile/timing_view.tcl $(VIEW_FLOW)
	@mkdir -p $(@D)
	@export LIB_FILES="$(LIBS_$*)" SDC_FILE=$(VIEW_SDC) CORNER=$* VIEW=$@; \
	$(call pnr_stage,flow/tile/timing_view.tcl,$<,-,view_$*)

views-tile: $(TILE)/views/$(DESIGN).lef $(foreach corner,SS TT FF,$(TILE)/views/$(DESIGN)_$(corner).lib)

$(TILE)/place.png: $(TILE)/place.odb flow/tile/picture.tcl flow/tile/shrink_picture.py
	@echo "picture -> $@"
	@DEF_FILE=$(TILE)/place.def IMAGE=$@.full.png $(DRAW_RUN) -log $(TILE)/picture.log flow/tile/picture.tcl > /dev/null
	@python3 flow/tile/shrink_picture.py $@.full.png $@

picture-tile: $(TILE)/place.png

# the routed tile, with every layer but the supply nets
$(TILE)/final.png: $(TILE)/final.odb flow/tile/picture.tcl flow/tile/shrink_picture.py
	@echo "picture -> $@"
	@DEF_FILE=$(TILE)/final.def IMAGE=$@.full.png HIDDEN="Nets/Power Nets/Ground" \
	$(DRAW_RUN) -log $(TILE)/picture_routed.log flow/tile/picture.tcl > /dev/null
	@python3 flow/tile/shrink_picture.py $@.full.png $@ \
	    --note "generated by make picture-routed-tile (flow/tile/picture.tcl, flow/tile/shrink_picture.py)"

picture-routed-tile: $(TILE)/final.png

# ------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------

clean:
	rm -rf $(TILE)

FORCE:

-include flow/ci/ci.mk
-include flow/checks/checks.mk
-include flow/signoff_checks/checks.mk
-include flow/eco/eco.mk
-include flow/grade/grade.mk
-include flow/spares/spares.mk
-include flow/eco2/eco2.mk
-include flow/power/power.mk
-include flow/repair/repair.mk
-include flow/handoff/handoff.mk
