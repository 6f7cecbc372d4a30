# ============================================================================
# route.tcl : lajes_fgd detailed routing
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)

read_db $build_dir/7_groute_shift.odb
set_thread_count $route_threads

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# This route serves the extraction that eco.tcl repairs on; eco.tcl then
# destroys every signal wire and routes the block again from the guides.
# So the router stops after its first pass: its wires and lengths are the
# final ones but for local detours, and its later passes, which only clear
# markers, took 1 h 38 min of the 2 h 22 min (r45).
detailed_route \
    -droute_end_iter      0 \
    -output_drc           $report_dir/7_route.drc.rpt \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1

global_connect

write_db $build_dir/7_route.odb
