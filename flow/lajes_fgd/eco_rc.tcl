# ============================================================================
# eco_rc.tcl : lajes_fgd parasitics of the routed database for eco.tcl
# ============================================================================

# Extraction in a session of its own (routed_rc.tcl): it drops the router's
# patches, which a detailed route in the same session then reads as
# violations.

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)
source [file dirname [info script]]/routed_rc.tcl

read_db $build_dir/7_route.odb
rename_cell_nets
write_routed_spef $build_dir/7_route.spef
