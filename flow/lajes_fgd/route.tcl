# ============================================================================
# route.tcl : lajes_fgd detailed routing
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)

read_db $build_dir/7_groute_shift.odb
set_thread_count $route_threads

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

detailed_route \
    -output_drc           $report_dir/7_route.drc.rpt \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1

global_connect

write_db $build_dir/7_route.odb
