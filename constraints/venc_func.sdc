# =============================================================================
# venc_func.sdc    Functional-mode constraints for venc
# =============================================================================
# Times in ps, loads in fF (ASAP7 Liberty units).

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_core -period 888.8  [get_ports clk_core]
create_clock -name clk_vin  -period 6734.0 [get_ports clk_vin]
create_clock -name clk_reg  -period 10000  [get_ports clk_reg]

set_clock_uncertainty -setup 26.7  [get_clocks clk_core]
set_clock_uncertainty -setup 202.1 [get_clocks clk_vin]
set_clock_uncertainty -setup 300.0 [get_clocks clk_reg]
set_clock_uncertainty -hold  8.0   [get_clocks {clk_core clk_vin clk_reg}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode: the root muxes select the functional clocks and the reset
# synchronisers drive their domains.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop loads its D input.
set_case_analysis 0 [get_ports scan_en]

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
# Port budgets
# -----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the port registers: before the
# clock tree at_mean_arrival gives the bare clock, after it a reference pin.
source /opt/signoff/sdc.tcl

# West: video input, clk_vin
set outside [at_mean_arrival clk_vin]
set vin_inputs [get_ports {vin_data* vin_valid vin_line_start vin_frame_start}]
set_input_delay {*}$outside -max 3000.0 $vin_inputs
set_input_delay {*}$outside -min 300.0  $vin_inputs

# East: coded stream, clk_core
set outside [at_mean_arrival clk_core]
set cs_outputs [get_ports {cs_data* cs_valid cs_precinct_start}]
set_output_delay {*}$outside -max 311.1 $cs_outputs
set_output_delay {*}$outside -min 0.0   $cs_outputs

# North: AXI4 manager, clk_core
set axi_inputs [get_ports {axi_aresetn axi_awready axi_wready axi_bvalid axi_bresp* axi_arready \
                           axi_rvalid axi_rdata* axi_rresp* axi_rlast axi_rid*}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* \
                            axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready \
                            axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arid* \
                            axi_rready}]
set_input_delay  {*}$outside -max 490.0 $axi_inputs
set_input_delay  {*}$outside -min 0.0   $axi_inputs
set_output_delay {*}$outside -max 490.0 $axi_outputs
set_output_delay {*}$outside -min 0.0   $axi_outputs

# South: register port, clk_reg
set outside [at_mean_arrival clk_reg]
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$outside -max 4500.0 $reg_inputs
set_input_delay  {*}$outside -min 0.0    $reg_inputs
set_output_delay {*}$outside -max 4500.0 $reg_outputs
set_output_delay {*}$outside -min 0.0    $reg_outputs

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# Resets assert asynchronously and are released through a reset synchroniser
# in their own domain, so only a bound of one domain period applies.
set_max_delay -ignore_clock_latency 888.8  -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 6734.0 -from [get_ports rst_vin_n]
set_max_delay -ignore_clock_latency 10000  -from [get_ports rst_reg_n]
# Resets have no hold requirement against any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_vin_n rst_reg_n}]

# Scan ports carry no data while scan_en is 0. A bound of one scan_clk
# period keeps their wiring short without tying them to a functional clock.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 10000 -to   [get_ports scan_out*]
# The scan ports have no hold requirement in the functional mode.
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# clk_vin to clk_core: Gray write pointer and the write-side reset flag enter
# two-flop synchronisers, and the FIFO words are read from the register file
# behind them. One clk_core period keeps the pointer bits within one read cycle.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk_vin] -to [get_clocks clk_core]
# The synchronisers resolve the crossing, so no hold check applies.
set_false_path -hold -from [get_clocks clk_vin] -to [get_clocks clk_core]

# clk_core to clk_vin: Gray read pointer and the read-side reset flag enter
# two-flop synchronisers. One clk_core period bounds the skew of the pointer
# bits to less than the period in which they change.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk_core] -to [get_clocks clk_vin]
# The synchronisers resolve the crossing, so no hold check applies.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_vin]

# clk_reg to clk_core: request toggle into a two-flop synchroniser, with the
# address and write data held until acknowledged. One clk_core period lets the
# held data settle before the synchronised request is seen.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The handshake resolves the crossing, so no hold check applies.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# clk_core to clk_reg: acknowledge toggle into a two-flop synchroniser, with
# the read data held until the request is withdrawn. One clk_core period keeps
# the data ahead of the acknowledge.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The handshake resolves the crossing, so no hold check applies.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
