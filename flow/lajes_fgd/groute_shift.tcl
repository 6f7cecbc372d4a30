# ============================================================================
# groute_shift.tcl : lajes_fgd shift-mode hold repair and fill
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)
source [file dirname [info script]]/corners.tcl

read_db $build_dir/7_groute.odb
# TT as well, for the clock slew limit that sign-off reads there
read_flow_corners {slow typical fast}

# In shift mode scan_clk drives the core root and, through each partition's
# own mux, its transmit side, so the paths from top flops into the
# partitions' tx-side pins (scan_in, core_rst_n) become same-clock paths
# with a hold check. The functional repair of the last stage cannot see
# them, and one session holds one mode.
set ::clock_tree_built 1
read_sdc $shift_sdc

set_flow_wire_rc
set_wire_rc -clock -layers $clock_rc_layers
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The regional-gate enable nets keep the dont_touch that groute.tcl set,
# which the database holds

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# As in groute.tcl: room for legalization, detailed route and extraction
set route_hold_margin 12

global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_stage_timing 7_groute_shift_before

# Clock-pin slew and the nets under case analysis (repair.tcl), ahead of
# the hold repair that sees their delays
# (the placer's grid is set up first: insert_buffer legalizes each new
# cell and stopped on SIGFPE without it)
source [file dirname [info script]]/repair.tcl
detailed_placement
repair_clock_slew 50.0 clock_repeater
repair_electrical 1

# The ingress ports read 30 ps less hold after extraction than at global
# route (r41: -22.3 ps at SS against +12 ps before routing), since the
# ingress tree's extracted insertion grows more than that of the pin their
# budget refers to. Their repair asks 20 ps more, by an earliest arrival
# 20 ps before the edge; the SDC's value is set back afterwards.
set ingress_ports [get_ports {ing_data[*] ing_valid ing_sof ing_cfg}]
set_input_delay {*}[at_mean_arrival scan_clk] -min -20 $ingress_ports
repair_hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $ingress_ports
detailed_placement

global_route \
    -congestion_iterations  30 \
    -congestion_report_file $report_dir/7_groute_shift.overflow.rpt
estimate_parasitics -global_routing
report_stage_timing 7_groute_shift

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill and decap go in ahead of detailed routing, so that the router sees
# their M1 shapes. Each Vt in use needs its own filler, to match the implant
# beside it (DPL-0050).
set fill_masters {}
foreach vt $vt_list {
    foreach cell $fill_cells {
        lappend fill_masters [regsub {_L$} $cell _[dict get $vt_tags $vt]]
    }
}
filler_placement [lsort -unique $fill_masters]
global_connect
check_placement -verbose

with_output_to_variable cell_usage { report_cell_usage -verbose }
set usage_file [open $report_dir/7_groute_shift.cells.txt w]
puts $usage_file $cell_usage
close $usage_file

write_db $build_dir/7_groute_shift.odb
