# ============================================================================
# venc.limits.toml    Ravenna-VENC sign-off limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 66700

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Per-macro power for static IR drop
[power]
macro_mw.fakeram7_256x256  = 2.0
macro_mw.fakeram_256x128   = 1.2
macro_mw.fakeram_256x64    = 0.7
macro_mw.fakeram7_128x64   = 0.7
macro_mw.fakeregfile_64x64 = 0.4

# ============================================================================
# Corners
# ============================================================================

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name           = "clk_vin"
modes          = ["func"]
period_ns      = 6.734
uncertainty_ns = [0.008, 0.2021]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ============================================================================
# Port budgets
# ============================================================================

# West video input
[[timing.port]]
name     = "vin_*"
modes    = ["func"]
input_ns = [0.3, 3.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

# East coded stream
[[timing.port]]
name      = "cs_*"
modes     = ["func"]
output_ns = [0.0, 0.3111]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

# North frame-store AXI4
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# South register port
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ============================================================================
# Goals
# ============================================================================

# Sustained input rate of the core
[[goal]]
figure = "bench_coefficients_per_cycle"
min    = 2.0

# Outline frozen at RTL freeze: 53% starting utilisation of the frozen
# netlist (cells after scan, taps and macros) at 2.1 : 1, rounded to whole
# sites and rows
[[goal]]
figure = "die_area_um2"
max    = 70500
