# ------------------------------------------------------------------------
# sim_netlist.mk    Simulator command for the netlist checks
# ------------------------------------------------------------------------
# Included by flow/checks/checks.mk after tools/tools.mk.

# The netlists run in four states from unknowns with zero-delay cells, so
# the cells' timing checks and paths stay off.
NETLIST_SIM_RUN = $(SIM) sim -nospecify --threads $(THREADS)

# folder that holds files.f and receives sim.log, bench module
sim_netlist = $(NETLIST_SIM_RUN) -f $(1)/files.f --top $(2) > $(1)/sim.log 2>&1 || \
    { tail -n 20 $(1)/sim.log; echo "simulation failed: $(1)/sim.log"; exit 1; }

# The same with the run-time plusargs of the models, one a line in the
# folder's plusargs.f, which may be empty.
sim_netlist_plusargs = $(NETLIST_SIM_RUN) -f $(1)/files.f -f $(1)/plusargs.f --top $(2) > $(1)/sim.log 2>&1 || \
    { tail -n 20 $(1)/sim.log; echo "simulation failed: $(1)/sim.log"; exit 1; }
