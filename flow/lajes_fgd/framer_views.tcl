# ============================================================================
# framer_views.tcl : provisional fgd_framer LEF and Liberty
# ============================================================================
#
# Used only until the partition flow writes its abstract from the routed
# database. The outline is the planned core with its margin, and the pin
# timing assumes registers at the pins with no internal clock latency, so
# top-level figures read through these views are estimates. The files carry
# the names of the partition's own views, one a corner, with equal content.
# A latency here would be as long at FF as at SS, and would clock the
# partition pins early there against the top's faster tree.
#
# usage: tclsh framer_views.tcl OUT_DIR

set out_dir [lindex $argv 0]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Outline and grid
# ----------------------------------------------------------------------------

set core_width   50.0
set core_height  96.0
set margin        1.08
set width        [expr {$core_width + 2 * $margin}]
set height       [expr {$core_height + 2 * $margin}]

# Pin centres sit on the top-level M5 tracks when the origin is a multiple
# of the track pitch.
set m5_offset    0.012
set m5_pitch     0.048
set pin_width    0.024
set pin_depth    0.240
set obs_inset    0.400

# Supply straps as the partition grid draws them on M6
set m6_width     0.288
set m6_spacing   0.096
set m6_pitch     5.400
set m6_offset    0.513

# ----------------------------------------------------------------------------
# Ports, south face west to east, then north face
# ----------------------------------------------------------------------------
# name  width  direction  face  clock  use

set ports {
    scan_in          2    input   south  tx_clk    signal
    scan_mode        1    input   south  {}        signal
    scan_en          1    input   south  {}        signal
    scan_clk         1    input   south  {}        clock
    core_rst_n       1    input   south  {core_clk tx_clk} signal
    cfg_start        1    input   south  core_clk  signal
    cfg_frame        8    input   south  core_clk  signal
    cfg_group_id     20   input   south  core_clk  signal
    cfg_instance_id  8    input   south  core_clk  signal
    cfg_map          8    input   south  core_clk  signal
    cfg_n            4    input   south  core_clk  signal
    cfg_slice        3    input   south  core_clk  signal
    core_clk         1    input   south  {}        clock
    stg_valid        1    input   south  core_clk  signal
    stg_data         128  input   south  core_clk  signal
    stg_credit       1    output  south  core_clk  signal
    sts_frame_start  1    output  south  core_clk  signal
    sts_tx_ready     1    output  south  core_clk  signal
    sts_underflow    1    output  south  core_clk  signal
    scan_out         2    output  south  core_clk  signal
    tx_rst_n         1    input   north  {}        signal
    tx_clk           1    input   north  {}        clock
    enc_valid        1    output  north  tx_clk    signal
    enc_data         160  output  north  tx_clk    signal
}

# ----------------------------------------------------------------------------
# Provisional pin timing (ps, fF)
# ----------------------------------------------------------------------------

set setup_ps      30.0
set hold_ps       10.0
set clock_q_ps    90.0
set out_slew_ps   25.0
set pin_cap_ff     0.6
set clock_cap_ff   2.0

# ----------------------------------------------------------------------------
# Expand buses into bits
# ----------------------------------------------------------------------------

set bits {}
foreach {name size direction face clock use} $ports {
    if {$size == 1} {
        lappend bits [list $name $direction $face $clock $use]
    } else {
        for {set i 0} {$i < $size} {incr i} {
            lappend bits [list "$name\[$i\]" $direction $face $clock $use]
        }
    }
}

proc fmt {value} {
    return [format %.3f $value]
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set lef [open [file join $out_dir fgd_framer.lef] w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO fgd_framer"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN fgd_framer 0 0 ;"
puts $lef "  SIZE [fmt $width] BY [fmt $height] ;"
puts $lef "  SYMMETRY X Y ;"

foreach face {south north} {
    set face_bits [lsearch -all -inline -index 2 $bits $face]
    set count [llength $face_bits]
    set tracks [expr {int(($width - 2 * $m5_offset) / $m5_pitch)}]
    set step [expr {$tracks / $count}]
    set first [expr {($tracks - $step * ($count - 1)) / 2}]
    set index 0
    foreach bit $face_bits {
        lassign $bit name direction face clock use
        set x [expr {$m5_offset + ($first + $index * $step) * $m5_pitch}]
        if {$face eq "south"} {
            set y0 0.0
            set y1 $pin_depth
        } else {
            set y0 [expr {$height - $pin_depth}]
            set y1 $height
        }
        puts $lef "  PIN $name"
        puts $lef "    DIRECTION [string toupper $direction] ;"
        puts $lef "    USE [string toupper $use] ;"
        puts $lef "    PORT"
        puts $lef "      LAYER M5 ;"
        puts $lef "        RECT [fmt [expr {$x - $pin_width / 2}]] [fmt $y0]\
            [fmt [expr {$x + $pin_width / 2}]] [fmt $y1] ;"
        puts $lef "    END"
        puts $lef "  END $name"
        incr index
    }
}

set straps {}
for {set y $m6_offset} {$y + 2 * $m6_width + $m6_spacing < $height} \
        {set y [expr {$y + $m6_pitch}]} {
    lappend straps $y
}
foreach {net use shift} [list VDD POWER 0.0 VSS GROUND [expr {$m6_width + $m6_spacing}]] {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M6 ;"
    foreach y $straps {
        set y0 [expr {$y + $shift}]
        puts $lef "        RECT 0.000 [fmt $y0] [fmt $width] [fmt [expr {$y0 + $m6_width}]] ;"
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0.000 [fmt $obs_inset] [fmt $width] [fmt [expr {$height - $obs_inset}]] ;"
}

# M6 carries partition signals between the supply straps
puts $lef "    LAYER M6 ;"
set bottom 0.0
foreach y $straps {
    set top [expr {$y - $m6_spacing}]
    if {$top > $bottom} {
        puts $lef "      RECT 0.000 [fmt $bottom] [fmt $width] [fmt $top] ;"
    }
    set bottom [expr {$y + 2 * $m6_width + 2 * $m6_spacing}]
}
puts $lef "      RECT 0.000 [fmt $bottom] [fmt $width] [fmt $height] ;"
puts $lef "  END"
puts $lef "END fgd_framer"
puts $lef "END LIBRARY"
close $lef

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

set lib [open [file join $out_dir fgd_framer_slow.lib] w]
puts $lib "library (fgd_framer) {"
puts $lib "  delay_model : table_lookup ;"
puts $lib "  time_unit : \"1ps\" ;"
puts $lib "  voltage_unit : \"1V\" ;"
puts $lib "  current_unit : \"1mA\" ;"
puts $lib "  leakage_power_unit : \"1nW\" ;"
puts $lib "  capacitive_load_unit (1, ff) ;"
puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
puts $lib "  nom_process : 1 ;"
puts $lib "  nom_temperature : 100 ;"
puts $lib "  nom_voltage : 0.63 ;"
puts $lib "  input_threshold_pct_rise : 50 ;"
puts $lib "  input_threshold_pct_fall : 50 ;"
puts $lib "  output_threshold_pct_rise : 50 ;"
puts $lib "  output_threshold_pct_fall : 50 ;"
puts $lib "  slew_lower_threshold_pct_rise : 10 ;"
puts $lib "  slew_upper_threshold_pct_rise : 90 ;"
puts $lib "  slew_lower_threshold_pct_fall : 10 ;"
puts $lib "  slew_upper_threshold_pct_fall : 90 ;"
puts $lib "  default_max_transition : 320 ;"
puts $lib "  operating_conditions (PVT_0P63V_100C) {"
puts $lib "    process : 1 ; temperature : 100 ; voltage : 0.63 ;"
puts $lib "  }"
puts $lib "  default_operating_conditions : PVT_0P63V_100C ;"

set buses {}
foreach {name size direction face clock use} $ports {
    if {$size > 1 && $name ni $buses} {
        lappend buses $name
        puts $lib "  type (${name}_bus) {"
        puts $lib "    base_type : array ; data_type : bit ; bit_width : $size ;"
        puts $lib "    bit_from : [expr {$size - 1}] ; bit_to : 0 ; downto : true ;"
        puts $lib "  }"
    }
}

puts $lib "  cell (fgd_framer) {"
puts $lib "    area : [fmt [expr {$width * $height}]] ;"
puts $lib "    is_macro_cell : true ;"
puts $lib "    dont_touch : true ;"
puts $lib "    dont_use : true ;"

proc pin_body {lib direction clock use} {
    global setup_ps hold_ps clock_q_ps out_slew_ps pin_cap_ff clock_cap_ff
    puts $lib "      direction : $direction ;"
    if {$use eq "clock"} {
        puts $lib "      clock : true ;"
        puts $lib "      capacitance : $clock_cap_ff ;"
        return
    }
    if {$direction eq "input"} {
        puts $lib "      capacitance : $pin_cap_ff ;"
    }
    if {$clock eq ""} {
        return
    }
    if {$direction eq "input"} {
        foreach related $clock {
            foreach {type value} [list setup_rising $setup_ps hold_rising $hold_ps] {
                puts $lib "      timing () {"
                puts $lib "        related_pin : \"$related\" ;"
                puts $lib "        timing_type : $type ;"
                puts $lib "        rise_constraint (scalar) { values (\"$value\") ; }"
                puts $lib "        fall_constraint (scalar) { values (\"$value\") ; }"
                puts $lib "      }"
            }
        }
    } else {
        puts $lib "      timing () {"
        puts $lib "        related_pin : \"$clock\" ;"
        puts $lib "        timing_type : rising_edge ;"
        puts $lib "        cell_rise (scalar) { values (\"$clock_q_ps\") ; }"
        puts $lib "        cell_fall (scalar) { values (\"$clock_q_ps\") ; }"
        puts $lib "        rise_transition (scalar) { values (\"$out_slew_ps\") ; }"
        puts $lib "        fall_transition (scalar) { values (\"$out_slew_ps\") ; }"
        puts $lib "      }"
    }
}

foreach {name size direction face clock use} $ports {
    if {$size == 1} {
        puts $lib "    pin ($name) {"
        pin_body $lib $direction $clock $use
        puts $lib "    }"
    } else {
        puts $lib "    bus ($name) {"
        puts $lib "      bus_type : ${name}_bus ;"
        pin_body $lib $direction $clock $use
        puts $lib "    }"
    }
}
puts $lib "  }"
puts $lib "}"
close $lib

# One provisional view serves every corner. The plain name stays for the
# sign-off configuration until it names the corner views.
foreach corner {typical fast {}} {
    set suffix [expr {$corner eq "" ? "" : "_$corner"}]
    file copy -force [file join $out_dir fgd_framer_slow.lib] [file join $out_dir fgd_framer$suffix.lib]
}
