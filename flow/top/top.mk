# ------------------------------------------------------------------------
# top.mk    Flow of the top level through placement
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

# The tile's own views once they are built, else a stand-in of its ports
# and planned outline.
TILE_VIEWS    = build/vihuela_tile/views
TOP_TILE_LEF  = $(firstword $(wildcard $(TILE_VIEWS)/vihuela_tile.lef) $(TOP_STANDIN)/vihuela_tile.lef)
TOP_TILE_LIB  = $(if $(wildcard $(TILE_VIEWS)/vihuela_tile_SS.lib),$(TILE_VIEWS),$(TOP_STANDIN))/vihuela_tile_@CORNER@.lib
TOP_TILE_LIB_SS = $(subst @CORNER@,SS,$(TOP_TILE_LIB))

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

# environment of every router stage
TOP_ENV = PLATFORM_DIR=$(TOP_PLATFORM) TOP_VT_TAGS="$(TOP_VTS)" TOP_BUILD=$(TOP_BUILD) \
          TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
          TOP_SCAN_PLAIN=$(TOP_SCAN_PLAIN) TOP_SCAN_FLOP=$(TOP_SCAN_FLOP) TOP_SCAN_ENABLE=$(TOP_SCAN_ENABLE) \
          TOP_SCAN_MAX_LENGTH=$(TOP_SCAN_MAX_LENGTH) TOP_SYNC_STAGES="$(TOP_SYNC_STAGES)" \
          TOP_SCAN_CHAINS="$(TOP_SCAN_CHAINS)" TOP_SCAN_OUT_GATE=$(TOP_SCAN_OUT_GATE)

.PHONY: standin-top synth-top floorplan-top scan-top gpl-top stitch-top place-top picture-top bumps-top cts-top

# ------------------------------------------------------------------------
# Stand-in tile
# ------------------------------------------------------------------------

$(TOP_STANDIN)/vihuela_tile.lef $(TOP_STANDIN)/vihuela_tile_SS.lib: flow/top/tile_standin.py doc/interface.rst
	python3 flow/top/tile_standin.py --doc doc/interface.rst --out $(TOP_STANDIN)

standin-top: $(TOP_STANDIN)/vihuela_tile.lef

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

# The tile and the SRAM are macros by their Liberty, so only the top's own
# RTL is read.
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_TILE_LEF)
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

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/scan_stitch.odb flow/top/place.tcl $(TOP_SDC)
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
# Clock tree
# ------------------------------------------------------------------------

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb flow/top/cts.tcl $(TOP_SDC)
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_BUILD)/cts.log flow/top/cts.tcl > /dev/null
	@grep -E '^(worst slack|tns)' $(TOP_BUILD)/cts.log

cts-top: $(TOP_BUILD)/cts.odb

picture-top: $(TOP_BUILD)/placed.png

# ------------------------------------------------------------------------
# Supply bumps for sign-off
# ------------------------------------------------------------------------

bumps-top: $(TOP_BUILD)/placed.odb flow/top/bumps.py
	python3 flow/top/bumps.py --def $(TOP_BUILD)/placed.def --out signoff/vihuela.power.toml
