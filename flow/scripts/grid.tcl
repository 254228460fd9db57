# =============================================================================
# grid.tcl : power grid of the rows, M1 to M6, and of the register files
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Rails and straps; the top layer's straps are the level's supply pins
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $::env(GRID_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(GRID_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(GRID_M6_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Register files: M5 straps of their own across their M4 rails
# -----------------------------------------------------------------------------

# A register file draws its current through the M5 straps that cross its
# rails. The core's straps, 5.4 um apart, cross an 8.36 um macro only once
# or twice, and the drop along them reached 1.3% of the supply, so each
# macro gets denser straps that join the core's M6.
set halo [list $::env(GRID_MACRO_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
              $::env(GRID_MACRO_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_.*} -halo $halo
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(GRID_MACRO_M5_PITCH) -offset 0.300
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
