# ============================================================================
# fgd_framer_func.sdc : partition constraints, functional mode
# ============================================================================
# Units: ps, fF

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period  941.1

# The tx period is shorter than the nominal 1430.6 ps and than the 1430.46 ps
# of a +100 ppm lane, so no bench clock within tolerance is faster.
set tx_period    1430.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tx_clk   -period $tx_period   [get_ports tx_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 43 [get_clocks tx_clk]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan_mode low, which selects tx_clk at the transmit
# clock mux and keeps the instance reset on the transmit reset synchronizer.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low leaves every clock gate to its enable and every scan flop to D
set_case_analysis 0 [get_ports scan_en]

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
# core_clk interfaces
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]

# Staging column read data register, 40 um south
set_input_delay  {*}$core_edge -max 190 [get_ports {stg_data[*] stg_valid}]
set_input_delay  {*}$core_edge -min -20 [get_ports {stg_data[*] stg_valid}]
set_output_delay {*}$core_edge -max 130 [get_ports stg_credit]
set_output_delay {*}$core_edge -min -55 [get_ports stg_credit]

# Configuration unit, up to 300 um away
set cfg_ports [get_ports {cfg_start cfg_frame[*] cfg_group_id[*] cfg_instance_id[*]
                          cfg_map[*] cfg_n[*] cfg_slice[*] core_rst_n}]
set_input_delay  {*}$core_edge -max 380 $cfg_ports
set_input_delay  {*}$core_edge -min -15 $cfg_ports
set_output_delay {*}$core_edge -max 320 [get_ports {sts_frame_start sts_tx_ready sts_underflow}]
set_output_delay {*}$core_edge -min -50 [get_ports {sts_frame_start sts_tx_ready sts_underflow}]

# Scan chain ends on the core side: each feeds a top scan_out port beside
# the keep-out, which the top times at 470 ps, plus the top's repeated route
# to it (partition port budgets, section 2)
set_output_delay {*}$core_edge -max 720 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min -50 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# tx_clk interfaces
# ----------------------------------------------------------------------------

set tx_edge [at_mean_arrival tx_clk]

# Encoder port strip, 5 um north. The budget counts from the partition's own
# mean arrival, so it carries the full 350 ps tx insertion allowance.
set_output_delay {*}$tx_edge -max 950 [get_ports {enc_data[*] enc_valid}]
set_output_delay {*}$tx_edge -min 0   [get_ports {enc_data[*] enc_valid}]

# Scan chain starts on the transmit side
set_input_delay  {*}$tx_edge -max 380 [get_ports {scan_in[*]}]
set_input_delay  {*}$tx_edge -min -15 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Gray write pointer into the transmit synchronizer. One core period without
# clock latency keeps the bits of one pointer step apart by less than a write.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_pins {u_fifo.write_code*/CLK}] -to [get_pins {u_fifo.u_write_code_sync.meta*/D}]
# No hold check between asynchronous clocks
set_false_path -hold \
    -from [get_pins {u_fifo.write_code*/CLK}] -to [get_pins {u_fifo.u_write_code_sync.meta*/D}]

# Gray read pointer into the core synchronizer, bounded as above
set_max_delay -ignore_clock_latency $core_period \
    -from [get_pins {u_fifo.read_code*/CLK}] -to [get_pins {u_fifo.u_read_code_sync.meta*/D}]
# No hold check between asynchronous clocks
set_false_path -hold \
    -from [get_pins {u_fifo.read_code*/CLK}] -to [get_pins {u_fifo.u_read_code_sync.meta*/D}]

# FIFO entries to the transmit output register. An entry is read at least two
# tx edges after the write pointer that covers it, so one core period on the
# data keeps it ahead of the pointer.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_pins {u_fifo.g_entry*.entry_word*/CLK}] -to [get_pins {enc_data*/D}]
# No hold check: the entry is held until its read has completed
set_false_path -hold \
    -from [get_pins {u_fifo.g_entry*.entry_word*/CLK}] -to [get_pins {enc_data*/D}]

# Transmit reset state into the sts_tx_ready synchronizer
set_max_delay -ignore_clock_latency $core_period \
    -from [get_pins {u_tx_reset_sync.q*/CLK}] -to [get_pins {u_tx_ready_sync.meta*/D}]
# No hold check between asynchronous clocks
set_false_path -hold \
    -from [get_pins {u_tx_reset_sync.q*/CLK}] -to [get_pins {u_tx_ready_sync.meta*/D}]

# Underflow flag into the sts_underflow synchronizer
set_max_delay -ignore_clock_latency $core_period \
    -from [get_pins {underflow*/CLK}] -to [get_pins {u_underflow_sync.meta*/D}]
# No hold check between asynchronous clocks
set_false_path -hold \
    -from [get_pins {underflow*/CLK}] -to [get_pins {u_underflow_sync.meta*/D}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set tx_reset_pins [get_pins {u_tx_reset_sync.meta*/D}]

# tx_rst_n is asynchronous. Both its edges enter the transmit reset
# synchronizer, which it reaches within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports tx_rst_n] -to $tx_reset_pins
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports tx_rst_n] -to $tx_reset_pins

# The instance reset also holds the transmit side through the same
# synchronizer. The bound names the launching clock rather than the port,
# because core_rst_n is a synchronous input everywhere else.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $tx_reset_pins
# No hold check from core_clk into the tx_clk synchronizer
set_false_path -hold -from [get_clocks core_clk] -to $tx_reset_pins
