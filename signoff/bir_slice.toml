# ============================================================================
# bir_slice.toml    sign-off configuration of both revisions
# ============================================================================

include = "signoff/bir_slice.limits.toml"
name    = "bir_slice-$variant"
design  = "designs/bir_slice_$variant.json"

[vars]
variant = "base"

[files]
synth = "build/flow/$variant/1_synth.v"
odb   = "build/flow/$variant/6_final.odb"
gds   = "build/flow/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bir_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bir_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"
