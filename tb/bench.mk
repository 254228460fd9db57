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

bench-build: $(BENCH_BIN)

# The kit's clock gate comes from tb/cells here; the sign-off command
# brings its own. Lines starting "- " are the simulator's closing report.
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SV) $(BENCH_CELLS) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
	  --top-module hanley_ars_tb -Mdir $(BENCH_DIR)/obj -o hanley_ars_tb -j $(CORES) \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SV) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BIN)
	@fail=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +period_ns=1.25 > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-14s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$(grep -h '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    grep -m1 'BENCH FAIL' $(BENCH_DIR)/$$run.log || tail -n 3 $(BENCH_DIR)/$$run.log; fail=1; fi; \
	done; exit $$fail
