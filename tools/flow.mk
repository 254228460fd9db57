# =============================================================================
# flow.mk : commands of gatesyn, laypnr and eqcheck for the flow
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# SYNTHESIZE LEVEL, OUT_DIR, BLOCK_LIBS
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) $(PIN) gatesyn --run-record $(2)/run.json \
             tools/synth.tcl $(1) $(2) $(3)

# SYNTHESIS_FAULTS LOG: fails on a net that nothing declares or one that is
# read with no driver, where the netlist no longer does what the RTL
# simulates
SYNTHESIS_FAULTS = ! grep -E '\[(SV-003/later|WIR-001)\]' $(1)

# REFERENCE LEVEL, OUT_FILE, RTL FOLDER: the RTL (rtl/ unless a copy is
# named) as the equivalence checker's golden, without the scan outputs
# that the flow stitches. A copy made in the same make run is globbed by
# the shell, since make expands the macro before the copy exists.
reference_rtl = $(if $(1),$(1)/common/*.sv $(1)/slice/*.sv $(if $(filter hanley_ars,$(2)),$(1)/top/*.sv), \
                  $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv) \
                         $(if $(filter hanley_ars,$(2)),$(wildcard rtl/top/*.sv))))
REFERENCE = $(PIN) gatesyn ref --top $(1) --threads $(FLOW_THREADS) \
            $(foreach lib,$(LIBS_slow),--lib $(lib)) \
            $(if $(filter hanley_ars,$(1)),--blackbox ars_slice) \
            --remove-port scan_out --findings $(2).findings -o $(2) \
            $(call reference_rtl,$(3),$(1))

# -----------------------------------------------------------------------------
# Floorplan, power grid and placement
# -----------------------------------------------------------------------------

ROUTER_EXE := $(shell command -v laypnr)

# ORFS LEVEL, TARGETS: OpenROAD-flow-scripts run by the router. The two
# synthesis results are given as old, since synthesis runs outside ORFS.
ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
       OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(FLOW_THREADS) \
       -o $(call flow_results,$(1))/1_2_yosys.v \
       -o $(call flow_results,$(1))/1_2_yosys.sdc $(2)

# Wire estimates of every step, in the flow and in the scripts below
PARASITICS = $(CURDIR)/tools/hooks/parasitics.tcl

# ROUTER_SCRIPT SCRIPT, LOG, ENVIRONMENT: one Tcl script in the router
ROUTER_SCRIPT = $(3) PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(PARASITICS) $(PIN) \
                $(ROUTER_EXE) -exit -no_init $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# EQUIVALENCE DIR, TOP, CLOCKS: DIR holds ref/ref.v with its boxes, and
# net/net.v with the synthesis stages. The job runs in the real DIR, since
# eqcheck takes no input through a link or from its working folder.
EQUIVALENCE = cd -P $(1) && \
  { echo "input_paths:"; \
    echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
    echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(2)'"; \
    echo "verilog_design2_top: '$(2)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
    echo "mode: replace"; \
    echo "golden_x: dont_care"; \
    echo "unset_registers: chosen_after_reset"; \
    echo "coarse_cells: true"; \
    echo "clock: [$(subst $(space),$(comma) ,$(strip $(3)))]"; \
    echo "control_rule: off"; \
    echo "constants: {scan_en: 0, scan_mode: 0}"; \
    echo "reset: {rst_core_n: 0, rst_ring_n: 0}"; \
    echo "reset_cycles: 4"; \
    echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
    echo "hints: ['net/stages']"; \
    echo "budget_wall_s: 3600"; \
    echo "threads: $(FLOW_THREADS)"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'equivalence.log'"; \
  } > job.yaml && $(PIN) eqcheck --config job.yaml

# EQUIVALENCE_PAIRED DIR, TOP, CLOCKS: DIR holds gold/gold.v and net/net.v,
# two netlists whose registers pair one to one by name and polarity,
# compared register by register.
EQUIVALENCE_PAIRED = cd -P $(1) && \
  { echo "input_paths:"; \
    echo "  - ['gold/gold.v']"; \
    echo "  - ['net/net.v']"; \
    echo "verilog_design1_top: '$(2)'"; \
    echo "verilog_design2_top: '$(2)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
    echo "registers: paired"; \
    echo "clock: [$(subst $(space),$(comma) ,$(strip $(3)))]"; \
    echo "control_rule: off"; \
    echo "constants: {scan_en: 0, scan_mode: 0}"; \
    echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
    echo "budget_wall_s: 3600"; \
    echo "threads: $(FLOW_THREADS)"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'equivalence.log'"; \
  } > job.yaml && $(PIN) eqcheck --config job.yaml

# The verdict of a job that found a difference
EQUIVALENCE_DIFFERS := NOT-EQUIVALENT

comma := ,
space := $(subst ,, )
EQUIV_LIBS = $(LIBS_slow)
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# -----------------------------------------------------------------------------
# Libraries by corner
# -----------------------------------------------------------------------------

corner_libs = $(filter-out %_250407.lib.gz,$(sort $(wildcard \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2*.lib*))) $(MACRO_LIBS)
LIBS_slow    = $(call corner_libs,SS)
LIBS_fast    = $(call corner_libs,FF)
LIBS_typical = $(call corner_libs,TT)
