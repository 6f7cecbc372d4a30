# ============================================================================
# router_paths.tcl : worst router paths across the full width
# ============================================================================

# From the window registers of granule 0 (ingress and holding) to the write
# register of instance 7, and from granule 7 to instance 0
proc window_granule {granule} {
    set found {}
    foreach cell [get_cells {u_router.ingress_data* u_router.holding_data*}] {
        if {[regexp {_data\\?\[(\d+)\\?\]} [get_full_name $cell] -> bit]
                && $bit / 128 == $granule} {
            lappend found $cell
        }
    }
    return $found
}

proc report_router_paths {stage} {
    global report_dir
    set summary [open $report_dir/$stage.router.txt w]
    file delete $report_dir/$stage.router.rpt
    foreach {granule instance} {0 7 7 0} {
        set from  [window_granule $granule]
        set to    [get_cells u_staging$instance.write_data_q*]
        set paths [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack]
        if {![llength $paths]} {
            error "no path from granule $granule to instance $instance"
        }
        set slack [get_property [lindex $paths 0] slack]
        puts $summary [format "Router: granule %d to instance %d, worst setup slack %.1f ps" \
            $granule $instance $slack]
        report_checks -from $from -to $to -path_delay max -fields {fanout cap slew} -digits 1 \
            >> $report_dir/$stage.router.rpt
    }
    close $summary
}
