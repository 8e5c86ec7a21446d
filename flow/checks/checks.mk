# ------------------------------------------------------------------------
# checks.mk    Scan shift, reset, count and BIST checks on netlists
# ------------------------------------------------------------------------
# Included at the end of the Makefile, after the tile's and the top's rules.

include tools/sim_netlist.mk

CHECKS_BUILD ?= $(BUILD)/netlist_checks

.PHONY: scan-shift-tile scan-shift-top xprop-tile xprop-top counts-tile counts-top netlist-checks \
        bist-netlist

# ------------------------------------------------------------------------
# Netlists and chain lists
# ------------------------------------------------------------------------

# The newest netlist among the stages of each level. The top runs with the
# tile's in place of each hardened tile.
newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))

CHECKS_TILE_NETLIST ?= $(call newest,$(TILE)/place.v $(TILE)/route.v $(TILE)/final.v)
CHECKS_TILE_MODULE  ?= $(DESIGN)
CHECKS_TILE_CHAINS  ?= $(TILE)/scan_chains.txt
CHECKS_TOP_NETLIST  ?= $(call newest,$(TOP_BUILD)/placed.v $(TOP_BUILD)/route.v $(TOP_BUILD)/final.v)
CHECKS_TOP_MODULE   ?= $(TOP_DESIGN)
CHECKS_TOP_CHAINS   ?= $(TOP_BUILD)/scan_chains.txt
CHECKS_TOP_TILES    ?= 8

# ------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------

# The kit models its RVT cells only, and each other flavour runs on a
# renamed copy of the RVT model. The SRAM takes the testbenches' model.
CHECKS_MODEL_DIR  = $(PLATFORM_DIR)/verilog/stdcell
CHECKS_MODELS     = $(sort $(wildcard $(CHECKS_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CHECKS_MODEL_DIR)/empty.v
CHECKS_TWINS      = _ASAP7_75t_L=_ASAP7_75t_R _ASAP7_75t_SL=_ASAP7_75t_R
CHECKS_SRAM_MODEL = tb/models/fakeram7_256x256.sv

CHECKS_CELLS = --models $(CHECKS_MODELS) --twin $(CHECKS_TWINS)

# ------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------

# In shift scan_en is high and the resets are inactive. At the top scan_mode
# gives both clock roots scan_clk, and the functional clocks stay low.
SHIFT_TILE_CLOCK = clk=10
SHIFT_TILE_HOLD  = scan_en=1 rst=0
SHIFT_TOP_CLOCK  = scan_clk=10
SHIFT_TOP_HOLD   = scan_mode=1 scan_en=1 core_rst_n=1 ring_rst_n=1 core_clk=0 ring_clk=0

# folder, netlists, top module, chain list, clock, held inputs, other options
define scan_shift
@mkdir -p $(1)
@python3 flow/checks/scan_shift.py prepare --out $(1) --netlist $(2) --top $(3) --chains $(4) \
    --clock $(5) --hold $(6) $(CHECKS_CELLS) $(7)
@$(call sim_netlist,$(1),scan_shift_bench)
@python3 flow/checks/scan_shift.py judge --out $(1) | tee $(1)/result.txt
endef

scan-shift-tile:
	@test -n "$(CHECKS_TILE_NETLIST)" || { echo "no tile netlist in $(TILE): make place-tile"; exit 1; }
	@echo "scan shift of $(CHECKS_TILE_NETLIST) with $(CHECKS_TILE_CHAINS)"
	$(call scan_shift,$(CHECKS_BUILD)/scan_shift_tile,$(CHECKS_TILE_NETLIST),$(CHECKS_TILE_MODULE),$(CHECKS_TILE_CHAINS),$(SHIFT_TILE_CLOCK),$(SHIFT_TILE_HOLD))

# Chains 0 to 191 run through the tile netlist in each tile's place and
# are judged by the tile's chain list. Chains 192 to 209 are the top's own.
scan-shift-top:
	@test -n "$(CHECKS_TILE_NETLIST)" || { echo "no tile netlist in $(TILE): make place-tile"; exit 1; }
	@test -n "$(CHECKS_TOP_NETLIST)" || { echo "no top netlist in $(TOP_BUILD): make place-top"; exit 1; }
	@echo "scan shift of $(CHECKS_TOP_NETLIST) with $(CHECKS_TILE_NETLIST) in each tile"
	$(call scan_shift,$(CHECKS_BUILD)/scan_shift_top,$(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST),$(CHECKS_TOP_MODULE),$(CHECKS_TOP_CHAINS),$(SHIFT_TOP_CLOCK),$(SHIFT_TOP_HOLD),--block-chains $(CHECKS_TILE_CHAINS) --blocks $(CHECKS_TOP_TILES) --block-name tile --extra-files $(CHECKS_SRAM_MODEL))

# ------------------------------------------------------------------------
# Reset from unknowns
# ------------------------------------------------------------------------

# Every register starts unknown, and so does every input that is not held.
# The inputs that start a transfer are held idle. The tile's rst is high
# for four cycles, and the top's resets are low for their minimum lengths
# of 6 and 4 ring_clk periods.
RESET_TILE_CLOCK = clk=1
RESET_TILE_HOLD  = scan_en=0 select=0 stim_valid=0 reg_req=0 drain_ready=1
RESET_TILE_PULSE = rst=1:4
RESET_TILE_WATCH = frame_we frame_re busy drain_valid drain_last
RESET_TILE_FROM  = 4
RESET_TILE_UNTIL = 204

RESET_TOP_CLOCK = core_clk=1 ring_clk=10
RESET_TOP_HOLD  = scan_clk=0 scan_mode=0 scan_en=0 s_axis_tvalid=0 m_axis_tready=1 ring_in_valid=0
RESET_TOP_PULSE = core_rst_n=0:60 ring_rst_n=0:40
RESET_TOP_WATCH = fabric_we fabric_re m_axis_tvalid m_axis_tlast s_axis_tready ring_out_valid
RESET_TOP_FROM  = 60
RESET_TOP_UNTIL = 1060

# folder, netlists, top module, level (TILE or TOP), other options
define reset_run
@mkdir -p $(1)
@python3 flow/checks/xprop.py prepare --out $(1) --netlist $(2) --top $(3) \
    --clock $(RESET_$(4)_CLOCK) --sample $(firstword $(subst =, ,$(RESET_$(4)_CLOCK))) \
    --hold $(RESET_$(4)_HOLD) --pulse $(RESET_$(4)_PULSE) --watch $(RESET_$(4)_WATCH) \
    --from $(RESET_$(4)_FROM) --until $(RESET_$(4)_UNTIL) $(CHECKS_CELLS) $(5)
@$(call sim_netlist,$(1),reset_bench)
@python3 flow/checks/xprop.py judge --out $(1) | tee $(1)/result.txt
endef

xprop-tile:
	@test -n "$(CHECKS_TILE_NETLIST)" || { echo "no tile netlist in $(TILE): make place-tile"; exit 1; }
	@echo "reset from unknowns of $(CHECKS_TILE_NETLIST)"
	$(call reset_run,$(CHECKS_BUILD)/xprop_tile,$(CHECKS_TILE_NETLIST),$(CHECKS_TILE_MODULE),TILE)

xprop-top:
	@test -n "$(CHECKS_TILE_NETLIST)" || { echo "no tile netlist in $(TILE): make place-tile"; exit 1; }
	@test -n "$(CHECKS_TOP_NETLIST)" || { echo "no top netlist in $(TOP_BUILD): make place-top"; exit 1; }
	@echo "reset from unknowns of $(CHECKS_TOP_NETLIST) with $(CHECKS_TILE_NETLIST) in each tile"
	$(call reset_run,$(CHECKS_BUILD)/xprop_top,$(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST),$(CHECKS_TOP_MODULE),TOP,--extra-files $(CHECKS_SRAM_MODEL))

# ------------------------------------------------------------------------
# Gated flops and SLVT share
# ------------------------------------------------------------------------

# A flop is gated when its clock pin is reached from a clock gate through
# buffers alone. The SLVT share is taken over the kit's logic cells, so
# tap, fill and decap cells and the macros are left out. Each level counts
# its own netlist, so the top counts its own flops and not the tiles'.
COUNT_LEFS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
COUNT_CELLS    = *_ASAP7_75t_*
COUNT_FLOPS    = DFF* SDF* ASYNC_DFF*
COUNT_GATES    = ICG*
COUNT_BUFFERS  = BUF* HB*
COUNT_PHYSICAL = TAPCELL* FILLER* DECAP*
COUNT_SLVT     = *_ASAP7_75t_SL
COUNT_MIN_GATED = 92
COUNT_MAX_SLVT  = 35

quoted = $(foreach word,$(1),'$(word)')

# folder, netlist, top module, LEF files
define count_run
@mkdir -p $(1)
@python3 flow/checks/counts.py --netlist $(2) --top $(3) --lef $(4) \
    --cells $(call quoted,$(COUNT_CELLS)) --flops $(call quoted,$(COUNT_FLOPS)) \
    --gates $(call quoted,$(COUNT_GATES)) --buffers $(call quoted,$(COUNT_BUFFERS)) \
    --physical $(call quoted,$(COUNT_PHYSICAL)) --slvt $(call quoted,$(COUNT_SLVT)) \
    --min-gated $(COUNT_MIN_GATED) --max-slvt $(COUNT_MAX_SLVT) --report $(1)/result.txt
endef

counts-tile:
	@test -n "$(CHECKS_TILE_NETLIST)" || { echo "no tile netlist in $(TILE): make place-tile"; exit 1; }
	$(call count_run,$(CHECKS_BUILD)/counts_tile,$(CHECKS_TILE_NETLIST),$(CHECKS_TILE_MODULE),$(COUNT_LEFS))

counts-top:
	@test -n "$(CHECKS_TOP_NETLIST)" || { echo "no top netlist in $(TOP_BUILD): make place-top"; exit 1; }
	$(call count_run,$(CHECKS_BUILD)/counts_top,$(CHECKS_TOP_NETLIST),$(CHECKS_TOP_MODULE),$(COUNT_LEFS) $(TOP_TILE_LEF) $(TOP_SRAM_LEF))

# ------------------------------------------------------------------------
# March BIST over the ring
# ------------------------------------------------------------------------

# The BIST runs on the final netlists of both levels rather than on the
# newest stage. Both resets are low for 100 ns, and the bench's ring master
# then starts the BIST with CLEAR, polls STATUS and reads BIST_FAIL_MAP.
BIST_TOP_NETLIST  ?= $(TOP_BUILD)/final.v
BIST_TILE_NETLIST ?= $(TILE)/final.v
BIST_CORE_CLOCK = core_clk=1
BIST_RING_CLOCK = ring_clk=10
BIST_HOLD       = scan_clk=0 scan_mode=0 scan_en=0 s_axis_tvalid=0 m_axis_tready=1 ring_in_valid=0
BIST_PULSE      = core_rst_n=0:100 ring_rst_n=0:100

# The clean case must pass in every group. Each other case draws one stuck
# bit from the seed, in a low or a high group, and exactly that group must
# fail. BIST_EXPECT names the failing groups in place of the drawn one, to
# see the check fail.
BIST_SEED       ?= 2607
BIST_CASES      ?= clean low high
BIST_DRAW_clean  =
BIST_DRAW_low    = --draw 0 1 2 3
BIST_DRAW_high   = --draw 4 5 6 7

# From release 1.3 a failure is reported while the BIST runs, which this
# case reads at every poll.
BIST_DRAW_running = --draw 0 1 2 3 4 5 6 7 --running
BIST_TARGETS     = $(addprefix bist-netlist-,$(BIST_CASES))

.PHONY: $(BIST_TARGETS)

$(BIST_TARGETS): bist-netlist-%:
	@test -f "$(BIST_TILE_NETLIST)" || { echo "no tile netlist $(BIST_TILE_NETLIST): make route-tile"; exit 1; }
	@test -f "$(BIST_TOP_NETLIST)" || { echo "no final top netlist $(BIST_TOP_NETLIST): make route-top"; exit 1; }
	@echo "BIST case $* on $(BIST_TOP_NETLIST) with $(BIST_TILE_NETLIST) in each tile, seed $(BIST_SEED)"
	@mkdir -p $(CHECKS_BUILD)/bist_$*
	@python3 flow/checks/bist_netlist.py prepare --out $(CHECKS_BUILD)/bist_$* \
	    --netlist $(BIST_TOP_NETLIST) $(BIST_TILE_NETLIST) --top $(CHECKS_TOP_MODULE) \
	    --core-clock $(BIST_CORE_CLOCK) --ring-clock $(BIST_RING_CLOCK) --hold $(BIST_HOLD) \
	    --pulse $(BIST_PULSE) --case $* --seed $(BIST_SEED) $(BIST_DRAW_$*) \
	    $(if $(BIST_EXPECT),--expect-groups $(BIST_EXPECT)) $(CHECKS_CELLS) --extra-files $(CHECKS_SRAM_MODEL)
	@$(call sim_netlist_plusargs,$(CHECKS_BUILD)/bist_$*,bist_bench)
	@python3 flow/checks/bist_netlist.py judge --out $(CHECKS_BUILD)/bist_$* | tee $(CHECKS_BUILD)/bist_$*/result.txt

bist-netlist: $(BIST_TARGETS)

netlist-checks: scan-shift-tile xprop-tile counts-tile scan-shift-top xprop-top counts-top bist-netlist
