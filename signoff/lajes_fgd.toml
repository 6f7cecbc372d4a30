# Lajes-FGD top level lajes_fgd: sign-off configuration

include = "signoff/lajes_fgd.limits.toml"

# Partition views from the partition flow, one Liberty file a corner
[vars]
framer_lef  = "build/fgd_framer/views/fgd_framer.lef"
framer_gds  = "build/fgd_framer/views/fgd_framer.gds"
framer_slow = "build/fgd_framer/views/fgd_framer_slow.lib"
framer_typ  = "build/fgd_framer/views/fgd_framer_typical.lib"
framer_fast = "build/fgd_framer/views/fgd_framer_fast.lib"
design  = "design.json"

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

[files]
synth = "build/lajes_fgd/1_synth.v"
odb   = "build/lajes_fgd/8_final.odb"
gds   = "build/lajes_fgd/8_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lajes_fgd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lajes_fgd_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The scan ports are quiet in the functional mode and keep the budgets of the
# ingress and status ports
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.470]

# In shift the tester drives and strobes every data port on scan_clk
[[timing.port]]
name      = ["ing_data", "ing_valid", "ing_sof", "ing_cfg", "scan_in",
             "ing_ready", "sts_data", "sts_valid", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The transmit outputs change in shift from each partition's transmit tree,
# which scan_clk reaches through the tx_clkN ports about 300 ps ahead of the
# core tree that sets the mean arrival. The tester strobes them 2 ns before
# the next edge, so the earliest change allowed is that strobe, not the edge.
[[timing.port]]
name      = ["enc*_data", "enc*_valid"]
modes     = ["shift"]
output_ns = [2.0, 2.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's register file has a typical view only, and its shipped model has
# the wrong ports
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fgd_framer"
lef  = "$framer_lef"
gds  = "$framer_gds"
lib  = { slow = "$framer_slow", typical = "$framer_typ", fast = "$framer_fast" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "outside core reset, asserted asynchronously and released through the core reset synchronizer in the clock root"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "outside core reset through the core reset synchronizer, clocked from scan_clk through the root mux"

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n*"]
reason = "outside transmit reset of each instance, wired straight to the transmit reset synchronizer inside its partition"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched through the partitions after synthesis; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches (DLLx1) where each top chain passes from the top tree into its partition's transmit tree"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points from flow/lajes_fgd/bumps.tcl on build/lajes_fgd/3_pdn.odb: a
# VDD and a VSS bump 12.5 um apart at every site of a 50 um grid, each at
# three points on its M9 strap under a 16 um pad.
[power]
sources.VDD = [
    ["M9", 6.000, 18.000], ["M9", 6.000, 25.000], ["M9", 6.000, 32.000],
    ["M9", 6.000, 68.000], ["M9", 6.000, 75.000], ["M9", 6.000, 82.000],
    ["M9", 6.000, 118.000], ["M9", 6.000, 125.000], ["M9", 6.000, 132.000],
    ["M9", 6.000, 168.000], ["M9", 6.000, 175.000], ["M9", 6.000, 182.000],
    ["M9", 6.000, 218.000], ["M9", 6.000, 225.000], ["M9", 6.000, 232.000],
    ["M9", 56.000, 18.000], ["M9", 56.000, 25.000], ["M9", 56.000, 32.000],
    ["M9", 56.000, 68.000], ["M9", 56.000, 75.000], ["M9", 56.000, 82.000],
    ["M9", 56.000, 118.000], ["M9", 56.000, 125.000], ["M9", 56.000, 132.000],
    ["M9", 56.000, 168.000], ["M9", 56.000, 175.000], ["M9", 56.000, 182.000],
    ["M9", 56.000, 218.000], ["M9", 56.000, 225.000], ["M9", 56.000, 232.000],
    ["M9", 106.000, 18.000], ["M9", 106.000, 25.000], ["M9", 106.000, 32.000],
    ["M9", 106.000, 68.000], ["M9", 106.000, 75.000], ["M9", 106.000, 82.000],
    ["M9", 106.000, 118.000], ["M9", 106.000, 125.000], ["M9", 106.000, 132.000],
    ["M9", 106.000, 168.000], ["M9", 106.000, 175.000], ["M9", 106.000, 182.000],
    ["M9", 106.000, 218.000], ["M9", 106.000, 225.000], ["M9", 106.000, 232.000],
    ["M9", 156.000, 18.000], ["M9", 156.000, 25.000], ["M9", 156.000, 32.000],
    ["M9", 156.000, 68.000], ["M9", 156.000, 75.000], ["M9", 156.000, 82.000],
    ["M9", 156.000, 118.000], ["M9", 156.000, 125.000], ["M9", 156.000, 132.000],
    ["M9", 156.000, 168.000], ["M9", 156.000, 175.000], ["M9", 156.000, 182.000],
    ["M9", 156.000, 218.000], ["M9", 156.000, 225.000], ["M9", 156.000, 232.000],
    ["M9", 206.000, 18.000], ["M9", 206.000, 25.000], ["M9", 206.000, 32.000],
    ["M9", 206.000, 68.000], ["M9", 206.000, 75.000], ["M9", 206.000, 82.000],
    ["M9", 206.000, 118.000], ["M9", 206.000, 125.000], ["M9", 206.000, 132.000],
    ["M9", 206.000, 168.000], ["M9", 206.000, 175.000], ["M9", 206.000, 182.000],
    ["M9", 206.000, 218.000], ["M9", 206.000, 225.000], ["M9", 206.000, 232.000],
    ["M9", 256.000, 18.000], ["M9", 256.000, 25.000], ["M9", 256.000, 32.000],
    ["M9", 256.000, 68.000], ["M9", 256.000, 75.000], ["M9", 256.000, 82.000],
    ["M9", 256.000, 118.000], ["M9", 256.000, 125.000], ["M9", 256.000, 132.000],
    ["M9", 256.000, 168.000], ["M9", 256.000, 175.000], ["M9", 256.000, 182.000],
    ["M9", 256.000, 218.000], ["M9", 256.000, 225.000], ["M9", 256.000, 232.000],
    ["M9", 306.000, 18.000], ["M9", 306.000, 25.000], ["M9", 306.000, 32.000],
    ["M9", 306.000, 68.000], ["M9", 306.000, 75.000], ["M9", 306.000, 82.000],
    ["M9", 306.000, 118.000], ["M9", 306.000, 125.000], ["M9", 306.000, 132.000],
    ["M9", 306.000, 168.000], ["M9", 306.000, 175.000], ["M9", 306.000, 182.000],
    ["M9", 306.000, 218.000], ["M9", 306.000, 225.000], ["M9", 306.000, 232.000],
    ["M9", 356.000, 18.000], ["M9", 356.000, 25.000], ["M9", 356.000, 32.000],
    ["M9", 356.000, 68.000], ["M9", 356.000, 75.000], ["M9", 356.000, 82.000],
    ["M9", 356.000, 118.000], ["M9", 356.000, 125.000], ["M9", 356.000, 132.000],
    ["M9", 356.000, 168.000], ["M9", 356.000, 175.000], ["M9", 356.000, 182.000],
    ["M9", 356.000, 218.000], ["M9", 356.000, 225.000], ["M9", 356.000, 232.000],
    ["M9", 406.000, 18.000], ["M9", 406.000, 25.000], ["M9", 406.000, 32.000],
    ["M9", 406.000, 68.000], ["M9", 406.000, 75.000], ["M9", 406.000, 82.000],
    ["M9", 406.000, 118.000], ["M9", 406.000, 125.000], ["M9", 406.000, 132.000],
    ["M9", 406.000, 168.000], ["M9", 406.000, 175.000], ["M9", 406.000, 182.000],
    ["M9", 406.000, 218.000], ["M9", 406.000, 225.000], ["M9", 406.000, 232.000],
    ["M9", 456.000, 18.000], ["M9", 456.000, 25.000], ["M9", 456.000, 32.000],
    ["M9", 456.000, 68.000], ["M9", 456.000, 82.000], ["M9", 456.000, 118.000],
    ["M9", 456.000, 125.000], ["M9", 456.000, 132.000], ["M9", 456.000, 168.000],
    ["M9", 456.000, 175.000], ["M9", 456.000, 182.000], ["M9", 456.000, 218.000],
    ["M9", 456.000, 225.000],
]
sources.VSS = [
    ["M9", 18.500, 18.000], ["M9", 18.500, 25.000], ["M9", 18.500, 32.000],
    ["M9", 18.500, 68.000], ["M9", 18.500, 75.000], ["M9", 18.500, 82.000],
    ["M9", 18.500, 118.000], ["M9", 18.500, 125.000], ["M9", 18.500, 132.000],
    ["M9", 18.500, 168.000], ["M9", 18.500, 175.000], ["M9", 18.500, 182.000],
    ["M9", 18.500, 218.000], ["M9", 18.500, 225.000], ["M9", 18.500, 232.000],
    ["M9", 68.500, 18.000], ["M9", 68.500, 25.000], ["M9", 68.500, 32.000],
    ["M9", 68.500, 68.000], ["M9", 68.500, 75.000], ["M9", 68.500, 82.000],
    ["M9", 68.500, 118.000], ["M9", 68.500, 125.000], ["M9", 68.500, 132.000],
    ["M9", 68.500, 168.000], ["M9", 68.500, 175.000], ["M9", 68.500, 182.000],
    ["M9", 68.500, 218.000], ["M9", 68.500, 225.000], ["M9", 68.500, 232.000],
    ["M9", 118.500, 18.000], ["M9", 118.500, 25.000], ["M9", 118.500, 32.000],
    ["M9", 118.500, 68.000], ["M9", 118.500, 75.000], ["M9", 118.500, 82.000],
    ["M9", 118.500, 118.000], ["M9", 118.500, 125.000], ["M9", 118.500, 132.000],
    ["M9", 118.500, 168.000], ["M9", 118.500, 175.000], ["M9", 118.500, 182.000],
    ["M9", 118.500, 218.000], ["M9", 118.500, 225.000], ["M9", 118.500, 232.000],
    ["M9", 168.500, 18.000], ["M9", 168.500, 25.000], ["M9", 168.500, 32.000],
    ["M9", 168.500, 68.000], ["M9", 168.500, 75.000], ["M9", 168.500, 82.000],
    ["M9", 168.500, 118.000], ["M9", 168.500, 125.000], ["M9", 168.500, 132.000],
    ["M9", 168.500, 168.000], ["M9", 168.500, 175.000], ["M9", 168.500, 182.000],
    ["M9", 168.500, 218.000], ["M9", 168.500, 225.000], ["M9", 168.500, 232.000],
    ["M9", 218.500, 18.000], ["M9", 218.500, 25.000], ["M9", 218.500, 32.000],
    ["M9", 218.500, 68.000], ["M9", 218.500, 75.000], ["M9", 218.500, 82.000],
    ["M9", 218.500, 118.000], ["M9", 218.500, 125.000], ["M9", 218.500, 132.000],
    ["M9", 218.500, 168.000], ["M9", 218.500, 175.000], ["M9", 218.500, 182.000],
    ["M9", 218.500, 218.000], ["M9", 218.500, 225.000], ["M9", 218.500, 232.000],
    ["M9", 268.500, 18.000], ["M9", 268.500, 25.000], ["M9", 268.500, 32.000],
    ["M9", 268.500, 68.000], ["M9", 268.500, 75.000], ["M9", 268.500, 82.000],
    ["M9", 268.500, 118.000], ["M9", 268.500, 125.000], ["M9", 268.500, 132.000],
    ["M9", 268.500, 168.000], ["M9", 268.500, 175.000], ["M9", 268.500, 182.000],
    ["M9", 268.500, 218.000], ["M9", 268.500, 225.000], ["M9", 268.500, 232.000],
    ["M9", 318.500, 18.000], ["M9", 318.500, 25.000], ["M9", 318.500, 32.000],
    ["M9", 318.500, 68.000], ["M9", 318.500, 75.000], ["M9", 318.500, 82.000],
    ["M9", 318.500, 118.000], ["M9", 318.500, 125.000], ["M9", 318.500, 132.000],
    ["M9", 318.500, 168.000], ["M9", 318.500, 175.000], ["M9", 318.500, 182.000],
    ["M9", 318.500, 218.000], ["M9", 318.500, 225.000], ["M9", 318.500, 232.000],
    ["M9", 368.500, 18.000], ["M9", 368.500, 25.000], ["M9", 368.500, 32.000],
    ["M9", 368.500, 68.000], ["M9", 368.500, 75.000], ["M9", 368.500, 82.000],
    ["M9", 368.500, 118.000], ["M9", 368.500, 125.000], ["M9", 368.500, 132.000],
    ["M9", 368.500, 168.000], ["M9", 368.500, 175.000], ["M9", 368.500, 182.000],
    ["M9", 368.500, 218.000], ["M9", 368.500, 225.000], ["M9", 368.500, 232.000],
    ["M9", 418.500, 18.000], ["M9", 418.500, 25.000], ["M9", 418.500, 32.000],
    ["M9", 418.500, 68.000], ["M9", 418.500, 75.000], ["M9", 418.500, 82.000],
    ["M9", 418.500, 118.000], ["M9", 418.500, 125.000], ["M9", 418.500, 132.000],
    ["M9", 418.500, 168.000], ["M9", 418.500, 175.000], ["M9", 418.500, 182.000],
    ["M9", 418.500, 218.000], ["M9", 418.500, 225.000], ["M9", 418.500, 232.000],
    ["M9", 468.500, 18.000], ["M9", 468.500, 25.000], ["M9", 468.500, 32.000],
    ["M9", 468.500, 68.000], ["M9", 468.500, 75.000], ["M9", 468.500, 82.000],
    ["M9", 468.500, 118.000], ["M9", 468.500, 125.000], ["M9", 468.500, 132.000],
    ["M9", 468.500, 168.000], ["M9", 468.500, 175.000], ["M9", 468.500, 182.000],
    ["M9", 468.500, 218.000], ["M9", 468.500, 225.000], ["M9", 468.500, 232.000],
]
