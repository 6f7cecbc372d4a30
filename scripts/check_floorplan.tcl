# ============================================================================
# check_floorplan.tcl : floorplan and scan rules of a placed level
# ============================================================================

set level         $::env(CHECK_LEVEL)
set place_file    $::env(CHECK_PLACE_DB)
set settings_file $::env(CHECK_SETTINGS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_target  58.0
set utilization_band     2.0
set aspect_target        2.0
set aspect_band          0.05
set keepout_width       40.0
set keepout_height      30.0
set keepout_layers      {M1 M2 M3 M4}
set channel_limit       12.0
set tolerance           0.06

switch $level {
    fgd_framer {
        set other_file   $::env(CHECK_FLOORPLAN_DB)
        set top_layer    M6
        set chain_count  2
        set clock_ports  {core_clk tx_clk}
        set south_ports  {stg_* cfg_* sts_* core_clk core_rst_n scan_*}
        set north_ports  {enc_* tx_clk tx_rst_n}
    }
    lajes_fgd {
        set other_file   $::env(CHECK_PARTITION_DB)
        set top_layer    M7
        set chain_count  16
        set clock_ports  {core_clk tx_clk*}
        set south_ports  {ing_* sts_* core_clk core_rst_n scan_*}
        set north_ports  {enc* tx_clk* tx_rst_n*}
    }
    default {
        error "unknown level $level"
    }
}

foreach file [list $place_file $other_file $settings_file] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set failures 0
set rules    0

proc rule {name passed figure} {
    global failures rules
    incr rules
    if {$passed} {
        puts [format "pass  %-18s %s" $name $figure]
    } else {
        puts [format "FAIL  %-18s %s" $name $figure]
        incr failures
    }
}

# Up to five names of a list
proc sample {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "..."
    }
    return [join $shown ", "]
}

# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------

read_db $place_file
set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc level_of {layer_name} {
    global tech
    return [[$tech findLayer $layer_name] getRoutingLevel]
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_latch {master} {
    return [regexp {^(DLL|DHL)} [$master getName]]
}

proc is_gate {master} {
    return [string match ICG* [$master getName]]
}

# Buffers and inverters pass a chain or a clock through unchanged
proc is_transparent {master} {
    global transparent
    set name [$master getName]
    if {![info exists transparent($name)]} {
        set inputs  0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            switch [$mterm getIoType] {
                INPUT  { incr inputs }
                OUTPUT { incr outputs }
            }
        }
        set transparent($name) [expr {[$master getType] eq "CORE" && $inputs == 1 && $outputs == 1
            && ![is_flop $master] && ![is_latch $master] && ![is_gate $master]}]
    }
    return $transparent($name)
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock ports behind a net, through any logic but flops and macros. Only
# the clock pin of a clock gate is followed, and scan_clk names no domain
# because it reaches every tree through the muxes.
proc clock_ports_of {net} {
    global clock_ports clock_cache
    set key [$net getName]
    if {[info exists clock_cache($key)]} {
        return $clock_cache($key)
    }
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            foreach pattern $clock_ports {
                if {[string match $pattern [$bterm getName]]} {
                    lappend found [$bterm getName]
                }
            }
        }
        set driver [driver_of $current]
        if {$driver eq ""} continue
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[is_flop $master] || [is_latch $master] || [$master isBlock]} continue
        foreach iterm [input_iterms $inst] {
            if {[is_gate $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            lappend pending [$iterm getNet]
        }
    }
    set clock_cache($key) [lsort -unique $found]
    return $clock_cache($key)
}

proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return "none"
    }
    set ports [clock_ports_of $net]
    if {![llength $ports]} {
        return "none"
    }
    return [join $ports +]
}

# Edge of the die that a pin touches
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return none
}

proc overlaps {a b} {
    return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax]
        && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

proc width_of {box} {
    return [um [expr {[$box xMax] - [$box xMin]}]]
}

proc height_of {box} {
    return [um [expr {[$box yMax] - [$box yMin]}]]
}

proc center_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc signal_bterms {} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend found $bterm
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Flops are counted at the area of the master that the same instance has
# in the placed database, because the floorplan is sized for the scan
# flops that replace them after the power grid.
if {$level eq "fgd_framer"} {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $other_file
    set floorplan_block [[$floorplan_db getChip] getBlock]
    set core [$floorplan_block getCoreArea]

    set raw_area  0.0
    set scan_area 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]]
                || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set raw_area [expr {$raw_area + $area}]
        set placed [$block findInst [$inst getName]]
        if {[is_flop $master] && $placed ne "NULL"} {
            set master [$placed getMaster]
            set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set scan_area [expr {$scan_area + $area}]
    }
    set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $scan_area / $core_area}]
    rule utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
        [format "%.1f%% with scan flops (%.1f%% as synthesized), %.1f um2 of cells in a core of %.1f um2, target %.0f +/- %.0f" \
            $utilization [expr {100.0 * $raw_area / $core_area}] $scan_area $core_area \
            $utilization_target $utilization_band]
}

# ----------------------------------------------------------------------------
# Outline and PLL keep-out
# ----------------------------------------------------------------------------

if {$level eq "lajes_fgd"} {
    set die_width  [um [$die dx]]
    set die_height [um [$die dy]]
    set aspect     [expr {$die_width / $die_height}]
    rule outline [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_band}] \
        [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]

    set keepout ""
    set problems {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] == [$die yMin]
                && abs([width_of $box] - $keepout_width) <= $tolerance
                && abs([height_of $box] - $keepout_height) <= $tolerance
                && abs([um [expr {[center_x $box] - [center_x $die]}]]) <= $tolerance} {
            set keepout $blockage
        }
    }
    if {$keepout eq ""} {
        rule keepout 0 "no placement blockage of $keepout_width x $keepout_height um centred on the south edge"
    } else {
        set box [$keepout getBBox]
        if {[$keepout isSoft]} {
            lappend problems "the blockage is soft"
        }

        # Routing obstructions must cover the blockage on M1 to M4 and leave
        # M5 open for core_clk
        set covered {}
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            set layer [[$shape getTechLayer] getName]
            if {![overlaps $shape $box]} continue
            if {[level_of $layer] > [level_of [lindex $keepout_layers end]]} {
                lappend problems "obstruction on $layer"
            } elseif {[$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin]
                    && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} {
                lappend covered $layer
            }
        }
        foreach layer $keepout_layers {
            if {$layer ni $covered} {
                lappend problems "no obstruction on $layer"
            }
        }

        set intruders {}
        foreach inst [$block getInsts] {
            if {[overlaps [$inst getBBox] $box]} {
                lappend intruders [$inst getName]
            }
        }
        if {[llength $intruders]} {
            lappend problems "[llength $intruders] cells inside ([sample $intruders])"
        }

        set clock_pin [$block findBTerm core_clk]
        set clock_box [$clock_pin getBBox]
        if {[$clock_box xMin] < [$box xMin] || [$clock_box xMax] > [$box xMax]} {
            lappend problems "core_clk enters outside it"
        }

        rule keepout [expr {![llength $problems]}] [format "%.2f x %.2f um at x %.2f to %.2f%s" \
            [width_of $box] [height_of $box] [um [$box xMin]] [um [$box xMax]] \
            [expr {[llength $problems] ? ", [join $problems {, }]" : ", hard, M1 to M4 obstructed"}]]
    }
}

# ----------------------------------------------------------------------------
# Pin sides and bus order
# ----------------------------------------------------------------------------

set wrong {}
set buses {}
set pin_count 0
foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set base $name
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    set expected ""
    foreach face {south north} {
        foreach pattern [set ${face}_ports] {
            if {[string match $pattern $base]} {
                set expected $face
            }
        }
    }
    set edge [edge_of $bterm]
    incr pin_count
    if {$expected eq ""} {
        lappend wrong "$name has no face"
    } elseif {$edge ne $expected} {
        lappend wrong "$name on $edge"
    }
    if {$base ne $name} {
        dict lappend buses $base [list $bit [center_x [$bterm getBBox]] $edge]
    }
}
rule pin_side [expr {![llength $wrong]}] \
    "[llength $wrong] of $pin_count pins off their face[expr {[llength $wrong] ? " ([sample $wrong])" : ""}]"

# Bit order may run either way along an edge, but never back and forth
set disordered {}
dict for {base bits} $buses {
    set bits [lsort -integer -index 0 $bits]
    set rising 1
    set falling 1
    foreach a [lrange $bits 0 end-1] b [lrange $bits 1 end] {
        if {[lindex $a 2] ne [lindex $b 2]} continue
        if {[lindex $b 1] <= [lindex $a 1]} { set rising 0 }
        if {[lindex $b 1] >= [lindex $a 1]} { set falling 0 }
    }
    if {!$rising && !$falling} {
        lappend disordered $base
    }
}
rule bus_order [expr {![llength $disordered]}] \
    "[llength $disordered] of [dict size $buses] buses out of bit order[expr {[llength $disordered] ? " ([sample $disordered])" : ""}]"

# ----------------------------------------------------------------------------
# Top: ingress pins, partitions and staging SRAMs
# ----------------------------------------------------------------------------

# First clock gate behind a clock pin, through buffers
proc gate_behind {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_gate [$inst getMaster]]} {
            return $inst
        }
        if {![is_transparent [$inst getMaster]]} {
            return ""
        }
        set net [[lindex [input_iterms $inst] 0] getNet]
    }
    return ""
}

if {$level eq "lajes_fgd"} {

    # Ingress bits west to east, granules 0 to 3 west of the keep-out
    set problems {}
    set previous ""
    for {set bit 0} {$bit < 1024} {incr bit} {
        set bterm [$block findBTerm "ing_data\[$bit\]"]
        if {$bterm eq "NULL"} {
            lappend problems "no ing_data\[$bit\]"
            continue
        }
        set box [$bterm getBBox]
        if {$previous ne "" && [center_x $box] <= $previous} {
            lappend problems "bit $bit not east of bit [expr {$bit - 1}]"
        }
        set previous [center_x $box]
        if {$keepout ne ""} {
            set limit [$keepout getBBox]
            if {$bit < 512 && [$box xMax] > [$limit xMin]} {
                lappend problems "bit $bit not west of the keep-out"
            }
            if {$bit >= 512 && [$box xMin] < [$limit xMax]} {
                lappend problems "bit $bit not east of the keep-out"
            }
        }
    }
    rule ingress_pins [expr {![llength $problems]}] \
        "[llength $problems] faults in 1024 ing_data pins[expr {[llength $problems] ? " ([sample $problems])" : ""}]"

    # Partition index from the tx_clkN port on its tx_clk pin
    set framers {}
    set problems {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fgd_framer"} continue
        set ports [clock_ports_of [[$inst findITerm tx_clk] getNet]]
        if {[llength $ports] == 1 && [regexp {^tx_clk(\d+)$} $ports -> index]
                && ![dict exists $framers $index]} {
            dict set framers $index $inst
        } else {
            lappend problems "[$inst getName] has tx_clk from {$ports}"
        }
    }
    if {[lsort -integer [dict keys $framers]] ne {0 1 2 3 4 5 6 7}} {
        lappend problems "partitions on tx_clk [lsort -integer [dict keys $framers]]"
    }
    set row {}
    set north_gap 0.0
    dict for {index inst} $framers {
        set box [$inst getBBox]
        lappend row [list [$box xMin] $index $box $inst]
        set north_gap [expr {max($north_gap, [um [expr {[$die yMax] - [$box yMax]}]])}]
        set pin_box [[$inst findITerm tx_clk] getBBox]
        if {([$pin_box yMin] + [$pin_box yMax]) < ([$box yMin] + [$box yMax])} {
            lappend problems "[$inst getName] has its north face turned south"
        }
    }
    set row [lsort -integer -index 0 $row]
    if {[lsort -unique [lmap entry $row {[lindex $entry 2] yMin}]] ne [[lindex $row 0 2] yMin]} {
        lappend problems "partitions not in one row"
    }
    if {[lmap entry $row {lindex $entry 1}] ne [lsort -integer [dict keys $framers]]} {
        lappend problems "west to east order [lmap entry $row {lindex $entry 1}]"
    }
    # The port strip above the row is held to the plain-channel limit
    if {$north_gap > $channel_limit} {
        lappend problems [format "%.2f um from the north edge" $north_gap]
    }
    rule partition_row [expr {![llength $problems]}] [format "%d partitions, %.2f um below the north edge%s" \
        [dict size $framers] $north_gap [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]

    set widths {}
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        lappend widths [format %.2f [um [expr {[[lindex $east 2] xMin] - [[lindex $west 2] xMax]}]]]
    }
    set widest [tcl::mathfunc::max {*}$widths]
    rule channels [expr {$widest <= $channel_limit}] "widths $widths um, limit $channel_limit"

    # tx_clkN, tx_rst_nN and encN_* above partition N
    set problems {}
    set checked 0
    foreach bterm [signal_bterms] {
        set name [$bterm getName]
        if {![regexp {^(tx_clk|tx_rst_n|enc)(\d)} $name -> prefix index]} continue
        incr checked
        if {![dict exists $framers $index]} {
            lappend problems "$name has no partition $index"
            continue
        }
        set box  [[dict get $framers $index] getBBox]
        set x    [center_x [$bterm getBBox]]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            lappend problems "$name not above partition $index"
        }
    }
    rule partition_pins [expr {![llength $problems]}] \
        "[llength $problems] of $checked north pins outside their partition[expr {[llength $problems] ? " ([sample $problems])" : ""}]"

    # Staging SRAMs belong to the partition that shares their regional gate
    set problems {}
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        set gate [gate_behind [$inst findITerm rclk]]
        set owner ""
        dict for {index framer} $framers {
            if {$gate ne "" && [gate_behind [$framer findITerm core_clk]] eq $gate} {
                set owner $index
            }
        }
        if {$owner eq ""} {
            lappend problems "[$inst getName] shares a gate with no partition"
        } else {
            dict lappend columns $owner $inst
        }
    }

    set turned {}
    dict for {index framer} $framers {
        set frame [$framer getBBox]
        set pair {}
        if {[dict exists $columns $index]} {
            set pair [dict get $columns $index]
        }
        if {[llength $pair] != 2} {
            lappend problems "partition $index has [llength $pair] SRAMs"
            continue
        }
        set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
        foreach inst $pair side {west east} {
            set box [$inst getBBox]
            if {[$box yMax] > [$frame yMin] || [$box xMin] < [$frame xMin] - [expr {$tolerance * $dbu}]
                    || [$box xMax] > [$frame xMax] + [expr {$tolerance * $dbu}]} {
                lappend problems "[$inst getName] not below partition $index"
            }

            # Pin edge from the mean of the signal pins
            set sum 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
                set sum [expr {$sum + [center_x [$iterm getBBox]]}]
                incr count
            }
            set pins_east [expr {$sum / $count > [center_x $box]}]
            set wanted [expr {$side eq "west" ? {MY} : {R0}}]
            if {$pins_east != ($side eq "west") || [$inst getOrient] ne $wanted} {
                lappend turned "[$inst getName] [$inst getOrient] pins [expr {$pins_east ? "east" : "west"}]"
            }
        }
    }
    rule sram_columns [expr {![llength $problems]}] \
        "[dict size $columns] columns of 2[expr {[llength $problems] ? ", [sample $problems]" : ""}]"
    rule sram_orientation [expr {![llength $turned]}] [expr {[llength $turned]
        ? "pins not facing: [sample $turned]" : "pin edges face each other, west MY, east R0"}]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set limit [level_of $top_layer]
set high {}
foreach bterm [$block getBTerms] {
    if {$level eq "lajes_fgd" && [$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend high "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
rule pin_layer [expr {![llength $high]}] \
    "[llength $high] pins above $top_layer[expr {[llength $high] ? " ([sample [lsort -unique $high]])" : ""}]"

# The flow's routing layer ranges, and any supply wiring of a partition
set settings [open $settings_file]
set text [read $settings]
close $settings
set found {}
set problems {}
foreach variable {signal_layers clock_layers} {
    if {![regexp "\\n\\s*set\\s+$variable\\s+(\\S+)-(\\S+)" $text -> bottom top]} {
        lappend problems "no $variable in [file tail $settings_file]"
        continue
    }
    lappend found "$variable $bottom-$top"
    if {$top ne $top_layer} {
        lappend problems "$variable ends on $top"
    }
}
if {$level eq "fgd_framer"} {
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[[$wire getTechLayer] getRoutingLevel] > $limit} {
                    lappend problems "[$net getName] on [[$wire getTechLayer] getName]"
                }
            }
        }
    }
}
rule route_layer [expr {![llength $problems]}] \
    "[join $found {, }], top $top_layer[expr {[llength $problems] ? ", [sample [lsort -unique $problems]]" : ""}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# What a net feeds on the scan path: a scan input, a lockup latch, a scan
# output port or a partition's scan input, found through buffers
proc chain_stops {net} {
    set stops {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend stops [list port $index $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[is_flop $master] && $pin eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[is_latch $master] && $pin eq "D"} {
                lappend stops [list latch $inst]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend stops [list block $index $inst]
            } elseif {[is_transparent $master]} {
                set output [output_iterm $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $stops
}

# Elements of chain INDEX from scan_in to scan_out, or an error
proc trace_chain {index} {
    global block
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return -code error "scan_in\[$index\] is not connected"
    }
    set net [$bterm getNet]
    set elements {}
    set seen {}
    while 1 {
        set stops [chain_stops $net]
        if {[llength $stops] != 1} {
            return -code error "chain $index forks or stops after [llength $elements] elements\
                ([llength $stops] scan loads on [$net getName])"
        }
        set stop [lindex $stops 0]
        switch [lindex $stop 0] {
            port {
                if {[lindex $stop 1] != $index} {
                    return -code error "chain $index ends on scan_out\[[lindex $stop 1]\]"
                }
                return $elements
            }
            block {
                lassign $stop kind pin inst
                lappend elements $stop
                set output [$inst findITerm "scan_out\[$pin\]"]
                set net [$output getNet]
            }
            default {
                set inst [lindex $stop 1]
                lappend elements $stop
                set net [[output_iterm $inst] getNet]
            }
        }
        set key [lrange $stop 1 end]
        if {[dict exists $seen $key]} {
            return -code error "chain $index loops"
        }
        dict set seen $key 1
        if {$net eq "NULL"} {
            return -code error "chain $index stops at an unconnected output after [llength $elements] elements"
        }
    }
}

# A synchronizer's first stage takes D from a flop of another domain,
# straight or through buffers
proc is_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        if {[is_flop [$source getMaster]] || [is_latch [$source getMaster]]} {
            return [expr {[domain_of $source] ne [domain_of $inst]}]
        }
        if {![is_transparent [$source getMaster]]} {
            return 0
        }
        set net [[lindex [input_iterms $source] 0] getNet]
    }
    return 0
}

# Clock domains at the ends of each partition chain, in top-level port
# names, from the partition's own placed database
set partition_ends {}
if {$level eq "lajes_fgd"} {
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $other_file
    set top_block $block
    set block [[$partition_db getChip] getBlock]
    array unset clock_cache
    for {set index 0} {$index < 2} {incr index} {
        if {[catch {trace_chain $index} elements]} {
            error "partition database: $elements"
        }
        set flops [lsearch -all -inline -index 0 $elements flop]
        dict set partition_ends $index [list [domain_of [lindex $flops 0 1]] [domain_of [lindex $flops end 1]]]
    }
    set block $top_block
    array unset clock_cache
}

# Domain that a partition's clock pin carries at the top
proc partition_domain {inst pin} {
    set ports [clock_ports_of [[$inst findITerm $pin] getNet]]
    if {![llength $ports]} {
        return "none"
    }
    return [join $ports +]
}

set broken    {}
set on_chain  {}
set crossings 0
set unlocked  {}
set tails     {}
set passes    {}
set lengths   {}
for {set index 0} {$index < $chain_count} {incr index} {
    if {[catch {trace_chain $index} elements]} {
        lappend broken $elements
        continue
    }
    lappend lengths [llength [lsearch -all -index 0 $elements flop]]

    set previous ""
    set latch ""
    set blocks {}
    foreach element $elements {
        switch [lindex $element 0] {
            flop {
                set inst [lindex $element 1]
                dict set on_chain [$inst getName] 1
                set entry [domain_of $inst]
                set exit $entry
            }
            latch {
                set latch [domain_of [lindex $element 1]]
                continue
            }
            block {
                lassign $element kind pin inst
                lappend blocks "[$inst getName]/scan_in\[$pin\]"
                dict lappend passes "[$inst getName] $pin" $index
                lassign [dict get $partition_ends $pin] inner_entry inner_exit
                set entry [partition_domain $inst $inner_entry]
                set exit  [partition_domain $inst $inner_exit]
            }
        }
        if {$previous ne "" && $entry ne $previous} {
            incr crossings
            if {$latch ne $previous} {
                lappend unlocked "chain $index $previous to $entry"
            }
        }
        set previous $exit
        set latch ""
    }

    set last [lindex [lsearch -all -inline -index 0 $elements flop] end]
    if {[lindex $elements end 0] eq "flop" && [is_first_stage [lindex $last 1]]} {
        lappend tails "chain $index ends on [[lindex $last 1] getName]"
    }
    if {$level eq "lajes_fgd" && [llength $blocks] != 1} {
        lappend broken "chain $index passes [llength $blocks] partition chains"
    }
}

if {$level eq "lajes_fgd"} {
    dict for {key chains} $passes {
        if {[llength $chains] > 1} {
            lappend broken "partition chain $key on top chains $chains"
        }
    }
}

set through ""
if {$level eq "lajes_fgd"} {
    set through ", each through one partition chain, [dict size $passes] of 16 used"
}
rule scan_chains [expr {![llength $broken]}] [format "%d of %d chains traced, flops per chain %s%s%s" \
    [llength $lengths] $chain_count [expr {[llength $lengths] ? [join $lengths /] : "none"}] $through \
    [expr {[llength $broken] ? ", [sample $broken]" : ""}]]

set missed {}
set flops  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    incr flops
    if {[dict exists $on_chain [$inst getName]]} continue
    lappend missed "[$inst getName] ([$master getName])"
}
rule scan_coverage [expr {![llength $missed]}] \
    [format "%d of %d flops on chains, %d missed%s" [dict size $on_chain] $flops \
        [llength $missed] [expr {[llength $missed] ? " ([sample $missed])" : ""}]]

rule scan_lockup [expr {![llength $unlocked]}] \
    "$crossings domain crossings, [llength $unlocked] without a lockup latch[expr {[llength $unlocked] ? " ([sample $unlocked])" : ""}]"

rule scan_tail [expr {![llength $tails]}] \
    "[llength $tails] chains end on a synchronizer first stage[expr {[llength $tails] ? " ([sample $tails])" : ""}]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan $level: $rules rules, $failures failed"
if {$failures} {
    exit 1
}
