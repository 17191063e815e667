# ============================================================================
# netlist_def.tcl    Synthesised netlist as an unplaced DEF
# ============================================================================

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

write_def $::env(NETLIST_DEF)
