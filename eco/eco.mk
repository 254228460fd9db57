# ============================================================================
# eco.mk : stepping B's RTL and testbench from A's and the patches
# ============================================================================

RTL_B          := $(BUILD)/rtl_b
ECO_TB_PATCHES := $(sort $(shell grep -l '^+++ b/tb/' eco/*.patch))
ECO_PATCHES    := $(filter-out $(ECO_TB_PATCHES),$(sort $(wildcard eco/*.patch)))
ECO_CASES      := tests/cases/eco
BENCH_B_DIR    := $(BUILD)/tb_b
TB_B           := $(BENCH_B_DIR)/tb
BENCH_RUNS_B   := $(BENCH_RUNS) stepping_b

.PHONY: rtl-b lint-b tb-b bench-b eco-cases

# eco_copy DIR, PATCHES[, SOURCE]: copy SOURCE (rtl/ unless given) to DIR
# and apply each patch in order. An offset or fuzz fails as well, because
# either means that the lines a patch was written against have moved.
eco_copy = ( rm -rf $(1) && mkdir -p $(1) && cp -r $(or $(3),rtl)/. $(1)/ && \
             for file in $(2); do \
               out=$$(patch -p2 --fuzz=0 --batch --no-backup-if-mismatch -r - -d $(1) < $$file 2>&1); \
               if [ $$? -ne 0 ] || grep -qiE 'offset|fuzz' <<< "$$out"; then \
                 echo "$$out"; echo "$$file does not apply cleanly"; exit 1; \
               fi; \
             done )

# eco_rtl DIR: the sources of a copy
eco_rtl = $(sort $(wildcard $(1)/common/*.sv $(1)/macros/*.sv $(1)/slice/*.sv $(1)/top/*.sv))

# eco_lint DIR: the slice and the top of a copy elaborate without a lint
# warning. The copy's files are globbed by the shell, since a copy made in
# the same recipe does not exist yet when make expands it. The kit's clock
# gate comes from the testbench's cell models.
eco_lint = ( for top in ars_slice hanley_ars; do \
               $(VERILATOR) --lint-only --quiet --top-module $$top tb/cells/*.sv \
                 $(1)/common/*.sv $(1)/macros/*.sv $(1)/slice/*.sv $(1)/top/*.sv || exit 1; \
               echo "$(1): $$top elaborates"; \
             done )

# ---------------------------------------------------------------------------
# B's copy of the RTL
# ---------------------------------------------------------------------------

rtl-b: $(RTL_B)/.patched

$(RTL_B)/.patched: $(wildcard rtl/*/*.sv) $(ECO_PATCHES) eco/eco.mk
	@$(call eco_copy,$(RTL_B),$(ECO_PATCHES))
	@touch $@
	@echo "$(RTL_B): rtl/ with $(ECO_PATCHES)"

lint-b: $(RTL_B)/.patched
	@$(call eco_lint,$(RTL_B))

# ---------------------------------------------------------------------------
# B's testbench on B's RTL
# ---------------------------------------------------------------------------

# The patches that change tb/ make B's reference model and B's own run,
# which joins every run of A's list
tb-b: $(TB_B)/.patched

$(TB_B)/.patched: $(wildcard tb/*.sv tb/cells/*.sv) $(ECO_TB_PATCHES) eco/eco.mk
	@$(call eco_copy,$(TB_B),$(ECO_TB_PATCHES),tb)
	@touch $@
	@echo "$(TB_B): tb/ with $(ECO_TB_PATCHES)"

bench-b: $(RTL_B)/.patched $(TB_B)/.patched
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench \
	  BENCH_DIR=$(BENCH_B_DIR) BENCH_RTL="$(call eco_rtl,$(RTL_B))" \
	  BENCH_SV="$(patsubst tb/%,$(TB_B)/%,$(BENCH_SV))" \
	  BENCH_CELLS="$(patsubst tb/%,$(TB_B)/%,$(BENCH_CELLS))" \
	  BENCH_RUNS="$(BENCH_RUNS_B)"

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

eco-cases:
	@status=0; \
	$(call expect_fail,eco_stale,does not apply cleanly,\
	  $(call eco_copy,$(CHECKS_DIR)/eco/stale,$(ECO_PATCHES) $(ECO_CASES)/stale_context.patch)) || status=1; \
	$(call eco_copy,$(CHECKS_DIR)/eco/undeclared,$(ECO_PATCHES) $(ECO_CASES)/undeclared_net.patch) || status=1; \
	$(call expect_fail,eco_lint,Error,$(call eco_lint,$(CHECKS_DIR)/eco/undeclared)) || status=1; \
	$(call expect_fail,eco_stale_bench,does not apply cleanly,\
	  $(call eco_copy,$(CHECKS_DIR)/eco/stale_bench,$(ECO_TB_PATCHES) $(ECO_CASES)/stale_bench.patch,tb)) || status=1; \
	exit $$status
