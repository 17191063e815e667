# =============================================================================
# final.tcl    Fill, final database, netlist, parasitics and reports
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_DIR)/5_eco_shift.odb

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 6_final
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(FLOW_DIR)/6_final.v

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_clock_skew
report_design_area
