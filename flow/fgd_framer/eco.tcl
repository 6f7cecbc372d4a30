# ============================================================================
# eco.tcl : fgd_framer hold repair on the routed database
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)
source [file dirname [info script]]/corners.tcl

# Hold is repaired one mode a session, the functional mode first, since a
# path between the two clocks is timed in shift mode alone
set eco_mode   $::env(ECO_MODE)
set eco_input  [dict get {func 7_route  shift 7_eco_func} $eco_mode]
set eco_output [dict get {func 7_eco_func shift 7_eco} $eco_mode]

read_db $build_dir/$eco_input.odb
read_flow_corners $flow_corners
if {$eco_mode eq "func"} {
    read_flow_sdc
} else {
    set ::clock_tree_built 1
    read_sdc constraints/fgd_framer_shift.sdc
}
set_flow_dont_use
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${eco_output}_before.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/${eco_output}_before.spef
}
report_stage_timing ${eco_output}_before

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
if {$eco_mode eq "func"} {
    unset_case_analysis [get_ports $scan_enable_port]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {$eco_mode eq "func"} {
    set_case_analysis 0 [get_ports $scan_enable_port]
}
detailed_placement
global_route -end_incremental

# The router keeps the old wires of a net whose pins moved, so every net of
# a new or moved cell is cleared and routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [$inst getLocation]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets cleared for routing"

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
detailed_route \
    -output_drc $report_dir/$eco_output.drc.rpt \
    -verbose    1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_masters {}
foreach vt $vt_list {
    foreach cell $fill_cells {
        lappend fill_masters [regsub {_L$} $cell _[dict get $vt_tags $vt]]
    }
}
filler_placement [lsort -unique $fill_masters]
global_connect
check_placement -verbose

write_db $build_dir/$eco_output.odb

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${eco_output}_after.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/${eco_output}_after.spef
}
report_stage_timing $eco_output
file delete $build_dir/${eco_output}_before.spef $build_dir/${eco_output}_after.spef
