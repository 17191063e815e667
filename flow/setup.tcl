# =============================================================================
# setup.tcl    Libraries, corners and parasitics for every layout stage
# =============================================================================

source [file join [file dirname [info script]] platform.tcl]

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# SS carries setup and hold, FF hold. TT serves only power and is not loaded.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
source $platform_dir/setRC.tcl

# The platform takes clock wires at 51 ohm/um, but the tree is routed on
# M5 and above, at about 19.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Cells barred from repair
# -----------------------------------------------------------------------------
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
  write_db  $::env(FLOW_DIR)/$name.odb
  write_def $::env(FLOW_DIR)/$name.def
}
