# ------------------------------------------------------------------------
# ci.mk    CI gates on the saved stages of both levels
# ------------------------------------------------------------------------
# Included at the end of the Makefile, after the tile's and the top's rules.

CI_BUILD      = $(BUILD)/ci
GATE_SUPPLIES = VDD VSS

.PHONY: ci-gates-tile ci-gates-top ci-gate-case gate-cases

# stage, libraries, SDC files, checks, legal placement (1 or 0), report,
# LEF files of a DEF. Each SDC is read in a session of its own, and the
# layout checks run in the first one only.
define run_gate
mkdir -p $(dir $(6)); rm -f $(6) $(6).*.log; status=0; layout="$(filter macros supplies,$(4))"; \
for sdc in $(3); do \
    GATE_STAGE=$(1) GATE_LIBS="$(2)" GATE_SDC=$$sdc GATE_CHECKS="$(filter queries endpoints,$(4)) $$layout" \
    GATE_LEGAL=$(5) GATE_REPORT=$(6) GATE_SUPPLIES="$(GATE_SUPPLIES)" GATE_LEFS="$(7)" \
    $(PNR_RUN) -log $(6).$$(basename $$sdc .sdc).log flow/ci/gate.tcl > /dev/null || \
        { status=1; echo "gate failed on $(1) with $$sdc: $(6).$$(basename $$sdc .sdc).log"; }; \
    layout=""; \
done; \
cat $(6) 2> /dev/null; test $$status -eq 0
endef

# ------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------

# The constraints after the first stage that reads them, then after global
# placement, and once more on the legal placement. The global placement is
# gated once its chains are stitched, since the scan flops' SI pins float
# until then and every one of them reads as an unconstrained endpoint.
TILE_GATES = floorplan scan_stitch place
TILE_SDCS  = $(SYNTH_SDC) constraints/$(DESIGN).shift.sdc

TILE_GATE_CHECKS_floorplan    = queries endpoints
TILE_GATE_CHECKS_scan_stitch  = queries endpoints macros supplies
TILE_GATE_CHECKS_place        = queries endpoints macros supplies
TILE_GATE_LEGAL_place         = 1

$(CI_BUILD)/tile/%.pass: $(TILE)/%.odb flow/ci/gate.tcl $(TILE_SDCS)
	@echo "gate on $<"
	@$(call run_gate,$<,$(LIBS_SS),$(TILE_SDCS),$(TILE_GATE_CHECKS_$*),$(or $(TILE_GATE_LEGAL_$*),0),$(CI_BUILD)/tile/$*.txt)
	@touch $@

ci-gates-tile: $(foreach stage,$(TILE_GATES),$(CI_BUILD)/tile/$(stage).pass)

# ------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------

# The top's grid and macros come with its floorplan, and its chains too are
# stitched right after global placement.
TOP_GATES = floorplan scan_stitch placed
TOP_SDCS  = $(TOP_SDC) $(TOP_SHIFT_SDC)

TOP_GATE_CHECKS_floorplan    = queries endpoints macros supplies
TOP_GATE_CHECKS_scan_stitch  = queries endpoints macros supplies
TOP_GATE_CHECKS_placed       = queries endpoints macros supplies
TOP_GATE_LEGAL_placed        = 1

$(CI_BUILD)/top/%.pass: $(TOP_BUILD)/%.odb flow/ci/gate.tcl $(TOP_SDCS)
	@echo "gate on $<"
	@$(call run_gate,$<,$(TOP_LIBS_SS),$(TOP_SDCS),$(TOP_GATE_CHECKS_$*),$(or $(TOP_GATE_LEGAL_$*),0),$(CI_BUILD)/top/$*.txt)
	@touch $@

ci-gates-top: $(foreach stage,$(TOP_GATES),$(CI_BUILD)/top/$(stage).pass)

# ------------------------------------------------------------------------
# Cases of the gates' own test
# ------------------------------------------------------------------------

GATE_CASES = tests/cases/gates
CASE_LEFS  = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(TOP_PLATFORM)/lef/fakeram7_64x21.lef
CASE_LIBS  = $(addprefix $(TOP_PLATFORM)/lib/NLDM/,asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
             asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
CASE_DEF    ?= $(GATE_CASES)/good.def
CASE_SDC    ?= $(GATE_CASES)/good.sdc
CASE_CHECKS ?= queries endpoints macros supplies
CASE_REPORT ?= $(CI_BUILD)/cases/$(basename $(notdir $(CASE_DEF)))_$(basename $(notdir $(CASE_SDC))).txt

# make ci-gate-case CASE_DEF=... CASE_SDC=... CASE_CHECKS=...
ci-gate-case:
	@$(call run_gate,$(CASE_DEF),$(CASE_LIBS),$(CASE_SDC),$(CASE_CHECKS),1,$(CASE_REPORT),$(CASE_LEFS))

# The committed DEF cases are written by this target, into CASE_OUT.
CASE_OUT ?= $(GATE_CASES)

gate-cases: $(GATE_CASES)/make_gate_cases.tcl $(GATE_CASES)/gate_case.v
	@mkdir -p $(CI_BUILD) $(CASE_OUT)
	LEF_FILES="$(CASE_LEFS)" LIB_FILES="$(CASE_LIBS)" CASE_OUT=$(CASE_OUT) \
	$(PNR_RUN) -log $(CI_BUILD)/gate_cases.log $(GATE_CASES)/make_gate_cases.tcl > /dev/null
