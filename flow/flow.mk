# =============================================================================
# flow.mk : both levels from synthesis to GDS and hand-off views
# =============================================================================

FLOW_BUILD   := build/flow
FLOW_THREADS ?= 8
FLOW_CPUS    ?= 0-7
PIN           = taskset -c $(FLOW_CPUS)

include tools/flow.mk

flow_dir     = $(FLOW_BUILD)/$(1)
flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_keys    = $(FLOW_BUILD)/$(1)/keys

.PHONY: synth-slice synth-top place-slice place-top cts-slice cts-top grt-slice grt-top \
        route-slice route-top views-slice views-top views views-a gds signoff-slice signoff-top signoff \
        ci-flow early check-floorplan flow-force

flow-force:

# -----------------------------------------------------------------------------
# Content keys
# -----------------------------------------------------------------------------

# A key file changes only when the content it is made from changes, so a
# stage reruns from the first one whose inputs were edited, not touched.
# write_key FILE, COMMAND
write_key = mkdir -p $(dir $(1)) && { $(2); } | sha256sum > $(1).new && \
            { cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); }

# copy_if_changed SOURCE, TARGET
copy_if_changed = mkdir -p $(dir $(2)) && { cmp -s $(1) $(2) || cp -f $(1) $(2); }

stage_title_design    = Design
stage_title_floorplan = Floorplan
stage_title_macros    = Macro placement
stage_title_taps      = Taps
stage_title_grid      = Power grid
stage_title_placement = Placement
stage_title_cts       = Clock tree
stage_title_groute    = Global route
stage_title_droute    = Detailed route
stage_title_eco       = ECO
stage_title_finish    = Finish

# PICTURE DEF, IMAGE, BLOCK LEFS, ROUTED: a small PNG of a layout, in eight
# colours
PICTURE = QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS='$(3)' \
          ROUTED=$(4) openroad -exit -no_init flow/scripts/picture.tcl > $(2).log 2>&1 || \
          { tail -20 $(2).log; exit 1; }; convert $(2) -colors 8 PNG8:$(2)

# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------

# level_rules LEVEL, RTL FOLDERS, BLOCK VIEWS, BLOCK VIEWS FOR SYNTHESIS
define level_rules

$(1)_config  := flow/$(1)/config.mk
$(1)_results := $(call flow_results,$(1))
$(1)_keys    := $(call flow_keys,$(1))
$(1)_synth   := $(call flow_dir,$(1))/synth
$(1)_rtl     := $$(sort $$(foreach folder,common $(2),$$(wildcard rtl/$$(folder)/*.sv)))
$(1)_router   = SDC=constraints/$(1).func.sdc CORNERS='slow fast' \
                LIBS_slow='$$(LIBS_slow) $$(filter %_slow.lib,$(3))' \
                LIBS_fast='$$(LIBS_fast) $$(filter %_fast.lib,$(3))'
$(1)_report   = $$(call ROUTER_SCRIPT,flow/scripts/report_stage.tcl,$$@,$$($(1)_router) DATABASE=$$< $$(1))

# Synthesis
$$($(1)_keys)/synth.key: flow-force
	@$$(call write_key,$$@,cat $$($(1)_rtl) constraints/$(1).func.sdc tools/synth.tcl)

$$($(1)_synth)/$(1).v: $$($(1)_keys)/synth.key $(filter %_slow.lib,$(4))
	@mkdir -p $$($(1)_synth)
	$$(call SYNTHESIZE,$(1),$$($(1)_synth),$(filter %_slow.lib,$(4))) > $$($(1)_synth).log 2>&1 || \
	  { tail -40 $$($(1)_synth).log; exit 1; }
	@$$(call SYNTHESIS_FAULTS,$$($(1)_synth).log) || \
	  { echo "synthesis read the RTL otherwise than simulation does"; rm -f $$@; exit 1; }

$$($(1)_results)/1_2_yosys.v: $$($(1)_synth)/$(1).v
	@$$(call copy_if_changed,$$<,$$@)

# The layout reads the functional mode and the level's layout margins, if
# it has any. The later stages read the same file from the level's folder.
$$($(1)_results)/1_2_yosys.sdc: constraints/$(1).func.sdc $$(wildcard constraints/$(1).layout.sdc)
	@mkdir -p $$(dir $$@) && cat $$^ > $$@.new && \
	  { cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@; }
	@$$(call copy_if_changed,$$@,$$(call flow_dir,$(1))/layout.sdc)

# Stage keys: the design's settings, the stage's settings and its scripts
$$($(1)_keys)/%.key: flow-force
	@$$(call write_key,$$@,python3 scripts/stage_key.py $$($(1)_config) Design '$$(stage_title_$$*)')

# Floorplan, macros, taps and grid
$$($(1)_results)/1_synth.odb: $$($(1)_results)/1_2_yosys.v $$($(1)_results)/1_2_yosys.sdc \
                             $$($(1)_keys)/design.key $(3)
	$$(call ORFS,$(1),do-1_synth)

$$($(1)_results)/2_1_floorplan.odb: $$($(1)_results)/1_synth.odb $$($(1)_keys)/floorplan.key
	$$(call ORFS,$(1),do-2_1_floorplan)

$$($(1)_results)/2_2_floorplan_macro.odb: $$($(1)_results)/2_1_floorplan.odb $$($(1)_keys)/macros.key
	$$(call ORFS,$(1),do-2_2_floorplan_macro)

$$($(1)_results)/2_3_floorplan_tapcell.odb: $$($(1)_results)/2_2_floorplan_macro.odb $$($(1)_keys)/taps.key
	$$(call ORFS,$(1),do-2_3_floorplan_tapcell)

$$($(1)_results)/2_4_floorplan_pdn.odb: $$($(1)_results)/2_3_floorplan_tapcell.odb $$($(1)_keys)/grid.key
	$$(call ORFS,$(1),do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# Placement
$$($(1)_results)/3_3_place_gp.odb: $$($(1)_results)/2_4_floorplan_pdn.odb $$($(1)_keys)/placement.key
	$$(call ORFS,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$$($(1)_results)/3_5_place_dp.odb: $$($(1)_results)/3_3_place_gp.odb
	$$(call ORFS,$(1),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$$($(1)_results)/3_place_report.log: $$($(1)_results)/3_5_place_dp.odb
	$$(call $(1)_report,WIRES=placement CLOCK_TREE=0)

# Clock tree, with its setup and hold repair
$$($(1)_results)/4_1_cts.odb: $$($(1)_results)/3_5_place_dp.odb $$($(1)_keys)/cts.key
	$$(call ORFS,$(1),do-4_1_cts do-4_cts)

$$($(1)_results)/4_cts_report.log: $$($(1)_results)/4_1_cts.odb
	$$(call $(1)_report,WIRES=placement CLOCK_TREE=1)

# Global route, where layouts are judged before detailed routing
$$($(1)_results)/5_1_grt.odb: $$($(1)_results)/4_1_cts.odb $$($(1)_keys)/groute.key
	$$(call ORFS,$(1),do-5_1_grt)

$$($(1)_results)/5_1_grt_report.log: $$($(1)_results)/5_1_grt.odb
	$$(call $(1)_report,WIRES=global_routing GUIDES=$$($(1)_results)/route.guide CLOCK_TREE=1)

# Detailed route
$$($(1)_results)/5_2_route.odb: $$($(1)_results)/5_1_grt.odb $$($(1)_keys)/droute.key
	$$(call ORFS,$(1),do-5_2_route)

# Last repair on the routed database, fillers, the final database and its
# DEF and netlist, then the GDS
$$($(1)_results)/6_final.odb: $$($(1)_results)/5_2_route.odb $$($(1)_keys)/eco.key $$($(1)_keys)/finish.key
	$$(call ORFS,$(1),do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report)

$$($(1)_results)/6_final.def: $$($(1)_results)/6_final.odb ;

$$($(1)_results)/6_final.gds: $$($(1)_results)/6_final.odb
	$$(call ORFS,$(1),do-gds)

$$($(1)_results)/6_final_report.log: $$($(1)_results)/6_final.odb
	$$(call $(1)_report,WIRES=extracted SPEF=$$($(1)_results)/6_final.spef CLOCK_TREE=1)

# DEF of a saved stage, for the checks, the picture and early sign-off
$$($(1)_results)/%.def: $$($(1)_results)/%.odb
	$$(call ROUTER_SCRIPT,flow/scripts/write_def.tcl,$$@.log,DATABASE=$$< DEF=$$@)

$$($(1)_results)/3_place.png: $$($(1)_results)/3_5_place_dp.def
	$$(call PICTURE,$$<,$$@,$(filter %.lef,$(3)),0)

$$($(1)_results)/6_final.png: $$($(1)_results)/6_final.def
	$$(call PICTURE,$$<,$$@,$(filter %.lef,$(3)),1)

endef

SLICE_VIEWS  := $(call flow_dir,ars_slice)/views
SLICE_PLACED := $(SLICE_VIEWS)/placed
slice_views   = $(1)/ars_slice.lef $(1)/ars_slice_slow.lib $(1)/ars_slice_fast.lib $(1)/ars_slice_typical.lib

# The top is laid out on the routed slice's views. Its synthesis and the
# early checks take those of the placed slice, so that they do not wait for
# the slice's routing.
$(eval $(call level_rules,ars_slice,slice,,))
$(eval $(call level_rules,hanley_ars,slice top,$(call slice_views,$(SLICE_VIEWS)),$(call slice_views,$(SLICE_PLACED))))

# The top's GDS takes in the slice's.
$(hanley_ars_results)/6_final.gds: $(ars_slice_results)/6_final.gds

# -----------------------------------------------------------------------------
# Slice views for the top and for hand-off
# -----------------------------------------------------------------------------

# The views are timed without the driving cell of the slice's inputs, which
# would otherwise be counted into every arc, and each corner's view is
# written in a session of its own, since a session with both corners gives
# the fast view the slow clock-to-output.
$(SLICE_VIEWS)/views.sdc: constraints/ars_slice.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# slice_view FOLDER, DATABASE, WIRES, CLOCK TREE
define slice_view
$(1)/ars_slice_%.lib: $(2) $(SLICE_VIEWS)/views.sdc
	@mkdir -p $(1)
	$$(call ROUTER_SCRIPT,flow/scripts/abstract.tcl,$(1)/abstract_$$*.log,\
	  SDC=$(SLICE_VIEWS)/views.sdc CORNERS=$$* LIBS_$$*='$$(LIBS_$$*)' DATABASE=$(2) \
	  CORNER=$$* VIEWS=$(1) WIRES=$(3) CLOCK_TREE=$(4))

$(1)/ars_slice.lef: $(1)/ars_slice_slow.lib
endef

# Mean clock arrival of the routed slice's flops at each corner, which the
# top's tree brings its own flops to
$(SLICE_VIEWS)/ars_slice_%.insertion: $(ars_slice_results)/6_final.odb $(SLICE_VIEWS)/views.sdc flow/scripts/clock_insertion.tcl
	$(call ROUTER_SCRIPT,flow/scripts/clock_insertion.tcl,$(SLICE_VIEWS)/insertion_$*.log,\
	  SDC=$(SLICE_VIEWS)/views.sdc CORNERS=$* LIBS_$*='$(LIBS_$*)' DATABASE=$< CORNER=$* \
	  WIRES=extracted SPEF=$(ars_slice_results)/6_final.spef CLOCK_TREE=1 INSERTION=$@)

$(hanley_ars_results)/4_1_cts.odb: $(SLICE_VIEWS)/ars_slice_slow.insertion $(SLICE_VIEWS)/ars_slice_fast.insertion

$(eval $(call slice_view,$(SLICE_PLACED),$(ars_slice_results)/3_5_place_dp.odb,placement,0))
$(eval $(call slice_view,$(SLICE_VIEWS),$(ars_slice_results)/6_final.odb,extracted SPEF=$(ars_slice_results)/6_final.spef,1))

# Netlist, parasitics and constraints that go with the views
$(SLICE_VIEWS)/ars_slice.v: $(ars_slice_results)/6_final.odb
	cp $(ars_slice_results)/6_final.v $@

$(SLICE_VIEWS)/ars_slice.spef: $(ars_slice_results)/6_final.odb
	cp $(ars_slice_results)/6_final.spef $@

$(SLICE_VIEWS)/ars_slice.sdc: constraints/ars_slice.func.sdc
	cp $< $@

# -----------------------------------------------------------------------------
# Hand-off views of the top
# -----------------------------------------------------------------------------

# As the slice's, each corner in a session of its own, with the slices
# timed by their own views.
TOP_VIEWS := $(call flow_dir,hanley_ars)/views

$(TOP_VIEWS)/views.sdc: constraints/hanley_ars.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_VIEWS)/hanley_ars_%.lib: $(hanley_ars_results)/6_final.odb $(TOP_VIEWS)/views.sdc $(SLICE_VIEWS)/ars_slice_%.lib
	$(call ROUTER_SCRIPT,flow/scripts/abstract.tcl,$(TOP_VIEWS)/abstract_$*.log,\
	  SDC=$(TOP_VIEWS)/views.sdc CORNERS=$* LIBS_$*='$(LIBS_$*) $(SLICE_VIEWS)/ars_slice_$*.lib' \
	  DATABASE=$< CORNER=$* VIEWS=$(TOP_VIEWS) WIRES=extracted SPEF=$(hanley_ars_results)/6_final.spef \
	  CLOCK_TREE=1)

$(TOP_VIEWS)/hanley_ars.lef: $(TOP_VIEWS)/hanley_ars_slow.lib ;

$(TOP_VIEWS)/hanley_ars.%: $(hanley_ars_results)/6_final.odb $(hanley_ars_results)/6_final.gds
	@mkdir -p $(@D)
	cp $(hanley_ars_results)/6_final.$* $@

TOP_HANDOFF = $(foreach corner,slow fast typical,$(TOP_VIEWS)/hanley_ars_$(corner).lib) \
              $(foreach kind,lef v spef sdc gds,$(TOP_VIEWS)/hanley_ars.$(kind))

# -----------------------------------------------------------------------------
# Hand-off folders
# -----------------------------------------------------------------------------

VIEWS_DIR    := build/views
VIEW_CORNERS := slow fast typical
VIEW_MODES   := func shift

# level_folder LEVEL, VIEWS, GDS: one folder with every view of a level, the
# constraints of both modes among them
define level_folder
$(VIEWS_DIR)/$(1)/$(1).gds: $(3)
	@mkdir -p $$(@D)
	cp -f $$< $$@

$(VIEWS_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp -f $$< $$@

$(VIEWS_DIR)/$(1)/$(1)%: $(2)/$(1)%
	@mkdir -p $$(@D)
	cp -f $$< $$@
endef

level_folder_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v .spef \
                       $(VIEW_MODES:%=.%.sdc) $(VIEW_CORNERS:%=_%.lib))

$(eval $(call level_folder,ars_slice,$(SLICE_VIEWS),$(ars_slice_results)/6_final.gds))
$(eval $(call level_folder,hanley_ars,$(TOP_VIEWS),$(TOP_VIEWS)/hanley_ars.gds))

VIEWS_A = $(call level_folder_files,ars_slice) $(call level_folder_files,hanley_ars) \
          $(VIEW_CORNERS:%=$(VIEWS_DIR)/ars_slice/ars_slice_%.insertion)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

synth-slice: $(ars_slice_synth)/ars_slice.v
synth-top: $(hanley_ars_synth)/hanley_ars.v

place-slice: $(ars_slice_results)/3_place_report.log $(ars_slice_results)/3_place.png
place-top: $(hanley_ars_results)/3_place_report.log $(hanley_ars_results)/3_place.png

cts-slice: $(ars_slice_results)/4_cts_report.log
cts-top: $(hanley_ars_results)/4_cts_report.log

grt-slice: $(ars_slice_results)/5_1_grt_report.log
grt-top: $(hanley_ars_results)/5_1_grt_report.log

route-slice: $(ars_slice_results)/6_final_report.log $(ars_slice_results)/6_final.png
route-top: $(hanley_ars_results)/6_final_report.log $(hanley_ars_results)/6_final.png

views-slice: $(call slice_views,$(SLICE_VIEWS)) $(SLICE_VIEWS)/ars_slice.v $(SLICE_VIEWS)/ars_slice.sdc \
             $(foreach corner,slow fast typical,$(SLICE_VIEWS)/ars_slice_$(corner).insertion) \
             $(SLICE_VIEWS)/ars_slice.spef \
             $(ars_slice_results)/6_final.gds

gds: $(ars_slice_results)/6_final.gds $(hanley_ars_results)/6_final.gds

views-top: $(TOP_HANDOFF)

# Stepping B's folders will come from the routed databases of its ECO,
# under build/views/b, and join views beside stepping A's.
views: views-a
views-a: $(VIEWS_A)

# -----------------------------------------------------------------------------
# Sign-off of each level
# -----------------------------------------------------------------------------

# One whole run at a time, since a run of the top takes most of the memory.
# The top's run needs the slice's own run on the same GDS.
# The release's run writes its figures to runs/signoff.csv with
# SIGNOFF_FLAGS=--record, and later runs are held to them.
SIGNOFF_OUT   := build/signoff
SIGNOFF_FLAGS ?=

signoff-slice: route-slice views-slice
	$(PIN) signoff run signoff/ars_slice.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ars_slice

signoff-top: route-top gds
	$(PIN) signoff run signoff/hanley_ars.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hanley_ars

# Every level to GDS, then the command on each level and the project's own
# checks; every step runs, and the first failure does not hide the others.
signoff: gds views-slice views-top route-slice route-top
	@failed=""; \
	for step in signoff-slice signoff-top checks; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# The slice through global placement, held to its constraints and supplies,
# then its last netlist proved equal to the RTL.
CI_DIR := $(call flow_dir,ars_slice)/ci
ci-flow: $(ars_slice_results)/3_3_place_gp.odb
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)/net $(CI_DIR)/ref
	$(call ROUTER_SCRIPT,flow/scripts/ci_checks.tcl,$(CI_DIR)/checks.log,\
	  $(ars_slice_router) DATABASE=$< NETLIST=$(CI_DIR)/net/net.v SETUP_REPORT=$(CI_DIR)/check_setup.txt)
	cp -r $(ars_slice_synth)/stages $(CI_DIR)/net/stages
	$(call REFERENCE,ars_slice,$(CI_DIR)/ref/ref.v) > $(CI_DIR)/reference.log 2>&1 || \
	  { tail -40 $(CI_DIR)/reference.log; exit 1; }
	$(call EQUIVALENCE,$(CI_DIR),ars_slice,clk_core clk_ring)

# The placed slice and the flow's settings against the floorplan and scan
# targets, the top as well where it is placed, and the check itself against
# a floorplan known to be wrong and a list of open targets gone stale. A
# target listed in flow/open_targets, with its reason, is reported as open
# and does not stop the run.
TOP_PLACED = $(wildcard $(hanley_ars_results)/3_5_place_dp.def)
check-floorplan: $(ars_slice_results)/3_5_place_dp.def $(if $(TOP_PLACED),$(SLICE_PLACED)/ars_slice.lef)
	python3 scripts/check_floorplan.py --level ars_slice --def $< --config $(ars_slice_config) \
	  --open flow/open_targets
	$(if $(TOP_PLACED),python3 scripts/check_floorplan.py --level hanley_ars --def $(TOP_PLACED) \
	  --config $(hanley_ars_config) --lef $(SLICE_PLACED)/ars_slice.lef --open flow/open_targets)
	! python3 scripts/check_floorplan.py --level ars_slice --def $< --config $(ars_slice_config) \
	  --open tests/cases/floorplan/stale_open > $(FLOW_BUILD)/check_floorplan_stale.log 2>&1
	grep -q "^FAIL outline is listed as open" $(FLOW_BUILD)/check_floorplan_stale.log
	! python3 scripts/check_floorplan.py --level ars_slice \
	  --def tests/cases/floorplan/bad_slice.def --config tests/cases/floorplan/bad_slice.mk \
	  > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1
	grep -q "^FAIL" $(FLOW_BUILD)/check_floorplan_bad.log

# Constraints and taps of every level before routing: the slice as CI
# places it, the top from its placement where there is one, else from its
# netlist.
early: $(ars_slice_results)/3_3_place_gp.def $(hanley_ars_synth)/hanley_ars.v $(call slice_views,$(SLICE_PLACED))
	$(PIN) signoff run signoff/ars_slice.toml --early $(ars_slice_results)/3_3_place_gp.def
	$(PIN) signoff run signoff/hanley_ars.toml -D slice_views=$(SLICE_PLACED) --early \
	  $(firstword $(wildcard $(hanley_ars_results)/3_5_place_dp.def) $(hanley_ars_synth)/hanley_ars.v)

# -----------------------------------------------------------------------------
# Stepping B
# -----------------------------------------------------------------------------

include flow/eco.mk
