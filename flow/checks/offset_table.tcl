# =============================================================================
# offset_table.tcl    Timing and hold-buffer cost of each scheduled offset
# =============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] hold_buffers.tcl]

set groups [read_schedule $::env(CHECK_SCHEDULE)]
set work   $::env(OFFSET_WORK)

# -----------------------------------------------------------------------------
# Offsets
# -----------------------------------------------------------------------------
# An offset is the group's mean late arrival less the mean late arrival of
# the unscheduled clk_core flops, as the offset check takes it.
set sinks [clock_sinks clk_core]
set members [group_sinks $groups $sinks]
set scheduled [dict create]
foreach group $groups {
  foreach name [concat [lindex $group 2] [dict get $members [lindex $group 0]]] {
    dict set scheduled $name 1
  }
}
set pins [dict create]
set times {}
foreach sink $sinks {
  lassign $sink name pin edge kind
  dict set pins $name [list $pin $edge $kind]
  if {$kind eq "flop" && ![dict exists $scheduled $name]} {
    lappend times [arrival $pin $edge max]
  }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

proc offset {names} {
  global pins mean
  set total 0.0
  foreach name $names {
    if {![dict exists $pins $name]} {
      error "$name is no clk_core sink"
    }
    lassign [dict get $pins $name] pin edge
    set total [expr {$total + [arrival $pin $edge max] - $mean}]
  }
  return [expr {$total / [llength $names]}]
}

# -----------------------------------------------------------------------------
# Worst slack at the group's capturing and launching pins
# -----------------------------------------------------------------------------
proc data_pins {names} {
  global pins
  set found {}
  foreach name $names {
    set clock_pin [lindex [dict get $pins $name] 0]
    foreach pin [get_pins -of_objects [get_property $clock_pin instance]] {
      if {[get_property $pin direction] eq "input" && $pin ne $clock_pin} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A later capture clock moves setup slack at the group's inputs up by the
# offset and hold slack down; a later launch does the opposite. The slack
# without the offset is worked out so from the slack with it.
proc without_offset {side capture launch offset} {
  set sign [expr {$side eq "max" ? -1 : 1}]
  set found {}
  if {$capture ne ""} {
    lappend found [expr {$capture + $sign * $offset}]
  }
  if {$launch ne ""} {
    lappend found [expr {$launch - $sign * $offset}]
  }
  return [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : ""}]
}

proc least {args} {
  set found [lsearch -all -inline -not $args {}]
  return [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : ""}]
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
set results [dict create]
foreach group $groups {
  lassign $group name nominal
  set names [dict get $members $name]
  set offset [offset $names]
  set clock_pins [lmap pin $names { lindex [dict get $pins $pin] 0 }]
  set capture [worst_slack $side -to [data_pins $names]]
  set launch  [worst_slack $side -from $clock_pins]
  dict set results $name [list $offset [least $capture $launch] [without_offset $side $capture $launch $offset]]
}

# -----------------------------------------------------------------------------
# Setup at SS, kept for the hold session at FF
# -----------------------------------------------------------------------------
if {$corner eq "SS"} {
  set file [open $work w]
  puts $file $results
  close $file
  puts "offset_table: setup of [llength $groups] groups in $work"
  exit 0
}
set file [open $work]
set setup [read $file]
close $file

# -----------------------------------------------------------------------------
# Hold buffers on the paths into each group
# -----------------------------------------------------------------------------
set placed [placed_instances $::env(PLACED_DEF)]
set buffer_area [dict create]
foreach group $groups {
  set name [lindex $group 0]
  set total 0.0
  foreach cell [get_fanin -to [data_pins [dict get $members $name]] -only_cells] {
    if {[get_name $cell] eq ""} continue
    if {[is_hold_buffer $placed [get_full_name $cell] [get_property $cell ref_name]]} {
      set total [expr {$total + [get_property $cell area]}]
    }
  }
  dict set buffer_area $name $total
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
proc number {value} {
  if {$value eq ""} {
    return --
  }
  return [format %+.1f $value]
}

proc difference {with without} {
  return [expr {$with eq "" || $without eq "" ? "" : $with - $without}]
}

# A gain is the slack with the offset less the slack without it. A group
# whose offset gains OFFSET_GAIN_MIN_PS on neither side has no reason to be
# scheduled, which stops the table.
set header {Group Sinks Planned {Offset SS} {Setup with} {Setup without} {Setup gain} \
            {Offset FF} {Hold with} {Hold without} {Hold gain} Serves {Buffers (um2)} Basis}
set rows {}
set idle {}
foreach group $groups {
  lassign $group name nominal
  set names [dict get $members $name]
  lassign [dict get $setup $name] setup_offset setup_with setup_without
  lassign [dict get $results $name] hold_offset hold_with hold_without
  set setup_gain [difference $setup_with $setup_without]
  set hold_gain  [difference $hold_with $hold_without]
  set sides {}
  if {$setup_gain ne "" && $setup_gain >= $::env(OFFSET_GAIN_MIN_PS)} {
    lappend sides setup
  }
  if {$hold_gain ne "" && $hold_gain >= $::env(OFFSET_GAIN_MIN_PS)} {
    lappend sides hold
  }
  if {![llength $sides]} {
    lappend idle $name
  }

  # Paths through an SRAM macro rest on its typical-only view
  set basis library
  foreach member $names {
    if {[dict exists $pins $member] && [lindex [dict get $pins $member] 2] eq "macro"} {
      set basis estimate
    }
  }
  lappend rows [list $name [llength $names] [number $nominal] [number $setup_offset] \
    [number $setup_with] [number $setup_without] [number $setup_gain] \
    [number $hold_offset] [number $hold_with] [number $hold_without] [number $hold_gain] \
    [expr {[llength $sides] ? [join $sides { and }] : "nothing"}] \
    [format %.2f [dict get $buffer_area $name]] $basis]
}

set widths [lmap title $header { string length $title }]
foreach row $rows {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
proc table_line {widths cells} {
  return "   [string trimright [join [lmap width $widths cell $cells { format %-${width}s $cell }] {  }]]"
}
set rule [table_line $widths [lmap width $widths { string repeat = $width }]]

set database [file tail $::env(CHECK_DB)]
set output [file tail $::env(OFFSET_TABLE)]
set lines [list \
  ".. [string repeat = 75]" \
  ".. $output    Scheduled clock offsets, what they buy and cost" \
  ".. [string repeat = 75]" \
  "" \
  ".." \
  "   Generated by flow/checks/offset_table.tcl from $database and" \
  "   [file tail $::env(CHECK_SCHEDULE)]. Edits are lost at the next run." \
  "" \
  "=========================" \
  "Scheduled clock offsets" \
  "=========================" \
  "" \
  "The offsets are measured on $database in the func mode with 5% OCV." \
  "Parasitics are $parasitics." \
  ""]
if {![llength $groups]} {
  lappend lines "The schedule holds no groups, so no sink has an offset."
} else {
  lappend lines \
    "An offset is the late arrival at the group's clock pins less the mean" \
    "late arrival of the unscheduled clk_core flops, at SS and at FF, so a" \
    "negative offset is an early clock. The setup columns give the worst setup" \
    "slack at SS of the paths that the group captures or launches, with the" \
    "offset as built and without it. The slack without it is derived from the" \
    "same paths, by taking the offset off the capture clock and off the launch" \
    "clock. The hold columns do the same for hold at FF. A gain is the slack" \
    "with the offset less the slack without it, so a positive gain is what the" \
    "offset buys on that side and a negative gain what it costs there. An" \
    "offset serves the side on which it gains. An early macro clock serves" \
    "hold at the macro's inputs, which would otherwise take hold buffers, and" \
    "costs setup on them. The buffers are the hold buffers in the fan-in of the" \
    "group's data pins, by Liberty area. Times are in ps." \
    "" \
    "The basis is estimate for a group at an SRAM macro's clock pin. The" \
    "macros' timing views are characterised at 0.7 V and 25 C only and are" \
    "timed at SS and FF with a 10% derate, so every slack and gain of such a" \
    "group is an estimate. The basis library marks figures from the kit's" \
    "corner libraries alone." \
    "" \
    "The following table gives each group's offsets, gains and the side it serves." "" \
    ".. table:: Scheduled offsets" "" $rule [table_line $widths $header] $rule
  foreach row $rows {
    lappend lines [table_line $widths $row]
  }
  lappend lines $rule
}

set file [open $::env(OFFSET_TABLE) w]
puts $file [join $lines \n]
close $file
puts "offset_table: [llength $groups] groups in $::env(OFFSET_TABLE)"
if {[llength $idle]} {
  puts "offset_table: no gain on either side from the offsets of [join $idle {, }]; take them out of the schedule"
  exit 1
}
