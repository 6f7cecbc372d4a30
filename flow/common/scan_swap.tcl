# ============================================================================
# scan_swap.tcl : functional flops to their scan twins
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)

read_db $build_dir/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# scan_replace crashes on this kit, so each DFFHQNxN is rebuilt as SDFHxN
# under its own name, pins D, CLK and QN on their old nets. Both cells give
# QN = !D, and SDFH takes !SI instead while SE is high.
set swapped  0
set unknown  {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
            lappend unknown "$name ($master)"
        }
        continue
    }

    set twin [$db findMaster SDFH${drive}_$suffix]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
}

if {[llength $unknown]} {
    error "flops with no scan twin: [join $unknown {, }]"
}

global_connect

puts "Scan: $swapped flops swapped"

write_db $build_dir/4_scan.odb
