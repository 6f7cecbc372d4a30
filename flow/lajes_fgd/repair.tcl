# ============================================================================
# repair.tcl : lajes_fgd clock-pin slew and electrical repair
# ============================================================================

# Sourced by groute_shift.tcl on the global routes and by eco.tcl on the
# extracted routes. Needs the typical corner loaded.

# Sign-off limits the slew at clock pins to 60 ps at TT (r41: 69.2 ps on 15
# staging and status flops). The slew there comes from the wire, not the
# driver: two sizes larger moved it by 2 ps. Those leaf nets reach loads up
# to 140 um apart (r40: staging0 from x = 22 to 164 um). The loads of each
# net with a clock pin over the limit are grouped by distance (single link
# within 30 um), and each group whose centre lies over 20 um from the
# driver gets a driver of its own at that centre. On the global routes
# (groute_shift.tcl) that is a copy of the net's driver, fed from the same
# net as that driver, so that the group keeps the tree depth of its
# neighbours: a repeater in series put the status registers' group one
# buffer late (r50: 39.8 ps from the mean arrival against the 25 ps of
# review finding R10). A net driven by anything but a buffer, and every net
# on the extracted routes (eco.tcl, whose parasitics a database edit would
# leave stale), gets a repeater in series. The hold repair after it sees
# either.

proc typical_slew {pin} {
    array set keys {-scenes typical}
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
        }
    }
    return $worst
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

# A copy of the buffer that drives a clock net, fed from the same net as
# that buffer, driving the given load iterms at x y (dbu). The edit is made
# in the database, which the parasitics estimator does not follow: the
# caller routes and estimates again before the next repair.
proc copy_clock_driver {driver iterms name x y} {
    set block  [ord::get_db_block]
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set input  [lindex [clock_driver_inputs $inst] 0]
    set copy   [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block $name]
    $net setSigType [[$driver getNet] getSigType]
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
}

proc clock_driver_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Each far load group of the clock nets with a pin over limit_ps at TT gets
# a driver of its own at its centre. With copy set, a net driven by a
# buffer gets a copy of that buffer (copy_clock_driver), and every other
# net a repeater in series; without it, every net a repeater. prefix names
# the new cells and nets. Returns the number of copies, after which the
# caller routes and estimates again.
proc repair_clock_slew {limit_ps prefix copy} {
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

    # The groups are found first; the repeaters go in before the copies, since
    # insert_buffer stops on the estimator's state after a database edit
    set repeaters {}
    set copies    {}
    dict for {name slew} $nets {
        set net    [$block findNet $name]
        set loads  {}
        set driver ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set drv_x  $x
                set drv_y  $y
            } else {
                lappend loads [list $iterm $x $y]
            }
        }
        if {$driver eq ""} {
            puts "Clock slew: $name has no cell driver, left as it is"
            continue
        }
        set inputs [clock_driver_inputs [$driver getInst]]
        set copied [expr {$copy && [string match BUF* [[[$driver getInst] getMaster] getName]]
                          && [llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"}]
        foreach group [load_groups $loads $link] {
            set sum_x  0
            set sum_y  0
            set iterms {}
            foreach member $group {
                lassign $member iterm x y
                incr sum_x $x
                incr sum_y $y
                lappend iterms $iterm
            }
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]
            if {abs($centre_x - $drv_x) + abs($centre_y - $drv_y) <= $far} {
                continue
            }
            set entry [list $name $slew $driver $iterms $centre_x $centre_y]
            if {$copied} {
                lappend copies $entry
            } else {
                lappend repeaters $entry
            }
        }
    }

    set count 0
    foreach entry $repeaters {
        lassign $entry name slew driver iterms x y
        insert_buffer -buffer_cell $cts_root_buffer -net [get_nets $name] \
            -load_pins [lmap iterm $iterms {get_pins [$iterm getName]}] \
            -location [list [um $x] [um $y]] -buffer_name ${prefix}_$count -net_name ${prefix}_$count
        puts [format "Clock slew: %s (%.1f ps): repeater for %d loads at %.2f %.2f" \
            $name $slew [llength $iterms] [um $x] [um $y]]
        incr count
    }
    foreach entry $copies {
        lassign $entry name slew driver iterms x y
        copy_clock_driver $driver $iterms ${prefix}_$count $x $y
        puts [format "Clock slew: %s (%.1f ps): copy of its driver for %d loads at %.2f %.2f" \
            $name $slew [llength $iterms] [um $x] [um $y]]
        incr count
    }
    return [llength $copies]
}

# Clock pins still over limit_ps at TT
proc report_clock_slew {limit_ps} {
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        set slew [typical_slew $pin]
        if {$slew > $limit_ps} {
            puts [format "Clock slew: after the repair %s %.1f ps at TT" [get_full_name $pin] $slew]
            incr count
        }
    }
    puts "Clock slew: $count clock pins over $limit_ps ps at TT"
}

# Electrical repair with scan_mode and scan_en free: repair skips nets under
# case analysis, which left scan_mode unbuffered (r41: 1.24 ns at SS).
# Restores the mode's values (0 in func, 1 in shift).
proc repair_electrical {value} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design
    set_case_analysis $value [get_ports {scan_mode scan_en}]
}
