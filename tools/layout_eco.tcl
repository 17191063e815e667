# =============================================================================
# layout_eco.tcl    Layout tool's own steps of the engineering change
# =============================================================================
# eco/eco.tcl calls these three procedures, so that it keeps to OpenROAD's
# commands. The layout tool's update_netlist pairs registers, macros and
# ports by name, proves the other nets equal where it can, and adds only the
# gates that the new netlist needs. follow_edits places the new cells (taking
# fill out of their way), routes the changed nets and, with -detailed, runs
# detailed routing and extraction.

proc eco_take_netlist {netlist} {
  follow_edits
  return [update_netlist $netlist]
}

proc eco_route_change {} {
  set result [follow_edits -detailed -route_args [list -droute_end_iter 64]]
  global_route -end_incremental
  return $result
}

# Rounds of repair, routing and extraction on the routed design, which undo
# a round that makes timing worse. Only sizes and threshold voltages change.
proc eco_repair_change {setup_margin extract_args} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -skip_hold -skip_design \
    -extract_args $extract_args -repair_args [list -sequence {size vt_swap} -skip_cell_moves]
}
