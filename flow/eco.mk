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
         ECO_ANSWERED='u_node.answered$$*' ECO_REWRITE='u_node.rewrite$$*' \
         ECO_ADDRESS='u_node.reg_addr*' ECO_CLEAR_BIT='u_node.reg_wdata\[2\]*' \
         ECO_RESPONSE='u_node.data_core\[2\]*' ECO_RESET='u_reset_core.u_bypass' \
         ECO_FLAG=u_regs.held_lost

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

# Two proofs in a row. B's RTL against B's own synthesis, guided by that
# synthesis' stages, and then B's synthesis against B's slice netlist,
# register by register, since both keep every register under its RTL name
# and polarity. The slice netlist loses its scan outputs, as the reference
# does, and the spares that the changes left free. A direct proof of the
# slice netlist against B's RTL gave no answer in an hour (r82, r86). The
# bad input is B's slice netlist in which the gate before one exclude-mask
# register takes an input of its neighbour's.
b_checks := $(FLOW_BUILD)/ars_slice/b_equivalence

equivalence-b: $(b2_results)/6_final.odb rtl-b synth-slice-b
	@rm -rf $(b_checks) && mkdir -p $(b_checks)/rtl/net $(b_checks)/rtl/ref $(b_checks)/layout/net $(b_checks)/layout/gold
	python3 scripts/drop_port.py --module ars_slice --port scan_out $(SYNTH_B)/ars_slice.v $(b_checks)/rtl/net/net.v
	cp -r $(SYNTH_B)/stages $(b_checks)/rtl/net/stages
	cp $(b_checks)/rtl/net/net.v $(b_checks)/layout/gold/gold.v
	$(call ROUTER_SCRIPT,flow/scripts/equivalence_netlist.tcl,$(b_checks)/netlist.log,\
	  DATABASE=$< NETLIST=$(b_checks)/layout/net/net.v)
	$(call REFERENCE,ars_slice,$(b_checks)/rtl/ref/ref.v,$(RTL_B)) > $(b_checks)/reference.log 2>&1 || \
	  { tail -40 $(b_checks)/reference.log; exit 1; }
	$(call EQUIVALENCE,$(b_checks)/rtl,ars_slice,clk_core clk_ring)
	$(call EQUIVALENCE_PAIRED,$(b_checks)/layout,ars_slice,clk_core clk_ring)
	@mkdir -p $(b_checks)/crossed/net $(b_checks)/crossed/gold
	@cp $(b_checks)/layout/gold/gold.v $(b_checks)/crossed/gold/
	@python3 tests/cases/eco/crossed_input.py $(b_checks)/layout/net/net.v $(b_checks)/crossed/net/net.v \
	  'u_tx.u_select.s3_exclude[3]' 'u_tx.u_select.s3_exclude[4]'
	@$(call expect_fail,equivalence_b_crossed,$(EQUIVALENCE_DIFFERS),\
	  ($(call EQUIVALENCE_PAIRED,$(b_checks)/crossed,ars_slice,clk_core clk_ring)))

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
