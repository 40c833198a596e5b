# ============================================================================
# eco_timing.tcl
# Top swap round with its margin in ps
# ============================================================================

# The common swap round passes its 5 ps margin to find_timing_paths in
# seconds, where the command takes the SDC's unit, ps, so it takes up only
# failing endpoints. The lane's results are made so. At the top the margin
# reaches the command in ps.
rename find_timing_paths find_timing_paths_in_ps

proc find_timing_paths {args} {
    set index [lsearch -exact $args -slack_max]
    if {$index >= 0} {
        incr index
        lset args $index [sta::time_sta_ui [lindex $args $index]]
    }
    return [find_timing_paths_in_ps {*}$args]
}

source [file join [file dirname [file normalize [info script]]] .. common eco_timing.tcl]
