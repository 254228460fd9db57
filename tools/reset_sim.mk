# =============================================================================
# reset_sim.mk : poppy command of the four-state reset simulation
# =============================================================================

# RESET_SIM FILE_LIST, TOP, LOG, OPTIONS: the run starts every register at X
# and exits 1 on $error.
RESET_SIM = poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps $(4) > $(3) 2>&1

# Options for a netlist run: cell models without their timing
RESET_SIM_NETLIST = -nospecify
