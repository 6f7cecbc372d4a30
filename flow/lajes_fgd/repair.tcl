# ============================================================================
# repair.tcl : lajes_fgd clock-pin slew and electrical repair
# ============================================================================

# Sourced by groute_shift.tcl on the global routes and by eco.tcl on the
# extracted routes, which need the typical corner loaded, and by
# vt_swap.tcl for scene_slew.

# Sign-off limits the slew at clock pins to 60 ps at TT (r41: 69.2 ps on 15
# staging and status flops). The slew there comes from the wire, not the
# driver: two sizes larger moved it by 2 ps. Those leaf nets reach loads up
# to 140 um apart (r40: staging0 from x = 22 to 164 um). The loads of each
# net with a clock pin over the limit are grouped by distance (single link
# within 30 um), and each group whose centre lies over 20 um from the
# driver gets a repeater of the tree's cell at that centre. Its sinks then
# come a repeater later, which the hold repair after it sees.

# Worst slew at a pin in one corner, in ps
proc scene_slew {pin scene} {
    array set keys [list -scenes $scene]
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
        }
    }
    return $worst
}

proc typical_slew {pin} {
    return [scene_slew $pin typical]
}

# Groups of {iterm x y} by single link within the given distance
proc load_groups {loads link} {
    set groups {}
    foreach load $loads {
        lassign $load iterm x y
        set joined {}
        set rest   {}
        foreach group $groups {
            set near 0
            foreach member $group {
                lassign $member - mx my
                if {abs($mx - $x) + abs($my - $y) <= $link} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend joined {*}$group
            } else {
                lappend rest $group
            }
        }
        lappend joined $load
        set groups [linsert $rest end $joined]
    }
    return $groups
}

# Repeaters on the clock nets with a pin over limit_ps at TT; prefix names
# the new cells and nets
proc repair_clock_slew {limit_ps prefix} {
    global cts_root_buffer
    set block [ord::get_db_block]
    set link  [dbu 30.0]
    set far   [dbu 20.0]
    set nets [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set slew [typical_slew $pin]
        if {$slew > $limit_ps} {
            dict set nets [get_full_name [get_nets -of_objects $pin]] $slew
        }
    }
    puts "Clock slew: [dict size $nets] clock nets with pins over $limit_ps ps at TT"
    set count 0
    dict for {name slew} $nets {
        set net    [$block findNet $name]
        set loads  {}
        set driver ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } else {
                lappend loads [list $iterm $x $y]
            }
        }
        if {$driver eq ""} {
            puts "Clock slew: $name has no cell driver, left as it is"
            continue
        }
        lassign $driver drv_x drv_y
        foreach group [load_groups $loads $link] {
            set sum_x 0
            set sum_y 0
            set pins  {}
            foreach member $group {
                lassign $member iterm x y
                incr sum_x $x
                incr sum_y $y
                lappend pins [get_pins [$iterm getName]]
            }
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]
            if {abs($centre_x - $drv_x) + abs($centre_y - $drv_y) <= $far} {
                continue
            }
            insert_buffer -buffer_cell $cts_root_buffer -net [get_nets $name] -load_pins $pins \
                -location [list [um $centre_x] [um $centre_y]] \
                -buffer_name ${prefix}_$count -net_name ${prefix}_$count
            puts [format "Clock slew: %s (%.1f ps): repeater for %d loads at %.2f %.2f" \
                $name $slew [llength $group] [um $centre_x] [um $centre_y]]
            incr count
        }
    }
    foreach pin [sta::all_registers -clock_pins] {
        set slew [typical_slew $pin]
        if {$slew > $limit_ps} {
            puts [format "Clock slew: after the repeaters %s %.1f ps at TT" [get_full_name $pin] $slew]
        }
    }
}

# Electrical repair with scan_mode and scan_en free: repair skips nets under
# case analysis, which left scan_mode unbuffered (r41: 1.24 ns at SS).
# Restores the mode's values (0 in func, 1 in shift).
proc repair_electrical {value} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design
    set_case_analysis $value [get_ports {scan_mode scan_en}]
}
