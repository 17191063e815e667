# =============================================================================
# venc_shift.sdc    Scan-shift constraints for venc
# =============================================================================
# Times in ps, loads in fF (ASAP7 Liberty units).

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The root muxes put scan_clk on every functional tree, so it is the only
# clock in this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode: the root muxes select scan_clk and the resets follow their ports.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop loads its scan input, and the clock gates are
# held open through their test enable.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM and register-file views are typical only, so they take 10%.
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64 \
                                */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set west_ports  [get_ports {vin_* clk_vin rst_vin_n}]
set east_ports  [get_ports {cs_*}]
set north_ports [get_ports {axi_*}]
set south_ports [get_ports {reg_* clk_core clk_reg scan_clk rst_core_n rst_reg_n test_mode scan_en \
                            scan_in* scan_out*}]

set_load 4.0  $west_ports
set_load 3.0  $east_ports
set_load 10.0 $north_ports
set_load 4.0  $south_ports

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# The tester drives scan_in and strobes scan_out within 30% of scan_clk.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 3000.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0    [get_ports scan_in*]
set_output_delay {*}$outside -max 3000.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0    [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------
# Functional ports carry nothing that the tester drives or reads while the
# chains shift. A one-period bound keeps them timed against scan_clk's tree
# without a budget of their own.
set functional_inputs [get_ports {vin_* axi_aresetn axi_awready axi_wready axi_bvalid axi_bresp* \
                                  axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast axi_rid* \
                                  reg_req reg_we reg_addr* reg_wdata* \
                                  rst_core_n rst_vin_n rst_reg_n}]
set functional_outputs [get_ports {cs_* axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* \
                                   axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready \
                                   axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arid* \
                                   axi_rready reg_ack reg_rdata*}]
set_max_delay -ignore_clock_latency 10000 -from $functional_inputs
set_max_delay -ignore_clock_latency 10000 -to   $functional_outputs
# Nothing is captured from or by the functional ports during shift, so they
# have no hold requirement.
set_false_path -hold -from $functional_inputs
set_false_path -hold -to   $functional_outputs
