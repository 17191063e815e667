# =============================================================================
# functional_netlist.tcl    Netlist without scan outputs, for equivalence
# =============================================================================
# The RTL ties scan_out low, so the equivalence checker compares netlists with
# those ports taken off, and with scan_en held at 0.

source [file join [file dirname [info script]] setup.tcl]

set source $::env(EQUIV_SOURCE)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_verilog $source
  link_design $::env(DESIGN_TOP)
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(EQUIV_NETLIST)
