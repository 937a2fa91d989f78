# ============================================================================
# bir_slice.toml    sign-off configuration of both revisions
# ============================================================================

include = ["signoff/bir_slice.limits.toml", "signoff/ir_sources.toml", "signoff/structure_allow.toml"]
name    = "bir_slice-$variant"
design  = "designs/bir_slice_$variant.json"
# About 110,000 cells after routing: each tool gets twice its usual time
patience = 2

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Registers by their names in the final netlist, where each ends in _reg.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset asserts and is released asynchronously, through its own two-stage synchronizer; the fabric reset is released synchronously to ahb_hclk and timed as an input of that clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.reg_request_reg", "u_regs.reg_acknowledge_reg", "u_core_reset.stage_2_reg"]
reason = "four-phase request and acknowledge of the register handshake, and the core reset seen by the fabric side"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.reg_address*_reg", "u_ahb_slave.reg_write_reg", "u_ahb_slave.reg_write_data*_reg", "u_regs.reg_read_data*_reg"]
reason = "held stable while the request or acknowledge that qualifies them is up"
