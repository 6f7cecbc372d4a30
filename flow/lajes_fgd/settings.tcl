# ============================================================================
# settings.tcl : lajes_fgd flow settings by stage
# ============================================================================

set design_name      lajes_fgd
set func_sdc         constraints/lajes_fgd_func.sdc
set shift_sdc        constraints/lajes_fgd_shift.sdc

set framer_views     $::env(FRAMER_VIEWS)
set framer_lef       $framer_views/fgd_framer.lef
set framer_lib       $framer_views/fgd_framer_slow.lib
set sram_lef         $platform_dir/lef/fakeregfile_128x64.lef
set sram_lib         $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_width       0.054
set row_height       0.270
set macro_grid       0.432
set channel_width    6.0
set edge_margin_x    6.0
set edge_margin_y    1.0
set staging_height   45.0
set port_strip       5.0
set keepout_width    40.0
set keepout_height   30.0
set keepout_layers   {M1 M2 M3 M4}
set pin_layer        M5
set pin_depth        0.24
set tap_distance     25
set macro_halo       2.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set bump_pitch       50.0
set pad_size         16.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M4-M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      16
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_clock_order {core_clk}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.45
set root_gap         1.35

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_rc_layers      {M5 M6}
set cts_split_buffer     BUFx16f_ASAP7_75t_L
set cts_delay_buffer     BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair (ps)
# ----------------------------------------------------------------------------

set flow_corners         {slow fast}
set setup_margin         10
set hold_margin          5
set hold_buffer_percent  30

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------

# Pin access crowds M2 and M3, so global routing keeps more of them free,
# and the crossbar takes M4 to M7.
set route_adjustments    {M2 0.55 M3 0.45 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_threads        8
set route_bottom_layer   M2
set route_top_layer      M7
set fill_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Views and queries shared by the stages
# ----------------------------------------------------------------------------

proc read_top_liberty {} {
    global platform_dir sram_lib framer_lib
    source $platform_dir/liberty_suppressions.tcl
    read_corner_liberty SS
    read_liberty $sram_lib
    read_liberty $framer_lib
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
    return [ord::microns_to_dbu $um]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# The instance number in the RTL name (u_framer3, u_staging3.u_sram.u_low)
proc instance_index {inst} {
    if {![regexp {^u_[a-z_]*?(\d+)} [$inst getName] -> index]} {
        error "no instance index in [$inst getName]"
    }
    return $index
}
