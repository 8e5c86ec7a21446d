# ------------------------------------------------------------------------
# tools.mk    Tool commands and their options
# ------------------------------------------------------------------------
# The rest of the flow names tools only through these variables.

# Routing and repair results can depend on the thread count, so it is
# fixed here and not taken from the environment.
THREADS = 4

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------
# Floorplan, placement and views
# ------------------------------------------------------------------------

PNR     = laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# pictures: the router draws none
DRAW     = openroad
DRAW_RUN = QT_QPA_PLATFORM=offscreen $(DRAW) -exit -no_splash -threads $(THREADS)

# ------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------

EQUIV     = eqcheck
EQUIV_RUN = python3 tools/equiv.py --equiv '$(EQUIV)' --reference '$(SYNTH) ref' --threads $(THREADS)

# ------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------

SIM     = poppy
SIM_RUN = $(SIM) sim
