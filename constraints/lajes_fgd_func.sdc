# ============================================================================
# lajes_fgd_func.sdc : top level, functional mode
# ============================================================================
# Units: ps, fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period  941.1
set tx_period    1430.0

create_clock -name core_clk -period $core_period [get_ports core_clk]

# The tx period is shorter than the nominal 1430.6 ps and than the 1430.46 ps
# of a +100 ppm lane, so no bench clock within tolerance is faster.
foreach index {0 1 2 3 4 5 6 7} {
    create_clock -name tx_clk$index -period $tx_period [get_ports tx_clk$index]
}

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 43 [get_clocks tx_clk*]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds both scan controls low, which selects core_clk at
# the root mux and leaves every clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging SRAM has a typical view only, so it carries a wider derate at
# every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# The provisional partition outline of the synthesis-level checks (library
# fgd_framer) has one view for every corner and takes the same derate. The
# routed partition's views, one a corner, take the global one.
if {[llength [get_lib_cells -quiet fgd_framer/fgd_framer]]} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells fgd_framer/fgd_framer]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells fgd_framer/fgd_framer]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A timing view is written with port_driver set to an empty string, because
# the view would count the driver into every arc.
if {![info exists port_driver]} {
    set port_driver BUFx4_ASAP7_75t_R
}
if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set ingress_ports [get_ports {ing_data[*] ing_valid ing_sof ing_cfg}]
set status_ports  [get_ports {ing_ready sts_data[*] sts_valid}]

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 425 $ingress_ports
set_input_delay  {*}$core_outside -min 0   $ingress_ports
set_output_delay {*}$core_outside -max 470 $status_ports
set_output_delay {*}$core_outside -min 0   $status_ports

# The scan ports are quiet in this mode, but they reach the scan inputs of
# the flops and the chain ends, so they keep a core_clk budget like the
# status outputs.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 425 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 470 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# tx_clkN interfaces
# ----------------------------------------------------------------------------

foreach index {0 1 2 3 4 5 6 7} {
    set encoder_ports [get_ports "enc${index}_data[*] enc${index}_valid"]
    set tx_outside [at_mean_arrival tx_clk$index]
    set_output_delay {*}$tx_outside -max 570 $encoder_ports
    set_output_delay {*}$tx_outside -min 0   $encoder_ports
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# core_rst_n enters only the core reset synchronizer. It is bounded to one
# core period so the assertion edge reaches the synchronizer in time, and has
# no hold check because it is asynchronous to core_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# tx_rst_nN enters the transmit reset synchronizer of partition N, which is
# asynchronous to every clock at the top. It is bounded to one tx period.
set_max_delay $tx_period -ignore_clock_latency -from [get_ports tx_rst_n*]
set_false_path -hold -from [get_ports tx_rst_n*]

# ----------------------------------------------------------------------------
# Crossings into the partitions' transmit side
# ----------------------------------------------------------------------------

# Every core_clk path that the partition view checks against tx_clkN ends in
# partition N at its transmit reset synchronizer (the instance reset) or at
# its first transmit-side scan flop. The partition bounds the first to one
# core period without clock latency, which is repeated here. The second
# shifts only in shift mode, where both ends run on scan_clk.
foreach index {0 1 2 3 4 5 6 7} {
    set_max_delay $core_period -ignore_clock_latency \
        -from [get_clocks core_clk] -to [get_clocks tx_clk$index]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk$index]
}
