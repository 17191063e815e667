# =============================================================================
# eco.tcl    Timing repair on extracted wires of the routed design
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] schedule.tcl]

# One round for each mode: the shift mode's scan ports and the paths between
# the trees under scan_clk have hold checks of their own.
read_db $::env(FLOW_DIR)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
if {$::env(ECO_MODE) eq "func"} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
} else {
  read_sdc $::env(SDC_SHIFT)

  # The sign-off takes its own reference register for the scan ports, the
  # one nearest the mean arrival on its own extraction, and it can lie 5 to
  # 10 ps from the one taken here. The scan ports are repaired against 20 ps
  # more hold, which their 10 ns period pays for.
  set_input_delay  {*}$outside -min -20.0 [get_ports scan_in*]
  set_output_delay {*}$outside -min -20.0 [get_ports scan_out*]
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

# The scan clock's delay cells were chosen on estimated wires, and the wires
# and repair after them move each tree by tens of ps. In the shift mode the
# cells ahead of each later mux are resized on extracted wires until its
# tree's mean arrival is within SCAN_CLOCK_TOLERANCE of the first mux's.
set swapped {}
if {$::env(ECO_MODE) eq "shift"} {
  set reference [lindex $::env(SCAN_CLOCK_MUXES) 0]
  set target [tree_mean $reference/Y]
  foreach mux [lrange $::env(SCAN_CLOCK_MUXES) 1 end] {
    set cells [lmap inst [$block getInsts] {
      if {![string match scan_delay_[string map {. _} $mux]_B1_* [$inst getName]]} continue
      set inst
    }]
    set masters [lmap cell $cells { [$cell getMaster] getName }]
    set before [tree_mean $mux/Y]
    set error [expr {$before - $target}]
    set improved 1
    while {abs($error) > $::env(SCAN_CLOCK_TOLERANCE) && $improved} {
      set improved 0
      foreach cell $cells {
        $cell setDoNotTouch 0
        set kept [$cell getMaster]
        foreach master $::env(SCAN_DELAY_CELLS) {
          $cell swapMaster [[ord::get_db] findMaster $master]
          set trial [expr {[tree_mean $mux/Y] - $target}]
          if {abs($trial) < abs($error) - 0.5} {
            set error $trial
            set kept [$cell getMaster]
            set improved 1
          }
        }
        $cell swapMaster $kept
        $cell setDoNotTouch 1
      }
    }
    foreach cell $cells master $masters {
      if {[[$cell getMaster] getName] ne $master} {
        dict set swapped [$cell getName] 1
      }
    }
    puts [format "scan clock: %-26s from %+6.1f to %+6.1f ps against %s (%s)" $mux \
            [expr {$before - $target}] $error $reference \
            [join [lmap cell $cells { [$cell getMaster] getName }] {, }]]
  }
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
detailed_placement

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne [$inst getLocation]
      || [dict exists $swapped $name]} {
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
