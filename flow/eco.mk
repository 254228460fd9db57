# =============================================================================
# eco.mk : stepping B's slice on A's routed database
# =============================================================================

# B's slice is a flow variant of its own. The change script writes the
# database that the fill step would, and the flow's own final steps make
# the DEF, netlist, parasitics and GDS from it.
B1_VARIANT := b1
b1_results := $(FLOW_BUILD)/ars_slice/results/asap7/ars_slice/$(B1_VARIANT)
b1_checks  := $(FLOW_BUILD)/ars_slice/$(B1_VARIANT)_equivalence
b1_orfs     = $(call ORFS,ars_slice,FLOW_VARIANT=$(B1_VARIANT) $(1))

.PHONY: eco-b1 equivalence-b1 eco-b1-cases

# -----------------------------------------------------------------------------
# Change 1 on spares
# -----------------------------------------------------------------------------

$(b1_results)/6_1_fill.odb: $(ars_slice_results)/6_final.odb flow/scripts/eco_b1.tcl flow/scripts/frozen_cells.tcl
	@mkdir -p $(@D)
	$(call ROUTER_SCRIPT,flow/scripts/eco_b1.tcl,$(@D)/eco_b1.log,\
	  $(ars_slice_router) DATABASE=$< WIRES=extracted SPEF=$(ars_slice_results)/6_final.spef \
	  CLOCK_TREE=1 ECO_AGED='u_tx.u_select.s3_aged*' ECO_EXCLUDE='u_tx.u_select.s3_exclude*' \
	  ECO_DATABASE=$@.new ECO_REPORTS=$(@D))
	cp $(ars_slice_results)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	mv -f $@.new $@

$(b1_results)/6_1_fill.sdc: $(b1_results)/6_1_fill.odb ;

# -----------------------------------------------------------------------------
# Final database, views and GDS
# -----------------------------------------------------------------------------

$(b1_results)/6_final.odb: $(b1_results)/6_1_fill.odb $(b1_results)/6_1_fill.sdc
	$(call b1_orfs,do-6_report)
	cp $(b1_results)/6_1_fill.sdc $(b1_results)/6_final.sdc

$(b1_results)/6_final.v $(b1_results)/6_final.spef $(b1_results)/6_final.def: $(b1_results)/6_final.odb ;

$(b1_results)/6_final.gds: $(b1_results)/6_final.odb
	$(call b1_orfs,do-gds)

$(b1_results)/6_final_report.log: $(b1_results)/6_final.odb
	$(call ars_slice_report,WIRES=extracted SPEF=$(b1_results)/6_final.spef CLOCK_TREE=1)

eco-b1: $(b1_results)/6_final.gds $(b1_results)/6_final_report.log

# -----------------------------------------------------------------------------
# B's slice netlist against B's RTL
# -----------------------------------------------------------------------------

# The netlist loses its scan outputs, as the reference does, and the
# spares that the change left free.
equivalence-b1: $(b1_results)/6_final.odb rtl-b
	@rm -rf $(b1_checks) && mkdir -p $(b1_checks)/net $(b1_checks)/ref
	$(call ROUTER_SCRIPT,flow/scripts/equivalence_netlist.tcl,$(b1_checks)/netlist.log,\
	  DATABASE=$< NETLIST=$(b1_checks)/net/net.v)
	cp -r $(ars_slice_synth)/stages $(b1_checks)/net/stages
	$(call REFERENCE,ars_slice,$(b1_checks)/ref/ref.v,$(RTL_B)) > $(b1_checks)/reference.log 2>&1 || \
	  { tail -40 $(b1_checks)/reference.log; exit 1; }
	$(call EQUIVALENCE,$(b1_checks),ars_slice,clk_core clk_ring)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# A's slice with one register moved, which the frozen-cell check must refuse
eco-b1-cases: $(ars_slice_results)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fail,frozen_cells,moved or changed master,\
	  ($(call ROUTER_SCRIPT,tests/cases/eco/moved_cell.tcl,$(CHECKS_DIR)/eco_moved_cell.log,\
	    DATABASE=$< MOVED_CELL='u_tx.u_select.s3_exclude\[0\]$$_DFF_P_')))
