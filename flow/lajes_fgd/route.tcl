# ============================================================================
# route.tcl : lajes_fgd detailed routing
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)

read_db $build_dir/7_groute_shift.odb
# The top's detailed routes take 12 of the 15 cores (about 31 GB at 8 in
# r48, of 47 GB); settings.tcl's route_threads (8), an input of every
# stage, stays as it is so that the stages before routing keep their
# signatures
set_thread_count 12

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
