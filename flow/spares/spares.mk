# ------------------------------------------------------------------------
# spares.mk    Spare cells on release 1.1's routed tile and top
# ------------------------------------------------------------------------
# Included after eco.mk. The spare base of release 1.3 is release 1.1's
# routed tile and top with clusters of spare cells added in the fill, tied
# off and routed with every released wire held, so that ECO 2 and later
# metal-only changes find gates nearby.

SPARES     ?= $(BUILD)/spares
SPARES_TILE = $(SPARES)/$(DESIGN)
SPARES_TOP  = $(SPARES)/$(TOP_DESIGN)

.PHONY: spares spares-tile spares-top spares-report

# Sub-makes that build with the levels' own rules on these folders pass
# ECO_SUBMAKE, so that these rules stay out of their way.
ifeq ($(ECO_SUBMAKE),)

# ------------------------------------------------------------------------
# Start layouts
# ------------------------------------------------------------------------

# Release 1.1's databases, whose DEFs must be the release's byte for byte.
# They are made by make eco only where they are missing: their sources are
# newer than the databases in a fresh checkout, and make would otherwise
# take the release's layouts for out of date.
SPARES_TILE_START    ?= $(ECO_TILE)
SPARES_TOP_START      ?= $(ECO_TOP)
SPARES_TILE_START_SHA ?= b0cb24c7b13de09080bc4e306b21135bff6d2a1ec3e41f70894d8a4ddc19aead
SPARES_TOP_START_SHA  ?= $(ECO_TOP_START_SHA)

# the tile under the top's start layout, and under its spare layout
SPARES_TOP_START_TILE ?= $(SPARES_TILE_START)
SPARES_TOP_TILE       ?= $(SPARES_TILE)

spares_missing = $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))

$(SPARES)/start.txt: $(call spares_missing,$(SPARES_TILE_START)/final.odb $(SPARES_TOP_START)/final.odb) FORCE
	@mkdir -p $(@D)
	@{ echo "$(SPARES_TILE_START_SHA)  $(SPARES_TILE_START)/final.def"; \
	   echo "$(SPARES_TOP_START_SHA)  $(SPARES_TOP_START)/final.def"; } > $@.new
	@sha256sum --quiet -c $@.new || { rm $@.new; echo "the start layouts are not those of release 1.1"; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------

# Each grid is X0 Y0 X1 Y1 in um, its pitch in x and y, and the shift of
# its first row and of every other row as shares of the x pitch. A cluster
# takes the free sites of a box of four rows and 4 um nearest its grid
# point. The tile's grid of 6 by 3 over the core leaves at most 21.7 um
# from a cell to a grid point, and 24.7 um to a placed cluster. The top's logic lies in the band above the tiles and
# in the south port strip under them: three rows of clusters at half the
# tile pitch over the band (at 78, 118 and 156 um, the first on the
# channels between tiles), and one row along the strip.
SPARES_TILE_GRID = --grid 1.08 1.08 132.3 65.61 21.87 21.51 0 0
SPARES_TOP_GRID  = --grid 0 71.01 1133.892 84.99 70.848 13.98 0.5 0 \
                   --grid 0 111 1133.892 125 70.848 14 0.25 0 \
                   --grid 0 149 1133.892 163 70.848 14 0 0 \
                   --grid 0 0 1133.892 4.32 87.22 4.32 0 0
SPARES_BOX       = --rows 4 --box-width 4
SPARES_TILE_PLAN = $(SPARES_TILE_GRID) $(SPARES_BOX) --search 8 --reach 25
SPARES_TOP_PLAN  = $(SPARES_TOP_GRID) $(SPARES_BOX) --search 20 --reach 50

# The top's grid takes 2.5% of its logic cells: a reach of 50 um over a
# band 97 um high and along the strip took 61 clusters on a regular grid,
# and a greedy cover of the cells alone 55, so the plan bounds the top's
# share at 3% (design review, case P2).
SPARES_TILE_CHECK = --reach 25 --share 0.01 0.02
SPARES_TOP_CHECK  = --reach 50 --share 0.01 0.03 \
                    --near 'u_sequencer\.bist_fail|u_checker\.failed'

SPARES_TOP_START_LEFS = $(filter-out $(TOP_TILE_LEF),$(TOP_LEFS)) $(SPARES_TOP_START_TILE)/views/$(DESIGN).lef
SPARES_TOP_LEFS       = $(filter-out $(TOP_TILE_LEF),$(TOP_LEFS)) $(SPARES_TOP_TILE)/views/$(DESIGN).lef

SPARES_FLOW = flow/spares/plan.py flow/spares/def_layout.py flow/spares/spare_set.py

# the router's own commands that the route and read-back steps take
SPARES_PNR_HOOKS = tools/spares_pnr.tcl

spares_stage = echo "$(4)$(if $(filter -,$(3)),, -> $(3))"; \
    STAGE_IN=$(2) STAGE_OUT=$(3) $(PNR_RUN) -log $(@D)/$(4).log $(1) > /dev/null || \
    { grep -E 'ERROR|Error' $(@D)/$(4).log | tail -n 5; exit 1; }

# ------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------

# folder, start folder, plan settings, LEF files of the start and of the
# spare layout, routing layers; each step saves its database. A start LEF
# that is missing, such as release 1.1's tile view in a fresh checkout, is
# made first. The route
# runs on a scratch copy from DEF with every released wire held, and only
# the tie nets' wiring is spliced back.
define spares_level
$(1)/plan.sig: $(SPARES)/start.txt FORCE
	$$(call signature,$(3) $(4),$(2)/final.def $(SPARES_FLOW))

$(1)/plan.tcl: $(1)/plan.sig $(call spares_missing,$(4))
	@python3 flow/spares/plan.py --def $(2)/final.def --lef $(4) $(3) --tcl $$@ | tee $(1)/plan.txt

$(1)/place.sig: $(1)/plan.tcl FORCE
	$$(call signature,,$(1)/plan.tcl $(2)/final.def flow/spares/place.tcl)

$(1)/place.odb: $(1)/place.sig
	@export SPARE_PLAN=$(1)/plan.tcl; $$(call spares_stage,flow/spares/place.tcl,$(2)/final.odb,$$@,place)
	@grep '^spares:' $(1)/place.log

$(1)/route.sig: $(1)/place.odb $(filter $(SPARES)/%,$(5)) FORCE
	$$(call signature,$(5) $(6),$(1)/place.def flow/spares/route.tcl $(SPARES_PNR_HOOKS) $(filter $(SPARES)/%,$(5)))

$(1)/tie_route.def: $(1)/route.sig
	@export LEF_FILES="$(5)" DEF_FILE=$(1)/place.def ROUTE_LAYERS=$(6) ROUTE_DRC=$(1)/tie_route_drc.rpt \
	    SPARES_PNR_HOOKS=$(SPARES_PNR_HOOKS); \
	$$(call spares_stage,flow/spares/route.tcl,-,$$@,tie_route)
	@grep '^spares route:' $(1)/tie_route.log

$(1)/splice.def: $(1)/tie_route.def flow/spares/splice_ties.py flow/eco/splice_def.py
	@python3 flow/spares/splice_ties.py --start $(2)/final.def --placed $(1)/place.def \
	    --routed $(1)/tie_route.def --nets $(1)/tie_nets.txt --out $$@

$(1)/route.odb: $(1)/splice.def flow/spares/read_back.tcl $(SPARES_PNR_HOOKS) $(filter $(SPARES)/%,$(5))
	@export LEF_FILES="$(5)" DEF_FILE=$(1)/splice.def DRC_REPORT=$(1)/splice_drc.rpt \
	    ANTENNA_REPORT=$(1)/antenna.rpt SPARES_PNR_HOOKS=$(SPARES_PNR_HOOKS); \
	$$(call spares_stage,flow/spares/read_back.tcl,-,$$@,read_back)
	@grep '^spares:' $(1)/read_back.log

# The final DEF must still hold every released net exactly as released.
$(1)/nets.txt: $(1)/final.def flow/spares/splice_ties.py flow/eco/splice_def.py
	@python3 flow/spares/splice_ties.py --start $(2)/final.def --placed $(1)/final.def \
	    --routed $(1)/final.def --nets $$@.new | tee $(1)/nets.log
	@mv $$@.new $$@
endef

$(eval $(call spares_level,$(SPARES_TILE),$(SPARES_TILE_START),$(SPARES_TILE_PLAN),$(LEF_FILES),$(LEF_FILES),M1-$(TOP_LAYER)))
$(eval $(call spares_level,$(SPARES_TOP),$(SPARES_TOP_START),$(SPARES_TOP_PLAN),$(SPARES_TOP_START_LEFS),$(SPARES_TOP_LEFS),M2-M7))

# ------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------

# fill and the final files by the tile's own final script, as ECO 1 did
$(SPARES_TILE)/final.sig: $(SPARES_TILE)/route.odb FORCE
	$(call signature,$(FILL_CELLS),$(SPARES_TILE)/route.odb flow/tile/final.tcl $(VIEW_FLOW))

# The sub-makes take final.odb as given, so the results made from an older
# one are removed with it.
$(SPARES_TILE)/final.odb: $(SPARES_TILE)/final.sig
	@rm -f $(SPARES_TILE_RESULTS)
	@export LIB_FILES="$(LIBS_SS)" SDC_FILE=$(SYNTH_SDC) TILE_DIR=$(SPARES_TILE); \
	$(call spares_stage,flow/tile/final.tcl,$(SPARES_TILE)/route.odb,$@,final)

# GDS, views and wires by the tile's own rules
SPARES_TILE_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 TILE=$(SPARES_TILE) -o $(SPARES_TILE)/final.odb

SPARES_TILE_VIEWS   = $(SPARES_TILE)/views/$(DESIGN).lef $(SPARES_TILE)/views/$(DESIGN).spef \
                      $(foreach corner,SS TT FF,$(SPARES_TILE)/views/$(DESIGN)_$(corner).lib)
SPARES_TILE_REPORTS = $(foreach corner,SS TT FF,$(SPARES_TILE)/final_$(corner).rpt)
SPARES_TILE_RESULTS = $(SPARES_TILE)/$(DESIGN).gds $(SPARES_TILE_VIEWS) $(SPARES_TILE_REPORTS)

# The sub-makes take the database as old, so a result older than it is
# removed first.
$(SPARES_TILE)/$(DESIGN).gds $(SPARES_TILE_VIEWS): $(SPARES_TILE)/final.odb FORCE
	@if [ -e $@ ] && [ $@ -ot $(SPARES_TILE)/final.odb ]; then rm -f $@; fi
	@$(SPARES_TILE_MAKE) $@

# The final reports run the tile's own report script in a session that
# leaves the spare flops, whose clocks are tied, out of the register clock
# pins, which the script would read as an unbounded spread.
$(SPARES_TILE)/final_%.rpt: $(SPARES_TILE)/final.odb flow/spares/report.tcl flow/tile/report_timing.tcl
	@export CORNER=$* LIB_FILES="$(LIBS_$*)" SDC_FILE=$(SYNTH_SDC) REPORT=$@ PARASITICS=extracted \
	    CLOCK_TREE_BUILT=1 LEVEL_REPORT=flow/tile/report_timing.tcl; \
	$(call spares_stage,flow/spares/report.tcl,$<,-,final_$*)
	@paste -sd ' ' $@

$(SPARES_TILE)/final.v $(SPARES_TILE)/final.def: $(SPARES_TILE)/final.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

spares-tile: $(SPARES_TILE_RESULTS) $(SPARES_TILE)/nets.txt

# ------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------

# The top's spares are placed on its layout of release 1.1, routed and
# filled on the spare tile's LEF, and its GDS merges the spare tile's.
SPARES_TOP_ENV = TOP_BUILD=$(SPARES_TOP) TILE_LEF=$(SPARES_TOP_TILE)/views/$(DESIGN).lef \
                 TILE_LIB=$(SPARES_TOP_TILE)/views/$(DESIGN)_@CORNER@.lib

SPARES_TOP_TILE_VIEWS = $(SPARES_TOP_TILE)/views/$(DESIGN).lef $(SPARES_TOP_TILE)/views/$(DESIGN).spef \
                        $(foreach corner,SS TT FF,$(SPARES_TOP_TILE)/views/$(DESIGN)_$(corner).lib)

$(SPARES_TOP)/final.odb: $(SPARES_TOP)/route.odb flow/top/final.tcl $(SPARES_TOP_TILE_VIEWS)
	@echo "final -> $@"
	@rm -f $(SPARES_TOP_RESULTS) $(SPARES_TOP)/views/$(TOP_DESIGN).lef $(SPARES_TOP)/views/$(TOP_DESIGN)_SS.spef
	@$(TOP_STAGE_ENV) $(SPARES_TOP_ENV) STAGE_IN=$< STAGE_OUT=$@ \
	    $(PNR_RUN) -log $(SPARES_TOP)/final.log flow/top/final.tcl > /dev/null || \
	    { grep -E 'ERROR|Error' $(SPARES_TOP)/final.log | tail -n 5; exit 1; }

SPARES_TOP_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 -o $(SPARES_TOP)/final.odb TOP_BUILD=$(SPARES_TOP) \
                  TILE_VIEWS=$(SPARES_TOP_TILE)/views TOP_TILE_GDS=$(SPARES_TOP_TILE)/$(DESIGN).gds

SPARES_TOP_RESULTS = $(SPARES_TOP)/final.gds $(foreach corner,SS TT FF,$(SPARES_TOP)/final_$(corner).rpt) \
                     $(foreach corner,SS TT FF,$(SPARES_TOP)/views/$(TOP_DESIGN)_$(corner).lib) \
                     $(SPARES_TOP)/views/$(TOP_DESIGN).v

$(SPARES_TOP_RESULTS): $(SPARES_TOP)/final.odb $(SPARES_TOP_TILE)/$(DESIGN).gds $(SPARES_TOP_TILE_VIEWS) FORCE
	@if [ -e $@ ] && [ $@ -ot $(SPARES_TOP)/final.odb ]; then rm -f $@; fi
	@$(SPARES_TOP_MAKE) $@

$(SPARES_TOP)/final.v $(SPARES_TOP)/final.def: $(SPARES_TOP)/final.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(SPARES_TOP)/views/$(TOP_DESIGN).lef $(SPARES_TOP)/views/$(TOP_DESIGN)_SS.spef: $(SPARES_TOP)/views/$(TOP_DESIGN)_SS.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

spares-top: $(SPARES_TOP_RESULTS) $(SPARES_TOP)/nets.txt

spares: spares-tile spares-top

# ------------------------------------------------------------------------
# Spare report and lists
# ------------------------------------------------------------------------

# The report fails on an incomplete cluster, a cell out of reach or a
# share out of bounds, and writes the level's spare-cell list, spares.txt,
# which the hand-off copies, in any case.
SPARES_LEAKAGE = $(foreach corner,SS TT,--liberty $(corner) \
                     $(foreach lib,$(LIBS_$(corner)),$(if $(findstring _RVT_$(corner)_,$(lib)),$(lib))))

$(SPARES)/%/spare_report.txt: $(SPARES)/%/final.def flow/spares/spare_report.py $(SPARES_FLOW)
	@python3 flow/spares/spare_report.py --def $< \
	    --lef $(if $(filter $(DESIGN),$*),$(LEF_FILES),$(SPARES_TOP_LEFS)) \
	    $(if $(filter $(DESIGN),$*),$(SPARES_TILE_CHECK),$(SPARES_TOP_CHECK)) $(SPARES_LEAKAGE) \
	    --list $(@D)/spares.txt --generator "make spares-report (flow/spares/spare_report.py)" \
	    | tee $(@D)/spare_report.log
	@cp $(@D)/spare_report.log $@

spares-report: $(SPARES_TILE)/spare_report.txt $(SPARES_TOP)/spare_report.txt

endif
