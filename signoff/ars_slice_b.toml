# =============================================================================
# ars_slice_b.toml : sign-off configuration of stepping B's slice
# =============================================================================

include = ["signoff/ars_slice.limits.toml", "signoff/ars_slice.shared.toml"]
name    = "ars_slice-b"
design  = "designs/ars_slice_b.json"

# As A's: the constraints audit needs three times the default hour.
patience = 3

# B's slice is the flow variant of its last change on A's routed slice.
[vars]
variant = "b2"

[files]
synth = "build/flow/ars_slice/synth_b/ars_slice.v"
def   = "build/flow/ars_slice/results/asap7/ars_slice/$variant/6_final.def"
gds   = "build/flow/ars_slice/results/asap7/ars_slice/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Metal-only changes
# -----------------------------------------------------------------------------

# Both changes reconnect spares that A placed and route again the nets
# they touch. Every cell of A keeps its master, place and orientation, and
# none is added. The spare flops hang on leaves of A's clock tree already,
# so the flop that change 2 takes leaves the tree as it was.
[frozen]
start  = "build/flow/ars_slice/results/asap7/ars_slice/base/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]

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

# Recorded only. The spare-use report names each spare and net.
[[goal]]
figure = "nets_rerouted"
