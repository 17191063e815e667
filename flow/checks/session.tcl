# =============================================================================
# session.tcl    Timing of one corner and one mode
# =============================================================================

source [file join [file dirname [info script]] .. platform.tcl]

set_thread_count $::env(THREADS)

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------
# One corner only: with two loaded, the clock latencies mix them.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
if {![file exists $::env(CHECK_DB)]} {
  error "no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the port registers once
# the tree exists.
set ::clock_tree_built 1
switch $mode {
  func    { read_sdc $::env(SDC_FUNC) }
  shift   { read_sdc $::env(SDC_SHIFT) }
  default { error "mode $mode is neither func nor shift" }
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A layout with signal wires is extracted, a placed one is estimated.
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "session: [file tail $::env(CHECK_DB)], $corner, $mode, parasitics $parasitics"

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------
# The SRAM views call their cells memories, not macros.
proc is_macro {cell} {
  return [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
}

# Each sink is {name pin edge kind}, with kind flop, gate or macro. Names
# lose the escapes of the layout, as the schedule file writes them.
proc clock_sinks {clock} {
  global gate_pins
  if {![info exists gate_pins]} {
    set gate_pins {}
    foreach cell [get_cells *] {
      if {![get_property $cell is_clock_gate]} continue
      foreach pin [get_pins -of_objects $cell] {
        if {[get_name $pin] eq "CLK"} {
          lappend gate_pins $pin
        }
      }
    }
  }
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set kind [expr {[is_macro [get_property $pin instance]] ? "macro" : "flop"}]
      lappend sinks [list [string map {\\ {}} [get_full_name $pin]] $pin $edge $kind]
    }
  }
  foreach pin $gate_pins {
    if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
      lappend sinks [list [string map {\\ {}} [get_full_name $pin]] $pin rise gate]
    }
  }
  return $sinks
}

# Arrival of the active edge in ps: late, early, or midway between the two.
proc arrival {pin edge side} {
  if {$side eq "mid"} {
    return [expr {([arrival $pin $edge max] + [arrival $pin $edge min]) / 2.0}]
  }
  set time [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    error "no $side arrival of the $edge edge at [get_full_name $pin]"
  }
  return $time
}

# -----------------------------------------------------------------------------
# Scheduled groups
# -----------------------------------------------------------------------------
# Each group is {name nominal pins}. A missing file or a line of another form
# stops the session.
proc read_schedule {path} {
  if {![file exists $path]} {
    error "no schedule file $path"
  }
  set groups {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 3 || ![string is double -strict [lindex $words 1]]} {
      error "$path:$number: not GROUP OFFSET_PS PIN...: $line"
    }
    set pins [lmap word [lrange $words 2 end] { string map {\\ {}} $word }]
    lappend groups [list [lindex $words 0] [lindex $words 1] $pins]
  }
  close $file
  return $groups
}

# A clock gate in the schedule stands for the registers behind it, which
# take the gate's offset.
proc behind_gate {pin} {
  set found {}
  foreach end [get_fanout -from $pin -endpoints_only] {
    if {$end eq $pin} continue
    if {[get_property $end is_register_clock]} {
      lappend found $end
    } elseif {[get_name $end] eq "CLK" && [get_property [get_property $end instance] is_clock_gate]} {
      lappend found {*}[behind_gate $end]
    }
  }
  return $found
}

# The sinks of each group by group name, from the sinks of clock_sinks. A
# name that is no sink is kept, so that the offset check reports it.
proc group_sinks {groups sinks} {
  set by_name [dict create]
  foreach sink $sinks {
    dict set by_name [lindex $sink 0] $sink
  }
  set found [dict create]
  foreach group $groups {
    lassign $group name nominal pins
    set names {}
    foreach pin $pins {
      if {[dict exists $by_name $pin] && [lindex [dict get $by_name $pin] 3] eq "gate"} {
        foreach behind [behind_gate [lindex [dict get $by_name $pin] 1]] {
          lappend names [string map {\\ {}} [get_full_name $behind]]
        }
      } else {
        lappend names $pin
      }
    }
    dict set found $name $names
  }
  return $found
}
