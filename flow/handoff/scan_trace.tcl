# =============================================================================
# scan_trace.tcl    Scan chains traced through the routed database
# =============================================================================
# Each chain is followed from scan_in[i] to scan_out[i] through the SI pins
# of the scan flops, across the buffers, inverters and delay cells that
# repair put on the links. A cell's mark is 1 where its SI receives the
# inverse of the value that the element before it holds: the value at
# scan_in, or the value stored in the flop before, whose only output is QN.

source [file join [file dirname [info script]] .. platform.tcl]

set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(SCAN_DB)

set block [ord::get_db_block]

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x\d+_ASAP7_75t_} $master]
}

# Repair can take the kit's clock inverters (CKINVDC) for data nets too.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

proc is_inverter {master} {
  return [regexp {^(CK)?INV} $master]
}

# The SI pins and scan_out ports that a net reaches through repeaters, each
# as {kind object inversions}.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out\\\[* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list cell $inst $inverted]
        }
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {($inverted + [is_inverter $master]) % 2}]]
          }
        }
      }
    }
  }
  return $found
}

# The port behind a pin, through repeaters, as {port inversions}.
proc source_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    if {[info exists ::port_of($net)]} {
      lassign $::port_of($net) port rest
      return [list $port [expr {($inverted + $rest) % 2}]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater [[$driver getMaster] getName]]} {
      return {none 0}
    }
    set inverted [expr {($inverted + [is_inverter [[$driver getMaster] getName]]) % 2}]
    set net NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return {none 0}
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
set out [open $::env(SCAN_TRACE) w]
set total 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "scan_trace: no net on scan_in\[$index\]"
  }
  set net [$scan_in getNet]
  set base 0
  set cells {}
  set enables {}
  set visited {}
  while 1 {
    set loads [scan_loads $net]
    set last [expr {[llength $cells] ? [[lindex $cells end 1] getName] : "scan_in\[$index\]"}]
    if {[llength $loads] != 1} {
      set names [lmap load $loads { [lindex $load 1] getName }]
      error "scan_trace: chain $index goes on from $last to [llength $loads] scan inputs or ports: $names"
    }
    lassign [lindex $loads 0] kind object inverted
    set mark [expr {($base + $inverted) % 2}]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        error "scan_trace: chain $index ends on [$object getName]"
      }
      set output_mark $mark
      break
    }
    if {[dict exists $visited $object]} {
      error "scan_trace: chain $index comes back to [$object getName]"
    }
    dict set visited $object 1
    lappend cells [list $mark $object]
    set port [source_port [$object findITerm SE]]
    set ::port_of([[$object findITerm SE] getNet]) $port
    dict incr enables [join $port]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_trace: [$object getName] drives no net from QN"
    }
    set base 1
  }

  set parity $output_mark
  foreach cell $cells {
    incr parity [lindex $cell 0]
  }
  if {[dict size $enables] != 1} {
    error "scan_trace: chain $index has scan enables [dict keys $enables]"
  }
  lassign [lindex [dict keys $enables] 0] enable enable_inverted
  puts $out "chain $index in scan_in\[$index\] out scan_out\[$index\] length [llength $cells]\
             inverted [expr {$parity % 2}] output_mark $output_mark enable $enable enable_inverted $enable_inverted"
  foreach cell $cells {
    lassign $cell mark inst
    puts $out "  $mark [$inst getName] [[$inst getMaster] getName]"
  }
  incr total [llength $cells]
}
close $out
puts "scan_trace: $::env(SCAN_CHAINS) chains, $total scan flops, in $::env(SCAN_TRACE)"
