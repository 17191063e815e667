# =============================================================================
# route.tcl    Global routing, repair and detailed routing
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_layers

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(FLOW_DIR)/5_route.congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/5_route.congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(FLOW_DIR)/5_groute.odb

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
repair_antennas
detailed_route -output_drc $::env(FLOW_DIR)/5_route.drc.rpt -verbose 1
check_antennas

save_stage 5_route
