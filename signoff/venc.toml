# ============================================================================
# venc.toml    Sign-off configuration of the encoder block
# ============================================================================

include = "signoff/venc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/venc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/venc_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The kit's views are used as shipped; the models are the project's, because
# the kit's Verilog ORs writes, has the wrong ports or is missing.
[[macro]]
name  = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after global placement; the RTL has the ports with the outputs tied low"

# ============================================================================
# Ports outside the interface budgets
# ============================================================================

# Scan shift: the chains run on scan_clk from the tester, with a third of the
# period on each side.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Functional ports in the shift mode: drivers and loads of the integration
# notes, no budget, because only scan_clk runs.
[[timing.port]]
name    = "vin_*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "cs_*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name    = "axi_*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks, resets, test pins and the register port in shift
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4
