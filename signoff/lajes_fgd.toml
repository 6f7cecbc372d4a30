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

# The partitions are macros here, whose inside this check does not search.
# The synchronizers behind their reset pins are checked by the partition's
# own sign-off run (item crossings, run r35).
[[crossing]]
scheme = "other"
from   = ["tx_rst_n*"]
to     = ["u_framer*.tx_rst_n"]
reason = "outside transmit reset of each instance, wired straight to the partition's tx_rst_n pin and there to its transmit reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_config.instance_rst_n"]
to     = ["u_framer*.core_rst_n"]
reason = "instance reset from the configuration unit into the partition's core_rst_n pin, which the partition releases through its own reset synchronizers; bounded to one core period by the top SDC"

# Each top chain passes through a lockup latch into its partition's scan_in,
# which the partition's view times against tx_clk. In the functional mode
# scan_en is 0 and the partition's scan flops take their data input; in
# shift both sides run on scan_clk.
[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["u_framer*.scan_in"]
modes  = ["func"]
reason = "scan path through a lockup latch, not used in the functional mode (scan_en 0); the shift simulation of make check-scan passes it"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_framer*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched through the partitions after synthesis, which drives each partition's scan_in pins, tied to 0 in the RTL and read inside the partition only while scan_en is 1; the RTL ties scan_out low"

# Read data bits that are 0 in every register: the identifier 0x46474401
# has them clear, and every other register is 24 bits wide or less there
[[allow]]
what   = "constant_output"
names  = ["sts_data[24]", "sts_data[27]", "sts_data[28]", "sts_data[29]", "sts_data[31]"]
reason = "status read data bits that are 0 in every register (Lajes-FGD Interface Specification, section 4.3)"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches (DLLx1) where each top chain passes from the top tree into its partition's transmit tree"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Generated: the feed points are printed by flow/lajes_fgd/bumps.tcl from
# build/lajes_fgd/3_pdn.odb (outline 437.1 x 218.7 um), and pasted here: a
# VDD and a VSS bump 12.5 um apart at every site of a 50 um grid, each at
# three points on its M9 strap under a 16 um pad, where the strap runs.
[power]
sources.VDD = [
    ["M9", 6.000, 18.000], ["M9", 6.000, 25.000], ["M9", 6.000, 32.000],
    ["M9", 6.000, 68.000], ["M9", 6.000, 75.000], ["M9", 6.000, 82.000],
    ["M9", 6.000, 118.000], ["M9", 6.000, 125.000], ["M9", 6.000, 132.000],
    ["M9", 6.000, 168.000], ["M9", 6.000, 175.000], ["M9", 6.000, 182.000],
    ["M9", 56.000, 18.000], ["M9", 56.000, 25.000], ["M9", 56.000, 32.000],
    ["M9", 56.000, 68.000], ["M9", 56.000, 75.000], ["M9", 56.000, 82.000],
    ["M9", 56.000, 118.000], ["M9", 56.000, 125.000], ["M9", 56.000, 132.000],
    ["M9", 56.000, 168.000], ["M9", 56.000, 175.000], ["M9", 56.000, 182.000],
    ["M9", 106.000, 18.000], ["M9", 106.000, 25.000], ["M9", 106.000, 32.000],
    ["M9", 106.000, 68.000], ["M9", 106.000, 75.000], ["M9", 106.000, 82.000],
    ["M9", 106.000, 118.000], ["M9", 106.000, 125.000], ["M9", 106.000, 132.000],
    ["M9", 106.000, 168.000], ["M9", 106.000, 175.000], ["M9", 106.000, 182.000],
    ["M9", 156.000, 18.000], ["M9", 156.000, 25.000], ["M9", 156.000, 32.000],
    ["M9", 156.000, 68.000], ["M9", 156.000, 75.000], ["M9", 156.000, 82.000],
    ["M9", 156.000, 118.000], ["M9", 156.000, 125.000], ["M9", 156.000, 132.000],
    ["M9", 156.000, 168.000], ["M9", 156.000, 175.000], ["M9", 156.000, 182.000],
    ["M9", 206.000, 18.000], ["M9", 206.000, 25.000], ["M9", 206.000, 32.000],
    ["M9", 206.000, 68.000], ["M9", 206.000, 75.000], ["M9", 206.000, 82.000],
    ["M9", 206.000, 118.000], ["M9", 206.000, 125.000], ["M9", 206.000, 132.000],
    ["M9", 206.000, 168.000], ["M9", 206.000, 175.000], ["M9", 206.000, 182.000],
    ["M9", 256.000, 18.000], ["M9", 256.000, 25.000], ["M9", 256.000, 32.000],
    ["M9", 256.000, 68.000], ["M9", 256.000, 75.000], ["M9", 256.000, 82.000],
    ["M9", 256.000, 118.000], ["M9", 256.000, 125.000], ["M9", 256.000, 132.000],
    ["M9", 256.000, 168.000], ["M9", 256.000, 175.000], ["M9", 256.000, 182.000],
    ["M9", 306.000, 18.000], ["M9", 306.000, 25.000], ["M9", 306.000, 32.000],
    ["M9", 306.000, 68.000], ["M9", 306.000, 75.000], ["M9", 306.000, 82.000],
    ["M9", 306.000, 118.000], ["M9", 306.000, 125.000], ["M9", 306.000, 132.000],
    ["M9", 306.000, 168.000], ["M9", 306.000, 175.000], ["M9", 306.000, 182.000],
    ["M9", 356.000, 18.000], ["M9", 356.000, 25.000], ["M9", 356.000, 32.000],
    ["M9", 356.000, 68.000], ["M9", 356.000, 75.000], ["M9", 356.000, 82.000],
    ["M9", 356.000, 118.000], ["M9", 356.000, 125.000], ["M9", 356.000, 132.000],
    ["M9", 356.000, 168.000], ["M9", 356.000, 175.000], ["M9", 356.000, 182.000],
    ["M9", 406.000, 18.000], ["M9", 406.000, 25.000], ["M9", 406.000, 32.000],
    ["M9", 406.000, 68.000], ["M9", 406.000, 75.000], ["M9", 406.000, 82.000],
    ["M9", 406.000, 118.000], ["M9", 406.000, 125.000], ["M9", 406.000, 132.000],
    ["M9", 406.000, 168.000], ["M9", 406.000, 175.000], ["M9", 406.000, 182.000]
]
sources.VSS = [
    ["M9", 18.500, 25.000], ["M9", 18.500, 32.000], ["M9", 18.500, 68.000],
    ["M9", 18.500, 75.000], ["M9", 18.500, 82.000], ["M9", 18.500, 118.000],
    ["M9", 18.500, 125.000], ["M9", 18.500, 132.000], ["M9", 18.500, 168.000],
    ["M9", 18.500, 175.000], ["M9", 18.500, 182.000], ["M9", 68.500, 25.000],
    ["M9", 68.500, 32.000], ["M9", 68.500, 68.000], ["M9", 68.500, 75.000],
    ["M9", 68.500, 82.000], ["M9", 68.500, 118.000], ["M9", 68.500, 125.000],
    ["M9", 68.500, 132.000], ["M9", 68.500, 168.000], ["M9", 68.500, 175.000],
    ["M9", 68.500, 182.000], ["M9", 118.500, 25.000], ["M9", 118.500, 32.000],
    ["M9", 118.500, 68.000], ["M9", 118.500, 75.000], ["M9", 118.500, 82.000],
    ["M9", 118.500, 118.000], ["M9", 118.500, 125.000], ["M9", 118.500, 132.000],
    ["M9", 118.500, 168.000], ["M9", 118.500, 175.000], ["M9", 118.500, 182.000],
    ["M9", 168.500, 25.000], ["M9", 168.500, 32.000], ["M9", 168.500, 68.000],
    ["M9", 168.500, 75.000], ["M9", 168.500, 82.000], ["M9", 168.500, 118.000],
    ["M9", 168.500, 125.000], ["M9", 168.500, 132.000], ["M9", 168.500, 168.000],
    ["M9", 168.500, 175.000], ["M9", 168.500, 182.000], ["M9", 218.500, 25.000],
    ["M9", 218.500, 32.000], ["M9", 218.500, 68.000], ["M9", 218.500, 75.000],
    ["M9", 218.500, 82.000], ["M9", 218.500, 118.000], ["M9", 218.500, 125.000],
    ["M9", 218.500, 132.000], ["M9", 218.500, 168.000], ["M9", 218.500, 175.000],
    ["M9", 218.500, 182.000], ["M9", 268.500, 25.000], ["M9", 268.500, 32.000],
    ["M9", 268.500, 68.000], ["M9", 268.500, 75.000], ["M9", 268.500, 82.000],
    ["M9", 268.500, 118.000], ["M9", 268.500, 125.000], ["M9", 268.500, 132.000],
    ["M9", 268.500, 168.000], ["M9", 268.500, 175.000], ["M9", 268.500, 182.000],
    ["M9", 318.500, 25.000], ["M9", 318.500, 32.000], ["M9", 318.500, 68.000],
    ["M9", 318.500, 75.000], ["M9", 318.500, 82.000], ["M9", 318.500, 118.000],
    ["M9", 318.500, 125.000], ["M9", 318.500, 132.000], ["M9", 318.500, 168.000],
    ["M9", 318.500, 175.000], ["M9", 318.500, 182.000], ["M9", 368.500, 25.000],
    ["M9", 368.500, 32.000], ["M9", 368.500, 68.000], ["M9", 368.500, 75.000],
    ["M9", 368.500, 82.000], ["M9", 368.500, 118.000], ["M9", 368.500, 125.000],
    ["M9", 368.500, 132.000], ["M9", 368.500, 168.000], ["M9", 368.500, 175.000],
    ["M9", 368.500, 182.000], ["M9", 418.500, 25.000], ["M9", 418.500, 32.000],
    ["M9", 418.500, 68.000], ["M9", 418.500, 75.000], ["M9", 418.500, 82.000],
    ["M9", 418.500, 118.000], ["M9", 418.500, 125.000], ["M9", 418.500, 132.000],
    ["M9", 418.500, 168.000], ["M9", 418.500, 175.000], ["M9", 418.500, 182.000]
]
