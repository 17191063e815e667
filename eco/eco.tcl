# =============================================================================
# eco.tcl    Functional change on the released routed database
# =============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source $::env(ECO_STEPS)

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_layers

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

proc is_fill {inst} {
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Every start cell is locked, so that placement moves only the new cells
# and takes fill out of their way.
dict for {name record} $start_cells {
  [$block findInst $name] setPlacementStatus LOCKED
}

# -----------------------------------------------------------------------------
# Netlist change
# -----------------------------------------------------------------------------
set changed_nets [eco_take_netlist $::env(ECO_NETLIST)]
puts "eco: the new netlist changed $changed_nets nets"

# -----------------------------------------------------------------------------
# Place, route and extract the change
# -----------------------------------------------------------------------------
set result [eco_route_change]
puts "eco: placed and routed: $result"

# -----------------------------------------------------------------------------
# Repair of the change
# -----------------------------------------------------------------------------
# The new logic lies on the paths of the line-start check. Repair may size
# cells and change their threshold voltage, and moves and adds none, so the
# rest of the layout keeps its cells and wires.
#
# Tie cells of the release stay as they are: the repair would otherwise
# split those that drive many macro pins, which the change does not touch.
set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend ties $inst
  }
}

set rules [list -ext_model_file $platform_dir/rcx_patterns.rules]
eco_repair_change $::env(ECO_SETUP_MARGIN) $rules
foreach inst $ties {
  $inst setDoNotTouch 0
}

dict for {name record} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $record 2]
  }
}

# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------
set list [open $::env(ECO_CHANGES) w]
set added 0
set removed 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lassign [$inst getLocation] x y
    puts $list [format "added    %-40s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] [microns $x] [microns $y]]
    incr added
  } else {
    lassign [dict get $start_cells $name] master location
    if {$location ne [$inst getLocation]} {
      puts $list [format "moved    %-40s" $name]
      incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
      puts $list [format "resized  %-40s %-24s %s" $name $master [[$inst getMaster] getName]]
      incr resized
    }
  }
}
dict for {name record} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $list [format "removed  %-40s %-24s" $name [lindex $record 0]]
    incr removed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name]} {
    puts $list [format "net new  %-40s %s" $name [join [net_pins $net]]]
    incr rerouted
  } elseif {[dict get $start_nets $name] ne [net_pins $net]} {
    puts $list [format "net pins %-40s %s" $name [join [net_pins $net]]]
    incr rerouted
  }
}
close $list
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, $rerouted nets with other pins"

extract_parasitics {*}$rules
write_spef $::env(FLOW_DIR)/eco_change.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_DIR)/eco_change.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage eco_change
