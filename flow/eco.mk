# =============================================================================
# eco.mk : stepping B's slice on A's routed database
# =============================================================================

# Each change of B is a flow variant of its own, made by its script on the
# final database of the variant before it: b1 on A's slice, b2 on b1. The
# script writes the database that the fill step would, and the flow's own
# final steps make the DEF, netlist, parasitics and GDS from it.
ECO_SCRIPTS := flow/scripts/eco_spares.tcl flow/scripts/frozen_cells.tcl flow/scripts/load_stage.tcl

# Registers and cells that each change reads or drives, by RTL name
ECO_b1 = ECO_AGED='u_tx.u_select.s3_aged*' ECO_EXCLUDE='u_tx.u_select.s3_exclude*'
ECO_b2 = ECO_TIMEOUT='u_rx.u_reorder.timeout$$*' ECO_COUNTER='u_regs.timeouts\[0\]*' \
         ECO_REQUEST='u_node.reg_req$$*' ECO_WRITE='u_node.reg_write$$*' \
         ECO_ADDRESS='u_node.reg_addr*' ECO_CLEAR_BIT='u_node.reg_wdata\[2\]*' \
         ECO_RESPONSE='u_node.data_core\[2\]*' ECO_RESET='u_reset_core.u_bypass'

.PHONY: eco-b1 eco-b2 equivalence-b eco-b-cases

# eco_variant VARIANT, RESULTS IT STARTS FROM
define eco_variant
$(1)_results := $(FLOW_BUILD)/ars_slice/results/asap7/ars_slice/$(1)

$$($(1)_results)/6_1_fill.odb: $(2)/6_final.odb flow/scripts/eco_$(1).tcl $(ECO_SCRIPTS)
	@mkdir -p $$(@D)
	$$(call ROUTER_SCRIPT,flow/scripts/eco_$(1).tcl,$$(@D)/eco_$(1).log,\
	  $$(ars_slice_router) DATABASE=$$< WIRES=extracted SPEF=$(2)/6_final.spef \
	  CLOCK_TREE=1 $$(ECO_$(1)) ECO_DATABASE=$$@.new ECO_REPORTS=$$(@D))
	cp $(2)/6_1_fill.sdc $$(@D)/6_1_fill.sdc
	mv -f $$@.new $$@

$$($(1)_results)/6_1_fill.sdc: $$($(1)_results)/6_1_fill.odb ;

$$($(1)_results)/6_final.odb: $$($(1)_results)/6_1_fill.odb $$($(1)_results)/6_1_fill.sdc
	$$(call ORFS,ars_slice,FLOW_VARIANT=$(1) do-6_report)
	cp $$($(1)_results)/6_1_fill.sdc $$($(1)_results)/6_final.sdc

$$($(1)_results)/6_final.v $$($(1)_results)/6_final.spef $$($(1)_results)/6_final.def: $$($(1)_results)/6_final.odb ;

$$($(1)_results)/6_final.gds: $$($(1)_results)/6_final.odb
	$$(call ORFS,ars_slice,FLOW_VARIANT=$(1) do-gds)

$$($(1)_results)/6_final_report.log: $$($(1)_results)/6_final.odb
	$$(call ars_slice_report,WIRES=extracted SPEF=$$($(1)_results)/6_final.spef CLOCK_TREE=1)

eco-$(1): $$($(1)_results)/6_final.gds $$($(1)_results)/6_final_report.log
endef

# -----------------------------------------------------------------------------
# Change 1 on A's slice, change 2 on change 1's
# -----------------------------------------------------------------------------

$(eval $(call eco_variant,b1,$(ars_slice_results)))
$(eval $(call eco_variant,b2,$(b1_results)))

# -----------------------------------------------------------------------------
# B's slice netlist against B's RTL
# -----------------------------------------------------------------------------

# The netlist loses its scan outputs, as the reference does, and the
# spares that the changes left free. The proof is guided by A's synthesis
# stages with both changes carried into them.
b_checks := $(FLOW_BUILD)/ars_slice/b_equivalence

equivalence-b: $(b2_results)/6_final.odb rtl-b tools/hints_b.py
	@rm -rf $(b_checks) && mkdir -p $(b_checks)/net $(b_checks)/ref
	$(call ROUTER_SCRIPT,flow/scripts/equivalence_netlist.tcl,$(b_checks)/netlist.log,\
	  DATABASE=$< NETLIST=$(b_checks)/net/net.v)
	$(call STAGES_B,$(ars_slice_synth)/stages,$(b_checks)/net/stages)
	$(call REFERENCE,ars_slice,$(b_checks)/ref/ref.v,$(RTL_B)) > $(b_checks)/reference.log 2>&1 || \
	  { tail -40 $(b_checks)/reference.log; exit 1; }
	$(call EQUIVALENCE,$(b_checks),ars_slice,clk_core clk_ring)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# A's slice with one register moved, which the frozen-cell check must
# refuse, and change 2 pointed at the flush pulse, which does not reach the
# TIMEOUTS counter
eco-b-cases: $(ars_slice_results)/6_final.odb $(b1_results)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fail,frozen_cells,moved or changed master,\
	  ($(call ROUTER_SCRIPT,tests/cases/eco/moved_cell.tcl,$(CHECKS_DIR)/eco_moved_cell.log,\
	    DATABASE=$< MOVED_CELL='u_tx.u_select.s3_exclude\[0\]$$_DFF_P_')))
	@$(call expect_fail,eco_b2_pulse,does not reach,\
	  ($(call ROUTER_SCRIPT,flow/scripts/eco_b2.tcl,$(CHECKS_DIR)/eco_b2_pulse.log,\
	    $(ars_slice_router) DATABASE=$(b1_results)/6_final.odb WIRES=extracted \
	    SPEF=$(b1_results)/6_final.spef CLOCK_TREE=1 $(ECO_b2) ECO_TIMEOUT='u_rx.u_reorder.flush$$*' \
	    ECO_DATABASE=$(CHECKS_DIR)/eco_b2_pulse.odb ECO_REPORTS=$(CHECKS_DIR))))
