# =============================================================================
# check_cells.tcl    Hold-buffer area, SLVT share and utilisation
# =============================================================================

source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] verdict.tcl]
source [file join [file dirname [info script]] hold_buffers.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {![file exists $::env(CHECK_DB)]} {
  error "no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc area {master} {
  global units
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set placed [placed_instances $::env(PLACED_DEF)]

# -----------------------------------------------------------------------------
# Areas by kind
# -----------------------------------------------------------------------------
# Fill and decap cells (CORE_SPACER) count nowhere, taps only in the
# utilisation.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set hold_area  0.0
set hold_count 0
set added_area  0.0
set added_count 0
set cell_count  0
set slvt_count  0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {$type eq "CORE_SPACER"} continue
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }

  if {[is_hold_buffer $placed [$inst getName] $name]} {
    set hold_area [expr {$hold_area + [area $master]}]
    incr hold_count
  } elseif {![dict exists $placed [string map {\\ {}} [$inst getName]]] && [string match BUF* $name]} {
    set added_area [expr {$added_area + [area $master]}]
    incr added_count
  }
}

# -----------------------------------------------------------------------------
# Hold-buffer area
# -----------------------------------------------------------------------------
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_area [expr {$hold_share <= $::env(HOLD_AREA_MAX_PCT)}] \
  [format "%.2f%% (%d cells, %.1f um2 of %.1f um2 standard cells), limit %s%%; %d other new buffers, %.1f um2" \
     $hold_share $hold_count $hold_area $cell_area $::env(HOLD_AREA_MAX_PCT) $added_count $added_area]

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
verdict slvt_share [expr {$slvt_share <= $::env(SLVT_MAX_PCT)}] \
  [format "%.2f%% (%d of %d standard cells, taps and fill out), limit %s%%" \
     $slvt_share $slvt_count $cell_count $::env(SLVT_MAX_PCT)]

# -----------------------------------------------------------------------------
# Utilisation
# -----------------------------------------------------------------------------
# The outline is sized for the cells that placement starts from, with the
# taps and macros. The start DEF is read as text and its masters looked up,
# because one session holds one database. The final figure is reported only.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

set start_area  0.0
set start_count 0
set file [open $::env(START_DEF)]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS\s+\d+} $line]} {
    set inside 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "$::env(START_DEF): no master $master_name"
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set start_area [expr {$start_area + [area $master]}]
    incr start_count
  }
}
close $file
if {!$start_count} {
  error "no components in $::env(START_DEF)"
}

set start_utilization [expr {100.0 * $start_area / $core_area}]
verdict start_utilization \
  [expr {abs($start_utilization - $::env(START_UTILIZATION_PCT)) <= $::env(START_UTILIZATION_TOLERANCE)}] \
  [format "%.2f%% (%d cells, taps and macros of %s, %.1f of %.1f um2), target %s%% within %s" \
     $start_utilization $start_count [file tail $::env(START_DEF)] $start_area $core_area \
     $::env(START_UTILIZATION_PCT) $::env(START_UTILIZATION_TOLERANCE)]

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "FIGURE utilization %.2f%% at the end (cells %.1f, taps %.1f, macros %.1f of %.1f um2)" \
        $utilization $cell_area $tap_area $macro_area $core_area]

finish
