# ============================================================================
# venc.toml    Sign-off configuration of the encoder block
# ============================================================================

include = "signoff/venc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/venc.v"
def   = "build/flow/final/venc.def"
gds   = "build/flow/final/venc.gds"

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

# Clocks, resets and test pins in the functional mode: drivers and loads of
# the integration notes, no budget (clocks and asynchronous resets).
[[timing.port]]
name     = "*"
modes    = ["func"]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 3

# Scan shift: the chains run on scan_clk from the tester, a third of the
# period each way.
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name     = "*"
modes    = ["shift"]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 3
