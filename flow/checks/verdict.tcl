# =============================================================================
# verdict.tcl    Result lines and exit status of the checks
# =============================================================================

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-26s %s" $name $detail]
  }
}

proc not_applicable {name reason} {
  puts [format "N/A   %-26s %s" $name $reason]
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

proc ps {value} {
  return [format %.1f $value]
}
