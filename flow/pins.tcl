# =============================================================================
# pins.tcl    Pin sides by interface, from the macro places
# =============================================================================

# Extent of a group of macros along one side of their boxes, in microns.
proc macro_edge {side pattern} {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend values [microns [[$inst getBBox] $side]]
    }
  }
  if {![llength $values]} {
    error "pins: no macro matches $pattern"
  }
  if {[string match *Min $side]} {
    return [tcl::mathfunc::min {*}$values]
  }
  return [tcl::mathfunc::max {*}$values]
}

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}

set die        [[ord::get_db_block] getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set margin     $::env(MACRO_HALO)

set line_top         [macro_edge yMax u_dwt_vert.u_line*.u_macro]
set bank_top         [macro_edge yMax u_pbuf.u_bank*.u_macro]
set south_west_end   [macro_edge xMax u_dwt_vert.u_line*.u_macro]
set south_east_start [macro_edge xMin u_pbuf.u_bank*.u_macro]
set prefetch_west    [macro_edge xMin u_tpred.u_prefetch.u_macro]
set table_east       [macro_edge xMax u_rate_*.u_*.u_macro]

# West: video input beside the FIFO, above the line memories
set_io_pin_constraint -region left:[expr {$line_top + $margin}]-$die_height \
  -pin_names [port_names {vin_* clk_vin rst_vin_n}]

# East: coded stream above the precinct buffer
set_io_pin_constraint -region right:[expr {$bank_top + $margin}]-$die_height \
  -pin_names [port_names {cs_*}]

# North: AXI read channels west of the prefetch buffer, write channels east
# of the rate macros
set_io_pin_constraint -region top:$margin-[expr {$prefetch_west - $margin}] \
  -pin_names [port_names {axi_aresetn axi_ar* axi_r*}]
set_io_pin_constraint -region top:[expr {$table_east + $margin}]-[expr {$die_width - $margin}] \
  -pin_names [port_names {axi_aw* axi_w* axi_b*}]

# South: register port, test, clocks and resets between the macro groups
set_io_pin_constraint -region bottom:[expr {$south_west_end + $margin}]-[expr {$south_east_start - $margin}] \
  -pin_names [port_names {reg_* clk_core clk_reg scan_clk rst_core_n rst_reg_n test_mode scan_en scan_in* scan_out*}]

# A frozen pin file puts every signal pin where the release that froze it
# had it, and the constraints above then only check the sides.
if {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne ""} {
  set pin_file [open $::env(PIN_FILE)]
  set placed 0
  while {[gets $pin_file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $pin_file
  set signal_ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      incr signal_ports
    }
  }
  if {$placed != $signal_ports} {
    error "pins: $placed pins in $::env(PIN_FILE) for $signal_ports signal ports"
  }
} else {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $margin
}
