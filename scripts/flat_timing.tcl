# ============================================================================
# flat_timing.tcl : flat timing and clock figures across both levels
# ============================================================================

source [file join [file dirname [info script]] clock_limits.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode              $::env(FLAT_MODE)
set corner            $::env(FLAT_CORNER)
set top_netlist       $::env(FLAT_TOP_NETLIST)
set top_spef          $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef    $::env(FLAT_PARTITION_SPEF)
set build_dir         $::env(BUILD_DIR)
set estimate          [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set partitions        {u_framer0 u_framer1 u_framer2 u_framer3 u_framer4 u_framer5 u_framer6 u_framer7}

switch $mode {
    func    { set partition_sdc {constraints/fgd_framer_func.sdc constraints/fgd_framer_func_scan.sdc} }
    shift   { set partition_sdc {constraints/fgd_framer_shift.sdc} }
    default { error "unknown mode $mode" }
}
set top_sdc constraints/lajes_fgd_$mode.sdc

switch $corner {
    SS      { set sides {max min} }
    FF      { set sides {min} }
    default { error "unknown corner $corner" }
}

# A run on estimated parasitics ends without a verdict and fails
proc finish {} {
    global estimate failures
    if {$estimate} {
        puts ""
        puts "CHECK ESTIMATE ($failures failed): placement parasitics, not a sign-off result"
        exit 2
    }
    verdict
}

file mkdir $build_dir
puts "flat_timing: mode $mode, corner $corner"
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $top_sdc {*}$partition_sdc] {
    if {![file readable $file]} {
        run_failure "input: cannot read $file"
        verdict
    }
    puts "flat_timing: input $file"
}
if {$estimate} {
    puts "flat_timing: ESTIMATE, the parasitics are placement estimates and no figure is a sign-off result"
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl
suppress_msg 1212

# The kit's ICG arc to a falling GCLK carries a condition that disables the
# default arc once ENA or SE is held at 1, so a gate held open by scan_en
# passed no rising edge and its registers went untimed. A copy of each
# sequential file is read with that condition taken out.
set liberty_dir $build_dir/liberty
file mkdir $liberty_dir
foreach file [corner_liberty $corner] {
    if {[string match *_SEQ_* [file tail $file]]} {
        set stream [open $file]
        set text [read $stream]
        close $stream
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        set file $liberty_dir/[file tail $file]
        set stream [open $file w]
        puts -nonewline $stream $text
        close $stream
        puts "flat_timing: $count ICG arc conditions removed in [file tail $file]"
    }
    read_liberty $file
}

# The staging SRAM has a typical view only, which the SDC derates
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no Liberty and stand as empty black boxes
suppress_msg 198

# No partition Liberty is read, so every u_framerN links to the netlist
read_verilog $partition_netlist
read_verilog $top_netlist
link_design lajes_fgd

foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} {
        run_failure "netlist: $instance not found"
    } elseif {![get_property $cell is_hierarchical]} {
        run_failure "netlist: $instance is a leaf cell, not the partition netlist"
    }
}
if {$failures} {
    verdict
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[catch {read_spef $top_spef} message]} {
    run_failure "parasitics: $top_spef not read ($message)"
}
foreach instance $partitions {
    if {[catch {read_spef -path $instance $partition_spef} message]} {
        run_failure "parasitics: $partition_spef not read for $instance ($message)"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# Self-tests add constraints of their own here (FLAT_EXTRA_SDC)
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    puts "flat_timing: extra constraints $::env(FLAT_EXTRA_SDC) (self-test)"
    read_sdc $::env(FLAT_EXTRA_SDC)
}

# The top SDC times the partitions by their view, which has no inner
# crossings. Each partition's own crossing bounds and hold cuts are applied
# inside its instance, taken from the partition SDC. Those on ports are left
# out, because the top SDC bounds its own asynchronous ports.
proc partition_exceptions {files} {
    set commands {}
    foreach file $files {
        set stream [open $file]
        set command ""
        foreach line [split [read $stream] \n] {
            append command $line \n
            if {![info complete $command]} continue
            set text [string trim $command]
            set command ""
            if {[string match {set_max_delay *} $text] || [string match {set_false_path *} $text]
                || [regexp {^set \w+ +\[get_pins } $text]} {
                if {![string match {*get_ports*} $text]} {
                    lappend commands $text
                }
            }
        }
        close $stream
    }
    return $commands
}

set exceptions [partition_exceptions $partition_sdc]
puts "flat_timing: [llength $exceptions] partition crossing commands in each of [llength $partitions] instances"
foreach instance $partitions {
    current_instance $instance
    foreach command $exceptions {
        if {[catch {uplevel #0 $command} message]} {
            run_failure "constraints: $instance: $message"
        }
    }
    current_instance
}

# ----------------------------------------------------------------------------
# Scan flop data checks under a held scan enable
# ----------------------------------------------------------------------------

# The kit's scan flops (SDF*) give the setup and hold checks on D the
# conditions "(!SE * SI)" and "(!SE * !SI)", and OpenSTA times a check
# whatever its condition: with SE held at 1 it still read hold on D pins
# that the flop does not capture (r49: every shift-mode miss inside the
# partitions of r45 was such a D pin). The checks from CLK to D are disabled
# on each scan flop whose SE reads a constant 1, which in shift mode is every
# chain flop; the chain paths into SI stay timed. In functional mode no SE
# may read 1, and the count is a check there.
report_wns > /dev/null
set scan_flops 0
set scan_held 0
set held_pins [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    incr scan_flops
    set se [get_pins -quiet [get_full_name $cell]/SE]
    if {[llength $se] && [sta::pin_sim_logic_value $se] eq "1"} {
        set_disable_timing -from CLK -to D $cell
        dict set held_pins [get_full_name $cell]/D 1
        incr scan_held
    }
}
puts [format "note  D checks disabled on %d of %d scan flops with SE held at 1" $scan_held $scan_flops]
if {$scan_flops == 0} {
    run_failure "scan flops: none found"
}
if {$mode eq "func"} {
    limit_check "func: scan flops with SE held at 1" $scan_held 0 max ""
}

# ----------------------------------------------------------------------------
# Annotation and constraint coverage
# ----------------------------------------------------------------------------

report_wns > /dev/null

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {![info exists unannotated] || ![info exists partial]} {
    run_failure "parasitics: annotation report not read"
} else {
    limit_check "unannotated drivers"           $unannotated 0 max ""
    limit_check "partially unannotated drivers" $partial     0 max ""
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set coverage [sta::redirect_string_end]
set unconstrained 0
set unclocked 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $coverage -> unconstrained
regexp {There (?:is|are) (\d+) unclocked register/latch pins?} $coverage -> unclocked
set stream [open $build_dir/check_setup.txt w]
puts $stream $coverage
close $stream

# check_setup also lists an endpoint whose only path starts at an unclocked
# input, even where set_max_delay bounds that path (core_rst_n into the core
# reset synchronizer). Such an endpoint counts once a timed path reaches it.
# In the shift mode the same D pins are those of scan flops whose data check
# was disabled above, which capture SI and not D there.
set listed {}
set in_list 0
foreach line [split $coverage \n] {
    if {[regexp {unconstrained endpoints?\.?$} $line]} {
        set in_list 1
    } elseif {$in_list && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend listed $name
    } else {
        set in_list 0
    }
}
if {[llength $listed] != $unconstrained} {
    run_failure "constraints: $unconstrained unconstrained endpoints counted, [llength $listed] listed"
}
set accounted 0
foreach name $listed {
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
        set endpoint [get_ports -quiet $name]
    }
    if {[dict exists $held_pins $name]} {
        puts "note  $name not captured, SE held at 1"
        incr accounted
    } elseif {[llength $endpoint] && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
        puts "note  $name timed by a maximum delay alone"
        incr accounted
    }
}
limit_check "unconstrained endpoints" [expr {$unconstrained - $accounted}] 0 max ""
limit_check "unclocked register pins" $unclocked     0 max ""

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

# Worst slack and total negative slack of one path group, in ps
proc group_slack {group side} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    if {![llength $paths]} {
        set paths [find_timing_paths -path_group [list $group] -path_delay $side \
            -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
        return {}
    }
    return [list [get_property [lindex $paths 0] slack] $total [lindex $paths 0]]
}

set side_names {max setup min hold}
puts ""
foreach side $sides {
    set name [dict get $side_names $side]
    set groups [sta::path_group_names]
    foreach group [lsort $groups] {
        set result [group_slack $group $side]
        if {![llength $result]} {
            puts [format "note  %s %s: no path" $name $group]
            continue
        }
        lassign $result worst total path
        limit_check "$name WNS $group" $worst $slack_limit min
        limit_check "$name TNS $group" $total $slack_limit min
        if {$worst < $slack_limit} {
            puts [format "      worst %s" [get_full_name [get_property $path endpoint]]]
        }
    }
    report_checks -path_delay $side -group_path_count 5 -digits 1 \
        -fields {fanout cap slew input_pins} > $build_dir/$name.rpt

    # Every endpoint under the limit, one a line with its slack in ps, for
    # reading the misses by pin beyond the five paths of the report
    set stream [open $build_dir/$name.violations.txt w]
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack] {
        puts $stream [format "%8.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $stream
}

# ----------------------------------------------------------------------------
# Regional gate enables
# ----------------------------------------------------------------------------

# The clock-gating check at each regional ICG's ENA, launched by its
# gate_disable flop, at both corners and in both modes
puts ""
foreach index {0 1 2 3 4 5 6 7} {
    set pin [get_pins -quiet u_clock_root.u_region_gate$index.u_icg/ENA]
    if {![llength $pin]} {
        run_failure "regional gate $index: ENA not found"
        continue
    }
    foreach side {max min} {
        set name [dict get $side_names $side]
        set path [lindex [find_timing_paths -to $pin -path_delay $side -sort_by_slack] 0]
        if {$path eq ""} {
            run_failure "regional gate $index $name: ENA has no timed path"
            continue
        }
        set start [get_full_name [get_property $path startpoint]]
        if {![string match "u_clock_root.gate_disable\\\[$index\\\]*" $start]} {
            run_failure "regional gate $index $name: ENA launched from $start"
        }
        limit_check "gate $index enable $name" [get_property $path slack] $slack_limit above
    }
}

# ----------------------------------------------------------------------------
# Hold inside the partitions
# ----------------------------------------------------------------------------

# Register to register inside each instance, listed for comparison with the
# partition alone, where hold reads a few ps better
puts ""
set partition_pins {}
foreach {kind pins} [list to [all_registers -data_pins] from [all_registers -clock_pins]] {
    foreach pin $pins {
        if {[regexp {^(u_framer\d)/} [get_full_name $pin] -> instance]} {
            dict lappend partition_pins "$instance $kind" $pin
        }
    }
}
foreach instance $partitions {
    set path ""
    if {[dict exists $partition_pins "$instance to"] && [dict exists $partition_pins "$instance from"]} {
        set path [lindex [find_timing_paths -from [dict get $partition_pins "$instance from"] \
            -to [dict get $partition_pins "$instance to"] -path_delay min -sort_by_slack] 0]
    }
    if {$path eq ""} {
        puts [format "list  hold inside %-10s no path" $instance]
        continue
    }
    puts [format "list  hold inside %-10s %8.1f ps at %s" $instance [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# Judged in the functional mode, where core_clk and tx_clkN exist. A sink's
# branch is the regional gate whose GCLK its clock path passes, else the
# ungated top branch.
if {$mode ne "func"} {
    finish
}

set sink_pins [all_registers -clock_pins]
set sram_pins {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile_*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            dict set sram_pins [get_full_name $pin] 1
        }
    }
}
foreach pin [get_pins -quiet [dict keys $sram_pins]] {
    if {[lsearch -exact $sink_pins $pin] < 0} {
        lappend sink_pins $pin
    }
}

set unclocked_sinks 0
set sinks {}
set sink_objects {}
foreach pin $sink_pins {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        incr unclocked_sinks
        continue
    }
    set late_path [pin_latency_path $pin max]
    set early [pin_latency $pin min]
    if {$late_path eq "" || $early eq ""} {
        incr unclocked_sinks
        continue
    }
    set late [expr {[$late_path arrival] * 1e12}]
    set branch top
    foreach tree_pin [$late_path pins] {
        if {[regexp {^u_clock_root\.u_region_gate(\d)\.u_icg/GCLK$} [get_full_name $tree_pin] -> index]} {
            set branch gate$index
            break
        }
    }
    set name [get_full_name $pin]
    if {[regexp {^(u_framer\d)/} $name -> instance]} {
        set part $instance
    } elseif {[dict exists $sram_pins $name]} {
        set part sram
    } else {
        set part top
    }
    foreach clock $clocks {
        lappend sinks [list [get_name $clock] $branch $part $early $late $name]
        lappend sink_objects $pin
    }
}
puts ""
puts "flat_timing: [llength $sinks] clock sinks, $unclocked_sinks without a clock"

# Skew is the spread of arrivals in one analysis, early or late, taken
# without the OCV derates, because the timing budget counts OCV and derate
# apart from skew (specification, section 8.1). The two analyses differ even
# without derates, since the kit gives each input pin a capacitance range,
# and the larger spread is judged. The derated late maximum less the early
# minimum is listed beside it as the OCV spread.
unset_timing_derate
report_wns > /dev/null
set index 0
foreach pin $sink_objects {
    set nominal_early [pin_latency $pin min]
    set nominal_late  [pin_latency $pin max]
    if {$nominal_early eq "" || $nominal_late eq ""} {
        run_failure "no arrival without derates at [get_full_name $pin]"
        set nominal_early [lindex $sinks $index 3]
        set nominal_late  [lindex $sinks $index 4]
    }
    lset sinks $index [linsert [lindex $sinks $index] 5 $nominal_early $nominal_late]
    incr index
}

set stream [open $build_dir/clock_sinks.txt w]
puts $stream [format "# %-8s %-6s %-10s %8s %8s %8s %8s  %s" clock branch part early late \
    early_nom late_nom sink]
foreach row $sinks {
    lassign $row clock branch part early late nominal_early nominal_late name
    puts $stream [format "%-10s %-6s %-10s %8.1f %8.1f %8.1f %8.1f  %s" $clock $branch $part \
        $early $late $nominal_early $nominal_late $name]
}
close $stream

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# count, early minimum, late maximum, skew, OCV spread, early and late skew
proc sink_figures {rows} {
    foreach column {earlies lates nominal_earlies nominal_lates} {
        set $column {}
    }
    foreach row $rows {
        lassign $row clock branch part early late nominal_early nominal_late
        lappend earlies         $early
        lappend lates           $late
        lappend nominal_earlies $nominal_early
        lappend nominal_lates   $nominal_late
    }
    set early_min  [tcl::mathfunc::min {*}$earlies]
    set late_max   [tcl::mathfunc::max {*}$lates]
    set early_skew [spread $nominal_earlies]
    set late_skew  [spread $nominal_lates]
    return [list [llength $rows] $early_min $late_max [expr {max($early_skew, $late_skew)}] \
        [expr {$late_max - $early_min}] $early_skew $late_skew]
}

proc select_sinks {rows clock {field ""} {value ""}} {
    set found {}
    foreach row $rows {
        if {[lindex $row 0] ne $clock} continue
        if {$field ne "" && ![string match $value [lindex $row $field]]} continue
        lappend found $row
    }
    return $found
}

puts ""
puts [format "%-10s %-18s %7s %10s %10s %10s %10s %10s %10s" clock group sinks early_min late_max \
    ocv_spread early_skew late_skew skew]
set core_rows [select_sinks $sinks core_clk]
if {![llength $core_rows]} {
    run_failure "core_clk reaches no sink"
} else {
    foreach {label field value} {
        "top flops"        2 top
        "SRAM clock pins"  2 sram
        "partition flops"  2 u_framer*
        "top branch"       1 top
        "branch gate0"     1 gate0
        "branch gate1"     1 gate1
        "branch gate2"     1 gate2
        "branch gate3"     1 gate3
        "branch gate4"     1 gate4
        "branch gate5"     1 gate5
        "branch gate6"     1 gate6
        "branch gate7"     1 gate7
        "all sinks"        0 core_clk
    } {
        set rows [select_sinks $core_rows core_clk $field $value]
        if {![llength $rows]} {
            puts [format "%-10s %-18s %7d" core_clk $label 0]
            dict set core_figures $label {}
            continue
        }
        set figures [sink_figures $rows]
        lassign $figures count early_min late_max skew ocv_spread early_skew late_skew
        puts [format "%-10s %-18s %7d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" core_clk $label $count \
            $early_min $late_max $ocv_spread $early_skew $late_skew $skew]
        dict set core_figures $label $figures
    }
}

set tx_figures {}
foreach index {0 1 2 3 4 5 6 7} {
    set rows [select_sinks $sinks tx_clk$index]
    if {![llength $rows]} {
        puts [format "%-10s %-18s %7d" tx_clk$index u_framer$index 0]
        continue
    }
    set outside {}
    foreach row $rows {
        if {![string match u_framer$index [lindex $row 2]]} {
            lappend outside $row
        }
    }
    set figures [sink_figures $rows]
    lassign $figures count early_min late_max skew ocv_spread early_skew late_skew
    puts [format "%-10s %-18s %7d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" tx_clk$index u_framer$index $count \
        $early_min $late_max $ocv_spread $early_skew $late_skew $skew]
    dict set tx_figures $index [list $figures [llength $outside]]
}

puts ""
if {[llength $core_rows]} {
    limit_check "core_clk insertion, every sink" [lindex [dict get $core_figures "all sinks"] 2] $core_insertion_limit
    limit_check "core_clk skew, top and partitions" [lindex [dict get $core_figures "all sinks"] 3] $core_skew_limit
    foreach label {"top branch" "branch gate0" "branch gate1" "branch gate2" "branch gate3"
                   "branch gate4" "branch gate5" "branch gate6" "branch gate7"} {
        set figures [dict get $core_figures $label]
        if {![llength $figures]} {
            run_failure "core_clk $label reaches no sink"
            continue
        }
        limit_check "core_clk insertion, $label" [lindex $figures 2] $core_insertion_limit
        limit_check "core_clk skew, $label"      [lindex $figures 3] $core_skew_limit
    }
}
foreach index {0 1 2 3 4 5 6 7} {
    if {![dict exists $tx_figures $index]} {
        run_failure "tx_clk$index reaches no sink"
        continue
    }
    lassign [dict get $tx_figures $index] figures outside
    if {$outside} {
        run_failure "tx_clk$index reaches $outside sinks outside u_framer$index"
    }
    limit_check "tx_clk$index insertion" [lindex $figures 2] $tx_insertion_limit
    limit_check "tx_clk$index skew"      [lindex $figures 3] $tx_skew_limit
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

finish
