# =============================================================================
# checks.mk : the project's own checks beside the sign-off command
# =============================================================================

CHECKS_DIR     := build/checks
CHECK_LEVELS   := ars_slice hanley_ars
CHECK_PLATFORM ?= /opt/orfs/flow/platforms/asap7
CHECK_JOBS     ?= 4

include tools/reset_sim.mk

.PHONY: checks check-vt check-spares check-scan check-reset check-flat

# Every check runs, and the first failure does not hide the others.
checks:
	@failed=""; \
	for check in check-vt check-spares check-scan check-reset check-flat; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Last saved layout of a level: the routed one once it exists
check_results = build/flow/$(1)/results/asap7/$(1)/base
check_def     = $(firstword $(wildcard $(call check_results,$(1))/6_final.def) \
                            $(call check_results,$(1))/3_5_place_dp.def)

CHECK_DEF_ars_slice  ?= $(call check_def,ars_slice)
CHECK_DEF_hanley_ars ?= $(call check_def,hanley_ars)
CHECK_SLICE_VIEWS    ?= build/flow/ars_slice/views

CHECK_KIT_LEFS       := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                        $(sort $(wildcard $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
                        $(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef \
                        $(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef
CHECK_LEFS_ars_slice  = $(CHECK_KIT_LEFS)
CHECK_LEFS_hanley_ars = $(CHECK_KIT_LEFS) $(CHECK_SLICE_VIEWS)/ars_slice.lef
CHECK_MACROS         := rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv \
                        rtl/macros/fakeregfile_scramble.sv

# Liberty of one corner (SS, FF) for every Vt, with and without the macros
check_cell_libs = $(filter-out %_250407.lib.gz,$(sort $(wildcard \
                    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2*.lib*)))
check_libs      = $(call check_cell_libs,$(1)) \
                  $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib \
                  $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# expect_fail NAME, PATTERN, COMMAND: a check must fail on its bad input, with
# the message that names the fault
expect_fail = mkdir -p $(CHECKS_DIR)/cases && \
              ! { $(3); } > $(CHECKS_DIR)/cases/$(1).log 2>&1 && \
              grep -q '$(2)' $(CHECKS_DIR)/cases/$(1).log && \
              echo "bad input $(1): fails with '$(2)'"

# run_quiet LOG, COMMAND: keep a tool's log and print the check's own lines
run_quiet = { $(2); } > $(1) 2>&1; result=$$?; \
            grep -E '^(PASS|FAIL|[a-z_]+: )' $(1); [ $$result -eq 0 ]

# -----------------------------------------------------------------------------
# Netlist and estimated parasitics of each layout
# -----------------------------------------------------------------------------

define check_level_views
$(CHECKS_DIR)/$(1)/layout.v: $(CHECK_DEF_$(1)) scripts/level_views.tcl
	@mkdir -p $$(@D)
	@echo "netlist and estimated parasitics of $(1) from $$<"
	@LEFS='$$(CHECK_LEFS_$(1))' LIBS='$$(call check_libs,SS) $(2)' DEF=$$< NETLIST=$$@ \
	  SPEF=$(CHECKS_DIR)/$(1)/layout.spef PLATFORM_DIR=$(CHECK_PLATFORM) \
	  timeout 1800 openroad -no_init -exit scripts/level_views.tcl > $(CHECKS_DIR)/$(1)/layout.log 2>&1 || \
	  { tail -20 $(CHECKS_DIR)/$(1)/layout.log; rm -f $$@; exit 1; }

$(CHECKS_DIR)/$(1)/layout.spef: $(CHECKS_DIR)/$(1)/layout.v
endef

$(eval $(call check_level_views,ars_slice,))
$(eval $(call check_level_views,hanley_ars,$(CHECK_SLICE_VIEWS)/ars_slice_slow.lib))

# -----------------------------------------------------------------------------
# Vt mix
# -----------------------------------------------------------------------------

check-vt:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),\
	  timeout 600 python3 scripts/check_vt_mix.py $(level) $(CHECK_DEF_$(level)) || status=1;) \
	$(call expect_fail,vt_mix,over 35%,\
	  timeout 60 python3 scripts/check_vt_mix.py slvt_heavy tests/cases/vt_mix/slvt_heavy.v) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Spare cells, from the mix of the flow's spare script
# -----------------------------------------------------------------------------

check_spares = timeout 1200 openroad -python -no_init -exit scripts/check_spares.py \
               --mix flow/scripts/spares.tcl --level $(1) --def $(2) $(addprefix --lef ,$(3))

check-spares:
	@mkdir -p $(CHECKS_DIR); status=0; \
	$(foreach level,$(CHECK_LEVELS),\
	  $(call run_quiet,$(CHECKS_DIR)/spares_$(level).log,\
	    $(call check_spares,$(level),$(CHECK_DEF_$(level)),$(CHECK_LEFS_$(level)))) || status=1;) \
	$(call expect_fail,spares,differs from the mix,\
	  $(call check_spares,short_mix,tests/cases/spares/short_mix.def,$(CHECK_KIT_LEFS))) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

# Cell models from Liberty, since the kit's own use tables that the
# simulator does not take. The clock gate, which Liberty leaves without a
# function, is modelled by the check itself.
$(CHECKS_DIR)/cells/cells.v: $(call check_cell_libs,SS)
	@mkdir -p $(@D)
	@echo "cell models from Liberty"
	@timeout 600 yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }

check_scan = timeout 5400 python3 scripts/check_scan.py --cells $(CHECKS_DIR)/cells/cells.v \
             $(addprefix --model ,$(CHECK_MACROS)) --jobs $(CHECK_JOBS)

check-scan: $(CHECKS_DIR)/cells/cells.v $(CHECKS_DIR)/ars_slice/layout.v $(CHECKS_DIR)/hanley_ars/layout.v
	@status=0; \
	$(check_scan) --level ars_slice --netlist $(CHECKS_DIR)/ars_slice/layout.v \
	  --out $(CHECKS_DIR)/ars_slice/scan || status=1; \
	$(check_scan) --level hanley_ars --netlist $(CHECKS_DIR)/hanley_ars/layout.v \
	  --block $(CHECKS_DIR)/ars_slice/layout.v --out $(CHECKS_DIR)/hanley_ars/scan || status=1; \
	$(call expect_fail,scan_length,over 400,\
	  $(check_scan) --level long_chain --netlist tests/cases/scan/long_chain.v \
	  --out $(CHECKS_DIR)/cases/long_chain) || status=1; \
	$(call expect_fail,scan_shift,SCAN FAIL,\
	  $(check_scan) --level stuck_enable --netlist tests/cases/scan/stuck_enable.v \
	  --out $(CHECKS_DIR)/cases/stuck_enable) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Control outputs after reset, in four states
# -----------------------------------------------------------------------------

RESET_DIR   := $(CHECKS_DIR)/reset_x
RESET_BENCH := tests/reset_x/reset_x_tb.sv
RESET_RTL    = $(sort $(wildcard rtl/common/*.sv rtl/macros/*.sv rtl/slice/*.sv rtl/top/*.sv)) \
               $(wildcard tb/cells/*.sv)
RESET_FAULT := tests/cases/reset_x/count_without_reset.patch

# The kit's cell models are RVT only. The LVT and SLVT cells behave alike,
# so run-time copies are renamed, without the shared tables.
CHECK_KIT_MODELS  := $(sort $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CHECK_KIT_COPIES  := $(foreach vt,L SL,$(foreach model,$(CHECK_KIT_MODELS),\
                 $(CHECKS_DIR)/cells/kit/$(subst _RVT_,_$(vt)VT_,$(notdir $(model)))))

$(CHECKS_DIR)/cells/kit/%.v:
	@mkdir -p $(@D)
	@vt=$$(echo $* | sed -E 's/.*_(S?L)VT_.*/\1/'); \
	sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	  $(CHECK_PLATFORM)/verilog/stdcell/$$(echo $* | sed -E 's/_S?LVT_/_RVT_/').v > $@

# reset_run NAME, FILES, OPTIONS
reset_run = mkdir -p $(RESET_DIR)/$(1) && printf '%s\n' $(2) $(RESET_BENCH) > $(RESET_DIR)/$(1)/files.f && \
            { timeout 3600 $(call RESET_SIM,$(RESET_DIR)/$(1)/files.f,reset_x_tb,$(RESET_DIR)/$(1)/sim.log,$(3)); \
              result=$$?; grep -v '^ *Time:' $(RESET_DIR)/$(1)/sim.log | tail -n 12 | sed 's/^/$(1): /'; \
              [ $$result -eq 0 ] && [ "$$(tail -n 1 $(RESET_DIR)/$(1)/sim.log)" = "RESET X PASS" ]; }

check-reset: $(CHECKS_DIR)/ars_slice/layout.v $(CHECKS_DIR)/hanley_ars/layout.v $(CHECK_KIT_COPIES)
	@status=0; \
	$(call reset_run,rtl,$(RESET_RTL)) || status=1; \
	$(call reset_run,netlist,$(CHECK_KIT_MODELS) $(CHECK_PLATFORM)/verilog/stdcell/empty.v $(CHECK_KIT_COPIES) \
	  $(CHECK_MACROS) $(CHECKS_DIR)/ars_slice/layout.v $(CHECKS_DIR)/hanley_ars/layout.v,\
	  $(RESET_SIM_NETLIST)) || status=1; \
	rm -rf $(RESET_DIR)/fault && mkdir -p $(RESET_DIR)/fault && cp -r rtl $(RESET_DIR)/fault/ && \
	patch -s -p1 -d $(RESET_DIR)/fault < $(RESET_FAULT) || status=1; \
	$(call expect_fail,reset_x,RESET X FAIL,\
	  $(call reset_run,fault,$(addprefix $(RESET_DIR)/fault/,$(filter rtl/%,$(RESET_RTL))) \
	    $(filter-out rtl/%,$(RESET_RTL)))) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Flat timing and clock arrivals across the hierarchy
# -----------------------------------------------------------------------------

# Each level's routed netlist and extracted parasitics come from its
# sign-off run once both levels have one. Until then the placed netlists
# are timed with parasitics estimated from placement and ideal clocks, which
# only approximates the routed result.
FLAT_MODES     := func shift
FLAT_CORNERS   := slow fast
FLAT_LIB_DIR   := $(CHECKS_DIR)/liberty
flat_sequential = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
flat_libs       = $(filter-out $(call flat_sequential,$(1)),$(1)) \
                  $(patsubst $(CHECK_PLATFORM)/lib/NLDM/%,$(FLAT_LIB_DIR)/%,$(call flat_sequential,$(1)))
FLAT_LIBS_slow  = $(call flat_libs,$(call check_libs,SS))
FLAT_LIBS_fast  = $(call flat_libs,$(call check_libs,FF))
FLAT_LIBS_kit   = $(call check_libs,SS)
FLAT_SLICES    := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_ROUTED    := $(strip $(foreach level,$(CHECK_LEVELS),\
                    $(wildcard build/signoff/$(level)/layout/final.v)))

# The kit's clock gate passes its clock only "when ENA or SE". An earlier
# version of the timer read that as never once case analysis holds SE at 1,
# as the shift mode does, and left every gated register untimed; the
# version of tools/README.rst times them (the gated case below, on the
# kit's own libraries, passes). The flat sessions still read copies of the
# sequential libraries without that condition. The enable keeps its own
# setup and hold checks.
$(FLAT_LIB_DIR)/%.lib: $(CHECK_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $<
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

FLAT_LIB_COPIES = $(filter $(FLAT_LIB_DIR)/%,$(FLAT_LIBS_slow) $(FLAT_LIBS_fast))

ifeq ($(words $(FLAT_ROUTED)),2)
flat_netlist    = build/signoff/$(1)/layout/final.v
flat_spef       = build/signoff/$(1)/parasitics/$(FLAT_SPEF_$(2)).spef
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF
FLAT_CLOCK_TREE = 1
FLAT_INPUTS     =
else
flat_netlist    = $(CHECKS_DIR)/$(1)/layout.v
flat_spef       = $(CHECKS_DIR)/$(1)/layout.spef
FLAT_CLOCK_TREE = 0
FLAT_INPUTS     = $(CHECKS_DIR)/ars_slice/layout.v $(CHECKS_DIR)/hanley_ars/layout.v
endif

# flat_run MODE, CORNER, SDC, TOP, NETLISTS, TOP_SPEF, BLOCK_SPEFS, CLOCK_TREE
# The router's timer reads the blocks' parasitics under their instances in
# about a minute and 2 GB, where the stand-alone timer took 33 minutes and
# 11 GB a session on the routed top.
flat_run = MODE=$(strip $(1)) CORNER=$(strip $(2)) SDC=$(strip $(3)) TOP=$(strip $(4)) \
           NETLISTS='$(strip $(5))' TOP_SPEF=$(strip $(6)) BLOCK_SPEFS='$(strip $(7))' \
           CLOCK_TREE=$(strip $(8)) LIBS='$(FLAT_LIBS_$(strip $(2)))' \
           timeout 1200 $(ROUTER_EXE) -no_init -no_splash -exit scripts/flat_timing.tcl

FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat/$(mode)_$(corner).log))

# The four sessions run side by side. The bad inputs: a path too short
# without wire load, a block clocked late, and a gated block that the
# kit's own libraries leave untimed in shift.
check-flat: $(FLAT_INPUTS) $(FLAT_LIB_COPIES)
	@mkdir -p $(CHECKS_DIR)/flat; status=0; jobs=""; \
	echo "flat timing on the $(if $(filter 1,$(FLAT_CLOCK_TREE)),routed netlists with extracted parasitics,placed netlists with estimated parasitics and ideal clocks)"; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  { $(call flat_run,$(mode),$(corner),constraints/hanley_ars.$(mode).sdc,hanley_ars,\
	      $(call flat_netlist,ars_slice) $(call flat_netlist,hanley_ars),\
	      $(call flat_spef,hanley_ars,$(corner)),\
	      $(foreach slice,$(FLAT_SLICES),$(slice) $(call flat_spef,ars_slice,$(corner))),\
	      $(FLAT_CLOCK_TREE)) > $(CHECKS_DIR)/flat/$(mode)_$(corner).log 2>&1 & } ; jobs="$$jobs $$!";)) \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h -E '^(FLAT|ARRIVAL|PASS|FAIL)' $(FLAT_LOGS) || status=1; \
	$(call expect_fail,flat,negative slack,\
	  $(call flat_run,func,slow,tests/cases/flat/short.sdc,short_top,\
	    tests/cases/flat/short_block.v tests/cases/flat/short_top.v,tests/cases/flat/short_top.spef,\
	    u_block0 tests/cases/flat/short_block.spef u_block1 tests/cases/flat/short_block.spef,0)) || status=1; \
	$(call expect_fail,flat_arrival,clock arrival,\
	  $(call flat_run,func,slow,tests/cases/flat/skewed.sdc,skewed_top,\
	    tests/cases/flat/short_block.v tests/cases/flat/skewed_top.v,tests/cases/flat/skewed_top.spef,\
	    u_block0 tests/cases/flat/short_block.spef u_block1 tests/cases/flat/short_block.spef,1)) || status=1; \
	{ $(call flat_run,shift,kit,tests/cases/flat/gated.sdc,gated_top,\
	    tests/cases/flat/short_block.v tests/cases/flat/gated_top.v,tests/cases/flat/short_top.spef,\
	    u_block0 tests/cases/flat/short_block.spef u_block1 tests/cases/flat/short_block.spef,0); } \
	  > $(CHECKS_DIR)/cases/flat_gated.log 2>&1 && grep -q '^PASS shift kit' $(CHECKS_DIR)/cases/flat_gated.log && \
	  echo "good input flat_gated: the gate's test enable held at 1 on the kit's libraries passes" || \
	  { echo "FAIL flat_gated: the kit's libraries left the gated block untimed"; status=1; }; \
	$(call expect_fail,flat_gate_shut,reached by no edge,\
	  $(call flat_run,shift,kit,tests/cases/flat/gate_shut.sdc,gated_top,\
	    tests/cases/flat/short_block.v tests/cases/flat/gated_top.v,tests/cases/flat/short_top.spef,\
	    u_block0 tests/cases/flat/short_block.spef u_block1 tests/cases/flat/short_block.spef,0)) || status=1; \
	exit $$status
