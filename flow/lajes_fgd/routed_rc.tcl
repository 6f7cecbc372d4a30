# ============================================================================
# routed_rc.tcl : lajes_fgd net names and parasitics of a routed database
# ============================================================================

# Sourced by eco_rc.tcl, eco.tcl, vt_swap.tcl and final.tcl.

# The tree's balance and SRAM buffers and the enable branch buffers share
# their names with their output nets, which the SPEF reader takes for pins
# of those cells (clock_delay_15034:10 read as pin 10 of the cell), so those
# nets lost their parasitics, and which a Verilog netlist cannot hold.
proc rename_cell_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
        }
    }
}

# Extraction of the routed wires into a SPEF file. It rewrites the routed
# wires and drops the router's patches, so a session that extracts writes
# no database after it, and runs no detailed route (r43: 631,307 router
# violations at 20% of a first pass after an extraction in the session).
proc write_routed_spef {spef_file} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef_file
}
