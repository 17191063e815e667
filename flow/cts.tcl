# =============================================================================
# cts.tcl    Clock trees, scheduled offsets and repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] schedule.tcl]

read_db $::env(FLOW_DIR)/3_place.odb
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_layers

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scheduled groups leave the tree
# -----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked far
# ahead of the registers, so they are hung by hand after the tree. The other
# groups stay, so that the tree is built to them and behind the gates.
set groups [schedule_groups]
dict for {name pins} $groups {
  foreach iterm $pins {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
    }
  }
}

# The root multiplexers take the fastest flavour. They stay as drawn, one
# for each tree, so that the scan clock can be balanced ahead of them.
foreach cell [get_cells {u_core_clock_mux.u_cell u_core_clock_mux.u_select_inv}] {
  set inst [$block findInst [get_full_name $cell]]
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_$::env(CTS_FLAVOUR) fast
  $inst swapMaster [[ord::get_db] findMaster $fast]
}
set_dont_touch [get_cells {u_*_clock_mux.u_cell u_*_clock_mux.u_select_inv}]

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
set cts_buffers [lmap size $::env(CTS_BUFFER_SIZES) { string cat BUF$size _ASAP7_75t_$::env(CTS_FLAVOUR) }]
set_cts_config -buf_list $cts_buffers -root_buf [lindex $cts_buffers end]
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Own leaf nets
# -----------------------------------------------------------------------------
set leaf_master BUF$::env(CTS_LEAF_SIZE)_ASAP7_75t_$::env(CTS_FLAVOUR)
set taps        [tree_taps $::env(CORE_CLOCK_ROOT)]
set scheduled   {}
dict for {name pins} $groups {
  foreach sink [group_sinks $pins] {
    dict set scheduled [pin_key $sink] $name
  }
}
set nominal [mean [unscheduled_arrivals clk_core $scheduled]]

# Offsets are measured at the registers and macros behind a group's pins.
set leaves {}
dict for {name pins} $groups {
  dict set leaves $name [make_leaf $name $pins $leaf_master]
}

proc group_offset {pins nominal} {
  set arrivals [lmap sink [group_sinks $pins] { pin_arrival $sink }]
  return [expr {[mean $arrivals] - $nominal}]
}

# Each group tries the taps that the estimate ranks best and keeps the one
# whose timed offset comes nearest the aim.
proc hang_all {groups leaves offsets nominal taps} {
  dict for {name leaf} $leaves {
    lassign $leaf buffer input x y home
    set pins   [dict get $groups $name]
    set wanted [dict get $offsets $name]
    set best   ""
    set miss   1e9
    foreach net [tap_candidates $taps $x $y $home] {
      hang_leaf $input $net
      estimate_parasitics -placement
      set error [expr {abs([group_offset $pins $nominal] - $wanted)}]
      if {$error < $miss} {
        set miss $error
        set best $net
      }
    }
    hang_leaf $input $best
  }
  detailed_placement
  estimate_parasitics -placement
}

# First every group hangs at the nominal arrival, which gives the slacks
# that decide its offset.
set zero [dict map {name pins} $groups { expr 0.0 }]
hang_all $groups $leaves $zero $nominal $taps
set nominal  [mean [unscheduled_arrivals clk_core $scheduled]]
set latest   [tcl::mathfunc::max {*}[unscheduled_arrivals clk_core $scheduled]]
set late_cap [expr {min($::env(OFFSET_MAX), $::env(INSERTION_MAX) - $latest)}]
puts [format "schedule: nominal %.1f ps, latest unscheduled %.1f ps, late offsets up to %.1f ps" \
        $nominal $latest $late_cap]

# A macro is clocked as early as its inputs' setup slack allows, keeping
# MACRO_SETUP_KEEP, because an early macro clock saves the hold buffers on
# its many inputs and gives its read data more time. A group that wants a
# late offset where the insertion limit leaves none, or an offset under
# OFFSET_MIN, would buy nothing. It hangs at the nominal arrival and stays
# out of the schedule.
set offsets {}
dict for {name pins} $groups {
  lassign [group_slacks [group_sinks $pins]] capture launch
  if {[[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    set offset [expr {$::env(MACRO_SETUP_KEEP) - $capture}]
  } else {
    set offset [expr {($launch - $capture) / 2.0}]
  }
  set offset [expr {max(-$::env(OFFSET_MAX), min(max(0.0, $late_cap), $offset))}]
  if {abs($offset) < $::env(OFFSET_MIN)} {
    set offset 0.0
  }
  dict set offsets $name $offset
  puts [format "schedule: %-34s at %6.1f capture %7.1f launch %7.1f offset %6.1f" \
          $name [group_offset $pins $nominal] $capture $launch $offset]
}

# -----------------------------------------------------------------------------
# Scheduled offsets
# -----------------------------------------------------------------------------
hang_all $groups $leaves $offsets $nominal $taps
set nominal [mean [unscheduled_arrivals clk_core $scheduled]]

# A group that no tap brings to its side of the nominal arrival buys nothing
# there, and a small late offset can come out early. It hangs at the nominal
# arrival again and stays out of the schedule.
set missed {}
dict for {name pins} $groups {
  set wanted [dict get $offsets $name]
  set reached [group_offset $pins $nominal]
  if {$wanted != 0.0 && $reached * $wanted <= 0.0} {
    puts [format "schedule: %-34s wanted %6.1f reached %6.1f, left at the nominal arrival" $name $wanted $reached]
    dict set offsets $name 0.0
    lappend missed $name
  }
}
if {[llength $missed]} {
  hang_all [dict filter $groups key {*}$missed] [dict filter $leaves key {*}$missed] $offsets $nominal $taps
  set nominal [mean [unscheduled_arrivals clk_core $scheduled]]
}

set schedule [open $::env(FLOW_DIR)/4_cts.schedule w]
puts $schedule "# Scheduled clk_core groups: name, planned offset (ps) and pins. Written by flow/cts.tcl."
puts $schedule "# The offset of a clock gate's pin is that of the registers behind the gate."
dict for {name pins} $groups {
  puts [format "schedule: %-34s wanted %6.1f reached %6.1f" $name [dict get $offsets $name] [group_offset $pins $nominal]]
  if {[dict get $offsets $name] == 0.0} continue
  puts $schedule [join [concat $name [format %.1f [dict get $offsets $name]] [lmap iterm $pins { pin_key [pin_name $iterm] }]]]
}
close $schedule

# -----------------------------------------------------------------------------
# Scan clock balance
# -----------------------------------------------------------------------------
# In the shift mode scan_clk drives all three trees, which the tree builder
# balanced one by one. Delay cells ahead of the earlier trees' muxes bring
# them to the latest tree, so that the chains' port registers meet the port
# budgets against one mean arrival.
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_balance -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_balance]
estimate_parasitics -placement
set means {}
foreach mux $::env(SCAN_CLOCK_MUXES) {
  dict set means $mux [tree_mean $mux/Y]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
unset_dont_touch [get_cells {u_*_clock_mux.u_cell}]
foreach mux $::env(SCAN_CLOCK_MUXES) {
  set count 0
  foreach master $::env(SCAN_DELAY_CELLS) {
    while {[tree_mean $mux/Y] < $latest - $::env(SCAN_CLOCK_TOLERANCE)} {
      set delay [delay_scan_pin $mux/B1 $master [incr count]]
      estimate_parasitics -placement
      if {[tree_mean $mux/Y] > $latest + $::env(SCAN_CLOCK_TOLERANCE)} {
        undo_delay [[ord::get_db_block] findITerm $mux/B1] $delay
        estimate_parasitics -placement
        incr count -1
        break
      }
    }
  }
  puts [format "scan clock: %-26s from %6.1f to %6.1f ps with %d cells" \
          $mux [dict get $means $mux] [tree_mean $mux/Y] $count]
}
set_dont_touch [get_cells {scan_delay_* u_*_clock_mux.u_cell}]
set_dont_touch [get_nets -of_objects [get_pins {scan_delay_*/Y u_*_clock_mux.u_cell/B1}]]
delete_clock [get_clocks scan_balance]
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# -----------------------------------------------------------------------------
# Port budgets follow the tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement

unset_dont_use $::env(HOLD_CELLS)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
set_dont_use $::env(HOLD_CELLS)
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_design_area

save_stage 4_cts
