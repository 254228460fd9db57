# =============================================================================
# ars_slice.toml : sign-off configuration of the slice partition
# =============================================================================

include = ["signoff/ars_slice.limits.toml", "signoff/ars_slice.shared.toml"]
design  = "designs/ars_slice.json"

# Each tool's time-out three times over: the constraints audit of run r64
# had not ended after the default hour.
patience = 3

[files]
synth = "build/flow/ars_slice/results/asap7/ars_slice/base/1_2_yosys.v"
def   = "build/flow/ars_slice/results/asap7/ars_slice/base/6_final.def"
gds   = "build/flow/ars_slice/results/asap7/ars_slice/base/6_final.gds"

