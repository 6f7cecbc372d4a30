# ============================================================================
# settings.tcl : fgd_framer flow settings by stage
# ============================================================================

set design_name      fgd_framer
set func_sdc         constraints/fgd_framer_func.sdc
set func_scan_sdc    constraints/fgd_framer_func_scan.sdc
set shift_sdc        constraints/fgd_framer_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization 0.58
set core_aspect      [expr {96.0 / 50.0}]
set core_margin      1.08
set tap_distance     25

# Rows run west to east, each list from the west end
set south_pins {
    scan_in scan_mode scan_en scan_clk core_rst_n
    cfg_start cfg_frame cfg_group_id cfg_instance_id cfg_map cfg_n cfg_slice
    core_clk stg_valid stg_data stg_credit
    sts_frame_start sts_tx_ready sts_underflow scan_out
}
set north_pins {
    tx_rst_n tx_clk enc_valid enc_data
}
set pin_layer        M5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers    M2-M6
set clock_layers     M5-M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      2
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_shift_modes {shift}
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_block_segments {}

# Chains run from scan_in through the transmit side to the core side, so
# that scan_out leaves from the core tree like the top's own flops.
set scan_clock_order {tx_clk core_clk}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.70

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers only, for the shortest core_clk insertion in the partition
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_rc_layers      {M5 M6}

# ----------------------------------------------------------------------------
# Timing repair (ps)
# ----------------------------------------------------------------------------

set flow_corners         {slow fast}
set setup_margin         10
# The hold margin covers the 4 to 6 ps by which hold inside the partition
# reads worse in flat timing than in the partition alone
set hold_margin          6
set hold_buffer_percent  30
# Hold at global route keeps room for the few ps that legalization, the
# detailed route and extraction take from it
set route_hold_margin    12

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------

# M1 holds the rails and the cell pins, so detailed routing starts on M2.
# Pin access crowds M2 and M3, so global routing keeps more of them free.
set route_adjustments    {M2 0.55 M3 0.45 M4 0.2 M5 0.2 M6 0.2}
set route_threads        8
set route_bottom_layer   M2
set route_top_layer      M6
set fill_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

set view_corners         {slow typical fast}
