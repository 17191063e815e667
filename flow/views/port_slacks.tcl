# =============================================================================
# port_slacks.tcl    Worst slack at every port, of the block or of its view
# =============================================================================
# One corner a session. PROBE_SIDE is block or view:
#   block  the routed block (6_final.odb) with the corner's libraries, its
#          parasitics, PROBE_SDC and BLOCK_SDC (what the view holds inside);
#   view   PROBE_TOP (a module that holds the block as one cell) with the
#          abstract PROBE_LEF and the timing view PROBE_LIB, and PROBE_SDC.
# PROBE_SDC sets every port delay to 0, so a port's slack measures the
# block's own delay to or from it. For every port the script writes one line
# to PROBE_OUT: port, direction, worst setup slack and worst hold slack in
# ps, or "none" where no path of that kind reaches the port.

source [file join [file dirname [info script]] .. platform.tcl]

set_thread_count $::env(THREADS)

set side $::env(PROBE_SIDE)
read_lef $tech_lef
if {$side eq "block"} {
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [corner_libraries $::env(VIEW_CORNER)] {
    read_liberty $lib
  }
  read_db $::env(FLOW_DIR)/6_final.odb
  read_sdc $::env(PROBE_SDC)
  read_sdc $::env(BLOCK_SDC)
  read_spef $::env(FLOW_DIR)/6_final.spef
} elseif {$side eq "view"} {
  read_lef $::env(PROBE_LEF)
  read_liberty $::env(PROBE_LIB)
  read_verilog $::env(PROBE_TOP)
  link_design $::env(PROBE_TOP_NAME)
  read_sdc $::env(PROBE_SDC)
} else {
  error "PROBE_SIDE must be block or view, not $side"
}

proc worst_slack_of {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}

set clocks [lmap clock [all_clocks] { get_property [get_property $clock sources] full_name }]
set out [open $::env(PROBE_OUT) w]
set measured 0
foreach port [lsort [lmap port [get_ports *] { get_property $port name }]] {
  if {[lsearch -exact $clocks $port] >= 0} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set where -from
  } else {
    set where -to
  }
  set setup [worst_slack_of $where [get_ports $port] -path_delay max]
  set hold  [worst_slack_of $where [get_ports $port] -path_delay min]
  puts $out "$port\t$direction\t$setup\t$hold"
  incr measured
}
close $out
puts "port_slacks: $side, $measured ports, corner $::env(VIEW_CORNER)"
