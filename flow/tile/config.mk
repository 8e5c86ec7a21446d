# ------------------------------------------------------------------------
# config.mk    Tile flow settings by stage
# ------------------------------------------------------------------------

DESIGN       = vihuela_tile
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM

# ------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------

# RVT and LVT only: SLVT stays out of synthesis and repair
VTS      = R L
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEF_FILES = $(TECH_LEF) $(CELL_LEF)

corner_libs = $(foreach vt,$(VTS), \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIBS_SS = $(call corner_libs,SS)
LIBS_TT = $(call corner_libs,TT)
LIBS_FF = $(call corner_libs,FF)

# The platform's smallest cells stay out to ease routing. Synthesis also
# bars every flop that has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7*

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

SYNTH_SDC = constraints/$(DESIGN).func.sdc

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# A later implementation inside a released outline gives it as TILE_DIE,
# width and height in um, and the released DEF whose pins it keeps as
# TILE_PINS_DEF.
UTILIZATION  = 0.52
ASPECT       = 2.0
CORE_MARGIN  = 1.08
PLACE_SITE   = asap7sc7p5t
TAP_CELL     = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
PIN_LAYERS   = M5 M4

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

SCAN_PLAIN_FLOP = DFFHQNx
SCAN_FLOP       = SDFHx
SCAN_ENABLE     = scan_en
SCAN_CHAINS     = 24
SCAN_MAX_LENGTH = 400
SCAN_OUT_GATE   = AND2x2_ASAP7_75t_R

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

FREE_INPUTS   = scan_en
SIGNAL_LAYERS = M2-M6
CLOCK_LAYERS  = M4-M6
PLACE_DENSITY = 0.60
TOP_LAYER     = M6

# ------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------

# Setup is repaired at SS and hold at both corners, in one session.
REPAIR_CORNERS = SS FF

# Skew and register slew in ps at SS, where the tree is built. TT then
# sees about three quarters of the slew, under the 60 ps limit.
CLOCK_PORT   = clk
CTS_MAX_SKEW = 40
CTS_MAX_SLEW = 40

# Tree buffers and a share of the paths given back for power, both left to
# the tools when empty
CTS_BUFFERS   =
RECOVER_POWER =

# Delay cells taken back from the cells kept out, for hold repair
HOLD_DELAY_CELLS =

# Routing layer whose pins may hold vias, none when empty
VIA_IN_PIN_LAYER =

# Slack kept in hand on estimated wires, in ps
SETUP_MARGIN = 20
HOLD_MARGIN  = 5

# ------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------

ROUTING_ADJUSTMENT = 0.25

# filler and decap cells of every flavour in use, each for its own implant
FILL_CELLS   = $(foreach vt,$(VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
               $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
CELL_GDS     = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
