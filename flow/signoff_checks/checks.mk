# ------------------------------------------------------------------------
# checks.mk    Flat timing and power ratios across both levels
# ------------------------------------------------------------------------
# Included at the end of the Makefile, after the tile's and the top's rules.

include tools/power_sim.mk

CHECKS_OUT ?= $(BUILD)/signoff_checks
LAYOUT_OUT  = $(CHECKS_OUT)/layout

.PHONY: flat-timing power-ratios

# the commit, marked where the checks' own files differ from it
CHECK_EDITS  := $(shell git status --porcelain -- flow/signoff_checks tools/power_sim.mk 2> /dev/null)
CHECK_COMMIT := $(shell git rev-parse --short HEAD 2> /dev/null)$(if $(CHECK_EDITS),+edits)

# ------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------

# The top's furthest stage whose database is newer than that of the stage
# before it, so that a stale later stage is never taken.
ifndef CHECK_TOP_STAGE
CHECK_TOP_STAGE := $(shell stage=; for next in placed cts global_route route final; do \
    test -f $(TOP_BUILD)/$$next.odb || break; \
    test -z "$$stage" || test $(TOP_BUILD)/$$next.odb -nt $(TOP_BUILD)/$$stage.odb || break; \
    stage=$$next; done; echo $$stage)
endif

# Routed stages are extracted and the others estimated, and the placement
# alone has no clock tree.
CHECK_WIRES_final        = extracted
CHECK_WIRES_route        = extracted
CHECK_WIRES_global_route = global_routing
CHECK_WIRES_cts          = placement
CHECK_WIRES_placed       = placement
CHECK_TOP_WIRES  ?= $(CHECK_WIRES_$(CHECK_TOP_STAGE))
CHECK_CLOCK_TREE ?= $(if $(filter placed,$(CHECK_TOP_STAGE)),0,1)

# time and checksum of a database
stamp = $$(date -r $(1) '+%F %T'), sha256 $$(sha256sum $(1) | cut -c 1-12)

comma := ,
stage_note                = $(if $(filter-out final,$(1)),$(comma) not yet the final netlist)
wires_note_extracted      = wires extracted
wires_note_global_routing = wires estimated from the global routes, so every figure is an estimate
wires_note_placement      = wires estimated from the placement, so every figure is an estimate

$(LAYOUT_OUT)/top.sig: FORCE
	@test -n "$(CHECK_TOP_STAGE)" || { echo "no layout of the top in $(TOP_BUILD): make place-top"; exit 1; }
	$(call signature,$(CHECK_TOP_STAGE) $(CHECK_TOP_WIRES),$(TOP_BUILD)/$(CHECK_TOP_STAGE).odb flow/signoff_checks/parasitics.tcl $(TOP_SDC))

# The database is copied first, since the top's flow may rewrite it.
$(LAYOUT_OUT)/$(TOP_DESIGN).v $(LAYOUT_OUT)/$(TOP_DESIGN).spef $(LAYOUT_OUT)/top.txt &: $(LAYOUT_OUT)/top.sig
	@echo "netlist and wires of $(TOP_BUILD)/$(CHECK_TOP_STAGE).odb, $(CHECK_TOP_WIRES)"
	@cp -p $(TOP_BUILD)/$(CHECK_TOP_STAGE).odb $(LAYOUT_OUT)/top.odb
	@export STAGE_IN=$(LAYOUT_OUT)/top.odb CHECK_WIRES=$(CHECK_TOP_WIRES) CHECK_LIBS="$(TOP_LIBS_SS)" \
	    CHECK_SDC=$(TOP_SDC) CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE) PLATFORM_DIR=$(TOP_PLATFORM) \
	    CHECK_NETLIST=$(LAYOUT_OUT)/$(TOP_DESIGN).v CHECK_SPEF=$(LAYOUT_OUT)/$(TOP_DESIGN).spef; \
	$(PNR_RUN) -log $(LAYOUT_OUT)/top.log flow/signoff_checks/parasitics.tcl > /dev/null || \
	    { grep -E 'ERROR|Error' $(LAYOUT_OUT)/top.log | tail -n 5; exit 1; }
	@echo "top    $(TOP_BUILD)/$(CHECK_TOP_STAGE).odb of $(call stamp,$(LAYOUT_OUT)/top.odb)$(call stage_note,$(CHECK_TOP_STAGE)), $(wires_note_$(CHECK_TOP_WIRES))" > $(LAYOUT_OUT)/top.txt
	@rm $(LAYOUT_OUT)/top.odb

CHECK_TILE_ODB     ?= $(TILE)/final.odb
CHECK_TILE_NETLIST ?= $(TILE)/final.v

$(LAYOUT_OUT)/tile.sig: FORCE
	@test -f $(CHECK_TILE_ODB) || { echo "no routed tile in $(TILE): make route-tile"; exit 1; }
	$(call signature,tile extracted,$(CHECK_TILE_ODB) $(CHECK_TILE_NETLIST) flow/signoff_checks/parasitics.tcl)

$(LAYOUT_OUT)/$(DESIGN).spef $(LAYOUT_OUT)/tile.txt &: $(LAYOUT_OUT)/tile.sig
	@echo "wires of $(CHECK_TILE_ODB), extracted"
	@export STAGE_IN=$(CHECK_TILE_ODB) CHECK_WIRES=extracted CHECK_LIBS= PLATFORM_DIR=$(PLATFORM_DIR) \
	    CHECK_NETLIST=$(LAYOUT_OUT)/$(DESIGN).v CHECK_SPEF=$(LAYOUT_OUT)/$(DESIGN).spef; \
	$(PNR_RUN) -log $(LAYOUT_OUT)/tile.log flow/signoff_checks/parasitics.tcl > /dev/null || \
	    { grep -E 'ERROR|Error' $(LAYOUT_OUT)/tile.log | tail -n 5; exit 1; }
	@cmp -s $(LAYOUT_OUT)/$(DESIGN).v $(CHECK_TILE_NETLIST) || \
	    { echo "$(CHECK_TILE_NETLIST) is not the netlist of $(CHECK_TILE_ODB)"; exit 1; }
	@echo "tile   $(CHECK_TILE_ODB) of $(call stamp,$(CHECK_TILE_ODB)), netlist $(CHECK_TILE_NETLIST), wires extracted" > $(LAYOUT_OUT)/tile.txt

$(LAYOUT_OUT)/source.txt: $(LAYOUT_OUT)/top.txt $(LAYOUT_OUT)/tile.txt
	@cat $^ > $@

# ------------------------------------------------------------------------
# Flat design
# ------------------------------------------------------------------------

# The eight tiles by their own netlist and wires, each under its instance,
# beside the top's, with every cell by its Liberty.
CHECK_TOP         ?= $(TOP_DESIGN)
CHECK_NETLISTS    ?= $(LAYOUT_OUT)/$(TOP_DESIGN).v $(CHECK_TILE_NETLIST)
CHECK_TOP_SPEF    ?= $(LAYOUT_OUT)/$(TOP_DESIGN).spef
CHECK_BLOCK_SPEF  ?= $(LAYOUT_OUT)/$(DESIGN).spef
CHECK_GROUPS      ?= 0 1 2 3 4 5 6 7
CHECK_BLOCKS      ?= $(foreach group,$(CHECK_GROUPS),group[$(group)].u_tile)
CHECK_SRAM_CLOCKS ?= $(foreach group,$(CHECK_GROUPS),group[$(group)].u_ram.u_macro/clk)
CHECK_PHYSICAL    ?= TAPCELL* FILLER* DECAP*
CHECK_SOURCE      ?= $(LAYOUT_OUT)/source.txt

check_libs = $(call top_libs,$(1)) $(TOP_SRAM_LIB)

CHECK_INPUTS = $(CHECK_NETLISTS) $(CHECK_TOP_SPEF) $(CHECK_BLOCK_SPEF) flow/signoff_checks/read_flat.tcl

check_env = CHECK_LIBS="$(call check_libs,$(1))" CHECK_NETLISTS="$(CHECK_NETLISTS)" CHECK_TOP=$(CHECK_TOP) \
    CHECK_PHYSICAL="$(CHECK_PHYSICAL)" CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_BLOCK_SPEF=$(CHECK_BLOCK_SPEF) \
    CHECK_BLOCKS="$(CHECK_BLOCKS)" CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE)

# ------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------

# The SRAM clock may lead the expected registers by 150 ps at SS, and by
# the 101 ps that the constraints derive for FF.
FLAT_OUT         ?= $(CHECKS_OUT)/flat
FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= SS FF
FLAT_SDC_func    ?= $(TOP_SDC)
FLAT_SDC_shift   ?= $(TOP_SHIFT_SDC)
FLAT_BUS         ?= expect_slice
FLAT_GROUPS      ?= $(join $(addsuffix :,$(CHECK_BLOCKS)),$(CHECK_SRAM_CLOCKS))
FLAT_LEAD_LIMITS ?= SS=150 FF=101

FLAT_RESULTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).txt))

# mode, corner: one session each
define flat_run
$(FLAT_OUT)/$(1)_$(2).txt: $(CHECK_INPUTS) $(FLAT_SDC_$(1)) flow/signoff_checks/flat_timing.tcl
	@mkdir -p $$(@D)
	@echo "flat timing in $(1) at $(2)"
	@export $$(call check_env,$(2)) FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	    FLAT_GROUPS="$$(subst :, ,$$(FLAT_GROUPS))" FLAT_BUS=$$(FLAT_BUS) FLAT_RESULT=$$@; \
	$$(PNR_RUN) -log $$(basename $$@).log flow/signoff_checks/flat_timing.tcl > /dev/null || \
	    { grep -E 'ERROR|Error' $$(basename $$@).log | tail -n 5; exit 1; }
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

flat-timing: $(FLAT_RESULTS) $(CHECK_SOURCE)
	@python3 flow/signoff_checks/flat_timing.py --results $(FLAT_RESULTS) --limits $(FLAT_LEAD_LIMITS) \
	    --groups $(words $(CHECK_BLOCKS)) $(if $(CHECK_SOURCE),--source $(CHECK_SOURCE)) \
	    --commit $(CHECK_COMMIT) --summary $(FLAT_OUT)/summary.txt

# ------------------------------------------------------------------------
# Power runs
# ------------------------------------------------------------------------

# Three runs of the top testbench. Each first runs on the RTL to find its
# window, then on the netlists, which dump that window alone.
POWER_OUT        ?= $(CHECKS_OUT)/power
POWER_DESIGN     ?= designs/$(TOP_DESIGN).json
POWER_WORKLOADS   = full one idle
POWER_TEST_full   = workload
POWER_TEST_one    = one_tile
POWER_TEST_idle   = idle
POWER_HARNESS     = flow/signoff_checks/power_window.sv
POWER_SCOPE      ?= power_window/bench/dut
POWER_SDC        ?= $(TOP_SDC)
POWER_MODELS     ?= $(sort $(wildcard $(TOP_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                    $(TOP_PLATFORM)/verilog/stdcell/empty.v
POWER_SOURCES     = $(POWER_DESIGN) $(wildcard rtl/*/*.sv tb/*/*.sv tests/cases/top/*.hex) $(POWER_HARNESS)

# SRAM model in mW, reading every cycle and disabled, and the limits in %
POWER_SRAM_MW    ?= 8 0.5
POWER_IDLE_LIMIT ?= 15
POWER_ONE_LIMIT  ?= 25

# A speed grade adds its period, which sign-off gives its own bench runs.
POWER_PLUSARGS ?=
power_plusargs = $$(python3 flow/signoff_checks/power_ratios.py plusargs --design $(POWER_DESIGN) --test $(POWER_TEST_$(1))) $(POWER_PLUSARGS)

$(POWER_OUT)/rtl.f $(POWER_OUT)/gate.f &: $(POWER_DESIGN) $(CHECK_NETLISTS) flow/signoff_checks/power_ratios.py
	@mkdir -p $(@D)
	@python3 flow/signoff_checks/power_ratios.py files --design $(POWER_DESIGN) --models $(POWER_MODELS) \
	    --netlists $(CHECK_NETLISTS) --harness $(POWER_HARNESS) --out $(POWER_OUT)

$(POWER_OUT)/%.window: $(POWER_OUT)/rtl.f $(POWER_SOURCES)
	@echo "window of the $* run on the RTL"
	@$(call power_sim,$(POWER_OUT)/rtl.f,power_window,$(call power_plusargs,$*),$(POWER_OUT)/$*_rtl.log)
	@python3 flow/signoff_checks/power_ratios.py window --log $(POWER_OUT)/$*_rtl.log \
	    $(if $(filter idle,$*),--idle) > $@

# A dump of the whole block takes up to 550 MB, so each is removed once
# its power is read.
$(POWER_OUT)/%.vcd: $(POWER_OUT)/%.window $(POWER_OUT)/gate.f $(POWER_SOURCES)
	@echo "$* run on the netlists, dumping $$(cat $<)"
	@$(call power_sim,$(POWER_OUT)/gate.f,power_window,$(call power_plusargs,$*) $$(cat $<) +power_dump=$@,$(POWER_OUT)/$*_gate.log)
	@grep -q '^POWER window' $(POWER_OUT)/$*_gate.log || { echo "no window in $(POWER_OUT)/$*_gate.log"; exit 1; }

.SECONDARY: $(foreach workload,$(POWER_WORKLOADS),$(POWER_OUT)/$(workload).window)
.INTERMEDIATE: $(foreach workload,$(POWER_WORKLOADS),$(POWER_OUT)/$(workload).vcd)

# ------------------------------------------------------------------------
# Power ratios
# ------------------------------------------------------------------------

# Power at the typical corner, on the same wires as the flat timing.
$(foreach workload,$(POWER_WORKLOADS),$(eval POWER_DUMP_$(workload) ?= $(POWER_OUT)/$(workload).vcd))
$(foreach workload,$(POWER_WORKLOADS),$(eval $(POWER_OUT)/$(workload).json: $(POWER_DUMP_$(workload))))

$(POWER_OUT)/%.json: $(CHECK_INPUTS) $(POWER_SDC) flow/signoff_checks/power.tcl
	@mkdir -p $(@D)
	@echo "power of the $* run"
	@export $(call check_env,TT) POWER_SDC=$(POWER_SDC) POWER_SCOPE=$(POWER_SCOPE) POWER_DUMP=$(POWER_DUMP_$*) \
	    POWER_SRAM_CLOCKS="$(CHECK_SRAM_CLOCKS)" POWER_REPORT=$(basename $@); \
	$(PNR_RUN) -log $(basename $@)_power.log flow/signoff_checks/power.tcl > /dev/null || \
	    { grep -E 'ERROR|Error' $(basename $@)_power.log | tail -n 5; exit 1; }

power-ratios: $(foreach workload,$(POWER_WORKLOADS),$(POWER_OUT)/$(workload).json) $(CHECK_SOURCE)
	@python3 flow/signoff_checks/power_ratios.py judge --full $(POWER_OUT)/full --one $(POWER_OUT)/one \
	    --idle $(POWER_OUT)/idle --sram-mw $(POWER_SRAM_MW) --idle-limit $(POWER_IDLE_LIMIT) \
	    --one-limit $(POWER_ONE_LIMIT) $(if $(CHECK_SOURCE),--source $(CHECK_SOURCE)) \
	    --commit $(CHECK_COMMIT) --summary $(POWER_OUT)/summary.txt

# ------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------

# Every cell's power and activity on the dumps of the power ratios, summed
# by level, unit, class and register group.
BREAKDOWN_OUT   ?= $(CHECKS_OUT)/breakdown
BREAKDOWN_FILES  = cells.json total.json activity

$(foreach workload,$(POWER_WORKLOADS),$(eval $(BREAKDOWN_OUT)/$(workload).activity: $(POWER_DUMP_$(workload))))

$(BREAKDOWN_OUT)/%.activity: $(CHECK_INPUTS) $(POWER_SDC) flow/signoff_checks/breakdown.tcl flow/signoff_checks/read_flat.tcl
	@mkdir -p $(@D)
	@echo "power of every cell in the $* run"
	@export $(call check_env,TT) POWER_SDC=$(POWER_SDC) POWER_SCOPE=$(POWER_SCOPE) POWER_DUMP=$(POWER_DUMP_$*) \
	    BREAKDOWN_REPORT=$(basename $@); \
	$(PNR_RUN) -log $(basename $@).log flow/signoff_checks/breakdown.tcl > /dev/null || \
	    { grep -E 'ERROR|Error' $(basename $@).log | tail -n 5; exit 1; }

.PHONY: power-breakdown
power-breakdown: $(foreach workload,$(POWER_WORKLOADS),$(BREAKDOWN_OUT)/$(workload).activity) $(CHECK_SOURCE)
	@python3 flow/signoff_checks/power_breakdown.py --netlists $(CHECK_NETLISTS) --top $(CHECK_TOP) \
	    --workloads $(foreach workload,$(POWER_WORKLOADS),$(workload)=$(BREAKDOWN_OUT)/$(workload)) \
	    $(if $(CHECK_SOURCE),--source $(CHECK_SOURCE)) --commit $(CHECK_COMMIT) \
	    --summary $(BREAKDOWN_OUT)/summary.txt --json $(BREAKDOWN_OUT)/summary.json

# ------------------------------------------------------------------------
# Power reports
# ------------------------------------------------------------------------

# Sign-off's power and IR steps over the window of each workload, one folder
# each. The top's runs count every tile with the tile's full-load report.
REPORTS_OUT    ?= $(BUILD)/power_reports
REPORTS_JOBS   ?= 4
REPORTS_SCALE  ?= 1.25
REPORTS_BUDGET ?= 3
REPORTS_TILE    = full
REPORTS_TOP     = full one_tile idle
REPORTS_RUNS    = $(addprefix tile_,$(REPORTS_TILE)) $(addprefix top_,$(REPORTS_TOP))

# The tile's report must hold its GDS, which LVS reads, for the top to
# take its power.
REPORT_ARGS_tile_full    = signoff/$(DESIGN).toml --only power,ir,lvs
REPORT_ARGS_top          = signoff/$(TOP_DESIGN).toml --only power,ir -D tile_report=$(REPORTS_OUT)/tile_full/report.json

# The one-tile run keeps every SRAM at the reading figure, since one figure
# serves all eight.
REPORT_MACROS_full       = signoff/$(TOP_DESIGN).macros_full.toml
REPORT_MACROS_one_tile   = signoff/$(TOP_DESIGN).macros_full.toml
REPORT_MACROS_idle       = signoff/$(TOP_DESIGN).macros_idle.toml
REPORT_ARGS_top_full     = $(REPORT_ARGS_top) -D macros=$(REPORT_MACROS_full)
REPORT_ARGS_top_one_tile = $(REPORT_ARGS_top) -D macros=$(REPORT_MACROS_one_tile) -D power_run=test=one_tile,seed=2
REPORT_ARGS_top_idle     = $(REPORT_ARGS_top) -D macros=$(REPORT_MACROS_idle) -D power_run=test=idle,seed=3 \
                           -D power_from=idle_start_ns -D power_to=idle_end_ns

$(foreach run,$(filter top_%,$(REPORTS_RUNS)),$(eval $(REPORTS_OUT)/$(run)/report.json: $(REPORTS_OUT)/tile_full/report.json))

# A run that fails its limits still leaves its report, which the tables
# judge, so the rule goes on.
$(REPORTS_OUT)/%/report.json: FORCE
	@mkdir -p $(REPORTS_OUT)
	@echo "power and IR: $*"
	@start=$$(date +%s); \
	signoff run $(REPORT_ARGS_$*) -j $(REPORTS_JOBS) --out $(REPORTS_OUT)/$* > $(REPORTS_OUT)/$*.log 2>&1; \
	echo "$* took $$(( $$(date +%s) - start )) s: $$(tail -n 1 $(REPORTS_OUT)/$*.log)" | tee $(REPORTS_OUT)/$*.time

.PHONY: power-reports
power-reports: $(foreach run,$(REPORTS_RUNS),$(REPORTS_OUT)/$(run)/report.json)
	@python3 flow/signoff_checks/power_reports.py --reports $(REPORTS_OUT) --tile $(REPORTS_TILE) \
	    --top $(REPORTS_TOP) --macros $(foreach workload,$(REPORTS_TOP),$(workload)=$(REPORT_MACROS_$(workload))) \
	    --scale $(REPORTS_SCALE) --budget $(REPORTS_BUDGET) --summary $(REPORTS_OUT)/summary.txt
	@python3 flow/signoff_checks/ir_map.py --ir $(REPORTS_OUT)/top_full/ir --supply 0.7 \
	    --die $$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $(BUILD)/vihuela/final.def | awk '{print $$1 / 1000, $$2 / 1000}') \
	    --top 1.8 --out $(REPORTS_OUT)/top_full_ir.png
