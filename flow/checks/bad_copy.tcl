# =============================================================================
# bad_copy.tcl    Copy of a layout that misses every checked target
# =============================================================================

source [file join [file dirname [info script]] session.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Delay chains on two clk_core sinks
# -----------------------------------------------------------------------------
# Six HB4 delay cells on the clock of the cs_valid port register take it far
# past the insertion, skew and port limits. A second chain takes a
# u_rate_select flop, which the spoiled schedule lists 200 ps late, past the
# offset limit.
proc delay_chain {pin} {
  for {set stage 0} {$stage < 6} {incr stage} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -buffer_name spoil_chain
  }
}

set port_clock ""
foreach pin [get_fanin -to [get_ports cs_valid] -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    set port_clock $pin
  }
}
if {$port_clock eq ""} {
  error "no register behind cs_valid"
}
delay_chain $port_clock

set late_clock ""
foreach pin [all_registers -rise_clock clk_core -clock_pins] {
  set cell [get_property $pin instance]
  if {![is_macro $cell] && [string match u_rate_select.* [get_full_name $cell]]} {
    set late_clock $pin
    break
  }
}
if {$late_clock eq ""} {
  error "no u_rate_select flop on clk_core"
}
delay_chain $late_clock

set file [open $::env(BAD_SCHEDULE) w]
if {[file exists $::env(CHECK_SCHEDULE)]} {
  puts -nonewline $file [read [open $::env(CHECK_SCHEDULE)]]
}
puts $file "spoiled_late 200 [get_full_name $late_clock]"
close $file

# -----------------------------------------------------------------------------
# SLVT twins for 30% of the standard cells
# -----------------------------------------------------------------------------
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  lappend cells $inst
}
set swapped 0
set index 0
foreach inst $cells {
  if {[incr index] % 10 >= 3 || [$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "bad_copy: $swapped of [llength $cells] cells swapped to SLVT"

# -----------------------------------------------------------------------------
# Buffers named as hold repair names them, and spare area
# -----------------------------------------------------------------------------
proc area {master} {
  global units
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set used_area [expr {$used_area + [area $master]}]
  if {$type ni {BLOCK CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}

# Spare cells take the core 2% past the starting utilisation and its
# tolerance. Hold buffers then take 3% more than the hold limit of the cell
# area, spares included.
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set target [expr {($::env(START_UTILIZATION_PCT) + $::env(START_UTILIZATION_TOLERANCE) + 2.0) / 100.0 * $core_area}]
for {set spare 0} {$used_area < $target} {incr spare} {
  odb::dbInst_create $block $buffer spare_spoil_$spare
  set used_area [expr {$used_area + [area $buffer]}]
  set cell_area [expr {$cell_area + [area $buffer]}]
}

set share [expr {($::env(HOLD_AREA_MAX_PCT) + 3.0) / 100.0}]
set added 0.0
for {set count 0} {$added < $share * ($cell_area + $added)} {incr count} {
  odb::dbInst_create $block $buffer hold_spoil_$count
  set added [expr {$added + [area $buffer]}]
}
puts "bad_copy: $spare spare cells, $count hold buffers of [format %.1f $added] um2"

write_db $::env(BAD_DB)
write_def $::env(BAD_DEF)
