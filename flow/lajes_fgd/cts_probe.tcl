# ============================================================================
# cts_probe.tcl : where the tree builder puts the regional gates
# ============================================================================

# A first session of the clock tree stage: cts.tcl builds the tree on the
# placed database, writes each regional gate's position to
# reports/6_cts.gates.txt and stops. The stage's second session puts the
# gates there, with their enable flops beside them, before the tree.
set ::cts_probe 1
source [file dirname [info script]]/cts.tcl
