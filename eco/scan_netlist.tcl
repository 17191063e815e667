# =============================================================================
# scan_netlist.tcl    Patched netlist with the released scan chains
# =============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

read_verilog $::env(ECO_SYNTH)
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_swap

# -----------------------------------------------------------------------------
# Chains in the released order
# -----------------------------------------------------------------------------
# The release stitched its chains by placement. The patched netlist takes the
# same order from the release's chain list, so that the layout keeps every
# scan wire.
set chains [open $::env(ECO_CHAINS)]
set orders {}
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} {
    dict set orders $index {}
  } elseif {[string trim $line] ne ""} {
    dict lappend orders $index [string map {\\ {}} [string trim $line]]
  }
}
close $chains

dict for {index order} $orders {
  set net [port_net scan_in\[$index\]]
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: $name of chain $index is not in the patched netlist"
    }
    if {![is_scan_flop [[$inst getMaster] getName]]} {
      error "scan: $name of chain $index is not a scan flop in the patched netlist"
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_scan]
      [$inst findITerm QN] connect $net
    }
  }
  set bterm [$block findBTerm scan_out\[$index\]]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
  }
}
remove_dead_ties

set unchained 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unchained
  }
}
if {$unchained} {
  error "scan: $unchained scan flops of the patched netlist are on no released chain"
}
puts "scan: [dict size $orders] chains in the released order"

write_verilog $::env(ECO_SCAN_NETLIST)
