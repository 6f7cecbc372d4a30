# ============================================================================
# lajes_fgd_shift.sdc : top level, scan shift mode
# ============================================================================
# Units: ps, fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period  10000.0

# The partition views time the transmit side from tx_clk. In shift the
# partition's own mux takes scan_clk instead, so the scan clock is also
# defined on the tx_clkN ports to keep those arcs timed at the shift rate.
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk tx_clk*}]

set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds both scan controls high. scan_mode selects scan_clk at the
# core root mux and at every partition transmit mux, and scan_en opens every
# clock gate through its test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# scan_clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The tester drives and strobes every data port on scan_clk in this mode.
set data_inputs [get_ports {ing_data[*] ing_valid ing_sof ing_cfg scan_in[*]}]
set async_ports [get_ports {core_rst_n tx_rst_n*}]

set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 2000 $data_inputs
set_input_delay  {*}$scan_outside -min 0    $data_inputs
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]

# The transmit outputs change from each partition's transmit tree, which
# scan_clk reaches through the tx_clkN ports about 300 ps ahead of the core
# tree that sets the mean arrival (-243 ps of hold at global route, r39).
# The tester strobes them 2 ns before the next edge, so the earliest change
# allowed is that strobe.
set_output_delay {*}$scan_outside -min 2000 [get_ports {enc*_data[*] enc*_valid}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The resets are held inactive during shift but stay asynchronous to
# scan_clk. Each is bounded to one core period and has no hold check.
set_max_delay 941.1 -ignore_clock_latency -from $async_ports
set_false_path -hold -from $async_ports
