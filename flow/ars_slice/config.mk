# =============================================================================
# config.mk : flow settings of the slice partition
# =============================================================================

FLOW_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME      = ars_slice
export PLATFORM         = asap7
export VERILOG_FILES    = $(FLOW_ROOT)/build/flow/ars_slice/synth/ars_slice.v
export SDC_FILE         = $(FLOW_ROOT)/constraints/ars_slice.func.sdc

export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export REGISTER_FILES   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(REGISTER_FILES)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(REGISTER_FILES)
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY  = fake.*

# Every step sees every setting, so that the pins placed with the floorplan
# are not placed again in the placement step.
export KEEP_VARS        = 1

export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/tools/hooks/parasitics.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline 2:1, long edges north and south, on the site and row grid, sized
# for 56% utilization with scan flops and spares. The core stops one row
# short of the north and south edges, so that the grid's M5 straps end
# there and leave the M5 pins on those edges a way out.
export DIE_AREA         = 0 0 230.04 115.02
export CORE_AREA        = 0 0.27 230.04 114.75

export FOOTPRINT_TCL    = $(FLOW_ROOT)/flow/scripts/slice_pins.tcl
export PIN_LAYER_H      = M4
export PIN_LAYER_V      = M5
export SLICE_PIN_CENTRE = 14.0

export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_EXCLUDE     = *.stage1?_* *.out_sync?_*

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/scripts/slice_macros.tcl
export SLICE_TX_MACROS     = u_tx.u_buffer.*
export SLICE_RX_MACROS     = u_rx.u_buffer.*
export SLICE_TABLE_MACROS  = u_tx.u_table.*
export SLICE_LINK_BAND     = 9.72
export SLICE_MACRO_HALO    = 1.0
export MACRO_PLACE_HALO    = 1.0 1.0
export SLICE_CHANNEL       = 10.0
export SLICE_ROW_CHANNEL   = 5.4

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# The rows in the channels between facing macros are too short for the
# standard insertion, so each gets a tap at both ends.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_TAPCELL_TCL  = $(FLOW_ROOT)/flow/scripts/channel_taps.tcl
export SHORT_ROW         = 14.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_TCL             = $(FLOW_ROOT)/flow/scripts/grid.tcl
export GRID_PIN_LAYER      = M6
# M5 pairs every 2.7 um: at 5.4 um the cells' rails between two straps
# dropped 7.25 mV, over the slice's share of 7 mV.
export GRID_M5_PITCH       = 2.7
export GRID_M6_PITCH       = 5.4
export GRID_MACRO_M5_PITCH = 2.16
export GRID_MACRO_HALO_X   = 1.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains of at most 400 flops, 0 to 46 on clk_core and 47 on clk_ring
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/after_global_place.tcl
export SCAN_STITCH_TCL       = $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS           = clk_core 0-46 clk_ring 47
export SCAN_CHAIN_LIMIT      = 400
export SCAN_BAND             = 5.4

# Spares: a 12 x 6 lattice, so that every site is within 25 um of a
# cluster in x plus y, and six clusters each next to S2 and next to the
# reorder timers and status register.
export SPARES_TCL            = $(FLOW_ROOT)/flow/scripts/spares.tcl
export SPARE_LATTICE         = 12 6 0 0 230.04 115.02
export SPARE_BANDS           =
export SPARE_REACH           = 25.0
export SPARE_CLOCK           = clk_core
export SPARE_DENSE_SPACING   = 4.0
export SPARE_DENSE           = {u_tx.u_select.s2_* u_tx.u_select.s3_*} 6 \
                               {u_tx.u_select.s3_exclude*} 2 \
                               {u_rx.u_reorder.g_context*timer*} 3 {u_regs.*} 3

export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/place_repair.tcl
export PLACE_SETUP_MARGIN    = 0
export PLACE_TNS_PERCENT     = 100

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The register files' clock pins join the register tree after it is built.
# Timing is repaired once the constraints are read again against the tree,
# since port budgets count from its mean arrival.
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/scripts/clock_tree_before.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/scripts/clock_tree_after.tcl
export MACRO_CLOCK_CELLS      = fakeregfile_*
export MACRO_CLOCK_PINS       = rclk wclk
# The register files' leaf buffer is an SLVT one: through the RVT buffer
# their clock pins stood 264 to 293 ps at SS against the registers' mean
# of 217 ps, which cost stepping B's exclude-mask paths from the load
# tables 107 ps.
export MACRO_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_SL
# The buffers that a net feeding register files' leaf buffers may be driven
# by, so that the builder's own leaves on it keep their arrival.
export CLOCK_FEED_BUFFERS     = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export FLOW_SDC               = $(FLOW_ROOT)/build/flow/ars_slice/layout.sdc
export FLOW_SHIFT_SDC         = $(FLOW_ROOT)/constraints/ars_slice.shift.sdc
export SCAN_PORT_BUFFER       = BUFx2_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1

# The flow's shift mode times the scan enable and scan mode free from here
# on, so that repair sees the slews of their trees.
export SCAN_FREE_PORTS        = scan_en scan_mode
# The tree is built of SLVT buffers, as the top's is, so that both levels'
# insertion scales alike from SS to FF. RVT buffers gave the slice 339 ps
# at SS and 0.57 of that at FF, against the top's 0.68.
export CTS_ARGS               = -max_skew 30 -max_slew 50 \
                                -buf_list {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 6
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                                HB4xp67_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

export GLOBAL_ROUTE_ARGS      = -congestion_iterations 50 -verbose

# Slew and load are repaired 10% inside their limits, since the sign-off
# extraction read a few nets 2% slower than the router's.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

# Capacity kept back for the detailed router, by layer. M2 holds the pin
# access of the rows. M6 has no cell pins, and its only obstacles, the
# grid's straps, are already taken off its capacity.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_ROOT)/flow/scripts/route_layers.tcl
export ROUTE_LAYER_RESERVE    = M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.15

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

export DETAILED_ROUTE_END_ITERATION = 64

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Last misses on the routed database, repaired on its extraction before the
# fillers go in
export PRE_FILLCELL_TCL       = $(FLOW_ROOT)/flow/scripts/eco_repair.tcl
export ROUTED_REPAIR          = $(FLOW_ROOT)/tools/hooks/routed_repair.tcl
export ECO_SETUP_MARGIN       = 5

# Hold inside the slice can read a few ps worse in flat timing of the
# whole block than in the slice's own sign-off, so the slice keeps 8 ps,
# 3 ps more than the runs up to r63 kept.
export ECO_HOLD_MARGIN        = 8
export ECO_ROUNDS             = 3

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1
