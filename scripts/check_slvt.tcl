# ============================================================================
# check_slvt.tcl : SLVT share of standard cells at each level
# ============================================================================

source [file join [file dirname [info script]] clock_limits.tcl]

# Lajes-FGD Design Specification, section 5.1, SLVT share
set slvt_limit [limit SLVT_LIMIT_PCT 32]

# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------

# The judged share counts the standard cells that carry logic, clock tree
# and repair buffers: masters of class CORE and its tie subclasses. Fill,
# decap (CORE SPACER) and taps (CORE WELLTAP) have no timing and are left
# out, as are macros and hardened partitions. A cell is SLVT when its
# master ends in _SL.
proc count_cells {database_file} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $database_file
    set chip [$database getChip]
    if {$chip eq "NULL"} {
        error "$database_file holds no design"
    }
    set block [$chip getBlock]
    set counts {logic 0 logic_slvt 0 physical 0 physical_slvt 0 macros 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set slvt [string match *_SL [$master getName]]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            dict incr counts physical
            if {$slvt} { dict incr counts physical_slvt }
        } elseif {[string match CORE* $type]} {
            dict incr counts logic
            if {$slvt} { dict incr counts logic_slvt }
        } else {
            error "$database_file: [$inst getName] has master class $type"
        }
    }
    odb::dbDatabase_destroy $database
    return $counts
}

proc share {part whole} {
    if {$whole == 0} {
        return ""
    }
    return [expr {100.0 * $part / $whole}]
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Each entry is LEVEL=DATABASE, with COPIES instances of the level in the
# design (LEVEL*COPIES=DATABASE)
set total_logic 0
set total_slvt  0
puts [format "%-12s %7s %9s %9s %9s %9s %7s" level copies logic slvt share_pct physical macros]
foreach entry $::env(SLVT_DATABASES) {
    if {![regexp {^(\w+)(?:\*(\d+))?=(.+)$} $entry -> level copies database_file]} {
        run_failure "entry $entry is not LEVEL=DATABASE"
        continue
    }
    if {$copies eq ""} {
        set copies 1
    }
    if {![file readable $database_file]} {
        run_failure "$level: cannot read $database_file"
        continue
    }
    if {[catch {count_cells $database_file} counts]} {
        run_failure "$level: $counts"
        continue
    }
    set logic [dict get $counts logic]
    set slvt  [dict get $counts logic_slvt]
    puts [format "%-12s %7d %9d %9d %9s %9d %7d" $level $copies $logic $slvt \
        [format %.2f [share $slvt $logic]] [dict get $counts physical] [dict get $counts macros]]
    puts [format "%-12s %7s %9d %9d %9s   with fill, decap and taps" "" "" \
        [expr {$logic + [dict get $counts physical]}] [expr {$slvt + [dict get $counts physical_slvt]}] \
        [format %.2f [share [expr {$slvt + [dict get $counts physical_slvt]}] [expr {$logic + [dict get $counts physical]}]]]]
    dict set results $level [list [share $slvt $logic] $logic]
    incr total_logic [expr {$copies * $logic}]
    incr total_slvt  [expr {$copies * $slvt}]
}

puts ""
if {![info exists results]} {
    run_failure "no database read"
} else {
    dict for {level figures} $results {
        lassign $figures figure logic
        if {$logic == 0} {
            run_failure "$level has no standard cell"
            continue
        }
        limit_check "SLVT share $level" $figure $slvt_limit max %
    }
    if {[dict size $results] > 1 && $total_logic > 0} {
        limit_check "SLVT share all levels" [share $total_slvt $total_logic] $slvt_limit max %
    }
}

verdict
