# =============================================================================
# repair_settings.tcl : laypnr repair held to the sign-off limits
# =============================================================================

# laypnr's repair also buffers nets against crosstalk from their neighbours,
# over hardened blocks even without a sign-off aim, which no limit of the
# sign-off asks for. The setting stays in the database, so the floorplan
# sets it for every later step.
set_signoff_parts -noise_cures 0
