# =============================================================================
# eco.tcl    Timing repair on extracted wires of the routed design
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One round for each mode: the shift mode's scan ports and the paths between
# the trees under scan_clk have hold checks of their own.
read_db $::env(FLOW_DIR)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
if {$::env(ECO_MODE) eq "func"} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
} else {
  read_sdc $::env(SDC_SHIFT)
}
set_propagated_clock [all_clocks]
set_layers

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# The extracted wires are read back for each corner, so that the repair
# times both corners on them rather than on estimates.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/$::env(ECO_INPUT).spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_DIR)/$::env(ECO_INPUT).spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Nets whose pins change or whose cells move lose their wires and are routed
# again. The rest keep theirs.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}
set before_places {}
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
detailed_placement

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: [dict size $moved] cells placed anew, $changed nets routed again"

global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/$::env(ECO_OUTPUT).congestion.rpt
detailed_route -output_drc $::env(FLOW_DIR)/$::env(ECO_OUTPUT).drc.rpt -verbose 1
check_antennas

save_stage $::env(ECO_OUTPUT)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/$::env(ECO_OUTPUT).spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_DIR)/$::env(ECO_OUTPUT).spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format end
