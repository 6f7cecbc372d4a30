# ============================================================================
# root_cells.tcl : lajes_fgd regional gates and their enable cells
# ============================================================================

# Sourced by place.tcl, which puts the gates and their enable flops at the
# root, and by cts.tcl, which moves them where the tree builder puts the
# gates.

# The cell that drives an instance pin's net, or "" for a net that a port
# or nothing drives
proc iterm_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc driver_inst {iterm} {
    set driver [iterm_driver $iterm]
    if {$driver eq ""} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    return $driver
}

# The kit's scan flop has only QN, so an inverter may stand between an
# enable flop and its gate. Both are moved.
proc enable_cells {icg} {
    set driver [driver_inst [$icg findITerm ENA]]
    set cells [list $driver]
    if {[string match INV* [[$driver getMaster] getName]]} {
        lappend cells [driver_inst [$driver findITerm A]]
    }
    return $cells
}

# The eight regional gates, by name
proc region_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_clock_root.u_region_gate*.u_icg [$inst getName]]} {
            lappend gates $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}
