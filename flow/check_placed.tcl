# =============================================================================
# check_placed.tcl    Placed design against the floorplan and scan targets
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_def $::env(PLACED_DEF)
read_sdc $::env(SDC_FUNC)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set target_utilization 53.0
set target_aspect      2.1
set target_chains      16
set target_balance     10.0
set target_slvt        25.0
set target_corridor    84.0
set allowed_orients    {R0 MY MX R180}
set macro_count        {fakeram7_256x256 7 fakeram_256x128 2 fakeram_256x64 1 fakeram7_128x64 1 fakeregfile_64x64 2}

set limits [read [open $::env(LIMITS_FILE)]]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> target_top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> target_supply_layer

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set halo    $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

proc listing {items} {
  if {![llength $items]} {
    return none
  }
  return [join [lrange $items 0 5] {, }][expr {[llength $items] > 6 ? " and [expr {[llength $items] - 6}] more" : ""}]
}

proc routing_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
verdict settings:utilization [expr {$::env(CORE_UTILIZATION) == $target_utilization}] \
  "CORE_UTILIZATION $::env(CORE_UTILIZATION), target $target_utilization"
verdict settings:aspect [expr {abs(1.0 / $::env(CORE_ASPECT_RATIO) - $target_aspect) < 0.01}] \
  "CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO), target 1 to $target_aspect"
verdict settings:corridor [expr {$::env(CORRIDOR_MIN) >= $target_corridor}] \
  "CORRIDOR_MIN $::env(CORRIDOR_MIN) um, target $target_corridor"
verdict settings:chains [expr {$::env(SCAN_CHAINS) == $target_chains && $::env(SCAN_BALANCE_PCT) <= $target_balance}] \
  "SCAN_CHAINS $::env(SCAN_CHAINS) within $::env(SCAN_BALANCE_PCT)%, target $target_chains within $target_balance%"
verdict settings:layers [expr {$::env(MAX_ROUTING_LAYER) eq $target_top_layer && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit M2 to $target_top_layer"

# -----------------------------------------------------------------------------
# Outline and utilisation
# -----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros {}
set cells {}
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict outline:aspect [expr {abs($core_width / $core_height - $target_aspect) < 0.02}] \
  [format "core %.2f x %.2f um, %.3f to 1" $core_width $core_height [expr {$core_width / $core_height}]]
verdict outline:utilization [expr {abs($utilization - $target_utilization) <= $::env(UTILIZATION_TOLERANCE)}] \
  [format "%.1f%% of the core, target %.1f%% within %s" $utilization $target_utilization $::env(UTILIZATION_TOLERANCE)]

set slvt_share [expr {100.0 * [dict get $flavours SL] / max(1, [llength $cells])}]
verdict cells:slvt [expr {$slvt_share <= $target_slvt}] \
  [format "SLVT %.1f%% of %d cells, limit %.0f%%" $slvt_share [llength $cells] $target_slvt]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set counts [dict create]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set missing {}
dict for {master count} $macro_count {
  if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
    lappend missing $master
  }
}
verdict macros:count [expr {![llength $missing]}] "[llength $macros] macros; wrong count of: [listing $missing]"

set turned {}
set outside {}
foreach inst $macros {
  if {[$inst getOrient] ni $allowed_orients} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict macros:orientation [expr {![llength $turned]}] "unrotated (N, FN, S, FS); turned: [listing $turned]"
verdict macros:inside [expr {![llength $outside]}] "within the core; outside: [listing $outside]"

# South macros touch the bottom edge, north macros the top edge. None of one
# row may share an x range with one of the other.
set south {}
set north {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    lappend south $inst
  } elseif {abs([$box yMax] - [$core yMax]) < [$block getDbUnitsPerMicron]} {
    lappend north $inst
  }
}
set shared {}
set tallest_south 0.0
set tallest_north 0.0
foreach low $south {
  set low_box [$low getBBox]
  set tallest_south [expr {max($tallest_south, [microns [$low_box dy]])}]
  foreach high $north {
    set high_box [$high getBBox]
    if {[$low_box xMin] < [$high_box xMax] && [$high_box xMin] < [$low_box xMax]} {
      lappend shared "[$low getName]/[$high getName]"
    }
  }
}
foreach high $north {
  set tallest_north [expr {max($tallest_north, [microns [[$high getBBox] dy]])}]
}
set corridor [expr {$core_height - max($tallest_south, $tallest_north)}]
verdict macros:rows [expr {![llength $shared]}] "[llength $south] south, [llength $north] north; sharing x: [listing $shared]"
verdict macros:corridor [expr {$corridor >= $target_corridor}] [format "%.1f um, target %.0f" $corridor $target_corridor]

# Pins are on the west edge in R0 and MX, on the east edge in MY and R180.
# The strip in front of that edge must hold no other macro and stay inside
# the core.
set blocked {}
set reach [expr {round(($channel - 1.0) * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set strip [list [expr {[$box xMin] - $reach}] [$box xMin]]
  } else {
    set strip [list [$box xMax] [expr {[$box xMax] + $reach}]]
  }
  lassign $strip left right
  set clear [expr {$left >= [$core xMin] && $right <= [$core xMax]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $right && $left < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend blocked [$inst getName]
  }
}
verdict macros:pin_edges [expr {![llength $blocked]}] "pin edges face a channel; blocked: [listing $blocked]"

# No cell within the halo of a macro.
set margin [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
set example ""
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
      incr intruders
      set example "[$cell getName] by [$inst getName]"
    }
  }
}
verdict macros:keep_out [expr {!$intruders}] "$halo um halo; $intruders cells inside $example"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc macro_box {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}
set prefetch_west [tcl::mathfunc::min {*}[lmap box [macro_box u_tpred.u_prefetch.u_macro] { $box xMin }]]
set rate_east     [tcl::mathfunc::max {*}[lmap box [macro_box u_rate_*.u_*.u_macro] { $box xMax }]]
set south_west    [tcl::mathfunc::max {*}[lmap box [macro_box u_dwt_vert.u_line*.u_macro] { $box xMax }]]
set south_east    [tcl::mathfunc::min {*}[lmap box [macro_box u_pbuf.u_bank*.u_macro] { $box xMin }]]

# Side, layer and the stretch of the edge for each group of ports.
set pin_rules [list \
  {vin_* clk_vin rst_vin_n}                     left   M4 [list [$core yMin] [$core yMax]] \
  {cs_*}                                        right  M4 [list [$core yMin] [$core yMax]] \
  {axi_aresetn axi_ar* axi_r*}                  top    M5 [list [$core xMin] $prefetch_west] \
  {axi_aw* axi_w* axi_b*}                       top    M5 [list $rate_east [$core xMax]] \
  {reg_* clk_core clk_reg scan_clk rst_core_n rst_reg_n test_mode scan_en scan_in* scan_out*} \
                                                bottom M5 [list $south_west $south_east]]

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {patterns side layer span} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $side $layer $span]
      }
    }
    if {$rule ne ""} break
  }
  incr checked
  if {$rule eq ""} {
    lappend misplaced "$name (no rule)"
    continue
  }
  lassign $rule side layer span
  lassign $span low high
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  switch $side {
    left   { set ok [expr {[$box xMin] == [$core xMin] && [$box yMin] >= $low && [$box yMax] <= $high}] }
    right  { set ok [expr {[$box xMax] == [$core xMax] && [$box yMin] >= $low && [$box yMax] <= $high}] }
    top    { set ok [expr {[$box yMax] == [$core yMax] && [$box xMin] >= $low && [$box xMax] <= $high}] }
    bottom { set ok [expr {[$box yMin] == [$core yMin] && [$box xMin] >= $low && [$box xMax] <= $high}] }
  }
  if {!$ok || $pin_layer ne $layer} {
    lappend misplaced "$name ($pin_layer)"
  }
}
verdict pins:sides [expr {![llength $misplaced]}] \
  "$checked signal pins by interface; wrong: [listing $misplaced]"

set high_pins {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $target_supply_layer : $target_top_layer}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [routing_level $limit]} {
        lappend high_pins "[$bterm getName] [$layer getName]"
      }
    }
  }
}
verdict pins:layers [expr {![llength $high_pins]}] \
  "signal pins up to $target_top_layer, supply up to $target_supply_layer; above: [listing $high_pins]"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set plain {}
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $master]} {
    incr scan_flops
  } elseif {[is_flop $inst]} {
    set source [source_instance [$inst findITerm D]]
    set synchroniser [string match *sync_stage* [$inst getName]]
    if {$source ne "NULL" && [is_flop $source]} {
      if {[clock_of $source] ne [clock_of $inst] && [only_flop_load $inst]} {
        set synchroniser 1
      }
      if {![is_scan_flop [[$source getMaster] getName]] && [only_flop_load $source]} {
        set synchroniser 1
      }
    }
    if {!$synchroniser && [scan_twin $master] ne ""} {
      lappend plain [$inst getName]
    }
  }
}
verdict scan:flops [expr {![llength $plain]}] \
  "$scan_flops scan flops; plain flops outside synchronisers: [listing $plain]"

# Each chain runs from scan_in through QN to SI pins, and through buffers and
# inverters, to one scan_out.
set chains {}
set broken {}
set visited [dict create]
for {set index 0} {$index < $target_chains} {incr index} {
  set bterm [$block findBTerm scan_in\[$index\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$index\] unconnected"
    continue
  }
  set next {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[is_repeater [[$inst getMaster] getName]]} {
      set loads [output_loads $inst]
    } else {
      set loads [list [list pin $iterm]]
    }
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        lappend next [$object getInst]
      }
    }
  }
  set members {}
  set end ""
  while {[llength $next] == 1} {
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} {
      lappend broken "chain $index loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] $index
    lappend members $inst
    set next {}
    foreach load [output_loads $inst] {
      lassign $load kind object
      if {$kind eq "port" && [string match scan_out* [$object getName]]} {
        set end [$object getName]
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        lappend next [$object getInst]
      }
    }
  }
  if {$end eq "" || [llength $next] > 1} {
    lappend broken "chain $index ends at [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in"}]"
    continue
  }
  set clocks [lsort -unique [lmap inst $members { clock_of $inst }]]
  lappend chains [list $index $end [llength $members] $clocks]
}
verdict scan:chains [expr {[llength $chains] == $target_chains && ![llength $broken]}] \
  "[llength $chains] chains traced, [dict size $visited] of $scan_flops flops; [listing $broken]"

set mixed {}
set core_lengths {}
foreach chain $chains {
  lassign $chain index end length clocks
  if {[llength $clocks] != 1} {
    lappend mixed "chain $index: $clocks"
  } elseif {$clocks eq "clk_core"} {
    lappend core_lengths $length
  }
}
verdict scan:domains [expr {![llength $mixed]}] "one clock a chain; mixed: [listing $mixed]"

if {[llength $core_lengths]} {
  set longest  [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  verdict scan:balance [expr {$spread <= $target_balance}] \
    [format "%d clk_core chains of %d to %d flops, %.1f%%, limit %.0f%%" [llength $core_lengths] $shortest $longest $spread $target_balance]
} else {
  verdict scan:balance 0 "no clk_core chain"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply:connected [expr {![llength $unconnected]}] "unconnected supply pins: [listing $unconnected]"

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
