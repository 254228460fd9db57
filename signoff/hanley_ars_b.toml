# =============================================================================
# hanley_ars_b.toml : sign-off configuration of stepping B's top level
# =============================================================================

include = [
  "signoff/hanley_ars.limits.toml",
  "signoff/hanley_ars.bumps.toml",
  "signoff/hanley_ars.shared.toml",
]
name    = "hanley_ars-b"
design  = "designs/hanley_ars_b.json"

# As A's: the constraints audit needs five times the default hour.
patience = 5

# B's top is A's routed top with B's slice in it. The slice's views come
# from B's routed slice, the variant of its last change.
[vars]
variant     = "b2"
slice_views = "build/flow/ars_slice/views_b"

[files]
synth = "build/flow/hanley_ars/results/asap7/hanley_ars/base/1_2_yosys.v"
def   = "build/flow/hanley_ars/results/asap7/hanley_ars/b/6_final.def"
gds   = "build/flow/hanley_ars/results/asap7/hanley_ars/b/6_final.gds"

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

[[macro]]
name = "ars_slice"
lef  = "$slice_views/ars_slice.lef"
gds  = "build/flow/ars_slice/results/asap7/ars_slice/$variant/6_final.gds"
lib  = { slow = "$slice_views/ars_slice_slow.lib", typical = "$slice_views/ars_slice_typical.lib", fast = "$slice_views/ars_slice_fast.lib" }

# -----------------------------------------------------------------------------
# Unchanged top
# -----------------------------------------------------------------------------

# Neither change touches the top, whose database is A's own, so every
# cell, connection and wire of it is kept.
[frozen]
start  = "build/flow/hanley_ars/results/asap7/hanley_ars/base/6_final.odb"
keep   = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
