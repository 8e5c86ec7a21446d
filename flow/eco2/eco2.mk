# ------------------------------------------------------------------------
# eco2.mk    ECO 2 of release 1.3, on the spare base
# ------------------------------------------------------------------------

ECO2     = $(BUILD)/eco2
ECO2_SRC = $(ECO2)/src

# applied in this order to a copy of ECO 1's patched sources
ECO2_RTL_PATCH     = eco/eco2_rtl.patch
ECO2_BENCH_PATCHES = $(wildcard eco/eco2_model.patch) eco/eco2_top_bench.patch

.PHONY: eco2-sources

ifeq ($(ECO_SUBMAKE),)

# ------------------------------------------------------------------------
# Patched sources and their vectors
# ------------------------------------------------------------------------

$(ECO2_SRC)/rtl.sig: $(ECO_SRC)/rtl_applied FORCE
	$(call signature,$(ECO2_RTL_PATCH),$(wildcard $(ECO_SRC)/rtl/*/*.sv) $(ECO2_RTL_PATCH))

$(ECO2_SRC)/rtl_applied: $(ECO2_SRC)/rtl.sig
	@echo "ECO 2 RTL -> $(ECO2_SRC)/rtl"
	@rm -rf $(ECO2_SRC)/rtl
	@cp -r $(ECO_SRC)/rtl $(ECO2_SRC)/
	@patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $(ECO2_RTL_PATCH)
	@touch $@

$(ECO2_SRC)/bench.sig: $(ECO_SRC)/applied FORCE
	$(call signature,$(ECO2_BENCH_PATCHES),$(wildcard $(ECO_SRC)/tb/*/*.sv $(ECO_SRC)/model/*.py) $(wildcard $(ECO2_BENCH_PATCHES)))

$(ECO2_SRC)/applied: $(ECO2_SRC)/bench.sig $(ECO2_SRC)/rtl_applied
	@echo "ECO 2 testbenches and model -> $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests
	@cp -r $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO2_SRC)/
	@for patch_file in $(ECO2_BENCH_PATCHES); do \
	    test -s $$patch_file || { echo "missing or empty $$patch_file"; exit 1; }; \
	    patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@python3 $(ECO2_SRC)/model/gen_tile_cases.py $(ECO2_SRC)/tests/cases/tile > $(ECO2_SRC)/cases.log
	@python3 $(ECO2_SRC)/model/gen_top_cases.py --out $(ECO2_SRC)/tests/cases/top >> $(ECO2_SRC)/cases.log
	@touch $@

eco2-sources: $(ECO2_SRC)/applied

# ------------------------------------------------------------------------
# Spare base
# ------------------------------------------------------------------------

# ECO 2 starts from the spare base and from nothing else, and release 1.3
# takes the spare base's tile as it is, so both DEFs must be the spare
# base's byte for byte.
ECO2_BASE     ?= $(BUILD)/spares
ECO2_BASE_TILE = $(ECO2_BASE)/$(DESIGN)
ECO2_BASE_TOP  = $(ECO2_BASE)/$(TOP_DESIGN)

ECO2_TILE_START_SHA = 4c362218a3e4c79224ec55a36ab3e84eacbec754d427337f40a34d8ad5a2c1d8
ECO2_TOP_START_SHA  = 296aa4ea177a44d3a89fa7e3135b9dfabcf50304df4d2196de977783f360ab45

ECO2_TILE_VIEWS = $(ECO2_BASE_TILE)/views/$(DESIGN).lef \
                  $(foreach corner,SS TT FF,$(ECO2_BASE_TILE)/views/$(DESIGN)_$(corner).lib)

$(ECO2)/start.txt: $(ECO2_BASE_TILE)/final.odb $(ECO2_BASE_TOP)/final.odb FORCE
	@mkdir -p $(@D)
	@test -n "$(ECO2_TILE_START_SHA)" -a -n "$(ECO2_TOP_START_SHA)" || \
	    { echo "eco2.mk holds no checksum of the spare base's DEFs"; exit 1; }
	@{ echo "$(ECO2_TILE_START_SHA)  $(ECO2_BASE_TILE)/final.def"; \
	   echo "$(ECO2_TOP_START_SHA)  $(ECO2_BASE_TOP)/final.def"; } > $@.new
	@sha256sum --quiet -c $@.new || { rm $@.new; echo "the start layouts are not those of the spare base"; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------

# The top's own rule, on the patched RTL in the order that top.mk reads it
# and on the spare tile's views. The file list is expanded in the sub-make,
# once the patched copy exists.
ECO2_SYNTH = $(ECO2)/synth

ECO2_TOP_RTL = $$(sort $$(wildcard $(ECO2_SRC)/rtl/common/*.sv)) $$(sort $$(wildcard $(ECO2_SRC)/rtl/top/*_pkg.sv)) \
               $$(filter-out %_pkg.sv,$$(sort $$(wildcard $(ECO2_SRC)/rtl/top/*.sv)))

$(ECO2_SYNTH)/synth.v: $(ECO2_SRC)/rtl_applied $(ECO2_TILE_VIEWS) FORCE
	@$(MAKE) --no-print-directory ECO_SUBMAKE=1 $@ TOP_BUILD=$(ECO2_SYNTH) \
	    TILE_VIEWS=$(ECO2_BASE_TILE)/views TOP_RTL='$(ECO2_TOP_RTL)'

# ------------------------------------------------------------------------
# Top: pin changes on the spares
# ------------------------------------------------------------------------

ECO2_TOP = $(ECO2)/$(TOP_DESIGN)

ECO2_ENV = PLATFORM_DIR=$(TOP_PLATFORM) TOP_VT_TAGS="$(TOP_VTS)" TOP_PNR_HOOKS=$(TOP_PNR_HOOKS) \
           TILE_LEF=$(ECO2_BASE_TILE)/views/$(DESIGN).lef

eco2_stage = echo "$(3)"; \
    $(ECO2_ENV) $(PNR_RUN) -log $(ECO2_TOP)/$(2).log $(1) > /dev/null || \
    { grep -E 'ERROR|Error' $(ECO2_TOP)/$(2).log | tail -n 5; exit 1; }

# The plan traces the release logic from its registers, checks it by
# function and picks the nearest unused spares.
# Flat timing of the edited top read -0.1 ps of hold at SS into this
# stream-input register, whose clock the edited top's extraction reads 8 ps
# later than the spare base's, so it takes a spare buffer in front of its
# data pin. A pad on beat_count[9] too (+0.4 ps) left it 4.6 ps of setup.
ECO2_HOLD_PADS = u_stream.beat_count[7]

$(ECO2_TOP)/plan.sig: $(ECO2)/start.txt FORCE
	$(call signature,$(call top_libs,SS) $(ECO2_HOLD_PADS),$(ECO2_BASE_TOP)/final.v $(ECO2_BASE_TOP)/final.def flow/eco2/plan.py)

$(ECO2_TOP)/plan.tcl: $(ECO2_TOP)/plan.sig
	@python3 flow/eco2/plan.py --netlist $(ECO2_BASE_TOP)/final.v --def $(ECO2_BASE_TOP)/final.def \
	    --libs $(call top_libs,SS) --hold-pads $(ECO2_HOLD_PADS) \
	    --tcl $@ --changes $(ECO2_TOP)/eco2_changes.txt --nets $(ECO2_TOP)/nets.txt

$(ECO2_TOP)/eco2_edit.odb: $(ECO2_TOP)/plan.tcl flow/eco2/top_edit.tcl
	@STAGE_IN=$(ECO2_BASE_TOP)/final.odb STAGE_OUT=$@ ECO2_PLAN=$<; \
	export STAGE_IN STAGE_OUT ECO2_PLAN; $(call eco2_stage,flow/eco2/top_edit.tcl,edit,edit -> $@)
	@grep '^top_edit:' $(ECO2_TOP)/edit.log

# The edited netlist is proved against the patched RTL's synthesis before
# any wire is drawn.
ECO2_EDIT_EQUIV = $(BUILD)/signoff_eco2_edit_equiv

$(ECO2_TOP)/edit_equiv.txt: $(ECO2_TOP)/eco2_edit.odb $(ECO2_SYNTH)/synth.v signoff/$(TOP_DESIGN)_eco2.toml
	@echo "equivalence of $(ECO2_TOP)/eco2_edit.def with $(ECO2_SYNTH)/synth.v"
	@mkdir -p $(ECO2_TOP)/edited && ln -sf ../eco2_edit.def $(ECO2_TOP)/edited/final.def
	@signoff run signoff/$(TOP_DESIGN)_eco2.toml --only equiv --out $(ECO2_EDIT_EQUIV) \
	    -D build=$(ECO2_TOP)/edited -D synth=$(ECO2_SYNTH)/synth.v -D tile_views=$(ECO2_BASE_TILE)/views \
	    -D tile_gds=$(ECO2_BASE_TILE)/$(DESIGN).gds > $(ECO2_TOP)/edit_equiv.log 2>&1 || true
	@grep -E '^(PASS|FAIL) +equiv' $(ECO2_TOP)/edit_equiv.log | tee $@.new
	@grep -q '^PASS  equiv' $@.new || { rm $@.new; echo "the edited netlist is not the patched RTL's"; exit 1; }
	@mv $@.new $@

# ------------------------------------------------------------------------
# Top: routes with every other wire held
# ------------------------------------------------------------------------

# The nets that lose pins are first trimmed on all signal layers, so that
# they lose the stubs to those pins and nothing else. The new nets and
# the nets that gain pins are then routed with the router's top layer at
# each of ECO2_LAYERS in turn, and the first that gives a clean layout is
# kept. A database is saved after each step.
ECO2_TRIM_LAYER = M7
ECO2_LAYERS     = M3 M4 M5 M6 M7
ECO2_INSTANCES  = $$(awk '/^COMPONENTS /{print $$2; exit}' $(ECO2_BASE_TOP)/final.def)

# held-wire session: DEF in, nets, taps, top layer, round, output name
eco2_route = DEF_FILE=$(1) ROUTE_NETS=$(2) TAPS=$(3) TOP_LAYER=$(4) TAP_ROUND=$(5) \
    DRC_REPORT=$(ECO2_TOP)/$(6).drc OUT_DEF=$(ECO2_TOP)/$(6).def; \
    export DEF_FILE ROUTE_NETS TAPS TOP_LAYER TAP_ROUND DRC_REPORT OUT_DEF; \
    $(call eco2_stage,flow/eco2/held_route.tcl,$(6),$(6) up to $(4)) && \
    grep '^held_route: [0-9]' $(ECO2_TOP)/$(6).log | tail -n 1

# layout check and database: DEF in, output database, log name, strict
eco2_check = DEF_FILE=$(1) STAGE_OUT=$(2) DRC_REPORT=$(basename $(2))_drc.rpt \
    ANTENNA_REPORT=$(basename $(2))_antenna.rpt INSTANCES=$(ECO2_INSTANCES) CHECK_STRICT=$(4); \
    export DEF_FILE STAGE_OUT DRC_REPORT ANTENNA_REPORT INSTANCES CHECK_STRICT; \
    $(call eco2_stage,flow/eco2/final.tcl,$(3),$(3) -> $(2)); grep '^final:' $(ECO2_TOP)/$(3).log

ECO2_ROUTE_FLOW = flow/eco2/held_route.tcl flow/eco2/splice_wires.py flow/eco2/final.tcl flow/top/lef.tcl

$(ECO2_TOP)/eco2_trim.odb: $(ECO2_TOP)/eco2_edit.odb $(ECO2_TOP)/edit_equiv.txt $(ECO2_ROUTE_FLOW)
	@sed -n 's/^losing //p' $(ECO2_TOP)/nets.txt > $(ECO2_TOP)/trim_nets.txt
	@$(call eco2_route,$(ECO2_TOP)/eco2_edit.def,$(ECO2_TOP)/trim_nets.txt,,$(ECO2_TRIM_LAYER),1,trim_route)
	@python3 flow/eco2/splice_wires.py --base $(ECO2_TOP)/eco2_edit.def --routed $(ECO2_TOP)/trim_route.def \
	    --nets $(ECO2_TOP)/trim_route.nets --out $(ECO2_TOP)/eco2_trim.def
	@$(call eco2_check,$(ECO2_TOP)/eco2_trim.def,$@,trim_check,0)

$(ECO2_TOP)/eco2_route.odb: $(ECO2_TOP)/eco2_trim.odb
	@sed -n 's/^gaining //p' $(ECO2_TOP)/nets.txt > $(ECO2_TOP)/taps.txt
	@awk '$$1 != "#" && NF > 1 {print ($$1 == "gaining") ? $$3 : $$2}' $(ECO2_TOP)/nets.txt | sort -u \
	    > $(ECO2_TOP)/route_nets.txt
	@rounds=$$(awk 'BEGIN {last = 1} {if ($$1 > last) last = $$1} END {print last}' $(ECO2_TOP)/taps.txt); \
	rm -f $(ECO2_TOP)/top_layer.txt; \
	for layer in $(ECO2_LAYERS); do \
	    cp $(ECO2_TOP)/eco2_trim.def $(ECO2_TOP)/route_$$layer.def; \
	    for round in $$(seq 1 $$rounds); do \
	        step=route_$${layer}_$$round; \
	        ( $(call eco2_route,$(ECO2_TOP)/route_$$layer.def,$(ECO2_TOP)/route_nets.txt,$(ECO2_TOP)/taps.txt,$$layer,$$round,$$step) ) || break; \
	        python3 flow/eco2/splice_wires.py --base $(ECO2_TOP)/route_$$layer.def --routed $(ECO2_TOP)/$$step.def \
	            --nets $(ECO2_TOP)/$$step.nets --out $(ECO2_TOP)/route_$$layer.def.new || exit 1; \
	        mv $(ECO2_TOP)/route_$$layer.def.new $(ECO2_TOP)/route_$$layer.def; \
	    done; \
	    if ( $(call eco2_check,$(ECO2_TOP)/route_$$layer.def,$(ECO2_TOP)/route_$$layer.odb,route_$${layer}_check,1) ); then \
	        cp $(ECO2_TOP)/route_$$layer.def $(ECO2_TOP)/eco2_route.def; \
	        cp $(ECO2_TOP)/route_$$layer.odb $@; \
	        echo $$layer > $(ECO2_TOP)/top_layer.txt; \
	        echo "route: clean with the top layer at $$layer"; exit 0; \
	    fi; \
	done; echo "route: no top layer of $(ECO2_LAYERS) gives a clean layout"; exit 1

# ------------------------------------------------------------------------
# Top: final files
# ------------------------------------------------------------------------

# The fill is the spare base's, so the final stage places none.
$(ECO2_TOP)/final.odb: $(ECO2_TOP)/eco2_route.odb
	@$(call eco2_check,$(ECO2_TOP)/eco2_route.def,$@,final,1)

$(ECO2_TOP)/final.v $(ECO2_TOP)/final.def: $(ECO2_TOP)/final.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# Every layer above the router's top layer keeps every shape, unless a
# trimmed stub reached it.
$(ECO2_TOP)/layers.txt: $(ECO2_TOP)/final.odb flow/eco2/compare_base.py
	@python3 flow/eco2/compare_base.py --base $(ECO2_BASE_TOP)/final.def --final $(ECO2_TOP)/final.def \
	    --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef --changed $(ECO2_TOP)/nets.txt \
	    --top-layer $$(cat $(ECO2_TOP)/top_layer.txt) --out $@ | tail -n 4

# The hand-off's spare-cell list of the top, with the spares in use marked
$(ECO2_TOP)/spare_cells.txt: $(ECO2_TOP)/final.odb $(ECO2_BASE_TOP)/spare_report.txt flow/eco2/spare_use.py
	@python3 flow/eco2/spare_use.py --list $(ECO2_BASE_TOP)/spares.txt --def $(ECO2_TOP)/final.def \
	    --generator "make eco2 (flow/eco2/spare_use.py)" --out $@

# GDS, views and reports by the top's own rules, on the spare tile
ECO2_TOP_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 -o $(ECO2_TOP)/final.odb TOP_BUILD=$(ECO2_TOP) \
                TILE_VIEWS=$(ECO2_BASE_TILE)/views TOP_TILE_GDS=$(ECO2_BASE_TILE)/$(DESIGN).gds

ECO2_TOP_RESULTS = $(ECO2_TOP)/final.gds $(foreach corner,SS TT FF,$(ECO2_TOP)/final_$(corner).rpt) \
                   $(foreach corner,SS TT FF,$(ECO2_TOP)/views/$(TOP_DESIGN)_$(corner).lib) \
                   $(ECO2_TOP)/views/$(TOP_DESIGN).v

# The sub-make takes the database as old, so a result older than it is
# removed first: a GDS left from an earlier edit failed LVS.
$(ECO2_TOP_RESULTS): $(ECO2_TOP)/final.odb $(ECO2_BASE_TILE)/$(DESIGN).gds $(ECO2_TILE_VIEWS) FORCE
	@if [ -e $@ ] && [ $@ -ot $(ECO2_TOP)/final.odb ]; then rm -f $@; fi
	@$(ECO2_TOP_MAKE) $@

$(ECO2_TOP)/views/$(TOP_DESIGN).lef $(ECO2_TOP)/views/$(TOP_DESIGN)_SS.spef: $(ECO2_TOP)/views/$(TOP_DESIGN)_SS.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

.PHONY: eco2-synth eco2-top eco2
eco2-synth: $(ECO2_SYNTH)/synth.v

eco2-top: $(ECO2_TOP_RESULTS) $(ECO2_TOP)/layers.txt

eco2: eco2-synth eco2-top

# ------------------------------------------------------------------------
# Project checks on the ECO 2 netlists
# ------------------------------------------------------------------------

# The same checks as for release 1.1, by the same rules, on the spare
# tile and the ECO 2 top, with the BIST case that reads the report while
# the BIST runs. No spare flop is on a chain, so the chains are release
# 1.0's.
ECO2_CHECKS_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TILE=$(ECO2_BASE_TILE) TOP_BUILD=$(ECO2_TOP) \
    CHECK_TOP_STAGE=final -o $(ECO2_BASE_TILE)/final.odb -o $(ECO2_TOP)/final.odb \
    TILE_VIEWS=$(ECO2_BASE_TILE)/views BIST_CASES="clean low high running" \
    CHECKS_TILE_CHAINS=$(TILE)/scan_chains.txt CHECKS_TOP_CHAINS=$(TOP_BUILD)/scan_chains.txt \
    CHECKS_BUILD=$(ECO2)/netlist_checks CHECKS_OUT=$(ECO2)/signoff_checks REPORTS_OUT=$(ECO2)/power_reports \
    POWER_DESIGN=designs/$(TOP_DESIGN)_eco2.json \
    REPORT_ARGS_tile_full="signoff/$(DESIGN)_spares.toml --only power,ir,lvs" \
    REPORT_ARGS_top="signoff/$(TOP_DESIGN)_eco2.toml --only power,ir -D tile_report=$(ECO2)/power_reports/tile_full/report.json"

.PHONY: eco2-checks eco2-project-checks eco2-power-reports
eco2-checks: eco2-project-checks
	$(MAKE) --no-print-directory eco2-power-reports

eco2-project-checks: eco2 eco2-sources
	$(ECO2_CHECKS_MAKE) netlist-checks flat-timing power-ratios

eco2-power-reports: eco2 eco2-sources
	$(ECO2_CHECKS_MAKE) -j 3 power-reports

# Release 1.3's power by level, unit, class and register group, on the
# dumps of its power ratios
.PHONY: eco2-breakdown
eco2-breakdown: eco2 eco2-sources
	$(ECO2_CHECKS_MAKE) -j 3 power-breakdown

endif
