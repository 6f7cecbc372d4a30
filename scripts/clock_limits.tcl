# ============================================================================
# clock_limits.tcl : clock limits, checks and sink latency
# ============================================================================

# ----------------------------------------------------------------------------
# Limits (ps)
# ----------------------------------------------------------------------------

# A limit can be tightened from the environment, which the self-tests use
proc limit {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Lajes-FGD Design Specification, section 5.1, clock tree limits
set core_insertion_limit [limit CORE_INSERTION_LIMIT_PS 595]
set core_skew_limit      [limit CORE_SKEW_LIMIT_PS      100]
set tx_insertion_limit   [limit TX_INSERTION_LIMIT_PS   350]
set tx_skew_limit        [limit TX_SKEW_LIMIT_PS         80]
set port_spread_limit    [limit PORT_SPREAD_LIMIT_PS     25]
set slack_limit          [limit SLACK_LIMIT_PS            0]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures 0

# One line a check. A figure that is missing fails.
proc limit_check {name figure limit {relation max} {unit ps}} {
    global failures
    if {$figure eq ""} {
        puts [format "FAIL  %-36s %10s     limit %s %.1f %s" $name none \
            [expr {$relation eq "max" ? "<=" : ">="}] $limit $unit]
        incr failures
        return
    }
    switch $relation {
        max     { set met [expr {$figure <= $limit}]; set sign "<=" }
        min     { set met [expr {$figure >= $limit}]; set sign ">=" }
        above   { set met [expr {$figure >  $limit}]; set sign ">" }
        default { error "unknown relation $relation" }
    }
    set verdict [expr {$met ? "PASS" : "FAIL"}]
    if {!$met} {
        incr failures
    }
    puts [format "%s  %-36s %10.1f %-3s limit %s %.1f %s" $verdict $name $figure $unit $sign $limit $unit]
}

proc run_failure {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc verdict {} {
    global failures
    puts ""
    if {$failures} {
        puts "CHECK FAIL ($failures failed)"
        exit 1
    }
    puts "CHECK PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

# Latency in ps of the rising clock at a pin, early or late, with the SDC
# derates applied. Arrivals must be up to date (report_wns or similar).
proc pin_latency_path {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return $path
}

proc pin_latency {pin side} {
    set path [pin_latency_path $pin $side]
    if {$path eq ""} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
