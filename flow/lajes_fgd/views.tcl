# ============================================================================
# views.tcl : lajes_fgd abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)
source [file dirname [info script]]/corners.tcl

set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/abstract
file mkdir $view_dir

read_db $build_dir/8_final.odb

# One corner a session, since with several loaded every view takes the slow
# corner's clock to output
read_flow_corners [list $corner]
read_spef -corner $corner $build_dir/8_final.spef

# The chip adds its own drivers, so the ports take none here
set port_driver ""
read_flow_sdc

write_timing_model \
    -library_name ${design_name}_$corner \
    -cell_name    $design_name \
    $view_dir/${design_name}_$corner.lib
puts "View: $view_dir/${design_name}_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
    puts "View: $view_dir/$design_name.lef"
}
