# =============================================================================
# ars_slice.layout.sdc : slice layout margins beyond the functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# S3 aged-load registers
# -----------------------------------------------------------------------------

# Stepping B's link select adds spare gates between the aged loads and the
# exclude-mask register, as a metal change on this layout. The layout
# therefore times the aged loads 330 ps ahead of the clock's own setup
# uncertainty, so that the gates find that time at the aged-load inputs.
# Sign-off and the hand-off views read the functional mode alone.
set aged_clock_pins {}
foreach pin [get_pins -of_objects [get_cells u_tx.u_select.s3_aged*]] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend aged_clock_pins $pin
  }
}
set_clock_uncertainty -setup 368 $aged_clock_pins
