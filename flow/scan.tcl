# =============================================================================
# scan.tcl    Scan flop swap and chain stitching
# =============================================================================
# ASAP7's scan flops (SDFH, SDFL) have QN alone and no asynchronous clear, so
# each plain flop DFFHQNxN or DFFLQNxN maps to the twin of the same drive and
# flavour, and every chain inverts at each stage.

proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size flavour]} {
    return SDF${edge}x${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x\d_ASAP7_75t_} $master]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

proc is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[scan_twin $name] ne "" || [is_scan_flop $name] || [string match DFF* $name]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The instance behind a pin's net, through buffers and inverters.
proc source_instance {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      return $inst
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return NULL
}

# The pins and ports that a flop's output reaches through buffers and
# inverters, as a list of {pin ITERM} and {port BTERM}.
proc output_loads {inst} {
  set loads {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend loads [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_repeater [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

# Whether a flop's output reaches one D pin of one flop and nothing else.
proc only_flop_load {inst} {
  set loads [output_loads $inst]
  if {[llength $loads] != 1 || [lindex $loads 0 0] eq "port"} {
    return 0
  }
  set load [lindex $loads 0 1]
  return [expr {[[$load getMTerm] getName] eq "D" && [is_flop [$load getInst]]}]
}

proc clock_of {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  return [lsort [lmap clock $clocks { get_name $clock }]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# Synchroniser stages stay plain. The RTL names them sync_stage*, and the
# netlist shows them too: a flop that takes another clock's flop straight
# into D and feeds one flop alone, and each flop that takes such a stage (or
# an asynchronous-clear flop of a reset synchroniser) straight into D and is
# that stage's only load.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set flops {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      lappend flops $inst
      set clock([$inst getName]) [clock_of $inst]
    }
  }

  set excluded {}
  foreach inst $flops {
    set master [[$inst getMaster] getName]
    if {[scan_twin $master] eq "" && ![is_scan_flop $master]} {
      dict set excluded [$inst getName] "no scan twin"
    } elseif {[string match *sync_stage* [$inst getName]]} {
      dict set excluded [$inst getName] "synchroniser by name"
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $flops {
      set name [$inst getName]
      if {[dict exists $excluded $name]} continue
      set source [source_instance [$inst findITerm D]]
      if {$source eq "NULL" || ![is_flop $source]} continue
      set source_name [$source getName]
      if {$clock($source_name) ne $clock($name)} {
        if {[only_flop_load $inst]} {
          dict set excluded $name "first stage"
          set changed 1
        }
      } elseif {[dict exists $excluded $source_name] && [only_flop_load $source]} {
        dict set excluded $name "later stage"
        set changed 1
      }
    }
  }

  set scan_en [port_net scan_en]
  set swapped 0
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $excluded $name]} continue
    set master [[$inst getMaster] getName]
    set twin [scan_twin $master]
    if {$twin eq ""} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus $status
    incr swapped
  }

  # Clock gates that synthesis tied off open with scan_en, so that every flop
  # behind them shifts.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && $net eq $scan_en} continue
    if {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        puts "scan: [$inst getName]/SE is driven by [[$driver getInst] getName], left as it is"
        continue
      }
      $enable disconnect
    }
    $enable connect $scan_en
    incr gates
  }
  remove_dead_ties

  set reasons [dict create]
  dict for {name reason} $excluded {
    dict incr reasons $reason
  }
  puts "scan: $swapped flops swapped, $gates clock gates opened by scan_en"
  dict for {reason count} $reasons {
    puts "scan: $count flops stay plain ($reason)"
  }
}

# Tie cells, and buffers behind them, that nothing reads any more.
proc remove_dead_ties {} {
  set block [ord::get_db_block]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![is_repeater $master]} continue
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            set used 1
          }
        }
      }
      if {!$used} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
              odb::dbNet_destroy $net
            }
          }
        }
        odb::dbInst_destroy $inst
        set changed 1
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# Chains never mix clocks or edges. Each group gets chains in proportion to
# its flops (one at least), and its flops are dealt out in equal vertical
# strips, so chains of one clock differ by one flop at most. A chain climbs
# the west half of its strip and comes back down the east half, so it starts
# and ends near the south pins. Chains take scan_in and scan_out in the order
# of their strips from west to east.
proc scan_stitch {chain_count report} {
  set block [ord::get_db_block]

  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_scan_flop $master]} continue
    set key "[clock_of $inst] [string index $master 3]"
    dict lappend groups $key $inst
  }
  if {[dict size $groups] > $chain_count} {
    error "scan: [dict size $groups] clock groups for $chain_count chains"
  }

  # Largest remainder, with one chain for every group first.
  set total 0
  dict for {key insts} $groups {
    incr total [llength $insts]
  }
  set spare [expr {$chain_count - [dict size $groups]}]
  set given 0
  set shares {}
  dict for {key insts} $groups {
    set exact [expr {double($spare) * [llength $insts] / $total}]
    dict set count $key [expr {1 + int($exact)}]
    incr given [expr {int($exact)}]
    lappend shares [list $key [expr {$exact - int($exact)}]]
  }
  foreach share [lsort -real -decreasing -index 1 $shares] {
    if {$given >= $spare} break
    dict incr count [lindex $share 0]
    incr given
  }

  set chains {}
  dict for {key insts} $groups {
    set strips [dict get $count $key]
    set sorted [lsort -command compare_x $insts]
    set size [llength $sorted]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * $size / $strips}]
      set last  [expr {($strip + 1) * $size / $strips - 1}]
      set members [lrange $sorted $first $last]
      set half [expr {[llength $members] / 2}]
      set up   [lsort -command compare_y [lrange $members 0 [expr {$half - 1}]]]
      set down [lsort -decreasing -command compare_y [lrange $members $half end]]
      set order [concat $up $down]
      set middle [microns [lindex [[lindex $members $half] getLocation] 0]]
      lappend chains [list $middle $key $order]
    }
  }
  set chains [lsort -real -index 0 $chains]

  set ports {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm scan_in\[$index\]]
    lappend ports [list $index [lindex [$bterm getFirstPinLocation] 1]]
  }
  set ports [lsort -integer -index 1 $ports]

  set file [open $report w]
  foreach chain $chains port $ports {
    lassign $chain middle key order
    set index [lindex $port 0]
    set net [port_net scan_in\[$index\]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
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
    puts $file "chain $index clock [lindex $key 0] edge [lindex $key 1] length [llength $order]"
    foreach inst $order {
      puts $file "  [$inst getName]"
    }
  }
  close $file
  remove_dead_ties

  foreach chain $chains port $ports {
    lassign $chain middle key order
    puts [format "scan: chain %2d  %-8s %s  %5d flops" [lindex $port 0] [lindex $key 0] [lindex $key 1] [llength $order]]
  }
}

proc compare_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc compare_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}
