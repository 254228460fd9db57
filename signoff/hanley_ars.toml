# =============================================================================
# hanley_ars.toml : sign-off configuration of the top level
# =============================================================================

include = [
  "signoff/hanley_ars.limits.toml",
  "signoff/hanley_ars.bumps.toml",
  "signoff/hanley_ars.shared.toml",
]
design  = "designs/hanley_ars.json"

# Each tool's time-out five times over. The constraints audit of run r67
# had not ended after three hours: in the shift mode at SS it had walked
# every port once and two thirds of them a second time, at about 0.7 s a
# port, which leaves it some 40 minutes short.
patience = 5

# The routed slice's views; the early checks take the placed slice's.
[vars]
slice_views = "build/flow/ars_slice/views"

[files]
synth = "build/flow/hanley_ars/results/asap7/hanley_ars/base/1_2_yosys.v"
def   = "build/flow/hanley_ars/results/asap7/hanley_ars/base/6_final.def"
gds   = "build/flow/hanley_ars/results/asap7/hanley_ars/base/6_final.gds"

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

[[macro]]
name = "ars_slice"
lef  = "$slice_views/ars_slice.lef"
gds  = "build/flow/ars_slice/results/asap7/ars_slice/base/6_final.gds"
lib  = { slow = "$slice_views/ars_slice_slow.lib", typical = "$slice_views/ars_slice_typical.lib", fast = "$slice_views/ars_slice_fast.lib" }
