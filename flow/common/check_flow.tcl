# ============================================================================
# check_flow.tcl : constraint, macro and supply checks of a placed block
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)

set mode_sdc $::env(CHECK_SDC)
read_db $::env(CHECK_DB)
read_corner_liberty SS
foreach file $mode_sdc {
    read_sdc $file
}
set_flow_wire_rc
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register of a shift mode unclocked here. The check
# frees the scan enable in those modes, times it from the mode's clock, and
# sign-off times them as written.
if {$::env(CHECK_MODE) in $scan_shift_modes} {
    unset_case_analysis [get_ports $scan_enable_port]
    set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $scan_enable_port]
}

set block    [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "CHECK FAIL: $message"
    incr failures
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set setup_lines [lsearch -all -inline -not [split [string trim $setup_text] "\n"] ""]

# check_setup also lists an endpoint whose only path starts at an unclocked
# input, even where set_max_delay bounds that path (tx_rst_n into the
# transmit reset synchronizer in the shift mode). Such an endpoint is taken
# off the list once a timed path reaches it, and the count line goes with
# the last of them.
set kept {}
set listed 0
foreach line $setup_lines {
    if {[regexp {unconstrained endpoints?\.?$} $line]} {
        set header   $line
        set listed   1
        set unbounded {}
        continue
    }
    if {$listed && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        set endpoint [get_pins -quiet $name]
        if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
            lappend unbounded $line
        } else {
            puts "check_bounded: $name timed by a maximum delay alone"
        }
        continue
    }
    if {$listed && [llength $unbounded]} {
        lappend kept $header {*}$unbounded
    }
    set listed 0
    lappend kept $line
}
if {$listed && [llength $unbounded]} {
    lappend kept $header {*}$unbounded
}
set setup_lines $kept

foreach line $setup_lines {
    puts "check_setup: $line"
}
if {[llength $setup_lines]} {
    fail "check_setup reports [llength $setup_lines] lines for $::env(CHECK_MODE)"
}

with_output_to_variable unconstrained_text {
    report_checks -unconstrained -path_delay max -format end -group_path_count 1000
}
set unconstrained 0
foreach line [split $unconstrained_text "\n"] {
    if {[regexp {\(unconstrained\)|^\s*\S+\s+\S+\s+\(unconstrained} $line]} {
        puts "check_unconstrained: $line"
        incr unconstrained
    }
}
if {$unconstrained} {
    fail "$unconstrained unconstrained endpoints in $::env(CHECK_MODE)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set macros   {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
              [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "check_macros: [llength $macros] macros"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $kind} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
puts "check_supply: $supply_pins supply pins"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "CHECK FAIL: $::env(CHECK_MODE), $failures failures"
    exit 1
}
puts "CHECK PASS: $::env(CHECK_MODE)"
