# =============================================================================
# hanley_ars.shared.toml : top sign-off settings of both steppings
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
# Supply feed points
# -----------------------------------------------------------------------------

# The bumps stand in columns 40 um apart, VDD and VSS alternating every
# 20 um along each column, so that each net has a bump every 40 um in x
# and y. The first VDD bump stands 24 um east and 16 um north of the
# south-west corner, where the analysis, which draws each slice's current
# at a few points of its M6 pins, found the least drop at the slices for
# both nets. Each bump lands on an 18 um pad, 2 um clear of the next,
# whose vias reach every M7 strap of its net under it, every 2.7 um along
# the strap. The points are written to the included
# signoff/hanley_ars.bumps.toml by
# scripts/bump_sources.py --die 932.364 204.66 --first 24 16
# --vss-offset 0 20 --pad 18 --vdd-start 1.128 --vss-start 0.328
# --strap-width 0.544 --strap-pitch 1.6 --out signoff/hanley_ars.bumps.toml

# Each slice draws the power that the slice's own sign-off measured
# (133.65 mW, run r64), since the top's run may come without that run's
# report; without it the slices drew nothing in the drop analysis.
[power]
macro_mw.ars_slice = 133.65

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hanley_ars.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hanley_ars.shift.sdc"]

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
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
to     = ["u_slice*.rst_core_n", "u_slice*.rst_ring_n"]
reason = "each slice takes the raw resets to two-flop synchronizers of its own, which the slice's own sign-off checks"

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
from   = ["u_ring_node.request", "u_ring_node.ack_core", "u_ring_node.ring_running"]
reason = "request and acknowledge of the ring node's four-phase handshake, and the ring side's reset state, which clears the core side's repeated-write flag"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_*", "u_ring_node.data_core", "u_ring_node.error_core"]
reason = "access fields held by the ring side while the request is high, and read data held by the core side while the acknowledge is high"
