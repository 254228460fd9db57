# =============================================================================
# hanley_ars.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/hanley_ars.limits.toml"
design  = "designs/hanley_ars.json"

# The routed slice's views; the early checks take the placed slice's.
[vars]
slice_views = "build/flow/ars_slice/views"

[files]
synth = "build/flow/hanley_ars/results/asap7/hanley_ars/base/1_2_yosys.v"
def   = "build/flow/hanley_ars/results/asap7/hanley_ars/base/6_final.def"
gds   = "build/flow/hanley_ars/results/asap7/hanley_ars/base/6_final.gds"

# -----------------------------------------------------------------------------
# Slices and register files
# -----------------------------------------------------------------------------

[[macro]]
name = "ars_slice"
lef  = "$slice_views/ars_slice.lef"
gds  = "build/flow/ars_slice/results/asap7/ars_slice/base/6_final.gds"
lib  = { slow = "$slice_views/ars_slice_slow.lib", typical = "$slice_views/ars_slice_typical.lib", fast = "$slice_views/ars_slice_fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------

# Bumps 40 um apart for each net, VSS offset by 20 um in x and y from VDD,
# on the nearest M7 strap of the net, as written by
# scripts/bump_sources.py --die 932.364 204.66 --vdd-start 1.672
# --vss-start 0.328 --strap-width 0.544 --strap-pitch 2.688
[power]
sources.VDD = [["M7", 20.760, 20.000], ["M7", 61.080, 20.000], ["M7", 98.712, 20.000], ["M7", 139.032, 20.000], ["M7", 179.352, 20.000], ["M7", 219.672, 20.000], ["M7", 259.992, 20.000], ["M7", 300.312, 20.000], ["M7", 340.632, 20.000], ["M7", 380.952, 20.000], ["M7", 421.272, 20.000], ["M7", 458.904, 20.000], ["M7", 499.224, 20.000], ["M7", 539.544, 20.000], ["M7", 579.864, 20.000], ["M7", 620.184, 20.000], ["M7", 660.504, 20.000], ["M7", 700.824, 20.000], ["M7", 741.144, 20.000], ["M7", 778.776, 20.000], ["M7", 819.096, 20.000], ["M7", 859.416, 20.000], ["M7", 899.736, 20.000], ["M7", 20.760, 60.000], ["M7", 61.080, 60.000], ["M7", 98.712, 60.000], ["M7", 139.032, 60.000], ["M7", 179.352, 60.000], ["M7", 219.672, 60.000], ["M7", 259.992, 60.000], ["M7", 300.312, 60.000], ["M7", 340.632, 60.000], ["M7", 380.952, 60.000], ["M7", 421.272, 60.000], ["M7", 458.904, 60.000], ["M7", 499.224, 60.000], ["M7", 539.544, 60.000], ["M7", 579.864, 60.000], ["M7", 620.184, 60.000], ["M7", 660.504, 60.000], ["M7", 700.824, 60.000], ["M7", 741.144, 60.000], ["M7", 778.776, 60.000], ["M7", 819.096, 60.000], ["M7", 859.416, 60.000], ["M7", 899.736, 60.000], ["M7", 20.760, 100.000], ["M7", 61.080, 100.000], ["M7", 98.712, 100.000], ["M7", 139.032, 100.000], ["M7", 179.352, 100.000], ["M7", 219.672, 100.000], ["M7", 259.992, 100.000], ["M7", 300.312, 100.000], ["M7", 340.632, 100.000], ["M7", 380.952, 100.000], ["M7", 421.272, 100.000], ["M7", 458.904, 100.000], ["M7", 499.224, 100.000], ["M7", 539.544, 100.000], ["M7", 579.864, 100.000], ["M7", 620.184, 100.000], ["M7", 660.504, 100.000], ["M7", 700.824, 100.000], ["M7", 741.144, 100.000], ["M7", 778.776, 100.000], ["M7", 819.096, 100.000], ["M7", 859.416, 100.000], ["M7", 899.736, 100.000], ["M7", 20.760, 140.000], ["M7", 61.080, 140.000], ["M7", 98.712, 140.000], ["M7", 139.032, 140.000], ["M7", 179.352, 140.000], ["M7", 219.672, 140.000], ["M7", 259.992, 140.000], ["M7", 300.312, 140.000], ["M7", 340.632, 140.000], ["M7", 380.952, 140.000], ["M7", 421.272, 140.000], ["M7", 458.904, 140.000], ["M7", 499.224, 140.000], ["M7", 539.544, 140.000], ["M7", 579.864, 140.000], ["M7", 620.184, 140.000], ["M7", 660.504, 140.000], ["M7", 700.824, 140.000], ["M7", 741.144, 140.000], ["M7", 778.776, 140.000], ["M7", 819.096, 140.000], ["M7", 859.416, 140.000], ["M7", 899.736, 140.000], ["M7", 20.760, 180.000], ["M7", 61.080, 180.000], ["M7", 98.712, 180.000], ["M7", 139.032, 180.000], ["M7", 179.352, 180.000], ["M7", 219.672, 180.000], ["M7", 259.992, 180.000], ["M7", 300.312, 180.000], ["M7", 340.632, 180.000], ["M7", 380.952, 180.000], ["M7", 421.272, 180.000], ["M7", 458.904, 180.000], ["M7", 499.224, 180.000], ["M7", 539.544, 180.000], ["M7", 579.864, 180.000], ["M7", 620.184, 180.000], ["M7", 660.504, 180.000], ["M7", 700.824, 180.000], ["M7", 741.144, 180.000], ["M7", 778.776, 180.000], ["M7", 819.096, 180.000], ["M7", 859.416, 180.000], ["M7", 899.736, 180.000]]
sources.VSS = [["M7", 40.920, 40.000], ["M7", 81.240, 40.000], ["M7", 118.872, 40.000], ["M7", 159.192, 40.000], ["M7", 199.512, 40.000], ["M7", 239.832, 40.000], ["M7", 280.152, 40.000], ["M7", 320.472, 40.000], ["M7", 360.792, 40.000], ["M7", 401.112, 40.000], ["M7", 438.744, 40.000], ["M7", 479.064, 40.000], ["M7", 519.384, 40.000], ["M7", 559.704, 40.000], ["M7", 600.024, 40.000], ["M7", 640.344, 40.000], ["M7", 680.664, 40.000], ["M7", 720.984, 40.000], ["M7", 761.304, 40.000], ["M7", 798.936, 40.000], ["M7", 839.256, 40.000], ["M7", 879.576, 40.000], ["M7", 919.896, 40.000], ["M7", 40.920, 80.000], ["M7", 81.240, 80.000], ["M7", 118.872, 80.000], ["M7", 159.192, 80.000], ["M7", 199.512, 80.000], ["M7", 239.832, 80.000], ["M7", 280.152, 80.000], ["M7", 320.472, 80.000], ["M7", 360.792, 80.000], ["M7", 401.112, 80.000], ["M7", 438.744, 80.000], ["M7", 479.064, 80.000], ["M7", 519.384, 80.000], ["M7", 559.704, 80.000], ["M7", 600.024, 80.000], ["M7", 640.344, 80.000], ["M7", 680.664, 80.000], ["M7", 720.984, 80.000], ["M7", 761.304, 80.000], ["M7", 798.936, 80.000], ["M7", 839.256, 80.000], ["M7", 879.576, 80.000], ["M7", 919.896, 80.000], ["M7", 40.920, 120.000], ["M7", 81.240, 120.000], ["M7", 118.872, 120.000], ["M7", 159.192, 120.000], ["M7", 199.512, 120.000], ["M7", 239.832, 120.000], ["M7", 280.152, 120.000], ["M7", 320.472, 120.000], ["M7", 360.792, 120.000], ["M7", 401.112, 120.000], ["M7", 438.744, 120.000], ["M7", 479.064, 120.000], ["M7", 519.384, 120.000], ["M7", 559.704, 120.000], ["M7", 600.024, 120.000], ["M7", 640.344, 120.000], ["M7", 680.664, 120.000], ["M7", 720.984, 120.000], ["M7", 761.304, 120.000], ["M7", 798.936, 120.000], ["M7", 839.256, 120.000], ["M7", 879.576, 120.000], ["M7", 919.896, 120.000], ["M7", 40.920, 160.000], ["M7", 81.240, 160.000], ["M7", 118.872, 160.000], ["M7", 159.192, 160.000], ["M7", 199.512, 160.000], ["M7", 239.832, 160.000], ["M7", 280.152, 160.000], ["M7", 320.472, 160.000], ["M7", 360.792, 160.000], ["M7", 401.112, 160.000], ["M7", 438.744, 160.000], ["M7", 479.064, 160.000], ["M7", 519.384, 160.000], ["M7", 559.704, 160.000], ["M7", 600.024, 160.000], ["M7", 640.344, 160.000], ["M7", 680.664, 160.000], ["M7", 720.984, 160.000], ["M7", 761.304, 160.000], ["M7", 798.936, 160.000], ["M7", 839.256, 160.000], ["M7", 879.576, 160.000], ["M7", 919.896, 160.000], ["M7", 40.920, 200.000], ["M7", 81.240, 200.000], ["M7", 118.872, 200.000], ["M7", 159.192, 200.000], ["M7", 199.512, 200.000], ["M7", 239.832, 200.000], ["M7", 280.152, 200.000], ["M7", 320.472, 200.000], ["M7", 360.792, 200.000], ["M7", 401.112, 200.000], ["M7", 438.744, 200.000], ["M7", 479.064, 200.000], ["M7", 519.384, 200.000], ["M7", 559.704, 200.000], ["M7", 600.024, 200.000], ["M7", 640.344, 200.000], ["M7", 680.664, 200.000], ["M7", 720.984, 200.000], ["M7", 761.304, 200.000], ["M7", 798.936, 200.000], ["M7", 839.256, 200.000], ["M7", 879.576, 200.000], ["M7", 919.896, 200.000]]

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
from   = ["u_ring_node.request", "u_ring_node.ack_core"]
reason = "request and acknowledge of the ring node's four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_*", "u_ring_node.data_core", "u_ring_node.error_core"]
reason = "access fields held by the ring side while the request is high, and read data held by the core side while the acknowledge is high"
