# ------------------------------------------------------------------------
# eco.mk    ECO 1 of release 1.1 on the routed databases
# ------------------------------------------------------------------------

ECO      = $(BUILD)/eco1
ECO_SRC  = $(ECO)/src

# applied after eco/rtl.patch, in this order, to a copy of the released
# sources
ECO_BENCH_PATCHES = eco/model.patch eco/tile_bench.patch eco/top_bench.patch

.PHONY: eco-sources

# Sub-makes that build with the levels' own rules on ECO folders pass
# ECO_SUBMAKE, so that these rules stay out of their way.
ifeq ($(ECO_SUBMAKE),)

# ------------------------------------------------------------------------
# Patched sources and their vectors
# ------------------------------------------------------------------------

# The RTL is patched on its own, so that synthesis waits for no testbench.
$(ECO_SRC)/rtl.sig: FORCE
	$(call signature,eco/rtl.patch,$(wildcard rtl/*/*.sv) eco/rtl.patch)

$(ECO_SRC)/rtl_applied: $(ECO_SRC)/rtl.sig
	@echo "ECO RTL -> $(ECO_SRC)/rtl"
	@rm -rf $(ECO_SRC)/rtl
	@cp -r rtl $(ECO_SRC)/
	@patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < eco/rtl.patch
	@touch $@

$(ECO_SRC)/bench.sig: FORCE
	$(call signature,$(ECO_BENCH_PATCHES),$(wildcard tb/*/*.sv model/*.py) $(wildcard $(ECO_BENCH_PATCHES)))

$(ECO_SRC)/applied: $(ECO_SRC)/bench.sig $(ECO_SRC)/rtl_applied
	@echo "ECO testbenches and model -> $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	@cp -r tb model $(ECO_SRC)/
	@for patch_file in $(ECO_BENCH_PATCHES); do \
	    test -s $$patch_file || { echo "missing or empty $$patch_file"; exit 1; }; \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@python3 $(ECO_SRC)/model/gen_tile_cases.py $(ECO_SRC)/tests/cases/tile > $(ECO_SRC)/cases.log
	@python3 $(ECO_SRC)/model/gen_top_cases.py --out $(ECO_SRC)/tests/cases/top >> $(ECO_SRC)/cases.log
	@touch $@

eco-sources: $(ECO_SRC)/applied

# ------------------------------------------------------------------------
# Start databases
# ------------------------------------------------------------------------

# The ECO starts from the routed layouts of release 1.0 and from nothing
# else, so their DEFs must be the release's byte for byte.
ECO_TILE_START_SHA = 70ccda204c0c1f6be7417fd65cf9a23187e98d3cee49fccc7b69f9cf64ce32ea
ECO_TOP_START_SHA  = d63f6167331650d63a0843da8566af82f0dbe1d060d344fc050f4b1b29286601

# The ECO's stages rerun when the content of their inputs changes, as the
# levels' own stages do, and not when a file is only touched.
$(ECO)/start.txt: $(TILE)/final.odb $(TOP_BUILD)/final.odb FORCE
	@mkdir -p $(@D)
	@{ echo "$(ECO_TILE_START_SHA)  $(TILE)/final.def"; \
	   echo "$(ECO_TOP_START_SHA)  $(TOP_BUILD)/final.def"; } > $@.new
	@sha256sum --quiet -c $@.new || { rm $@.new; echo "the start layouts are not those of release 1.0"; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------

ECO_TILE = $(ECO)/$(DESIGN)

# the registers whose next state the RTL patch changes
ECO_REGISTERS = u_registers.latency_code[0] u_registers.latency_code[1]

eco_stage = echo "$(4)$(if $(filter -,$(3)),, -> $(3))"; \
    STAGE_IN=$(2) STAGE_OUT=$(3) $(PNR_RUN) -log $(ECO_TILE)/$(4).log $(1) > /dev/null || \
    { grep -E 'ERROR|Error' $(ECO_TILE)/$(4).log | tail -n 5; exit 1; }

# synthesis of the patched RTL with the release's script and settings
ECO_SYNTH = $(ECO)/synth

$(ECO_SYNTH)/synth.v: $(ECO_SRC)/rtl_applied
	@$(MAKE) --no-print-directory ECO_SUBMAKE=1 $@ TILE=$(ECO_SYNTH) RTL_ROOT=$(ECO_SRC)/rtl

$(ECO_TILE)/cone.sig: $(ECO_SYNTH)/synth.v $(ECO)/start.txt FORCE
	$(call signature,$(ECO_REGISTERS) $(LIBS_SS),$(ECO_SYNTH)/synth.v $(TILE)/final.v flow/eco/cone.py)

$(ECO_TILE)/cone.tcl: $(ECO_TILE)/cone.sig
	@python3 flow/eco/cone.py --old $(TILE)/final.v --new $(ECO_SYNTH)/synth.v --libs $(LIBS_SS) \
	    --expect $(ECO_REGISTERS) --out $@

$(ECO_TILE)/eco.sig: $(ECO_TILE)/cone.tcl FORCE
	$(call signature,$(REPAIR_CORNERS) $(TOP_LAYER),$< $(TILE)/final.def flow/eco/tile_eco.tcl $(VIEW_FLOW))

$(ECO_TILE)/eco_route.odb: $(ECO_TILE)/eco.sig
	@export LIB_FILES="$(LIBS_SS)" CORNERS="$(REPAIR_CORNERS)" SDC_FILE=$(SYNTH_SDC) \
	    ECO_CONE=$(ECO_TILE)/cone.tcl ECO_DIR=$(ECO_TILE); \
	$(call eco_stage,flow/eco/tile_eco.tcl,$(TILE)/final.odb,$@,eco)
	@grep '^tile_eco: [0-9]' $(ECO_TILE)/eco.log

# Up to three rounds: each round's DRC report names the neighbours whose
# released wires meet the new ones, and the next round takes the router's.
$(ECO_TILE)/splice.sig: $(ECO_TILE)/eco_route.odb FORCE
	$(call signature,,$(ECO_TILE)/eco_route.def $(ECO_TILE)/touched.txt $(TILE)/final.def \
	    flow/eco/splice_def.py flow/eco/read_def.tcl)

$(ECO_TILE)/eco_splice.odb: $(ECO_TILE)/splice.sig
	@rm -f $(ECO_TILE)/splice_drc_*.rpt
	@for round in 1 2 3; do \
	    python3 flow/eco/splice_def.py --released $(TILE)/final.def --eco $(ECO_TILE)/eco_route.def \
	        --touched $(ECO_TILE)/touched.txt --drc $$(ls $(ECO_TILE)/splice_drc_*.rpt 2>/dev/null) \
	        --out $(ECO_TILE)/eco_splice.def | cut -c1-160 || exit 1; \
	    export LIB_FILES="$(LIBS_SS)" DEF_FILE=$(ECO_TILE)/eco_splice.def \
	        DRC_REPORT=$(ECO_TILE)/splice_drc_$$round.rpt; \
	    $(call eco_stage,flow/eco/read_def.tcl,-,$@,splice_$$round); \
	    violations=$$(grep -c '^violation type' $(ECO_TILE)/splice_drc_$$round.rpt); \
	    echo "splice round $$round: $$violations DRC violations"; \
	    test "$$violations" -eq 0 && exit 0; \
	done; rm -f $@; exit 1

$(ECO_TILE)/final.sig: $(ECO_TILE)/eco_splice.odb FORCE
	$(call signature,$(FILL_CELLS),$(ECO_TILE)/eco_splice.def flow/tile/final.tcl $(VIEW_FLOW))

$(ECO_TILE)/final.odb: $(ECO_TILE)/final.sig
	@export LIB_FILES="$(LIBS_SS)" SDC_FILE=$(SYNTH_SDC) TILE_DIR=$(ECO_TILE); \
	$(call eco_stage,flow/tile/final.tcl,$(ECO_TILE)/eco_splice.odb,$@,final)

$(ECO_TILE)/final_%.rpt: $(ECO_TILE)/final.odb flow/tile/report_timing.tcl
	@export CORNER=$* LIB_FILES="$(LIBS_$*)" SDC_FILE=$(SYNTH_SDC) REPORT=$@ \
	    PARASITICS=extracted CLOCK_TREE_BUILT=1; \
	$(call eco_stage,flow/tile/report_timing.tcl,$<,-,final_$*)
	@paste -sd ' ' $@

$(ECO_TILE)/$(DESIGN).gds: $(ECO_TILE)/final.odb flow/tile/merge_gds.py
	@echo "GDS -> $@"
	@python3 flow/tile/merge_gds.py --def $(ECO_TILE)/final.def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	    --lef $(LEF_FILES) --gds $(CELL_GDS) --out $@ > $(ECO_TILE)/gds.log 2>&1 || \
	    { tail -n 5 $(ECO_TILE)/gds.log; exit 1; }
	@tail -n 1 $(ECO_TILE)/gds.log

$(ECO_TILE)/views/$(DESIGN).lef: $(ECO_TILE)/final.odb flow/tile/abstract.tcl $(VIEW_FLOW)
	@mkdir -p $(@D)
	@export LIB_FILES="$(LIBS_SS)" SDC_FILE=$(SYNTH_SDC) VIEW=$@; \
	$(call eco_stage,flow/tile/abstract.tcl,$<,-,abstract)

$(ECO_TILE)/views/$(DESIGN)_%.lib: $(ECO_TILE)/final.odb $(VIEW_SDC) flow/tile/timing_view.tcl $(VIEW_FLOW)
	@mkdir -p $(@D)
	@export LIB_FILES="$(LIBS_$*)" SDC_FILE=$(VIEW_SDC) CORNER=$* VIEW=$@; \
	$(call eco_stage,flow/tile/timing_view.tcl,$<,-,view_$*)

$(ECO_TILE)/views/$(DESIGN).spef: $(ECO_TILE)/final.odb flow/signoff_checks/parasitics.tcl
	@mkdir -p $(@D)
	@export CHECK_WIRES=extracted CHECK_LIBS= CHECK_NETLIST=$(ECO_TILE)/views/$(DESIGN).v CHECK_SPEF=$@; \
	$(call eco_stage,flow/signoff_checks/parasitics.tcl,$<,-,spef)
	@cmp -s $(ECO_TILE)/views/$(DESIGN).v $(ECO_TILE)/final.v || \
	    { rm -f $@; echo "$(ECO_TILE)/final.v is not the netlist of $<"; exit 1; }

ECO_TILE_VIEWS = $(ECO_TILE)/views/$(DESIGN).lef $(ECO_TILE)/views/$(DESIGN).spef \
                 $(foreach corner,SS TT FF,$(ECO_TILE)/views/$(DESIGN)_$(corner).lib)

.PHONY: eco-tile
eco-tile: $(ECO_TILE)/$(DESIGN).gds $(ECO_TILE_VIEWS) $(foreach corner,SS TT FF,$(ECO_TILE)/final_$(corner).rpt)

# ------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------

# The top keeps its routed database of release 1.0 as it is. Its GDS is
# merged again with the new tile, and its views and reports are made again
# on the new tile's views by the top's own rules. Sign-off refuses a frozen
# table whose start equals the final layout, so the check that the ECO
# top's DEF is the release's byte for byte stands in for it.
ECO_TOP = $(ECO)/$(TOP_DESIGN)

ECO_SIGNOFF_TILE_OUT = $(BUILD)/signoff_tile_eco1_whole
ECO_SIGNOFF_TOP_OUT  = $(BUILD)/signoff_top_eco1_whole

$(ECO_TOP)/final.odb: $(ECO)/start.txt
	@mkdir -p $(@D)
	@cp $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/scan_chains.txt $(@D)/
	@echo "$(ECO_TOP_START_SHA)  $(@D)/final.def" | sha256sum --quiet -c || \
	    { rm -f $@; echo "the ECO top's DEF is not release 1.0's"; exit 1; }
	@echo "top database of release 1.0 -> $(@D)"

ECO_TOP_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 -o $(ECO_TOP)/final.odb TOP_BUILD=$(ECO_TOP) \
               TILE_VIEWS=$(ECO_TILE)/views TOP_TILE_GDS=$(ECO_TILE)/$(DESIGN).gds

ECO_TOP_RESULTS = $(ECO_TOP)/final.gds $(foreach corner,SS TT FF,$(ECO_TOP)/final_$(corner).rpt) \
                  $(foreach corner,SS TT FF,$(ECO_TOP)/views/$(TOP_DESIGN)_$(corner).lib) \
                  $(ECO_TOP)/views/$(TOP_DESIGN).v

$(ECO_TOP_RESULTS): $(ECO_TOP)/final.odb $(ECO_TILE)/$(DESIGN).gds $(ECO_TILE_VIEWS) FORCE
	@$(ECO_TOP_MAKE) $@

# files written beside the databases and views that make them
$(ECO_TILE)/final.v $(ECO_TILE)/final.def: $(ECO_TILE)/final.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(ECO_TOP)/final.v $(ECO_TOP)/final.def: $(ECO_TOP)/final.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(ECO_TOP)/views/$(TOP_DESIGN).lef $(ECO_TOP)/views/$(TOP_DESIGN)_SS.spef: $(ECO_TOP)/views/$(TOP_DESIGN)_SS.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

.PHONY: eco-top eco
eco-top: $(ECO_TOP_RESULTS)

eco: eco-tile eco-top

# ------------------------------------------------------------------------
# Hand-off of release 1.1
# ------------------------------------------------------------------------

# make handoff collects the ECO's views. It is read before the hand-off
# rules, whose source folders these set.
HANDOFF_TILE_SOURCE  = $(ECO_TILE)
HANDOFF_TOP_SOURCE   = $(ECO_TOP)
HANDOFF_TILE_SIGNOFF = $(ECO_SIGNOFF_TILE_OUT)
HANDOFF_TOP_SIGNOFF  = $(ECO_SIGNOFF_TOP_OUT)
HANDOFF_TILE_STITCH  = $(TILE)/scan_chains.txt
HANDOFF_TOP_STITCH   = $(TOP_BUILD)/scan_chains.txt

handoff-views: eco

# ------------------------------------------------------------------------
# Project checks on the ECO's netlists
# ------------------------------------------------------------------------

# The same checks as for release 1.0, by the same rules, pointed at the
# ECO's layouts, sign-off configurations and folders. The chains are the
# release's, since the ECO adds no flop, and the top's folder holds only
# its final stage.

ECO_CHECKS_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TILE=$(ECO_TILE) TOP_BUILD=$(ECO_TOP) CHECK_TOP_STAGE=final \
    -o $(ECO_TILE)/final.odb -o $(ECO_TOP)/final.odb \
    CHECKS_TILE_CHAINS=$(TILE)/scan_chains.txt CHECKS_TOP_CHAINS=$(TOP_BUILD)/scan_chains.txt \
    CHECKS_BUILD=$(ECO)/netlist_checks CHECKS_OUT=$(ECO)/signoff_checks REPORTS_OUT=$(ECO)/power_reports \
    POWER_DESIGN=designs/$(TOP_DESIGN)_eco1.json \
    REPORT_ARGS_tile_full="signoff/$(DESIGN)_eco1.toml --only power,ir,lvs" \
    REPORT_ARGS_top="signoff/$(TOP_DESIGN)_eco1.toml --only power,ir -D tile_report=$(ECO)/power_reports/tile_full/report.json"

.PHONY: eco-checks eco-project-checks eco-power-reports eco-signoff
eco-checks: eco-project-checks
	$(MAKE) --no-print-directory eco-power-reports

eco-project-checks: eco eco-sources
	$(ECO_CHECKS_MAKE) netlist-checks flat-timing power-ratios

eco-power-reports: eco eco-sources
	$(ECO_CHECKS_MAKE) -j 3 power-reports

eco-signoff: eco eco-sources
	signoff lock
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN)_eco1.toml --out $(ECO_SIGNOFF_TILE_OUT)
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP_DESIGN)_eco1.toml --out $(ECO_SIGNOFF_TOP_OUT) \
	    -D tile_report=$(ECO_SIGNOFF_TILE_OUT)/report.json
	$(MAKE) --no-print-directory eco-checks

endif
