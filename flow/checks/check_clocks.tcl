# =============================================================================
# check_clocks.tcl    Clock targets of one corner and mode
# =============================================================================

source [file join [file dirname [info script]] verdict.tcl]

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set tag    $corner:$mode

# -----------------------------------------------------------------------------
# Clock-path transition limits of the constraints
# -----------------------------------------------------------------------------
# Each limit is {value clocks}, with clocks "all" for all_clocks.
proc clock_path_limits {sdc} {
  set text [read [open $sdc]]
  set text [regsub -all {\\\n} $text { }]
  set limits {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} continue
    if {![regexp {^set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s} "$line " -> value]} {
      error "$sdc: no value in: $line"
    }
    if {[regexp {\[all_clocks\]} $line]} {
      lappend limits [list $value all]
    } elseif {[regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      lappend limits [list $value $names]
    } else {
      error "$sdc: no clocks in: $line"
    }
  }
  return $limits
}

set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set slew_limits [clock_path_limits $sdc]

set checks {}
if {$corner eq "SS" && $mode eq "func"} {
  lappend checks insertion skew offsets ports
} elseif {$corner eq "SS" && $mode eq "shift"} {
  lappend checks skew
} elseif {$corner eq "FF" && $mode eq "func"} {
  lappend checks ports
}
if {[llength $slew_limits]} {
  lappend checks slew
} else {
  not_applicable clock_slew:$tag "[file tail $sdc] sets no set_max_transition -clock_path"
}
if {![llength $checks]} {
  finish
}

source [file join [file dirname [info script]] session.tcl]

# -----------------------------------------------------------------------------
# Sinks and arrivals
# -----------------------------------------------------------------------------
# Late arrivals carry the late derate of the constraints. Insertion, skew
# and offsets take them. The port registers take the midpoint of early and
# late, as the port budgets do.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set sinks [dict create]
set late  [dict create]
foreach clock $clocks {
  dict set sinks $clock [clock_sinks $clock]
  if {![llength [dict get $sinks $clock]]} {
    verdict sinks:$clock:$tag 0 "no clock pin reached"
  }
  foreach sink [dict get $sinks $clock] {
    lassign $sink name pin edge kind
    dict set late $clock $name [arrival $pin $edge max]
  }
}

set groups [read_schedule $::env(CHECK_SCHEDULE)]
set members [group_sinks $groups [concat {*}[dict values $sinks]]]
set scheduled [dict create]
foreach group $groups {
  foreach name [concat [lindex $group 2] [dict get $members [lindex $group 0]]] {
    dict set scheduled $name [lindex $group 0]
  }
}

proc flops {clock {skip {}}} {
  global sinks
  set found {}
  foreach sink [dict get $sinks $clock] {
    if {[lindex $sink 3] eq "flop" && ![dict exists $skip [lindex $sink 0]]} {
      lappend found $sink
    }
  }
  return $found
}

proc extreme {clock names which} {
  global late
  set best ""
  foreach name $names {
    set time [dict get $late $clock $name]
    if {$best eq "" || ($which eq "max" ? $time > $best : $time < $best)} {
      set best $time
      set best_name $name
    }
  }
  return [list $best $best_name]
}

# -----------------------------------------------------------------------------
# Insertion delay at every clk_core sink
# -----------------------------------------------------------------------------
if {"insertion" in $checks} {
  set names [lmap sink [dict get $sinks clk_core] { lindex $sink 0 }]
  lassign [extreme clk_core $names max] worst worst_name
  set free {}
  foreach name $names {
    if {![dict exists $scheduled $name]} {
      lappend free $name
    }
  }
  lassign [extreme clk_core $free max] latest latest_name
  verdict insertion:clk_core:$tag [expr {$worst <= $::env(INSERTION_MAX_PS)}] \
    "worst [ps $worst] ps at $worst_name of [llength $names] sinks, limit $::env(INSERTION_MAX_PS) ps;\
     latest unscheduled [ps $latest] ps at $latest_name"
}

# -----------------------------------------------------------------------------
# Skew among unscheduled flops
# -----------------------------------------------------------------------------
if {"skew" in $checks} {
  foreach clock $clocks {
    set names [lmap sink [flops $clock $scheduled] { lindex $sink 0 }]
    if {![llength $names]} {
      verdict skew:$clock:$tag 0 "no unscheduled flop on the clock, so no skew to judge"
      continue
    }
    lassign [extreme $clock $names max] latest latest_name
    lassign [extreme $clock $names min] earliest earliest_name
    set skew [expr {$latest - $earliest}]
    verdict skew:$clock:$tag [expr {$skew <= $::env(SKEW_MAX_PS)}] \
      "[ps $skew] ps over [llength $names] flops, [ps $earliest] ps at $earliest_name to\
       [ps $latest] ps at $latest_name, limit $::env(SKEW_MAX_PS) ps"
  }
}

# -----------------------------------------------------------------------------
# Scheduled offsets on clk_core
# -----------------------------------------------------------------------------
if {"offsets" in $checks} {
  set times [lmap sink [flops clk_core $scheduled] { dict get $late clk_core [lindex $sink 0] }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {![llength $groups]} {
    verdict offsets:$tag 1 "no scheduled groups in [file tail $::env(CHECK_SCHEDULE)]"
  }
  foreach group $groups {
    lassign $group name nominal
    set pins [dict get $members $name]
    set worst 0.0
    set worst_pin ""
    set unknown {}
    foreach pin $pins {
      if {![dict exists $late clk_core $pin]} {
        lappend unknown $pin
        continue
      }
      set offset [expr {[dict get $late clk_core $pin] - $mean}]
      if {$worst_pin eq "" || abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
    }
    set ok [expr {$worst_pin ne "" && ![llength $unknown] && abs($worst) <= $::env(OFFSET_MAX_PS)
                  && abs($nominal) <= $::env(OFFSET_MAX_PS)}]
    if {[llength $unknown]} {
      set detail "not clk_core sinks: [join [lrange $unknown 0 3] {, }]"
    } elseif {$worst_pin eq ""} {
      set detail "no sink behind [join [lindex $group 2] {, }]"
    } else {
      set detail "[ps $worst] ps at $worst_pin, scheduled $nominal ps, [llength $pins] sinks"
    }
    verdict offset:$name:$tag $ok "$detail; mean of unscheduled flops [ps $mean] ps, limit $::env(OFFSET_MAX_PS) ps"
  }
}

# -----------------------------------------------------------------------------
# Port registers of each interface
# -----------------------------------------------------------------------------
# The registers are found by walking from each port to the first or last
# flops. Their arrivals are held against the mean of every flop of their
# clock.
if {"ports" in $checks} {
  set owner  [dict create]
  set middle [dict create]
  set means  [dict create]
  foreach clock $clocks {
    set times {}
    foreach sink [flops $clock] {
      lassign $sink name pin edge
      set time [arrival $pin $edge mid]
      dict set middle $name $time
      dict set owner [file dirname $name] [list $clock $name]
      lappend times $time
    }
    if {[llength $times]} {
      dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }

  foreach {interface pattern} {vin vin_* cs cs_* axi axi_* reg reg_*} {
    set registers [dict create]
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only]
      } else {
        set reached [get_fanin -to $port -startpoints_only]
      }
      foreach pin $reached {
        set cell [string map {\\ {}} [get_full_name [get_property $pin instance]]]
        if {[dict exists $owner $cell]} {
          dict set registers $cell [dict get $owner $cell]
        }
      }
    }
    if {![dict size $registers]} {
      verdict ports:$interface:$tag 0 "no register found behind the $pattern ports"
      continue
    }
    set worst 0.0
    set worst_name ""
    set domains {}
    dict for {cell found} $registers {
      lassign $found clock name
      set gap [expr {[dict get $middle $name] - [dict get $means $clock]}]
      if {$worst_name eq "" || abs($gap) > abs($worst)} {
        set worst $gap
        set worst_name $name
      }
      if {$clock ni $domains} {
        lappend domains $clock
      }
    }
    set domain_means [join [lmap clock $domains { string cat $clock " " [ps [dict get $means $clock]] " ps" }] {, }]
    verdict ports:$interface:$tag [expr {abs($worst) <= $::env(PORT_SPREAD_MAX_PS)}] \
      "[dict size $registers] registers, worst [ps $worst] ps off the mean at $worst_name;\
       mean $domain_means; limit $::env(PORT_SPREAD_MAX_PS) ps"
  }
}

# -----------------------------------------------------------------------------
# Clock-pin transition
# -----------------------------------------------------------------------------
if {"slew" in $checks} {
  foreach limit $slew_limits {
    lassign $limit value names
    if {$names eq "all"} {
      set names $clocks
    }
    foreach clock $names {
      if {$clock ni $clocks} {
        verdict clock_slew:$clock:$tag 0 "the limit names a clock that the mode does not define"
        continue
      }
      if {![llength [dict get $sinks $clock]]} {
        verdict clock_slew:$clock:$tag 0 "no clock pin reached, so no transition to judge"
        continue
      }
      set worst 0.0
      set worst_name ""
      foreach sink [dict get $sinks $clock] {
        lassign $sink name pin
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_name $name
        }
      }
      verdict clock_slew:$clock:$tag [expr {$worst <= $value}] \
        "worst [ps $worst] ps at $worst_name, limit $value ps"
    }
  }
}

finish
