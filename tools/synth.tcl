# =============================================================================
# synth.tcl    gatesyn script for venc
# =============================================================================
# Run as: gatesyn tools/synth.tcl, with the variables of the Makefile in env.

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Every flavour at SS; the macros' Liberty comes last because the first file
# sets the time unit.
source flow/platform.tcl
read_liberty [corner_libraries SS]
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs

# Flops without a scan twin, latches, scan flops and clock gates but ICGx1
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach dir $::env(RTL_INCLUDES) { read_rtl -include $dir }
foreach define $::env(RTL_DEFINES) { read_rtl -define $define }
read_rtl -top $::env(DESIGN_TOP) $::env(RTL_FILES)

# Clock gates are inferred on the units that run wholly on clk_core; the
# register port and the video front end stay ungated.
set_clock_gating -cells ICGx1_ASAP7_75t_R {
  u_dwt_vert.* u_dwt_horz.* u_tpred.* u_rate_cost.* u_pbuf.* u_rate_select.* u_coder.* u_cs_out.* u_axi_master.*
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn cuts a case-analysis path only at the port and carries no constant
# through the test_mode bypass of the reset synchronisers. It then times each
# reset port into every synchronous reset, reported those paths over 1 ns
# late and relaxed clk_core for them (FLOW-042). The reset ports are cut here
# alone; layout and sign-off time them with the SDC.
set_false_path -from [get_ports {rst_core_n rst_vin_n rst_reg_n}]

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results
report_estimate -path_count 4
report_cell_usage -flat

write_netlist -flat $::env(SYNTH_NETLIST)
write_register_record -flat $out_dir/registers.tsv

# With clock gating, the equivalence checker needs the hints beside the
# stages: which gate stands for which enable.
write_hints $out_dir/hints
