# ============================================================================
# venc_design.toml    Modes, macros, crossings and ports of the encoder
# ============================================================================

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
# Clock-domain crossings
# ============================================================================

# The specification, section 10.1: each reset port clears its own two
# synchroniser stages at once and is released on its domain's clock; in the
# test mode the port bypasses them, so this holds in func alone.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_vin_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous assertion into each domain's reset synchroniser, synchronous release"

# Gray pointers of the two-clock FIFO, the register port's request and
# acknowledge toggles, and each domain's reset where another domain follows it
[[crossing]]
scheme = "synchroniser"
from   = ["u_vin_fifo.write_gray", "u_vin_fifo.read_gray", "u_regs.request_toggle", "u_regs.request_seen",
          "u_core_reset.sync_stage4", "u_vin_reset.sync_stage4", "u_reg_reset.sync_stage4"]
reason = "Gray-coded pointers, toggles and reset flags, each into a two-flop synchroniser"

# The register port's request fields are held in clk_reg from the request to
# its acknowledge, and the response in clk_core until the next request; each
# side loads them only on the other side's synchronised toggle.
[[crossing]]
scheme = "qualified"
from   = ["u_regs.bus_index", "u_regs.bus_kind", "u_regs.bus_data", "u_regs.bus_write",
          "u_regs.response_data", "u_regs.response_aborted"]
reason = "held fields of the request and acknowledge handshake (interface description, section 2.5)"

# ============================================================================
# Structure
# ============================================================================

# Every AXI4 burst is INCR, 16 beats of 16 bytes, and reads use IDs 0 and 1
# (interface description, section 2.4), so these fields are constant.
[[allow]]
what   = "constant_output"
names  = ["axi_arburst", "axi_arlen", "axi_arsize", "axi_awburst", "axi_awlen", "axi_awsize", "axi_arid[1]"]
reason = "fixed AXI4 burst type, length and size, and the unused upper bit of the two read IDs"

# Registers lie on 32-bit words (interface description, section 3.1), so the
# two low address bits select nothing.
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "word addresses: the two byte-select bits of reg_addr are not decoded"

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

# Scan shift: the chains run on scan_clk from the tester, with 30% of the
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
