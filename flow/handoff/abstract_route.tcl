# =============================================================================
# abstract_route.tcl    Test top that routes to the block abstract
# =============================================================================

source [file join [file dirname [info script]] .. platform.tcl]

set_thread_count $::env(THREADS)

set top     $::env(DESIGN_TOP)
set out_dir $::env(ROUTE_DIR)
set margin  $::env(ROUTE_MARGIN)
set jog     $::env(ROUTE_JOG)

# The cell LEFs give the placement site of the test top's rows.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(ROUTE_ABSTRACT)

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "abstract_route: no macro $top in $::env(ROUTE_ABSTRACT)"
}

# -----------------------------------------------------------------------------
# Test top
# -----------------------------------------------------------------------------
set netlist [open $out_dir/route_top.v w]
puts $netlist "module route_top ();\n  $top u_block ();\nendmodule"
close $netlist
read_verilog $out_dir/route_top.v
link_design route_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set block_width  [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set die_width    [expr {$block_width + 2 * $margin}]
set die_height   [expr {$block_height + 2 * $margin}]

set site [[[ord::get_db] findMaster $::env(TAP_CELL)] getSite]
initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
set inst [$block findInst u_block]
$inst setPlacementStatus FIRM

# -----------------------------------------------------------------------------
# Block pins
# -----------------------------------------------------------------------------
# Every signal pin is tried, each by the block edge that its shape touches.
set width  [$master getWidth]
set height [$master getHeight]
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == $height} {
    set edge north
  } else {
    error "abstract_route: pin [$mterm getName] does not touch an edge of $top"
  }
  lappend pins [list [$mterm getName] $edge [[$box getTechLayer] getName] $box]
}

# -----------------------------------------------------------------------------
# Test nets and top pins
# -----------------------------------------------------------------------------
# The top pin faces its block pin across the margin, moved by ROUTE_JOG along
# the edge, so that every route has a bend.
set table [open $out_dir/route_nets.tsv w]
set index 0
foreach pin [lsort -index 0 $pins] {
  lassign $pin name edge layer box
  set iterm [$inst findITerm $name]
  set net_name route_$index
  set net [odb::dbNet_create $block $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
  $iterm connect $net

  set x [expr {$margin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set y [expr {$margin + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  switch $edge {
    west  { set location [list 0 [expr {$y + $jog}]] }
    east  { set location [list $die_width [expr {$y + $jog}]] }
    south { set location [list [expr {$x + $jog}] 0] }
    north { set location [list [expr {$x + $jog}] $die_height] }
  }
  place_pin -pin_name $net_name -layer $layer -location $location -force_to_die_boundary
  puts $table [join [list $net_name $name $edge $layer] \t]
  incr index
}
close $table
puts "abstract_route: $index test nets, die [format %.3f $die_width] x [format %.3f $die_height] um"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

write_def $out_dir/route_top.def
