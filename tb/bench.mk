# ============================================================================
# bench.mk : build the top-level testbench and run every run
# ============================================================================

VERILATOR   ?= $(shell command -v verilator)
BENCH_DIR   := $(BUILD)/tb
BENCH_BIN   := $(BENCH_DIR)/obj/hanley_ars_tb
BENCH_RUNS  := workload latency reorder aging links core_reset ring_reset backpressure protocol contexts overtaking
BENCH_RTL   := $(wildcard rtl/common/*.sv) $(wildcard rtl/macros/*.sv) \
               $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
BENCH_SV    := tb/ars_tb_pkg.sv tb/ars_link_partner.sv tb/ars_device_port.sv \
               tb/ars_ref_model.sv tb/ars_ring_master.sv tb/hanley_ars_tb.sv
BENCH_CELLS := $(wildcard tb/cells/*.sv)

.PHONY: bench bench-build

# bench_verdict LOG: a run passes when its last line, the simulator's
# closing report aside, reads BENCH PASS and no line reads BENCH FAIL
bench_verdict = last=$$(grep -v '^- ' $(1) | tail -n 1); \
                if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(1); then \
                  grep -m1 'BENCH FAIL' $(1) || tail -n 3 $(1); fail=1; fi

bench-build: $(BENCH_BIN)

# The kit's clock gate comes from tb/cells here; the sign-off command
# brings its own. Lines starting "- " are the simulator's closing report.
#
# The test sequencer is one coroutine, alone in the largest root file, and
# the compiler takes some 20 minutes over it at its usual optimization.
# That file is built at -O0 and the rest as usual, which takes about six
# minutes in all. The sequencer only waits between cycles, so the runs
# lose no speed. The precompiled header is built first with the usual
# flags, and a copy of its text lets the -O0 file fall back to it.
BENCH_PCH := Vhanley_ars_tb__pch.h

define bench_compile
  $(VERILATOR) --main --exe --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module hanley_ars_tb -Mdir $(1)/obj -o hanley_ars_tb -j $(CORES) \
    $(2) > $(1)/build.log 2>&1 \
  && cp $(1)/obj/$(BENCH_PCH) $(1)/obj/$(BENCH_PCH).fast \
  && $(MAKE) -C $(1)/obj -f Vhanley_ars_tb.mk $(BENCH_PCH).fast.gch >> $(1)/build.log 2>&1 \
  && sequencer=$$(ls -S $(1)/obj/Vhanley_ars_tb___024root__*.cpp | grep -v Slow | head -n 1) \
  && $(MAKE) -C $(1)/obj -f Vhanley_ars_tb.mk OPT_FAST=-O0 $$(basename $$sequencer .cpp).o >> $(1)/build.log 2>&1 \
  && $(MAKE) -C $(1)/obj -f Vhanley_ars_tb.mk -j $(CORES) >> $(1)/build.log 2>&1 \
  || { tail -40 $(1)/build.log; exit 1; }
endef

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SV) $(BENCH_CELLS) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	$(call bench_compile,$(BENCH_DIR),$(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SV))

bench: $(BENCH_BIN)
	@fail=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +period_ns=1.25 > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-14s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$(grep -h '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
	  $(call bench_verdict,$(BENCH_DIR)/$$run.log); \
	done; exit $$fail

# ---------------------------------------------------------------------------
# Workload at 64 and 96 reorder contexts, outside the sign-off's runs
# ---------------------------------------------------------------------------

# N_CTX is a parameter of ars_rx_reorder alone, which ars_rx_path places with
# its default. The simulator's -G and -pvalue set only the top module's
# parameters, and it takes no defparam across more than one level, so each
# build reads a copy of that one file with the default changed.
BENCH_CONTEXTS := 64 96
CONTEXT_BINS   := $(foreach n,$(BENCH_CONTEXTS),$(BENCH_DIR)/contexts_$(n)/obj/hanley_ars_tb)

.PHONY: bench-contexts

bench-contexts: $(CONTEXT_BINS)
	@fail=0; for n in $(BENCH_CONTEXTS); do \
	  log=$(BENCH_DIR)/contexts_$$n/workload.log; \
	  $(BENCH_DIR)/contexts_$$n/obj/hanley_ars_tb +test=workload +period_ns=1.25 > $$log 2>&1; \
	  printf 'N_CTX %-3s %s\n' $$n "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  $(call bench_verdict,$$log); \
	done; exit $$fail

$(BENCH_DIR)/contexts_%/obj/hanley_ars_tb: $(BENCH_RTL) $(BENCH_SV) $(BENCH_CELLS) tb/bench.mk
	mkdir -p $(BENCH_DIR)/contexts_$*
	sed 's/^  parameter int N_CTX = 32$$/  parameter int N_CTX = $*/' rtl/slice/ars_rx_reorder.sv \
	  > $(BENCH_DIR)/contexts_$*/ars_rx_reorder.sv
	grep -q '^  parameter int N_CTX = $*$$' $(BENCH_DIR)/contexts_$*/ars_rx_reorder.sv
	$(call bench_compile,$(BENCH_DIR)/contexts_$*,$(BENCH_CELLS) \
	  $(filter-out rtl/slice/ars_rx_reorder.sv,$(BENCH_RTL)) $(BENCH_DIR)/contexts_$*/ars_rx_reorder.sv $(BENCH_SV))

# ---------------------------------------------------------------------------
# Ring node responses held while the ring side loads them
# ---------------------------------------------------------------------------

# The core reset run again with a checker bound into every ring node, which
# the sign-off's bench may not do, since it reaches inside the design. The
# simulator shows no metastable bit, so the checker watches the core side's
# response for a change while the ring side may load it.
NODE_HOLD_DIR := $(BENCH_DIR)/node_hold
NODE_HOLD_BIN := $(NODE_HOLD_DIR)/obj/hanley_ars_tb

.PHONY: bench-node-hold

bench-node-hold: $(NODE_HOLD_BIN)
	@fail=0; log=$(NODE_HOLD_DIR)/core_reset.log; \
	$(NODE_HOLD_BIN) +test=core_reset +period_ns=1.25 > $$log 2>&1; \
	echo "node hold: core_reset"; \
	$(call bench_verdict,$$log); \
	exit $$fail

$(NODE_HOLD_BIN): $(BENCH_RTL) $(BENCH_SV) $(BENCH_CELLS) tb/ars_node_hold_check.sv tb/bench.mk
	mkdir -p $(NODE_HOLD_DIR)
	$(call bench_compile,$(NODE_HOLD_DIR),$(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SV) tb/ars_node_hold_check.sv)

# ---------------------------------------------------------------------------
# Register files whose read data does not hold
# ---------------------------------------------------------------------------

# Every run again with the register files' read data changing at random
# while their read enable is low, which shows that the design does not
# rely on it holding. The bad input scrambles every read, which must fail.
.PHONY: bench-regfile

bench-regfile: $(BENCH_BIN)
	@fail=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/regfile_$$run.log; \
	  $(BENCH_BIN) +test=$$run +period_ns=1.25 +regfile_scramble > $$log 2>&1; \
	  printf 'scrambled %s\n' $$run; \
	  $(call bench_verdict,$$log); \
	done; \
	log=$(BENCH_DIR)/regfile_all.log; \
	$(BENCH_BIN) +test=workload +period_ns=1.25 +regfile_scramble_all > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "bad input regfile_all: every read scrambled, and the workload passed"; fail=1; \
	else echo "bad input regfile_all: fails"; fi; \
	exit $$fail
