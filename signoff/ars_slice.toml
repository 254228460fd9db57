# =============================================================================
# ars_slice.toml : sign-off configuration of the slice partition
# =============================================================================

include = "signoff/ars_slice.limits.toml"
design  = "designs/ars_slice.json"

[files]
synth = "build/flow/ars_slice/results/asap7/ars_slice/base/1_2_yosys.v"
def   = "build/flow/ars_slice/results/asap7/ars_slice/base/6_final.def"
gds   = "build/flow/ars_slice/results/asap7/ars_slice/base/6_final.gds"

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ars_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ars_slice.shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "raw resets, asserted at once and released through the two-flop synchronizer of each domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "in scan mode the synchronizers' bypass drives the registers from the pins, which the tester holds during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.ack_core"]
reason = "request and acknowledge of the ring node's four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_*", "u_ring_node.data_core", "u_ring_node.error_core"]
reason = "access fields held by the ring side while the request is high, and read data held by the core side while the acknowledge is high"
