# =============================================================================
# config.mk : flow settings of the top level
# =============================================================================

FLOW_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE     := $(FLOW_ROOT)/build/flow/ars_slice/views

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME      = hanley_ars
export PLATFORM         = asap7
export VERILOG_FILES    = $(FLOW_ROOT)/build/flow/hanley_ars/synth/hanley_ars.v
export SDC_FILE         = $(FLOW_ROOT)/constraints/hanley_ars.func.sdc

export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export REGISTER_FILES   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(REGISTER_FILES) $(SLICE)/ars_slice_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(REGISTER_FILES) $(SLICE)/ars_slice_fast.lib
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE)/ars_slice.lef
export GDS_ALLOW_EMPTY  = fake.*

# Every step sees every setting, so that the pins placed with the floorplan
# are not placed again in the placement step.
export KEEP_VARS        = 1

export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/tools/hooks/parasitics.tcl

# Over the slices the top has only M7, which is vertical.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Four slices 4.056 um apart and a link band of eight rows set the width
# and the south part: 17,266 sites. The height of 758 rows (4.56:1) gives
# the strip 87.5 um, since at 5:1 the cut between slice 1's cell input
# pins and the ingress block asked for about a third more horizontal
# tracks than the strip had. The slice pitch is a whole number of M5 tracks, so that the slices'
# pins and the link pins under them stand on the top's tracks. The core
# stops one row short of the north and south edges, so that the grid's M5
# straps end there and leave the M5 pins on those edges a way out.
export DIE_AREA          = 0 0 932.364 204.66
export CORE_AREA         = 0 0.27 932.364 204.39

export FOOTPRINT_TCL     = $(FLOW_ROOT)/flow/scripts/top_pins.tcl
export PIN_LAYER_H       = M4
export PIN_LAYER_V       = M5
export TOP_SLICE_PITCH   = 234.096
export TOP_LINK_BAND     = 2.16
export TOP_INGRESS_WIDTH = 200.0

export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/top_floorplan.tcl
export SCAN_EXCLUDE      = *.stage1?_* *.out_sync?_*
export REPAIR_SETTINGS   = $(FLOW_ROOT)/tools/hooks/repair_settings.tcl

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export TOP_MACRO_HALO      = 1.0
export TOP_TABLE_CHANNEL   = 10.0

# The east copies stand 864 um east of the west ones, 20 times 43.2 um,
# the least common multiple of the site width, the M3, M5 and M7 track
# pitches and the M5 strap pitch. Their pins then meet tracks and straps
# exactly as the west copies' pins do, which route clean; 874.9 um apart,
# flush with the east edge, the router left over 600 faults at their pins.
export TOP_TABLE_EAST      = 865.0

# Regions over the west half of slice 0 and the east half of slice 3 keep
# each port's group select and agers beside its group-load copy.
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/top_regions.tcl
export TOP_REGIONS         = west 0 117.18 115.02 204.66 \
                               {g_port?[01]?.u_select.* u_table.g_macro?[0123]?.*} \
                             east 817.31 117.18 932.364 204.66 \
                               {g_port?[23]?.u_select.* u_table.g_macro?[4567]?.*}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# A halo of two microns leaves no rows in the 4.056 um channels between
# slices, so no cell is placed there. Below the slices a halo of 1 um left
# three rows of the link band, which the row cut drops entirely, so the
# link buffers went to the strip; half a micron keeps five.
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 0.5
export POST_TAPCELL_TCL  = $(FLOW_ROOT)/flow/scripts/channel_taps.tcl
export SHORT_ROW         = 14.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_TCL             = $(FLOW_ROOT)/flow/scripts/top_pdn.tcl
export GRID_PIN_LAYER      = M7
export GRID_M5_PITCH       = 5.4
export GRID_M6_PITCH       = 5.4
# The register files draw 6 mW each at the top (4.4 mW by their model
# and the 1.6 mW of the specification), and the drop in their rails set
# the top's worst figure, so their own M5 straps stand twice as dense as
# in the slice.
export GRID_MACRO_M5_PITCH = 1.08

# M7 straps cover two thirds of the layer: they carry each slice's current
# down to the slice's M6 pins, and the top's signals took 5% of M7's
# tracks at global route (run r42). At a 2.688 um pitch the drop reached
# 2.74% on VDD and 3.25% on VSS by the router's own analysis with the
# slices' power, against the top's 2%. At 1.344 um no track was left for
# the clock of the link band's spare flops over the slices (run r43).
export GRID_M7_PITCH       = 1.6
export GRID_M7_SPACING     = 0.256

# The register files' own straps reach 1 um beside them, as in the slice,
# whose macro pins routed clean; at the 2 um of the top's row halo the
# router left spacing faults at the pins of the group-load copies.
export GRID_MACRO_HALO_X   = 1.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains of at most 400 flops, 0 to 94 on clk_core and 95 on clk_ring;
# chains 96 to 287 pass through to the slices.
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/top_after_global_place.tcl
export LINK_BAND_TCL         = $(FLOW_ROOT)/flow/scripts/link_band.tcl
export SCAN_STITCH_TCL       = $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS           = clk_core 0-94 clk_ring 95
export SCAN_CHAIN_LIMIT      = 400
export SCAN_BAND             = 5.4

# Spares: a 42 x 4 lattice over the strip and 24 clusters along the link
# band, so that every site is within 25 um of a cluster in x plus y.
export SPARES_TCL            = $(FLOW_ROOT)/flow/scripts/spares.tcl
export SPARE_LATTICE         = 42 4 0 117.18 932.364 204.66
export SPARE_BANDS           = 24 1.08 0 932.364
export SPARE_REACH           = 25.0
export SPARE_CLOCK           = clk_core
export SPARE_DENSE_SPACING   = 4.0
export SPARE_DENSE           =

export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/top_placement.tcl
export PLACE_SETUP_MARGIN    = 0
export PLACE_TNS_PERCENT     = 100

# Scan enable tree: leaves drive at most 24 loads within 40 um
export SCAN_ENABLE_LEAF      = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_BRANCH    = BUFx12f_ASAP7_75t_R
export SCAN_ENABLE_FANOUT    = 24
export SCAN_ENABLE_SPAN      = 40

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The slices are sinks whose insertion delay their timing views give, so the
# tree reaches the top's own flops as late as the slices' flops. The group-load
# macros join the register tree after it is built, as in the slice.
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/scripts/clock_tree_before.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/scripts/clock_tree_after.tcl
export MACRO_CLOCK_CELLS      = fakeregfile_*
export MACRO_CLOCK_PINS       = rclk wclk
export MACRO_CLOCK_BUFFER     = BUFx6f_ASAP7_75t_R
# The buffers that a net feeding register files' leaf buffers may be driven
# by, so that the builder's own leaves on it keep their arrival.
export CLOCK_FEED_BUFFERS     = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export FLOW_SDC               = $(SDC_FILE)
export FLOW_SHIFT_SDC         = $(FLOW_ROOT)/constraints/hanley_ars.shift.sdc
export SCAN_PORT_BUFFER       = BUFx2_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1

# Each clock gate is copied for every 64 neighbouring registers, so that the
# tree reaches it low in its branch: one gate for 512 registers stood
# 343 ps ahead of them, which its enable lost from the port budget (run r67).
export CLOCK_GATE_GROUP       = 64

# Each slice's clock pins are delayed until the slice's flops, by the mean
# insertion that the slice's own run measured at each corner, arrive with
# the top's at SS and at FF, as near as one chain allows at both.
export BLOCK_MASTER           = ars_slice
export BLOCK_INSERTION        = slow late  $(SLICE)/ars_slice_slow.insertion \
                                fast early $(SLICE)/ars_slice_fast.insertion
export BLOCK_CLOCK_BUFFER     = BUFx4f_ASAP7_75t_R
export BLOCK_CLOCK_TOLERANCE  = 10

# The flow's shift mode times the scan enable and scan mode free from here
# on, so that repair sees the slews of their trees.
export SCAN_FREE_PORTS        = scan_en scan_mode
export CTS_ARGS               = -max_skew 30 -max_slew 50
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 6

# The core inputs are repaired for hold as if their data changed 25 ps
# ahead of the mean arrival. The port budgets count from the top's mean
# here, and from the mean of every register in flat timing, which at FF
# stands up to 25 ps earlier, since the slices' paths scale down from SS
# more than the top's (run r85, where inputs missed hold flat by 12 ps).
export PORT_HOLD_MARGIN       = 25
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                                HB4xp67_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

export GLOBAL_ROUTE_ARGS      = -congestion_iterations 50 -verbose

# Slew is repaired 15% and load 10% inside their limits: the sign-off
# extraction read a 165 um repeater net of run r42 at 331 ps, which the
# router had left under its limit of 320 ps.
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 10

# Capacity kept back for the detailed router, by layer, as in the slice
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_ROOT)/flow/scripts/top_global_route.tcl
export ROUTE_LAYER_RESERVE    = M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.15 M7 0.15
export GROUTE_HOLD_MARGIN     = -0.5

# Repair cells on link paths are brought back into the link band, and the
# scan mode's tree is repaired for slew and kept.
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_ROOT)/flow/scripts/top_after_global_route.tcl

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

export DETAILED_ROUTE_END_ITERATION = 64

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Last misses on the routed database, repaired on its extraction before the
# fillers go in
export PRE_FILLCELL_TCL       = $(FLOW_ROOT)/flow/scripts/top_eco.tcl
export ROUTED_REPAIR          = $(FLOW_ROOT)/tools/hooks/routed_repair.tcl
export ECO_SETUP_MARGIN       = 5
export ECO_ROUNDS             = 3

# The sign-off's timer read the far end of net58014 (83 um, 39 fF) in the
# routed top of r102 at 342 ps against the 320 ps limit, and the router's
# timer at 240 ps, inside its 15% margin: its driver takes twice the drive.
export ECO_DRIVERS            = load_slew58558 BUFx6f_ASAP7_75t_R

# Buffer of an input port whose loads repair had left on the port's net
export PORT_BUFFER            = BUFx4f_ASAP7_75t_L

# Hold keeps 12 ps in hand. The device inputs' budgets count from the
# top's mean arrival here and from the mean of every register in flat
# timing, which stands about 20 ps earlier at FF. Flat timing read the
# ingress buffers' inputs at -6.6 ps with 3 ps in hand (run r76) and at
# -4.7 ps with 12, for 7,000 more cells (run r77). With a margin of 1 ps
# the repair padded 5,610 ends that met hold (run r44).
export ECO_HOLD_MARGIN        = 12

# The scan mode's tree is repaired for slew in the last repair as well.
export ECO_FREE_PORTS         = scan_mode

# Every net is priced exactly, and slew keeps its margin, since the final
# extraction found a 102 um net of run r44 4 ps over its limit after the
# repair had priced it quickly.
export ECO_EXTRACT_ARGS       = -exact
export ECO_DESIGN_ARGS        = -slew_margin $(SLEW_MARGIN) -cap_margin $(CAP_MARGIN)

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1
export PRE_FINAL_REPORT_TCL   = $(FLOW_ROOT)/flow/scripts/drop_regions.tcl

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The slices' layout comes from the slice's own GDS.
export ADDITIONAL_GDS         = $(FLOW_ROOT)/build/flow/ars_slice/results/asap7/ars_slice/base/6_final.gds
