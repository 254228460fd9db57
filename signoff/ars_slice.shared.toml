# =============================================================================
# ars_slice.shared.toml : slice sign-off settings of both steppings
# =============================================================================

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv", "rtl/macros/fakeregfile_scramble.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv", "rtl/macros/fakeregfile_scramble.sv"]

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
# Port budgets, derived from the top's in the plan's section on slice budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["cin_valid", "cin_data*", "cout_credit", "cin_credit", "cin_nolink", "cout_valid", "cout_data*", "gload_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["lnk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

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
from   = ["u_node.request", "u_node.ack_core", "u_node.ring_running"]
reason = "request and acknowledge of the ring node's four-phase handshake, and the ring side's reset state, which clears the core side's repeated-write flag"

[[crossing]]
scheme = "qualified"
from   = ["u_node.held_*", "u_node.data_core", "u_node.error_core"]
reason = "access fields held by the ring side while the request is high, and read data held by the core side while the acknowledge is high"
