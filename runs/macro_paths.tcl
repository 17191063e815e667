# =============================================================================
# macro_paths.tcl    Worst setup path out of each macro group
# =============================================================================
# Runs in the layout tool on CHECK_DB at SS in func with extracted wires, with
# the session of the own checks: make's PNR_RUN runs/macro_paths.tcl, with
# CHECK_DB, CHECK_CORNER=SS, CHECK_MODE=func, SDC_FUNC and SDC_SHIFT set. The
# sign-off command's report keeps each endpoint's worst path only, so groups
# whose outputs start none of those are timed here.

source [file join [file dirname [info script]] .. flow checks session.tcl]

foreach {name pattern} {
  line_memories   u_dwt_vert.u_line*.u_macro
  precinct_buffer u_pbuf.u_bank*.u_macro
} {
  set outputs [get_pins -of_objects [get_cells $pattern] -filter "direction == output"]
  foreach path [find_timing_paths -from $outputs -path_delay max -group_path_count 1] {
    puts [format "macro_paths: %-16s slack %+.1f ps from %s to %s" $name \
            [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -from $outputs -path_delay max -fields {cap slew fanout} -digits 3
}
