# =============================================================================
# top_pdn.tcl : power grid of the top, with M7 over the whole top
# =============================================================================

source [file join [file dirname [info script]] grid.tcl]

# M7 straps over the strip, the link band and the slices
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $::env(GRID_M7_SPACING) \
  -pitch $::env(GRID_M7_PITCH) -offset 0.600
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {ars_slice}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
