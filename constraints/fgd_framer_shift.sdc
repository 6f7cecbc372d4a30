# ============================================================================
# fgd_framer_shift.sdc : partition constraints, scan shift mode
# ============================================================================
# Units: ps, fF

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period  10000.0
set core_period  941.1

# In shift mode the top's root mux puts scan_clk on the core_clk pin, so one
# clock enters on both ports and the two trees are timed together.
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan_mode high, which selects scan_clk at the transmit
# clock mux and takes the instance reset off the transmit reset synchronizer.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high opens every clock gate and puts every scan flop on SI
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A timing view is written with port_driver set to an empty string, because
# the view would count the driver into every arc and the top adds its own.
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

set scan_edge [at_mean_arrival scan_clk]

# Scan chain ends, from and to top registers anywhere in the block
set_input_delay  {*}$scan_edge -max 380 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_edge -min -15 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 720 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min -50 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets against scan_clk
set_input_delay  {*}$scan_edge -max 190 [get_ports {stg_data[*] stg_valid}]
set_input_delay  {*}$scan_edge -min -20 [get_ports {stg_data[*] stg_valid}]
set_output_delay {*}$scan_edge -max 130 [get_ports stg_credit]
set_output_delay {*}$scan_edge -min -55 [get_ports stg_credit]

set cfg_ports [get_ports {cfg_start cfg_frame[*] cfg_group_id[*] cfg_instance_id[*]
                          cfg_map[*] cfg_n[*] cfg_slice[*] core_rst_n}]
set_input_delay  {*}$scan_edge -max 380 $cfg_ports
set_input_delay  {*}$scan_edge -min -15 $cfg_ports
set_output_delay {*}$scan_edge -max 320 [get_ports {sts_frame_start sts_tx_ready sts_underflow}]
set_output_delay {*}$scan_edge -min -50 [get_ports {sts_frame_start sts_tx_ready sts_underflow}]

set_output_delay {*}$scan_edge -max 950 [get_ports {enc_data[*] enc_valid}]
set_output_delay {*}$scan_edge -min 0   [get_ports {enc_data[*] enc_valid}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set tx_reset_pins [get_pins {u_tx_reset_sync.meta*/D}]

# tx_rst_n stays asynchronous in shift mode and is bounded as in the
# functional mode.
set_max_delay -ignore_clock_latency $core_period -from [get_ports tx_rst_n] -to $tx_reset_pins
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports tx_rst_n] -to $tx_reset_pins
