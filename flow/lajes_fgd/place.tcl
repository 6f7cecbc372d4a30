# ============================================================================
# place.tcl : lajes_fgd placement, scan stitching and repair
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)

read_db $build_dir/4_scan.odb
read_top_liberty
read_sdc $func_sdc

set_flow_wire_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

remove_buffers
buffer_ports

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file dirname $::env(DESIGN_SETTINGS)]/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

# The root mux sits on the trunk just north of the keep-out, with the eight
# regional gates in the row above it and each enable flop, with its inverter,
# straight above its gate. Gates 0 to 3 lie west of the trunk, 4 to 7 east.
# The clock tree stage (cts.tcl) moves each gate and its flop towards the
# gate's region.
set die        [$block getDieArea]
set centre_x   [expr {([$die xMin] + [$die xMax]) / 2}]
set row_step   [dbu $row_height]
set root_row   [expr {int(ceil(($keepout_height + $root_gap) / $row_height))}]
set slot       [dbu 2.16]

proc root_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no clock root cell $name"
    }
    return $inst
}

source [file dirname [info script]]/root_cells.tcl

set root_mux [root_cell u_clock_root.u_core_mux.u_mux]
$root_mux setLocation [expr {$centre_x - [[$root_mux getMaster] getWidth] / 2}] [expr {$root_row * $row_step}]

# Repair must neither clone nor resize a root cell, so that each instance
# keeps exactly one gate beside its enable flop
$root_mux setDoNotTouch 1

foreach gate [lsort [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] \
        u_clock_root.u_region_gate*.u_icg]] {
    regexp {u_region_gate(\d+)} $gate -> index
    set icg [root_cell $gate]
    set offset [expr {$index < 4 ? -(4 - $index) * $slot : ($index - 3) * $slot}]
    set x [expr {$centre_x + $offset - $slot / 2}]
    $icg setLocation $x [expr {($root_row + 1) * $row_step}]
    $icg setDoNotTouch 1
    set row [expr {$root_row + 2}]
    foreach cell [enable_cells $icg] {
        $cell setLocation $x [expr {$row * $row_step}]
        incr row
    }
    puts [format "Clock root: %s, enable %s at x = %.2f um" $gate \
        [join [lmap cell [enable_cells $icg] {$cell getName}] " from "] [um [expr {$x + $slot / 2}]]]
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_$primary_tag/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_$primary_tag/H]

detailed_placement
optimize_mirroring

# Setup repair on the placed netlist, ahead of the clock tree. Sizing up a
# port buffer can leave the long wire in front of it over its slew limit, so
# electrical repair and setup repair run a second time.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Database and timing at SS
# ----------------------------------------------------------------------------

write_db $build_dir/5_place.odb

estimate_parasitics -placement
report_stage_timing 5_place

# Router path across the full width, from the window registers of granule 0
# (ingress and holding) to the write register of instance 7, and from
# granule 7 to instance 0. Granule 7 reaches the window only through the
# holding register.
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

set summary [open $report_dir/5_place.router.txt w]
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
        >> $report_dir/5_place.router.rpt
}
close $summary
puts [string trim [read [open $report_dir/5_place.router.txt]]]
