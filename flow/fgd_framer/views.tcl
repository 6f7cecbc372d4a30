# ============================================================================
# views.tcl : fgd_framer abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)
source [file dirname [info script]]/corners.tcl

set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/8_final.odb

# One corner a session, since with several loaded every view takes the slow
# corner's clock to output
read_flow_corners [list $corner]
read_spef -corner $corner $build_dir/8_final.spef

# The top adds its own driver, so the ports take none here
set port_driver ""
read_flow_sdc

# The view's checks are scalars, taken at the input slew of this session.
# Without one, a setup check read 56 ps better than the flat netlist with a
# 204 ps slew at the pin (r50: cfg_map[0], whose first cell inside slows
# with the slew). Setup is taken at the largest slew the view allows, hold
# at none, and each input carries that slew as its max_transition, which
# the top's repair and sign-off then hold it to.
set view_input_slew 100.0
set view_inputs [all_inputs -no_clocks]
set_input_transition -max $view_input_slew $view_inputs
set_input_transition -min 0.0 $view_inputs

write_timing_model \
    -library_name ${design_name}_$corner \
    -cell_name    $design_name \
    $view_dir/${design_name}_$corner.lib

# write_timing_model writes no slew limit on the inputs: each data input
# gets the slew its checks were taken at
set limited [dict create]
foreach port $view_inputs {
    dict set limited [regsub {\[\d+\]$} [get_full_name $port] {}] 1
}
set file [open $view_dir/${design_name}_$corner.lib]
set text [read $file]
close $file
set count 0
set out {}
foreach line [split $text \n] {
    lappend out $line
    if {[regexp {^(\s*)pin\("?([^")\[]+)} $line -> indent name]} {
        set pin_name $name
        set pin_indent $indent
    } elseif {[regexp {^\s*bus\(} $line]} {
        unset -nocomplain pin_name
    } elseif {[regexp {^\s*direction : input;} $line] && [info exists pin_name]
              && [dict exists $limited $pin_name]} {
        lappend out "$pin_indent  max_transition : $view_input_slew;"
        incr count
    }
}
set file [open $view_dir/${design_name}_$corner.lib w]
puts -nonewline $file [join $out \n]
close $file
puts "View: $view_dir/${design_name}_$corner.lib, max_transition $view_input_slew ps on $count input pins"

# ----------------------------------------------------------------------------
# Abstract, netlist and parasitics with the slow view
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
    write_verilog $view_dir/$design_name.v
    file copy -force $build_dir/8_final.spef $view_dir/$design_name.spef
    file copy -force $build_dir/8_final.gds  $view_dir/$design_name.gds
    puts "View: $view_dir/$design_name.lef"
}
