# ============================================================================
# vt_swap_probe.tcl : the swap list of vt_swap.tcl on the extracted routes
# ============================================================================

# The first session of the Vt swap stage (see vt_swap.tcl): it extracts,
# swaps in memory and writes reports/7_vt.swaps.txt, but no database.
set ::vt_probe 1
source [file dirname [info script]]/vt_swap.tcl
