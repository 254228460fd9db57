# =============================================================================
# bench_sim.mk : poppy command of the gate-level bench
# =============================================================================

# GATE_BENCH FILE_LIST, CACHE, RUN: one run of the top's bench in four
# states, netlist registers from X and cell models without their timing.
# It exits 1 on $error.
GATE_BENCH = $(PIN) poppy sim -f $(1) --top hanley_ars_tb --seed 1 --threads $(FLOW_THREADS) \
             --cache $(2) -nospecify --timescale 1ns/1ps +test=$(3) +period_ns=1.25

# Lines of the simulator's own, which the bench's verdict skips
GATE_BENCH_NOTES := ^poppy: 
