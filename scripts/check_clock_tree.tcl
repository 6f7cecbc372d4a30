# ============================================================================
# check_clock_tree.tcl : clock insertion, skew and port-register spread
# ============================================================================

source [file join [file dirname [info script]] clock_limits.tcl]

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

set level         $::env(CHECK_LEVEL)
set database_file $::env(CHECK_CLOCK_DB)
set corner        slow
if {[info exists ::env(CHECK_CLOCK_CORNER)] && $::env(CHECK_CLOCK_CORNER) ne ""} {
    set corner $::env(CHECK_CLOCK_CORNER)
}

switch $level {
    fgd_framer {
        set port_groups {
            staging_input   in  {stg_data[*] stg_valid}
            transmit_output out {enc_data[*] enc_valid}
        }
    }
    lajes_fgd {
        set port_groups {
            ingress         in  {ing_data[*] ing_valid ing_sof ing_cfg}
            ready_status    out {ing_ready sts_data[*] sts_valid}
        }
    }
    default {
        error "unknown level $level"
    }
}

if {![file readable $database_file]} {
    error "cannot read $database_file"
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)
source [file dirname $::env(DESIGN_SETTINGS)]/corners.tcl

read_db $database_file
read_flow_corners $corner
read_flow_sdc

# A routed level is read with its extracted parasitics, a placed one with
# the placement estimate
if {[info exists ::env(CHECK_CLOCK_SPEF)] && $::env(CHECK_CLOCK_SPEF) ne ""} {
    read_spef -corner $corner $::env(CHECK_CLOCK_SPEF)
} else {
    set_flow_wire_rc
    set_wire_rc -clock -layers $clock_rc_layers
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------

report_wns > /dev/null

# Register clock pins, and any macro input that a clock reaches
set sink_pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            lappend sink_pins $pin
        }
    }
}

set unclocked 0
set sinks {}
foreach pin $sink_pins {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        incr unclocked
        continue
    }
    set early [pin_latency $pin min]
    set late  [pin_latency $pin max]
    if {$early eq "" || $late eq ""} {
        incr unclocked
        continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    foreach clock $clocks {
        dict set sinks [get_name $clock] $instance [list $early $late]
    }
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

puts "check_clock_tree: $level, $database_file, $corner corner, [dict size $sinks] clocks"
if {$unclocked} {
    puts "check_clock_tree: $unclocked register clock pins carry no clock in this mode"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew by clock
# ----------------------------------------------------------------------------

# Insertion is the late latency. Skew is the late maximum less the early
# minimum, as report_clock_latency gives it, so OCV between branches counts.
puts ""
puts [format "%-10s %6s %10s %10s %10s %10s" clock sinks early_min late_max skew mean]
set level_mean {}
dict for {clock members} $sinks {
    set earlies {}
    set lates   {}
    set middles {}
    dict for {instance times} $members {
        lassign $times early late
        lappend earlies $early
        lappend lates   $late
        lappend middles [expr {($early + $late) / 2}]
    }
    set early_min [tcl::mathfunc::min {*}$earlies]
    set late_max  [tcl::mathfunc::max {*}$lates]
    set skew      [expr {$late_max - $early_min}]
    dict set level_mean $clock [mean $middles]
    puts [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f" $clock [llength $lates] \
        $early_min $late_max $skew [dict get $level_mean $clock]]
    dict set insertion $clock $late_max
    dict set skews     $clock $skew
}

puts ""
if {![dict exists $sinks core_clk]} {
    run_failure "core_clk reaches no sink"
} else {
    limit_check "core_clk insertion" [dict get $insertion core_clk] $core_insertion_limit
}

set tx_clocks [lsearch -all -inline -glob [dict keys $sinks] tx_clk*]
if {![llength $tx_clocks]} {
    run_failure "no tx_clk reaches a sink"
}
foreach clock $tx_clocks {
    limit_check "$clock insertion" [dict get $insertion $clock] $tx_insertion_limit
    limit_check "$clock skew"      [dict get $skews $clock]     $tx_skew_limit
}

# ----------------------------------------------------------------------------
# Port-register groups
# ----------------------------------------------------------------------------

# Registers met first through buffers and logic from input ports, or
# towards output ports
proc port_registers {ports direction} {
    global register_names
    set pin_side [expr {$direction eq "in" ? "input" : "output"}]
    set next_side [expr {$direction eq "in" ? "output" : "input"}]
    set found {}
    set visited {}
    set nets {}
    foreach port $ports {
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        lappend nets [get_nets [$net getName]]
    }
    while {[llength $nets]} {
        set next_nets {}
        foreach net $nets {
            set net_name [get_full_name $net]
            if {[dict exists $visited $net_name]} continue
            dict set visited $net_name 1
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == $pin_side"] {
                set instance [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $register_names $instance]} {
                    dict set found $instance 1
                } else {
                    foreach other [get_pins -quiet -of_objects [get_cells $instance] -filter "direction == $next_side"] {
                        lappend next_nets {*}[get_nets -quiet -of_objects $other]
                    }
                }
            }
        }
        set nets $next_nets
    }
    return [dict keys $found]
}

set register_names {}
dict for {clock members} $sinks {
    dict for {instance times} $members {
        dict set register_names $instance 1
    }
}

# A register's arrival here is the midpoint of its early and late latency,
# the figure that sign-off holds against the level's mean arrival.
puts ""
puts [format "%-16s %-8s %9s %10s %10s %10s %8s" group clock registers arrival_min arrival_max level_mean spread]
set spreads {}
foreach {group direction ports} $port_groups {
    set arrivals {}
    foreach instance [port_registers [get_ports $ports] $direction] {
        dict for {clock members} $sinks {
            if {[dict exists $members $instance]} {
                lassign [dict get $members $instance] early late
                dict lappend arrivals $clock [expr {($early + $late) / 2}]
            }
        }
    }

    if {![dict size $arrivals]} {
        puts [format "%-16s no clocked register found from %s" $group $ports]
        dict set spreads $group ""
        continue
    }
    dict for {clock values} $arrivals {
        set center [dict get $level_mean $clock]
        set low    [tcl::mathfunc::min {*}$values]
        set high   [tcl::mathfunc::max {*}$values]
        set spread [tcl::mathfunc::max [expr {$high - $center}] [expr {$center - $low}]]
        puts [format "%-16s %-8s %9d %10.1f %10.1f %10.1f %8.1f" $group $clock \
            [llength $values] $low $high $center $spread]
        dict set spreads "$group $clock" $spread
    }
}

puts ""
dict for {name spread} $spreads {
    if {$spread eq ""} {
        run_failure "$name port registers not found"
    } else {
        limit_check "$name spread" $spread $port_spread_limit
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict
