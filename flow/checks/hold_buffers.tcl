# =============================================================================
# hold_buffers.tcl    Hold buffers told apart from the placed cells
# =============================================================================

# Instance names of the placed DEF, without escapes. The DEF is read as
# text, because one session holds one database.
proc placed_instances {def} {
  set names [dict create]
  set file [open $def]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS\s+\d+} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
      dict set names [string map {\\ {}} $name] 1
    }
  }
  close $file
  if {![dict size $names]} {
    error "no components in $def"
  }
  return $names
}

# A hold buffer is a cell that placement did not have and that is either an
# HB delay cell or a buffer with the hold repair's name prefix.
proc is_hold_buffer {placed name master} {
  set name [string map {\\ {}} $name]
  if {[dict exists $placed $name]} {
    return 0
  }
  return [expr {[string match HB* $master] || ([string match BUF* $master] && [string match hold* $name])}]
}
