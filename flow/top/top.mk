# ------------------------------------------------------------------------
# top.mk    Flow of the top level to GDS and views
# ------------------------------------------------------------------------
# Included by the Makefile after the tool commands and the tile's settings.

TOP_DESIGN   = vihuela
TOP_BUILD    = build/$(TOP_DESIGN)
TOP_STANDIN  = $(TOP_BUILD)/standin
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------
# Kit and macros
# ------------------------------------------------------------------------

TOP_VTS       = R L
TOP_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
TOP_SRAM_LEF  = $(TOP_PLATFORM)/lef/fakeram7_256x256.lef
TOP_SRAM_LIB  = $(TOP_PLATFORM)/lib/NLDM/fakeram7_256x256.lib

# The tile's own views, which the tile's rules build first. With
# TOP_TILE_SOURCE=standin the top takes a stand-in of the tile's ports and
# planned outline instead, for a trial before the tile is routed. The choice
# is never made by whether the views exist, since the stage rules below are
# expanded when make reads them, before any view is built.
TILE_VIEWS      = build/vihuela_tile/views
TOP_TILE_SOURCE ?= views
TOP_TILE_DIR    = $(if $(filter standin,$(TOP_TILE_SOURCE)),$(TOP_STANDIN),$(TILE_VIEWS))
TOP_TILE_LEF    = $(TOP_TILE_DIR)/vihuela_tile.lef
TOP_TILE_LIB    = $(TOP_TILE_DIR)/vihuela_tile_@CORNER@.lib
TOP_TILE_LIB_SS = $(subst @CORNER@,SS,$(TOP_TILE_LIB))
TOP_TILE_VIEWS  = $(TOP_TILE_LEF) $(foreach corner,SS TT FF,$(subst @CORNER@,$(corner),$(TOP_TILE_LIB)))

top_libs = $(foreach vt,$(TOP_VTS), \
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# cells first, since the first library sets the units
TOP_LIBS_SS = $(call top_libs,SS) $(TOP_TILE_LIB_SS) $(TOP_SRAM_LIB)

TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*_pkg.sv)) \
          $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
TOP_SDC       = constraints/$(TOP_DESIGN).func.sdc
TOP_SHIFT_SDC = constraints/$(TOP_DESIGN).shift.sdc

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

TOP_SCAN_PLAIN      = DFFHQNx
TOP_SCAN_FLOP       = SDFHx
TOP_SCAN_ENABLE     = scan_en
TOP_SCAN_MAX_LENGTH = 400
TOP_SCAN_OUT_GATE   = AND2x2_ASAP7_75t_R

# stage instances of rtl/common/sync_cell.sv, whose kit flops stay plain
TOP_SYNC_STAGES = u_first u_second

# clock, first scan bit and chain count of each domain
TOP_SCAN_CHAINS = core_clk 192 16 ring_clk 208 2

# environment of every router stage, with the router's own commands; the
# stages read the functional constraints that TOP_SDC names
TOP_PNR_HOOKS = tools/top_pnr.tcl
TOP_ENV = PLATFORM_DIR=$(TOP_PLATFORM) TOP_VT_TAGS="$(TOP_VTS)" TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
          TOP_GRADE=$(TOP_GRADE) TOP_GRADE_EFFORT=$(TOP_GRADE_EFFORT) \
          TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
          TOP_SCAN_PLAIN=$(TOP_SCAN_PLAIN) TOP_SCAN_FLOP=$(TOP_SCAN_FLOP) TOP_SCAN_ENABLE=$(TOP_SCAN_ENABLE) \
          TOP_SCAN_MAX_LENGTH=$(TOP_SCAN_MAX_LENGTH) TOP_SYNC_STAGES="$(TOP_SYNC_STAGES)" \
          TOP_SCAN_CHAINS="$(TOP_SCAN_CHAINS)" TOP_SCAN_OUT_GATE=$(TOP_SCAN_OUT_GATE) \
          TOP_PNR_HOOKS=$(TOP_PNR_HOOKS)

.PHONY: standin-top synth-top floorplan-top scan-top gpl-top stitch-top place-top picture-top bumps-top \
        cts-top groute-top gds-top route-top views-top picture-routed-top

# ------------------------------------------------------------------------
# Stand-in tile
# ------------------------------------------------------------------------

$(TOP_STANDIN)/vihuela_tile.lef $(foreach corner,SS TT FF,$(TOP_STANDIN)/vihuela_tile_$(corner).lib) &: \
        flow/top/tile_standin.py doc/interface.rst
	python3 flow/top/tile_standin.py --doc doc/interface.rst --out $(TOP_STANDIN)

standin-top: $(TOP_STANDIN)/vihuela_tile.lef

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

# The tile and the SRAM are macros by their Liberty, so only the top's own
# RTL is read. The tile's slow view is an input too, since its arcs steer
# the mapping of the paths through the tile.
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_TILE_VIEWS)
	@mkdir -p $(@D)
	rm -rf $(TOP_BUILD)/synth_stages
	TOP=$(TOP_DESIGN) RTL_FILES="$(TOP_RTL)" LIB_FILES="$(TOP_LIBS_SS)" SDC_FILE=$(TOP_SDC) \
	SDC_DIR=/opt/signoff DONT_USE_CELLS="$(TOP_DONT_USE)" THREADS=$(THREADS) OUT_DIR=$(TOP_BUILD) \
	$(SYNTH_RUN) > $(TOP_BUILD)/synth.log 2>&1
	@tail -n 4 $(TOP_BUILD)/synth_results.txt | head -n 3

synth-top: $(TOP_BUILD)/synth.v

# ------------------------------------------------------------------------
# Floorplan, macros, pins, taps and grid
# ------------------------------------------------------------------------

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v flow/top/floorplan.py flow/top/floorplan.tcl \
                            flow/top/pdn.tcl flow/top/lef.tcl flow/top/libraries.tcl $(TOP_SDC)
	python3 flow/top/floorplan.py --netlist $(TOP_BUILD)/synth.v --top $(TOP_DESIGN) \
	    --tile-lef $(TOP_TILE_LEF) --sram-lef $(TOP_SRAM_LEF) \
	    --die-tcl $(TOP_BUILD)/die.tcl --place-tcl $(TOP_BUILD)/macros_pins.tcl \
	    --figures $(TOP_BUILD)/floorplan.json
	$(TOP_ENV) TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_DIE_TCL=$(TOP_BUILD)/die.tcl \
	TOP_PLACE_TCL=$(TOP_BUILD)/macros_pins.tcl \
	$(PNR_RUN) -log $(TOP_BUILD)/floorplan.log flow/top/floorplan.tcl > /dev/null

floorplan-top: $(TOP_BUILD)/floorplan.odb

# ------------------------------------------------------------------------
# Scan swap, global placement, stitch and placement
# ------------------------------------------------------------------------

$(TOP_BUILD)/scan_swap.odb: $(TOP_BUILD)/floorplan.odb flow/top/scan_swap.tcl
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_BUILD)/scan_swap.log flow/top/scan_swap.tcl > /dev/null
	@grep -E '^scan_swap: [0-9]' $(TOP_BUILD)/scan_swap.log

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/scan_swap.odb flow/top/global_place.tcl $(TOP_SDC)
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_BUILD)/global_place.log flow/top/global_place.tcl > /dev/null

$(TOP_BUILD)/scan_stitch.odb: $(TOP_BUILD)/global_place.odb flow/top/scan_stitch.tcl $(TOP_SDC)
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_BUILD)/scan_stitch.log flow/top/scan_stitch.tcl > /dev/null
	@grep -E '^scan_stitch: [0-9]' $(TOP_BUILD)/scan_stitch.log

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/scan_stitch.odb flow/top/place.tcl $(TOP_SDC) $(if $(TOP_GRADE),flow/grade/top_place.tcl)
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_BUILD)/place.log flow/top/place.tcl > /dev/null
	@grep -E '^(worst slack|tns|Design area|scan_en tree)' $(TOP_BUILD)/place.log

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.odb flow/top/picture.tcl flow/top/shrink_image.py
	$(TOP_ENV) TOP_DEF=$(TOP_BUILD)/placed.def TOP_IMAGE=$(abspath $(TOP_BUILD)/placed.ppm) \
	$(DRAW_RUN) -log $(TOP_BUILD)/picture.log flow/top/picture.tcl > /dev/null
	python3 flow/top/shrink_image.py $(TOP_BUILD)/placed.ppm $@ --factor 3 \
	    --comment "Generated by make picture-top from $(TOP_BUILD)/placed.def"

scan-top:   $(TOP_BUILD)/scan_swap.odb
gpl-top:    $(TOP_BUILD)/global_place.odb
stitch-top: $(TOP_BUILD)/scan_stitch.odb
place-top:  $(TOP_BUILD)/placed.odb

# ------------------------------------------------------------------------
# Clock tree, global route, detailed route and fill
# ------------------------------------------------------------------------

# Setup is repaired at SS and hold at SS and FF, in one session.
TOP_REPAIR_CORNERS = SS FF

# skew in ps at SS, slack kept in hand in ps
TOP_CTS_MAX_SKEW  = 30
TOP_SETUP_MARGIN  = 40
TOP_HOLD_MARGIN   = 5

TOP_ROUTING_ADJUSTMENT = 0.25
TOP_FILL_CELLS = $(foreach vt,$(TOP_VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                 $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

TOP_STAGE_FLOW = flow/top/open_stage.tcl flow/top/libraries.tcl $(TOP_PNR_HOOKS) $(TOP_SDC) $(TOP_TILE_VIEWS)
TOP_STAGE_ENV  = $(TOP_ENV) TOP_CORNERS="$(TOP_REPAIR_CORNERS)" TOP_CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) \
                 TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
                 TOP_ROUTING_ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) TOP_FILL_CELLS="$(TOP_FILL_CELLS)"

# stage, previous stage
define top_stage
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(2).odb flow/top/$(1).tcl $(TOP_STAGE_FLOW)
	@echo "$(1) -> $$@"
	@$(TOP_STAGE_ENV) STAGE_IN=$(TOP_BUILD)/$(2).odb STAGE_OUT=$$@ \
	    $(PNR_RUN) -log $(TOP_BUILD)/$(1).log flow/top/$(1).tcl > /dev/null || \
	    { grep -E 'ERROR|Error' $(TOP_BUILD)/$(1).log | tail -n 5; exit 1; }
endef

$(eval $(call top_stage,cts,placed))
$(eval $(call top_stage,global_route,cts))
$(eval $(call top_stage,route,global_route))

# A speed grade may put a scripted ECO stage on the routed database ahead
# of the final stage: TOP_ECO names its script, and TOP_ECO_SETUP_MARGIN and
# TOP_ECO_HOLD_MARGIN its margins in ps.
ifneq ($(TOP_ECO),)
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_ECO) $(TOP_STAGE_FLOW)
	@echo "eco -> $@"
	@$(TOP_STAGE_ENV) TOP_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    STAGE_IN=$< STAGE_OUT=$@ \
	    $(PNR_RUN) -log $(TOP_BUILD)/eco.log $(TOP_ECO) > /dev/null || \
	    { grep -E 'ERROR|Error' $(TOP_BUILD)/eco.log | tail -n 5; exit 1; }
	@grep '^eco:' $(TOP_BUILD)/eco.log
endif

$(eval $(call top_stage,final,$(if $(TOP_ECO),eco,route)))

# stage, wires that its reports time
define top_report
$(TOP_BUILD)/$(1)_%.rpt: $(TOP_BUILD)/$(1).odb flow/top/report.tcl $(TOP_STAGE_FLOW)
	@$(TOP_ENV) TOP_CORNER=$$* STAGE_IN=$$< TOP_PARASITICS=$(2) TOP_REPORT=$$@ \
	    $(PNR_RUN) -log $(TOP_BUILD)/$(1)_$$*.log flow/top/report.tcl > /dev/null || \
	    { grep -E 'ERROR|Error' $(TOP_BUILD)/$(1)_$$*.log | tail -n 5; exit 1; }
	@echo "$(1) $$*: $$$$(paste -sd ' ' $$@)"
endef

# hold cells of a stage by endpoint group
$(TOP_BUILD)/hold_cells_%.rpt: $(TOP_BUILD)/%.odb flow/top/hold_cells.tcl $(TOP_STAGE_FLOW)
	@$(TOP_ENV) STAGE_IN=$< TOP_REPORT=$@ \
	    $(PNR_RUN) -log $(TOP_BUILD)/hold_cells_$*.log flow/top/hold_cells.tcl > /dev/null || \
	    { grep -E 'ERROR|Error' $(TOP_BUILD)/hold_cells_$*.log | tail -n 5; exit 1; }
	@echo "$* hold cells: $$(paste -sd ' ' $@)"

$(eval $(call top_report,cts,placement))
$(eval $(call top_report,global_route,global_routing))
$(eval $(call top_report,final,extracted))

TOP_CELL_GDS = $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_TILE_GDS = build/vihuela_tile/vihuela_tile.gds
TOP_LEFS     = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(TOP_SRAM_LEF) $(TOP_TILE_LEF)

# The kit ships no layout of the SRAM, so it stays an empty cell, a black
# box to the decks.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb flow/top/merge_gds.py $(TOP_TILE_GDS)
	@echo "GDS -> $@"
	@python3 flow/top/merge_gds.py --def $(TOP_BUILD)/final.def --top $(TOP_DESIGN) \
	    --tech $(TOP_PLATFORM)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(TOP_CELL_GDS) \
	    --macro-gds $(TOP_TILE_GDS) --black-box fakeram7_256x256 --out $@ > $(TOP_BUILD)/gds.log 2>&1 || \
	    { tail -n 5 $(TOP_BUILD)/gds.log; exit 1; }
	@tail -n 1 $(TOP_BUILD)/gds.log

cts-top:    $(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts_SS.rpt $(TOP_BUILD)/cts_FF.rpt $(TOP_BUILD)/hold_cells_cts.rpt
groute-top: $(TOP_BUILD)/global_route.odb $(TOP_BUILD)/global_route_SS.rpt $(TOP_BUILD)/global_route_FF.rpt \
            $(TOP_BUILD)/hold_cells_global_route.rpt
gds-top:    $(TOP_BUILD)/final.gds
route-top:  $(TOP_BUILD)/final.gds $(foreach corner,SS TT FF,$(TOP_BUILD)/final_$(corner).rpt)

# ------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------

TOP_VIEWS    = $(TOP_BUILD)/views
TOP_VIEW_SDC = $(TOP_VIEWS)/vihuela.views.sdc

$(TOP_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

$(TOP_VIEWS)/vihuela_%.lib: $(TOP_BUILD)/final.odb $(TOP_VIEW_SDC) flow/top/views.tcl $(TOP_STAGE_FLOW)
	@echo "views $* -> $(TOP_VIEWS)"
	@$(TOP_ENV) TOP_CORNER=$* STAGE_IN=$< TOP_VIEW_SDC=$(TOP_VIEW_SDC) TOP_VIEWS=$(TOP_VIEWS) \
	    $(PNR_RUN) -log $(TOP_BUILD)/views_$*.log flow/top/views.tcl > /dev/null || \
	    { grep -E 'ERROR|Error' $(TOP_BUILD)/views_$*.log | tail -n 5; exit 1; }

$(TOP_VIEWS)/vihuela.v: $(TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	@cp $(TOP_BUILD)/final.v $@

views-top: $(foreach corner,SS TT FF,$(TOP_VIEWS)/vihuela_$(corner).lib) $(TOP_VIEWS)/vihuela.v

# the routed top, with every layer but the supply nets
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/top/picture.tcl flow/top/shrink_image.py
	$(TOP_ENV) TOP_DEF=$(TOP_BUILD)/final.def TOP_IMAGE=$(abspath $(TOP_BUILD)/final.ppm) TOP_WIRES=1 \
	$(DRAW_RUN) -log $(TOP_BUILD)/picture_routed.log flow/top/picture.tcl > /dev/null
	python3 flow/top/shrink_image.py $(TOP_BUILD)/final.ppm $@ --factor 3 --levels 6 \
	    --comment "Generated by make picture-routed-top from $(TOP_BUILD)/final.def"

picture-top:        $(TOP_BUILD)/placed.png
picture-routed-top: $(TOP_BUILD)/final.png

# ------------------------------------------------------------------------
# Supply bumps for sign-off
# ------------------------------------------------------------------------

bumps-top: $(TOP_BUILD)/placed.odb flow/top/bumps.py
	python3 flow/top/bumps.py --def $(TOP_BUILD)/placed.def --out signoff/vihuela.power.toml
