# =============================================================================
# floorplan.tcl    Outline, macros, pins, taps, power grid and scan swap
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The core holds the cells that placement starts from, the taps and the
# macros at CORE_UTILIZATION. The cell area is that of the scan netlist, each
# flop counted as its scan twin. The clock tree, repair and hold buffers come
# on top and take no allowance here.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set site       [$tap_master getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_area   [expr {[microns [$tap_master getWidth]] * $row_height}]

# Taps depend on the outline and the macros. A first pass sizes the outline
# for an estimate and writes the area of the taps that it placed to
# TAP_AREA_OUT; the second sizes it for that area (TAP_AREA).
if {[info exists ::env(TAP_AREA)]} {
  set tap_total $::env(TAP_AREA)
  set passes 1
} else {
  set tap_total 0.0
  set passes 2
}
for {set pass 0} {$pass < $passes} {incr pass} {
  set core_area   [expr {($cell_area + $tap_total + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width  [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
  set core_height [expr {$core_area / $core_width}]
  set rows        [expr {int(ceil($core_height / $row_height))}]
  if {$passes == 2} {
    set taps_a_row [expr {ceil($core_width / $::env(TAP_DISTANCE)) + 2}]
    set tap_total  [expr {$rows * $taps_a_row * $tap_area}]
  }
}
set sites       [expr {int(ceil($core_width / $site_width))}]

# A frozen outline keeps its rows and sites, so that the die and the pins
# stay those of the release that froze it.
if {[info exists ::env(OUTLINE_ROWS)] && $::env(OUTLINE_ROWS) ne ""} {
  set rows  $::env(OUTLINE_ROWS)
  set sites $::env(OUTLINE_SITES)
}
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

puts [format "outline: cells %.0f um2, taps %.0f, macros %.0f" $cell_area $tap_total $macro_area]
puts [format "outline: core %.3f x %.3f um, %d rows of %d sites" $core_width $core_height $rows $sites]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Orientations: R0 (N) and MY (FN) on the south edge, MX (FS) and R180 (S) on
# the north edge. Every macro has its pins on its west edge in R0, so R0 and
# MX face the pins west, MY and R180 face them east.
set channel $::env(MACRO_CHANNEL)
set halo    $::env(MACRO_HALO)

proc macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no macro instance $name"
  }
  return $inst
}
proc macro_width {name} {
  return [microns [[[macro $name] getMaster] getWidth]]
}
proc macro_height {name} {
  return [microns [[[macro $name] getMaster] getHeight]]
}

# Line memories: south-west corner. line0 and line1 face a shared channel,
# line2 faces the open centre.
set line_width [macro_width u_dwt_vert.u_line0.u_macro]
set line0_x 0.0
set line1_x [expr {$line0_x + $line_width + $channel}]
set line2_x [expr {$line1_x + $line_width}]
place_macro -macro_name u_dwt_vert.u_line0.u_macro -location [list $line0_x 0] -orientation MY
place_macro -macro_name u_dwt_vert.u_line1.u_macro -location [list $line1_x 0] -orientation R0
place_macro -macro_name u_dwt_vert.u_line2.u_macro -location [list $line2_x 0] -orientation MY
set south_west_end [expr {$line2_x + $line_width}]

# Precinct buffer: south-east corner, two pairs, each facing its own channel.
set bank_width [macro_width u_pbuf.u_bank0.u_macro]
set bank3_x [expr {$core_width - $bank_width}]
set bank2_x [expr {$bank3_x - $channel - $bank_width}]
set bank1_x [expr {$bank2_x - $bank_width}]
set bank0_x [expr {$bank1_x - $channel - $bank_width}]
place_macro -macro_name u_pbuf.u_bank0.u_macro -location [list $bank0_x 0] -orientation MY
place_macro -macro_name u_pbuf.u_bank1.u_macro -location [list $bank1_x 0] -orientation R0
place_macro -macro_name u_pbuf.u_bank2.u_macro -location [list $bank2_x 0] -orientation MY
place_macro -macro_name u_pbuf.u_bank3.u_macro -location [list $bank3_x 0] -orientation R0
set south_east_start $bank0_x

# Bitplane counts and rate table: north edge, stacked, just west of the
# precinct buffer's west pair. Over the pair itself they would cut the
# corridor below its 84 um, because no two macros on opposite edges may
# share an x range.
set counts_width  [macro_width u_rate_cost.u_counts.u_macro]
set counts_height [macro_height u_rate_cost.u_counts.u_macro]
set table_height  [macro_height u_rate_select.u_table.u_macro]
set counts_x [expr {$south_east_start - $halo - $counts_width}]
set counts_y [expr {$core_height - $counts_height}]
place_macro -macro_name u_rate_cost.u_counts.u_macro -location [list $counts_x $counts_y] -orientation R180
set table_y [expr {[microns [[[macro u_rate_cost.u_counts.u_macro] getBBox] yMin]] - $halo - $table_height}]
place_macro -macro_name u_rate_select.u_table.u_macro -location [list $counts_x $table_y] -orientation R180

# Prefetch and write-back: north edge, back to back over the gap between the
# south groups. The prefetch faces the AXI read pins to its west, the
# write-back faces the channel towards the write pins to its east.
set buffer_width  [macro_width u_tpred.u_prefetch.u_macro]
set buffer_height [macro_height u_tpred.u_prefetch.u_macro]
set writeback_x [expr {$counts_x - $channel - $buffer_width}]
set prefetch_x  [expr {$writeback_x - $buffer_width}]
set buffer_y    [expr {$core_height - $buffer_height}]
place_macro -macro_name u_tpred.u_prefetch.u_macro  -location [list $prefetch_x $buffer_y]  -orientation MX
place_macro -macro_name u_coder.u_writeback.u_macro -location [list $writeback_x $buffer_y] -orientation R180

# Input FIFO: west edge, north of the line memories, facing east. The pair is
# centred on the free stretch of the edge, where the vin_* pins go.
set fifo_height [macro_height u_vin_fifo.u_word_lo.u_macro]
set line_height [macro_height u_dwt_vert.u_line0.u_macro]
set fifo_middle [expr {($line_height + $core_height) / 2.0}]
place_macro -macro_name u_vin_fifo.u_word_lo.u_macro -location [list 0 [expr {$fifo_middle + $halo / 2}]] -orientation MY
set word_hi_y [expr {[microns [[[macro u_vin_fifo.u_word_lo.u_macro] getBBox] yMin]] - $halo - $fifo_height}]
place_macro -macro_name u_vin_fifo.u_word_hi.u_macro -location [list 0 $word_hi_y] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# The corridor between the macro rows must stay open from west to east.
set corridor [expr {$core_height - $line_height}]
if {$prefetch_x < $south_west_end || $counts_x + $counts_width > $south_east_start} {
  error "floorplan: a north macro shares an x range with a south macro"
}
if {$corridor < $::env(CORRIDOR_MIN)} {
  error [format "floorplan: corridor %.1f um is under %s um; the outline is too small" $corridor $::env(CORRIDOR_MIN)]
}

# -----------------------------------------------------------------------------
# Test selects
# -----------------------------------------------------------------------------
# The reset selects stay as drawn, so that test_mode = 0 keeps blocking the
# reset ports after repair.
set_dont_touch [get_cells {u_*_reset.u_select u_*_reset.u_select_inv}]

# -----------------------------------------------------------------------------
# Keep-outs and taps
# -----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

set tap_placed 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    set tap_placed [expr {$tap_placed + $tap_area}]
  }
}
puts [format "outline: taps placed %.1f um2, sized for %.1f um2, start utilisation %.2f%%" \
        $tap_placed $tap_total [expr {100.0 * ($cell_area + $tap_placed + $macro_area) / ($core_width * $core_height)}]]
if {[info exists ::env(TAP_AREA_OUT)]} {
  set file [open $::env(TAP_AREA_OUT) w]
  puts $file [format %.3f $tap_placed]
  close $file
  exit
}

# -----------------------------------------------------------------------------
# Clock root
# -----------------------------------------------------------------------------
# The clk_core mux roots the tree. It is fixed in the logic just south of
# the prefetch pair, near the core centre, on the first free site of its row.
set root NULL
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set root [$iterm getInst]
}
if {$root eq "NULL"} {
  error "floorplan: nothing takes clk_core"
}
set dbu      [$block getDbUnitsPerMicron]
set root_y   [expr {int(($buffer_y - 2 * $halo) / $row_height) * round($row_height * $dbu)}]
set root_x   [expr {round($writeback_x / $site_width) * round($site_width * $dbu)}]
set width    [[$root getMaster] getWidth]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $root_y} {
    $root setOrient [$row getOrient]
  }
}
set taken 1
while {$taken} {
  set taken 0
  foreach inst [$block getInsts] {
    if {$inst eq $root || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $root_y && $root_y < [$box yMax] && [$box xMin] < $root_x + $width && $root_x < [$box xMax]} {
      set root_x [$box xMax]
      set taken 1
    }
  }
}
$root setLocation $root_x $root_y
$root setPlacementStatus FIRM
puts [format "clock root: %s at %.3f %.3f" [$root getName] [microns $root_x] [microns $root_y]]

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Followpins on M1 and M2, straps on M5 and M6, and the block's supply pins
# as M7 straps for the chip grid on M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts M6-M7 cuts 34 nm apart, under the 45 nm that the deck asks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Over the macros, M5 straps reach their M4 supply pins. The grid's halo is
# half that of the rows, so that the first rail past a macro meets a strap.
define_pdn_grid -name macros -macro -default -grid_over_pg_pins -voltage_domains CORE -halo [expr {$halo / 2}]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Pins come after the grid, so that none lands beside an M5 strap at the edge.
source [file join [file dirname [info script]] pins.tcl]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_swap
global_connect

save_stage 2_floorplan
