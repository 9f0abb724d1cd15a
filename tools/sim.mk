# ============================================================================
# sim.mk
# Simulator command lines of the own checks
# ============================================================================

SIM_TOOL       = poppy

# sim_rtl file-list top: four states, exits non-zero on $error
sim_rtl        = $(SIM_TOOL) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                   --timescale 1ps/1ps -f $(1) --top $(2)

# sim_gate file-list top: a netlist with the kit's cell models, untimed
sim_gate       = $(SIM_TOOL) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                   --timescale 1ps/1ps -nospecify -f $(1) --top $(2)

# Router sessions of the own reports, at the checks' thread count
CHECK_RUN      = $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_splash -no_init -exit
