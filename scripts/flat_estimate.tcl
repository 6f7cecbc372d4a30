# ============================================================================
# flat_estimate.tcl : netlist and estimated SPEF from a database
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

set database_file $::env(ESTIMATE_DB)
set netlist_file  $::env(ESTIMATE_NETLIST)
set spef_file     $::env(ESTIMATE_SPEF)

read_db $database_file
read_corner_liberty SS
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

write_verilog $netlist_file

# Placement estimate only: the SPEF stands in for extraction while a level
# has no routed database, and every result read from it is an estimate.
set_flow_wire_rc
estimate_parasitics -placement -spef_file $spef_file
puts "estimate: $database_file -> $netlist_file, $spef_file"
