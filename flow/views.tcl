# =============================================================================
# views.tcl    Hand-off timing view, constraints and abstract
# =============================================================================
# One corner a session: with two corners loaded, a view takes the slow
# corner's clock-to-output at the fast one as well.

source [file join [file dirname [info script]] platform.tcl]

set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

set corner $::env(VIEW_CORNER)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}

read_db $::env(FLOW_DIR)/6_final.odb

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/6_final.spef

report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_TOP) $::env(VIEW_LIB)
}

if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}

# The abstract blocks every layer in use, with windows at the signal pins.
if {[info exists ::env(VIEW_LEF)]} {
  source [file join [file dirname [info script]] handoff pin_access.tcl]
  write_open_abstract $::env(VIEW_LEF)
}
