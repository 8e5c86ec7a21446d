# ------------------------------------------------------------------------
# power_sim.mk    Simulator command for the power runs
# ------------------------------------------------------------------------
# Included by flow/signoff_checks/checks.mk after tools/tools.mk.

# Zero-delay cells, so their timing paths and checks stay off. The bench
# counts in ns, as the sign-off builds it.
POWER_SIM_RUN = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(THREADS)

# file list, top module, plusargs, log
power_sim = $(POWER_SIM_RUN) -f $(1) --top $(2) $(3) > $(4) 2>&1 || \
    { tail -n 20 $(4); echo "simulation failed: $(4)"; exit 1; }
