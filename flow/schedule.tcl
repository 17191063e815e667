# =============================================================================
# schedule.tcl    Own leaf nets and scheduled clk_core offsets
# =============================================================================

# -----------------------------------------------------------------------------
# Scheduled groups
# -----------------------------------------------------------------------------
# Each macro clock pin on clk_core is a group of its own. The rate-table loop
# is the register group around the table's address, and the bank select is
# the clock pins of its three gates, whose registers stay behind them.
proc schedule_groups {} {
  set block  [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getName] in [unscheduled_clock_nets]} continue
      set name [string map {. _} [$inst getName]]_[$mterm getName]
      dict set groups $name [list $iterm]
    }
  }
  # A register behind a clock gate brings the gate's clock pin instead, so
  # that it keeps its gate.
  set loop {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_rate_select\.(table_address_held|take_above|search_budget|loop_)} [$inst getName]]} continue
    set pin    [$inst findITerm CLK]
    set driver [net_driver [$pin getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set pin [[$driver getInst] findITerm CLK]
    }
    if {$pin ni $loop} {
      lappend loop $pin
    }
  }
  dict set groups rate_table_loop $loop
  foreach gate {u_pair_low_gate u_pair_high_gate u_port_gate} {
    set inst [$block findInst u_pbuf.$gate.u_cell]
    if {$inst eq "NULL"} {
      error "schedule: no clock gate u_pbuf.$gate.u_cell"
    }
    dict set groups bank_select_[string range $gate 2 end] [list [$inst findITerm CLK]]
  }
  dict for {name pins} $groups {
    if {![llength $pins]} {
      error "schedule: group $name has no pins"
    }
  }
  return $groups
}

# The clk_vin side of the two-clock FIFO is not scheduled.
proc unscheduled_clock_nets {} {
  set nets {}
  foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name == fakeregfile_64x64"] -filter "name == wclk"] {
    lappend nets [get_full_name [get_nets -of_objects $pin]]
  }
  return $nets
}

# Names as the database holds them, with escaped brackets, which the timer
# takes as patterns. Keys drop the escapes, as the timer's names do.
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_key {name} {
  return [string map {\\ {}} $name]
}

proc pin_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq ""} {
    error "schedule: no arrival at $name"
  }
  return $value
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Ungated nets of the clk_core tree, from the root mux through buffers and
# inverters, as {net driver-pin depth}.
proc tree_taps {root_pin} {
  set block [ord::get_db_block]
  set root  [$block findITerm $root_pin]
  set taps  {}
  set queue [list [list [$root getNet] $root_pin 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver depth
    lappend taps $entry
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_repeater [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [pin_name $output] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $taps
}

# -----------------------------------------------------------------------------
# Leaf nets
# -----------------------------------------------------------------------------
# A group's pins leave their nets for a new leaf net behind a buffer of its
# own, placed at their centre and fed from a tap.
proc make_leaf {name pins master} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkleaf_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set homes {}
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      dict incr homes [[$iterm getNet] getName]
    }
  }
  set home ""
  if {[dict size $homes]} {
    set home [lindex [lsort -stride 2 -index 1 -integer -decreasing $homes] 0]
  }

  set leaf [odb::dbNet_create $block clkleaf_${name}_net]
  $leaf setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $leaf
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $leaf
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  return [list $buffer $input $x $y $home]
}

proc hang_leaf {input net} {
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# A group's taps are the net that it left, or for a macro the nearest net of
# the tree, and the nets above that one. A later tap comes from the leaf
# buffer alone, an earlier one from higher in the tree.
proc tap_candidates {taps x y home} {
  set block [ord::get_db_block]
  if {$home eq ""} {
    set nearest 1e9
    foreach entry $taps {
      lassign $entry net driver depth
      if {$depth < $::env(CTS_TAP_DEPTH)} continue
      lassign [pin_location [$block findITerm $driver]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set home [$net getName]
      }
    }
  }
  set depths [dict create {*}[concat {*}[lmap entry $taps { list [[lindex $entry 0] getName] [lindex $entry 2] }]]]
  set candidates {}
  set net [$block findNet $home]
  while {$net ne "NULL" && [dict exists $depths [$net getName]] && [dict get $depths [$net getName]] >= $::env(CTS_TAP_DEPTH)} {
    lappend candidates $net
    set driver [net_driver $net]
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  if {![llength $candidates]} {
    error "schedule: no tap for a leaf at $x $y"
  }
  return $candidates
}

# -----------------------------------------------------------------------------
# Unscheduled arrivals
# -----------------------------------------------------------------------------
proc unscheduled_arrivals {clock scheduled} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
    if {[dict exists $scheduled [get_full_name $pin]]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  if {![llength $arrivals]} {
    error "schedule: no arrivals on $clock"
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins behind a group's pins: the pins themselves, or the
# registers behind a clock gate and its buffers.
proc group_sinks {pins} {
  set sinks {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks [pin_name $iterm]
      continue
    }
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[is_repeater [[$cell getMaster] getName]]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } else {
          lappend sinks [pin_name $load]
        }
      }
    }
  }
  return $sinks
}

# -----------------------------------------------------------------------------
# Offsets from the paths
# -----------------------------------------------------------------------------
# A later clock gives the group's inputs more time and takes it from the paths
# that the group launches, so the offset splits the difference of the two
# worst slacks. Paths that start and end in the group do not move.
proc group_slacks {sinks} {
  set capture 1e9
  set launch  1e9
  foreach name $sinks {
    set inst [get_cells -of_objects [get_pins $name]]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $capture} {
        set capture $slack
      }
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $launch} {
        set launch $slack
      }
    }
  }
  return [list $capture $launch]
}

# -----------------------------------------------------------------------------
# Scan clock balance
# -----------------------------------------------------------------------------
# Register and macro clock pins of one tree, from its root pin through
# buffers and clock gates.
proc tree_sinks {root_pin} {
  set block [ord::get_db_block]
  set sinks {}
  set nets  [list [[$block findITerm $root_pin] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[is_repeater $master] || [string match ICG* $master]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$load getMTerm] getSigType] eq "CLOCK" || [[$cell getMaster] isBlock]} {
        lappend sinks [pin_name $load]
      }
    }
  }
  return $sinks
}

proc tree_mean {root_pin} {
  return [mean [lmap sink [tree_sinks $root_pin] { pin_arrival $sink }]]
}

# One delay cell more between a mux's scan clock pin and its net.
proc delay_scan_pin {mux_pin master count} {
  set block  [ord::get_db_block]
  set iterm  [$block findITerm $mux_pin]
  set net    [$iterm getNet]
  lassign [pin_location $iterm] x y
  set name   scan_delay_[string map {. _ / _} $mux_pin]_$count
  set cell   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  foreach pin [$cell getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $output
    } elseif {[$pin isInputSignal]} {
      $pin connect $net
    }
  }
  return [list $cell $net $output]
}

proc undo_delay {iterm delay} {
  lassign $delay cell net output
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
