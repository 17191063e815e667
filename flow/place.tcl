# =============================================================================
# place.tcl    Global placement, scan chains, repair and legalisation
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $::env(FLOW_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FUNC)
set_layers

# scan_en is left free in layout, so that it gets a buffer tree and the
# shift paths between scan flops are timed and repaired. Sign-off holds it
# by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
scan_stitch $::env(SCAN_CHAINS) $::env(FLOW_DIR)/3_place.chains
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# -----------------------------------------------------------------------------
# Repair and legalisation
# -----------------------------------------------------------------------------
# The reset selects are kept as drawn from the floorplan on, but their port
# inputs need a buffer too.
estimate_parasitics -placement
unset_dont_touch [get_cells {u_*_reset.u_select u_*_reset.u_select_inv}]
buffer_ports
set_dont_touch [get_cells {u_*_reset.u_select u_*_reset.u_select_inv}]
repair_design
detailed_placement

# Legalisation moves cells by up to tens of microns beside the macros, so
# timing is repaired on legal places and legalised once more.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout}
report_design_area

save_stage 3_place
write_verilog -remove_cells $::env(TAP_CELL) $::env(FLOW_DIR)/3_place.v
