# =============================================================================
# stepping_b.mk : stepping B's top, views and hand-over reports
# =============================================================================

# Each change is a flow variant of the slice made on the one before, and
# B's slice is the last of them.
B_CHANGES     ?= b1 b2
B_VARIANT     ?= $(lastword $(B_CHANGES))
B_TOP_VARIANT := b
b_slice        = $(FLOW_BUILD)/ars_slice/results/asap7/ars_slice/$(1)
b_last        := $(call b_slice,$(B_VARIANT))
b_top          = $(FLOW_BUILD)/hanley_ars/results/asap7/hanley_ars/$(B_TOP_VARIANT)
SLICE_VIEWS_B := $(call flow_dir,ars_slice)/views_b
SYNTH_B       := $(call flow_dir,ars_slice)/synth_b
ECO_REPORTS   := $(CHECKS_DIR)/eco
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: synth-slice-b views-slice-b gds-top-b xor-slice-b xor-top-b spare-use-b

# -----------------------------------------------------------------------------
# Synthesis of B's RTL, the reference of B's final netlist
# -----------------------------------------------------------------------------

# The synthesis script reads rtl/ and constraints/ from the folder it runs
# in, so it runs in a scratch folder where rtl/ is B's copy.
$(SYNTH_B)/ars_slice.v: $(RTL_B)/.patched tools/synth.tcl constraints/ars_slice.func.sdc
	@rm -rf $(SYNTH_B) && mkdir -p $(SYNTH_B)/root
	@ln -s $(abspath $(RTL_B)) $(SYNTH_B)/root/rtl
	@ln -s $(CURDIR)/tools $(CURDIR)/constraints $(SYNTH_B)/root/
	cd $(SYNTH_B)/root && $(call SYNTHESIZE,ars_slice,$(abspath $(SYNTH_B)),) > $(abspath $(SYNTH_B)).log 2>&1 || \
	  { tail -40 $(SYNTH_B).log; exit 1; }
	@$(call SYNTHESIS_FAULTS,$(SYNTH_B).log) || \
	  { echo "synthesis read B's RTL otherwise than simulation does"; rm -f $@; exit 1; }

synth-slice-b: $(SYNTH_B)/ars_slice.v

# -----------------------------------------------------------------------------
# B's testbench on B's slice netlist
# -----------------------------------------------------------------------------

include tools/bench_sim.mk

# The slice's own module gives way to the netlist of B's last change, read
# with the kit's cell models, in all four slices of the top. The top still
# reads two modules of the slice's folder. The runs are those that reach
# the two changes. The bad input is A's netlist, which must fail B's own
# run, and change 2's cases alone at a read of STATUS.
GATES_DIR  := $(CHECKS_DIR)/bench_gates
GATES_RUNS ?= links aging stepping_b

# gates_files LIST, NETLIST
gates_files = mkdir -p $(dir $(1)) && \
              printf '%s\n' $(CHECK_KIT_MODELS) $(CHECK_KIT_COPIES) \
                $(filter-out %/ars_slice.sv,$(call eco_rtl,$(RTL_B))) $(2) \
                $(patsubst tb/%,$(TB_B)/%,$(BENCH_SV)) > $(1)

.PHONY: bench-b-gates

bench-b-gates: $(RTL_B)/.patched $(TB_B)/.patched $(b_last)/6_final.v $(ars_slice_results)/6_final.v \
               $(CHECK_KIT_COPIES)
	@$(call gates_files,$(GATES_DIR)/files.f,$(b_last)/6_final.v)
	@fail=0; for run in $(GATES_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(call GATE_BENCH,$(GATES_DIR)/files.f,$(GATES_DIR)/cache,$$run) > $(GATES_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-14s %6.1f s\n' $$run $$(echo "$$end - $$start" | bc); \
	  grep -v '$(GATE_BENCH_NOTES)' $(GATES_DIR)/$$run.log > $(GATES_DIR)/$$run.bench; \
	  $(call bench_verdict,$(GATES_DIR)/$$run.bench); \
	done; \
	$(call gates_files,$(GATES_DIR)/a/files.f,$(ars_slice_results)/6_final.v); \
	$(call expect_fail,bench_gates_a,BENCH FAIL: stepping_b,\
	  $(call GATE_BENCH,$(GATES_DIR)/a/files.f,$(GATES_DIR)/a/cache,stepping_b)) || fail=1; \
	$(call expect_fail,bench_gates_a_flag,STATUS reads,\
	  $(call GATE_BENCH,$(GATES_DIR)/a/files.f,$(GATES_DIR)/a/cache,held_lost)) || fail=1; \
	exit $$fail

# -----------------------------------------------------------------------------
# B's slice views and top
# -----------------------------------------------------------------------------

$(eval $(call slice_view,$(SLICE_VIEWS_B),$(b_last)/6_final.odb,extracted SPEF=$(b_last)/6_final.spef,1))

views-slice-b: $(call slice_views,$(SLICE_VIEWS_B))

# The top is A's routed top. The flow's merge puts B's slice GDS in the
# place of A's, in a top variant of its own.
$(b_top)/6_final.def: $(hanley_ars_results)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(b_top)/6_final.gds: $(b_top)/6_final.def $(b_last)/6_final.gds
	@mkdir -p $(FLOW_BUILD)/hanley_ars/logs/asap7/hanley_ars/$(B_TOP_VARIANT)
	$(call ORFS,hanley_ars,FLOW_VARIANT=$(B_TOP_VARIANT) ADDITIONAL_GDS=$(abspath $(b_last)/6_final.gds) do-gds)

gds-top-b: $(b_top)/6_final.gds

# -----------------------------------------------------------------------------
# XOR of each level against A's
# -----------------------------------------------------------------------------

XOR_SLICE_A ?= $(ars_slice_results)/6_final.gds
XOR_SLICE_B ?= $(b_last)/6_final.gds
XOR_TOP_A   ?= $(hanley_ars_results)/6_final.gds
XOR_TOP_B   ?= $(b_top)/6_final.gds
XOR_THREADS ?= 2
XOR_MOVED   := SDFHx1_ASAP7_75t_R

xor_report = $(PIN) $(LAYOUT_PYTHON) scripts/xor_layout.py --threads $(XOR_THREADS) --a $(1) --b $(2)

# xor_run NAME, A, B: the report in full, kept beside the other checks
xor_run = ( mkdir -p $(ECO_REPORTS) && \
            { $(call xor_report,$(2),$(3)); } 2>&1 | tee $(ECO_REPORTS)/$(1).txt; exit $${PIPESTATUS[0]} )

# The bad input is a copy of A's slice with one scan flop moved by a site.
xor-slice-b: $(XOR_SLICE_A) $(XOR_SLICE_B)
	@status=0; \
	$(call xor_run,xor_ars_slice,$(XOR_SLICE_A),$(XOR_SLICE_B)) || status=1; \
	mkdir -p $(CHECKS_DIR)/cases; \
	$(LAYOUT_PYTHON) tests/cases/xor/moved_cell.py --gds $(XOR_SLICE_A) --master $(XOR_MOVED) \
	  --out $(CHECKS_DIR)/cases/xor_moved.gds || status=1; \
	$(call expect_fail,xor_moved,cell placements differ,\
	  $(call xor_report,$(XOR_SLICE_A),$(CHECKS_DIR)/cases/xor_moved.gds)) || status=1; \
	exit $$status

xor-top-b: $(XOR_TOP_A) $(XOR_TOP_B)
	@$(call xor_run,xor_hanley_ars,$(XOR_TOP_A),$(XOR_TOP_B))

# -----------------------------------------------------------------------------
# Spares used by each change
# -----------------------------------------------------------------------------

SPARE_START  ?= $(ars_slice_results)/6_final.def
SPARE_DEFS   ?= $(foreach change,$(B_CHANGES),$(call b_slice,$(change))/6_final.def)
SPARE_NEAR   := --near "select loop=u_tx.u_select.s2_*,u_tx.u_select.s3_*" \
                --near "reorder timers and status=u_rx.u_reorder.g_context*timer*,u_regs.*"

spare_report = timeout 1200 python3 scripts/spare_use.py --start $(1) \
               $(foreach change,$(2),--change $(change)) \
               $(addprefix --lef ,$(CHECK_KIT_LEFS)) $(addprefix --lib ,$(call check_libs,SS)) \
               $(SPARE_NEAR)

# The bad input is B's last DEF cut off halfway, as a write that stopped
# would leave it.
spare-use-b: $(SPARE_START) $(SPARE_DEFS)
	@mkdir -p $(ECO_REPORTS) $(CHECKS_DIR)/cases; status=0; \
	{ $(call spare_report,$(SPARE_START),$(join $(addsuffix =,$(B_CHANGES)),$(SPARE_DEFS))); } 2>&1 | \
	  tee $(ECO_REPORTS)/spare_use.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	last=$(lastword $(SPARE_DEFS)); \
	head -n $$(( $$(wc -l < $$last) / 2 )) $$last > $(CHECKS_DIR)/cases/spare_use_cut.def; \
	$(call expect_fail,spare_use_cut,cannot be read in full,\
	  $(call spare_report,$(SPARE_START),cut=$(CHECKS_DIR)/cases/spare_use_cut.def)) || status=1; \
	exit $$status
