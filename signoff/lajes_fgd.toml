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
reason = "outside core reset, asserted and released through the core reset synchronizer in the clock root"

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
reason = "instance reset from the configuration unit into the partition's core_rst_n pin, which resets the partition's core side and enters its transmit reset synchronizer; bounded to one core period by the top SDC"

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
# Faults
# ----------------------------------------------------------------------------

# EVENTS keeps its bits through a core reset when its reset is removed; the
# resets_core run reads EVENTS[8] set before each fall and 0 after it
[[fault]]
patch = "tests/faults/events_no_reset.patch"
fails = "bench:run/test=resets_core,seed=3"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Generated: the feed points are printed by flow/lajes_fgd/bumps.tcl from
# build/lajes_fgd/3_pdn.odb (outline 437.1 x 218.7 um), and pasted here: at
# every site of a 50 um grid a VDD pad on a VDD strap of M9 and a VSS pad
# half a pitch to its right, each 16 um pad feeding every strap of its net
# that lies wholly under it, at three points along the strap.
[power]
sources.VDD = [
    ["M9", 6.000, 18.000], ["M9", 6.000, 25.000], ["M9", 6.000, 32.000],
    ["M9", 6.000, 68.000], ["M9", 6.000, 75.000], ["M9", 6.000, 82.000],
    ["M9", 6.000, 118.000], ["M9", 6.000, 125.000], ["M9", 6.000, 132.000],
    ["M9", 6.000, 168.000], ["M9", 6.000, 175.000], ["M9", 6.000, 182.000],
    ["M9", 12.250, 18.000], ["M9", 12.250, 25.000], ["M9", 12.250, 32.000],
    ["M9", 12.250, 68.000], ["M9", 12.250, 75.000], ["M9", 12.250, 82.000],
    ["M9", 12.250, 118.000], ["M9", 12.250, 125.000], ["M9", 12.250, 132.000],
    ["M9", 12.250, 168.000], ["M9", 12.250, 175.000], ["M9", 12.250, 182.000],
    ["M9", 49.750, 18.000], ["M9", 49.750, 25.000], ["M9", 49.750, 32.000],
    ["M9", 49.750, 68.000], ["M9", 49.750, 75.000], ["M9", 49.750, 82.000],
    ["M9", 49.750, 118.000], ["M9", 49.750, 125.000], ["M9", 49.750, 132.000],
    ["M9", 49.750, 168.000], ["M9", 49.750, 175.000], ["M9", 49.750, 182.000],
    ["M9", 56.000, 18.000], ["M9", 56.000, 25.000], ["M9", 56.000, 32.000],
    ["M9", 56.000, 68.000], ["M9", 56.000, 75.000], ["M9", 56.000, 82.000],
    ["M9", 56.000, 118.000], ["M9", 56.000, 125.000], ["M9", 56.000, 132.000],
    ["M9", 56.000, 168.000], ["M9", 56.000, 175.000], ["M9", 56.000, 182.000],
    ["M9", 62.250, 18.000], ["M9", 62.250, 25.000], ["M9", 62.250, 32.000],
    ["M9", 62.250, 68.000], ["M9", 62.250, 75.000], ["M9", 62.250, 82.000],
    ["M9", 62.250, 118.000], ["M9", 62.250, 125.000], ["M9", 62.250, 132.000],
    ["M9", 62.250, 168.000], ["M9", 62.250, 175.000], ["M9", 62.250, 182.000],
    ["M9", 99.750, 18.000], ["M9", 99.750, 25.000], ["M9", 99.750, 32.000],
    ["M9", 99.750, 68.000], ["M9", 99.750, 75.000], ["M9", 99.750, 82.000],
    ["M9", 99.750, 118.000], ["M9", 99.750, 125.000], ["M9", 99.750, 132.000],
    ["M9", 99.750, 168.000], ["M9", 99.750, 175.000], ["M9", 99.750, 182.000],
    ["M9", 106.000, 18.000], ["M9", 106.000, 25.000], ["M9", 106.000, 32.000],
    ["M9", 106.000, 68.000], ["M9", 106.000, 75.000], ["M9", 106.000, 82.000],
    ["M9", 106.000, 118.000], ["M9", 106.000, 125.000], ["M9", 106.000, 132.000],
    ["M9", 106.000, 168.000], ["M9", 106.000, 175.000], ["M9", 106.000, 182.000],
    ["M9", 112.250, 18.000], ["M9", 112.250, 25.000], ["M9", 112.250, 32.000],
    ["M9", 112.250, 68.000], ["M9", 112.250, 75.000], ["M9", 112.250, 82.000],
    ["M9", 112.250, 118.000], ["M9", 112.250, 125.000], ["M9", 112.250, 132.000],
    ["M9", 112.250, 168.000], ["M9", 112.250, 175.000], ["M9", 112.250, 182.000],
    ["M9", 149.750, 18.000], ["M9", 149.750, 25.000], ["M9", 149.750, 32.000],
    ["M9", 149.750, 68.000], ["M9", 149.750, 75.000], ["M9", 149.750, 82.000],
    ["M9", 149.750, 118.000], ["M9", 149.750, 125.000], ["M9", 149.750, 132.000],
    ["M9", 149.750, 168.000], ["M9", 149.750, 175.000], ["M9", 149.750, 182.000],
    ["M9", 156.000, 18.000], ["M9", 156.000, 25.000], ["M9", 156.000, 32.000],
    ["M9", 156.000, 68.000], ["M9", 156.000, 75.000], ["M9", 156.000, 82.000],
    ["M9", 156.000, 118.000], ["M9", 156.000, 125.000], ["M9", 156.000, 132.000],
    ["M9", 156.000, 168.000], ["M9", 156.000, 175.000], ["M9", 156.000, 182.000],
    ["M9", 162.250, 18.000], ["M9", 162.250, 25.000], ["M9", 162.250, 32.000],
    ["M9", 162.250, 68.000], ["M9", 162.250, 75.000], ["M9", 162.250, 82.000],
    ["M9", 162.250, 118.000], ["M9", 162.250, 125.000], ["M9", 162.250, 132.000],
    ["M9", 162.250, 168.000], ["M9", 162.250, 175.000], ["M9", 162.250, 182.000],
    ["M9", 199.750, 18.000], ["M9", 199.750, 25.000], ["M9", 199.750, 32.000],
    ["M9", 199.750, 68.000], ["M9", 199.750, 75.000], ["M9", 199.750, 82.000],
    ["M9", 199.750, 118.000], ["M9", 199.750, 125.000], ["M9", 199.750, 132.000],
    ["M9", 199.750, 175.000], ["M9", 199.750, 182.000], ["M9", 206.000, 18.000],
    ["M9", 206.000, 25.000], ["M9", 206.000, 32.000], ["M9", 206.000, 68.000],
    ["M9", 206.000, 75.000], ["M9", 206.000, 82.000], ["M9", 206.000, 118.000],
    ["M9", 206.000, 125.000], ["M9", 206.000, 132.000], ["M9", 206.000, 168.000],
    ["M9", 206.000, 175.000], ["M9", 206.000, 182.000], ["M9", 212.250, 18.000],
    ["M9", 212.250, 25.000], ["M9", 212.250, 32.000], ["M9", 212.250, 68.000],
    ["M9", 212.250, 75.000], ["M9", 212.250, 82.000], ["M9", 212.250, 118.000],
    ["M9", 212.250, 125.000], ["M9", 212.250, 132.000], ["M9", 212.250, 168.000],
    ["M9", 212.250, 175.000], ["M9", 212.250, 182.000], ["M9", 249.750, 18.000],
    ["M9", 249.750, 25.000], ["M9", 249.750, 32.000], ["M9", 249.750, 68.000],
    ["M9", 249.750, 75.000], ["M9", 249.750, 82.000], ["M9", 249.750, 118.000],
    ["M9", 249.750, 125.000], ["M9", 249.750, 132.000], ["M9", 249.750, 168.000],
    ["M9", 249.750, 175.000], ["M9", 249.750, 182.000], ["M9", 256.000, 18.000],
    ["M9", 256.000, 25.000], ["M9", 256.000, 32.000], ["M9", 256.000, 68.000],
    ["M9", 256.000, 75.000], ["M9", 256.000, 82.000], ["M9", 256.000, 118.000],
    ["M9", 256.000, 125.000], ["M9", 256.000, 132.000], ["M9", 256.000, 168.000],
    ["M9", 256.000, 175.000], ["M9", 256.000, 182.000], ["M9", 262.250, 18.000],
    ["M9", 262.250, 25.000], ["M9", 262.250, 32.000], ["M9", 262.250, 68.000],
    ["M9", 262.250, 75.000], ["M9", 262.250, 82.000], ["M9", 262.250, 118.000],
    ["M9", 262.250, 125.000], ["M9", 262.250, 132.000], ["M9", 262.250, 168.000],
    ["M9", 262.250, 175.000], ["M9", 262.250, 182.000], ["M9", 299.750, 18.000],
    ["M9", 299.750, 25.000], ["M9", 299.750, 32.000], ["M9", 299.750, 68.000],
    ["M9", 299.750, 75.000], ["M9", 299.750, 82.000], ["M9", 299.750, 118.000],
    ["M9", 299.750, 125.000], ["M9", 299.750, 132.000], ["M9", 299.750, 168.000],
    ["M9", 299.750, 175.000], ["M9", 299.750, 182.000], ["M9", 306.000, 18.000],
    ["M9", 306.000, 25.000], ["M9", 306.000, 32.000], ["M9", 306.000, 68.000],
    ["M9", 306.000, 75.000], ["M9", 306.000, 82.000], ["M9", 306.000, 118.000],
    ["M9", 306.000, 125.000], ["M9", 306.000, 132.000], ["M9", 306.000, 168.000],
    ["M9", 306.000, 175.000], ["M9", 306.000, 182.000], ["M9", 312.250, 18.000],
    ["M9", 312.250, 25.000], ["M9", 312.250, 32.000], ["M9", 312.250, 68.000],
    ["M9", 312.250, 75.000], ["M9", 312.250, 82.000], ["M9", 312.250, 118.000],
    ["M9", 312.250, 125.000], ["M9", 312.250, 132.000], ["M9", 312.250, 168.000],
    ["M9", 312.250, 175.000], ["M9", 312.250, 182.000], ["M9", 349.750, 18.000],
    ["M9", 349.750, 25.000], ["M9", 349.750, 32.000], ["M9", 349.750, 68.000],
    ["M9", 349.750, 75.000], ["M9", 349.750, 82.000], ["M9", 349.750, 118.000],
    ["M9", 349.750, 125.000], ["M9", 349.750, 132.000], ["M9", 349.750, 168.000],
    ["M9", 349.750, 175.000], ["M9", 349.750, 182.000], ["M9", 356.000, 18.000],
    ["M9", 356.000, 25.000], ["M9", 356.000, 32.000], ["M9", 356.000, 68.000],
    ["M9", 356.000, 75.000], ["M9", 356.000, 82.000], ["M9", 356.000, 118.000],
    ["M9", 356.000, 125.000], ["M9", 356.000, 132.000], ["M9", 356.000, 168.000],
    ["M9", 356.000, 175.000], ["M9", 356.000, 182.000], ["M9", 362.250, 18.000],
    ["M9", 362.250, 25.000], ["M9", 362.250, 32.000], ["M9", 362.250, 68.000],
    ["M9", 362.250, 75.000], ["M9", 362.250, 82.000], ["M9", 362.250, 118.000],
    ["M9", 362.250, 125.000], ["M9", 362.250, 132.000], ["M9", 362.250, 168.000],
    ["M9", 362.250, 175.000], ["M9", 362.250, 182.000], ["M9", 399.750, 18.000],
    ["M9", 399.750, 25.000], ["M9", 399.750, 32.000], ["M9", 399.750, 68.000],
    ["M9", 399.750, 75.000], ["M9", 399.750, 82.000], ["M9", 399.750, 118.000],
    ["M9", 399.750, 125.000], ["M9", 399.750, 132.000], ["M9", 399.750, 168.000],
    ["M9", 399.750, 175.000], ["M9", 399.750, 182.000], ["M9", 406.000, 18.000],
    ["M9", 406.000, 25.000], ["M9", 406.000, 32.000], ["M9", 406.000, 68.000],
    ["M9", 406.000, 75.000], ["M9", 406.000, 82.000], ["M9", 406.000, 118.000],
    ["M9", 406.000, 125.000], ["M9", 406.000, 132.000], ["M9", 406.000, 168.000],
    ["M9", 406.000, 175.000], ["M9", 406.000, 182.000], ["M9", 412.250, 18.000],
    ["M9", 412.250, 25.000], ["M9", 412.250, 32.000], ["M9", 412.250, 68.000],
    ["M9", 412.250, 75.000], ["M9", 412.250, 82.000], ["M9", 412.250, 118.000],
    ["M9", 412.250, 125.000], ["M9", 412.250, 132.000], ["M9", 412.250, 168.000],
    ["M9", 412.250, 175.000], ["M9", 412.250, 182.000]
]
sources.VSS = [
    ["M9", 21.625, 18.000], ["M9", 21.625, 25.000], ["M9", 21.625, 32.000],
    ["M9", 21.625, 68.000], ["M9", 21.625, 75.000], ["M9", 21.625, 82.000],
    ["M9", 21.625, 118.000], ["M9", 21.625, 125.000], ["M9", 21.625, 132.000],
    ["M9", 21.625, 168.000], ["M9", 21.625, 175.000], ["M9", 21.625, 182.000],
    ["M9", 27.875, 18.000], ["M9", 27.875, 25.000], ["M9", 27.875, 32.000],
    ["M9", 27.875, 68.000], ["M9", 27.875, 75.000], ["M9", 27.875, 82.000],
    ["M9", 27.875, 118.000], ["M9", 27.875, 125.000], ["M9", 27.875, 132.000],
    ["M9", 27.875, 168.000], ["M9", 27.875, 175.000], ["M9", 27.875, 182.000],
    ["M9", 34.125, 18.000], ["M9", 34.125, 25.000], ["M9", 34.125, 32.000],
    ["M9", 34.125, 68.000], ["M9", 34.125, 75.000], ["M9", 34.125, 82.000],
    ["M9", 34.125, 118.000], ["M9", 34.125, 125.000], ["M9", 34.125, 132.000],
    ["M9", 34.125, 168.000], ["M9", 34.125, 175.000], ["M9", 34.125, 182.000],
    ["M9", 71.625, 18.000], ["M9", 71.625, 25.000], ["M9", 71.625, 32.000],
    ["M9", 71.625, 68.000], ["M9", 71.625, 75.000], ["M9", 71.625, 82.000],
    ["M9", 71.625, 118.000], ["M9", 71.625, 125.000], ["M9", 71.625, 132.000],
    ["M9", 71.625, 168.000], ["M9", 71.625, 175.000], ["M9", 71.625, 182.000],
    ["M9", 77.875, 18.000], ["M9", 77.875, 25.000], ["M9", 77.875, 32.000],
    ["M9", 77.875, 68.000], ["M9", 77.875, 75.000], ["M9", 77.875, 82.000],
    ["M9", 77.875, 118.000], ["M9", 77.875, 125.000], ["M9", 77.875, 132.000],
    ["M9", 77.875, 168.000], ["M9", 77.875, 175.000], ["M9", 77.875, 182.000],
    ["M9", 84.125, 18.000], ["M9", 84.125, 25.000], ["M9", 84.125, 32.000],
    ["M9", 84.125, 68.000], ["M9", 84.125, 75.000], ["M9", 84.125, 82.000],
    ["M9", 84.125, 118.000], ["M9", 84.125, 125.000], ["M9", 84.125, 132.000],
    ["M9", 84.125, 168.000], ["M9", 84.125, 175.000], ["M9", 84.125, 182.000],
    ["M9", 121.625, 18.000], ["M9", 121.625, 25.000], ["M9", 121.625, 32.000],
    ["M9", 121.625, 68.000], ["M9", 121.625, 75.000], ["M9", 121.625, 82.000],
    ["M9", 121.625, 118.000], ["M9", 121.625, 125.000], ["M9", 121.625, 132.000],
    ["M9", 121.625, 168.000], ["M9", 121.625, 175.000], ["M9", 121.625, 182.000],
    ["M9", 127.875, 18.000], ["M9", 127.875, 25.000], ["M9", 127.875, 32.000],
    ["M9", 127.875, 68.000], ["M9", 127.875, 75.000], ["M9", 127.875, 82.000],
    ["M9", 127.875, 118.000], ["M9", 127.875, 125.000], ["M9", 127.875, 132.000],
    ["M9", 127.875, 168.000], ["M9", 127.875, 175.000], ["M9", 127.875, 182.000],
    ["M9", 134.125, 18.000], ["M9", 134.125, 25.000], ["M9", 134.125, 32.000],
    ["M9", 134.125, 68.000], ["M9", 134.125, 75.000], ["M9", 134.125, 82.000],
    ["M9", 134.125, 118.000], ["M9", 134.125, 125.000], ["M9", 134.125, 132.000],
    ["M9", 134.125, 168.000], ["M9", 134.125, 175.000], ["M9", 134.125, 182.000],
    ["M9", 171.625, 18.000], ["M9", 171.625, 25.000], ["M9", 171.625, 32.000],
    ["M9", 171.625, 68.000], ["M9", 171.625, 75.000], ["M9", 171.625, 82.000],
    ["M9", 171.625, 118.000], ["M9", 171.625, 125.000], ["M9", 171.625, 132.000],
    ["M9", 171.625, 168.000], ["M9", 171.625, 175.000], ["M9", 171.625, 182.000],
    ["M9", 177.875, 18.000], ["M9", 177.875, 25.000], ["M9", 177.875, 32.000],
    ["M9", 177.875, 68.000], ["M9", 177.875, 75.000], ["M9", 177.875, 82.000],
    ["M9", 177.875, 118.000], ["M9", 177.875, 125.000], ["M9", 177.875, 132.000],
    ["M9", 177.875, 168.000], ["M9", 177.875, 175.000], ["M9", 177.875, 182.000],
    ["M9", 184.125, 18.000], ["M9", 184.125, 25.000], ["M9", 184.125, 32.000],
    ["M9", 184.125, 68.000], ["M9", 184.125, 75.000], ["M9", 184.125, 82.000],
    ["M9", 184.125, 118.000], ["M9", 184.125, 125.000], ["M9", 184.125, 132.000],
    ["M9", 184.125, 168.000], ["M9", 184.125, 175.000], ["M9", 184.125, 182.000],
    ["M9", 221.625, 18.000], ["M9", 221.625, 25.000], ["M9", 221.625, 32.000],
    ["M9", 221.625, 68.000], ["M9", 221.625, 75.000], ["M9", 221.625, 82.000],
    ["M9", 221.625, 118.000], ["M9", 221.625, 125.000], ["M9", 221.625, 132.000],
    ["M9", 221.625, 168.000], ["M9", 221.625, 175.000], ["M9", 221.625, 182.000],
    ["M9", 227.875, 18.000], ["M9", 227.875, 25.000], ["M9", 227.875, 32.000],
    ["M9", 227.875, 68.000], ["M9", 227.875, 75.000], ["M9", 227.875, 82.000],
    ["M9", 227.875, 118.000], ["M9", 227.875, 125.000], ["M9", 227.875, 132.000],
    ["M9", 227.875, 168.000], ["M9", 227.875, 175.000], ["M9", 227.875, 182.000],
    ["M9", 234.125, 18.000], ["M9", 234.125, 25.000], ["M9", 234.125, 32.000],
    ["M9", 234.125, 68.000], ["M9", 234.125, 75.000], ["M9", 234.125, 82.000],
    ["M9", 234.125, 118.000], ["M9", 234.125, 125.000], ["M9", 234.125, 132.000],
    ["M9", 234.125, 168.000], ["M9", 234.125, 175.000], ["M9", 234.125, 182.000],
    ["M9", 271.625, 18.000], ["M9", 271.625, 25.000], ["M9", 271.625, 32.000],
    ["M9", 271.625, 68.000], ["M9", 271.625, 75.000], ["M9", 271.625, 82.000],
    ["M9", 271.625, 118.000], ["M9", 271.625, 125.000], ["M9", 271.625, 132.000],
    ["M9", 271.625, 168.000], ["M9", 271.625, 175.000], ["M9", 271.625, 182.000],
    ["M9", 277.875, 18.000], ["M9", 277.875, 25.000], ["M9", 277.875, 32.000],
    ["M9", 277.875, 68.000], ["M9", 277.875, 75.000], ["M9", 277.875, 82.000],
    ["M9", 277.875, 118.000], ["M9", 277.875, 125.000], ["M9", 277.875, 132.000],
    ["M9", 277.875, 168.000], ["M9", 277.875, 175.000], ["M9", 277.875, 182.000],
    ["M9", 284.125, 18.000], ["M9", 284.125, 25.000], ["M9", 284.125, 32.000],
    ["M9", 284.125, 68.000], ["M9", 284.125, 75.000], ["M9", 284.125, 82.000],
    ["M9", 284.125, 118.000], ["M9", 284.125, 125.000], ["M9", 284.125, 132.000],
    ["M9", 284.125, 168.000], ["M9", 284.125, 175.000], ["M9", 284.125, 182.000],
    ["M9", 321.625, 18.000], ["M9", 321.625, 25.000], ["M9", 321.625, 32.000],
    ["M9", 321.625, 68.000], ["M9", 321.625, 75.000], ["M9", 321.625, 82.000],
    ["M9", 321.625, 118.000], ["M9", 321.625, 125.000], ["M9", 321.625, 132.000],
    ["M9", 321.625, 168.000], ["M9", 321.625, 175.000], ["M9", 321.625, 182.000],
    ["M9", 327.875, 18.000], ["M9", 327.875, 25.000], ["M9", 327.875, 32.000],
    ["M9", 327.875, 68.000], ["M9", 327.875, 75.000], ["M9", 327.875, 82.000],
    ["M9", 327.875, 118.000], ["M9", 327.875, 125.000], ["M9", 327.875, 132.000],
    ["M9", 327.875, 168.000], ["M9", 327.875, 175.000], ["M9", 327.875, 182.000],
    ["M9", 334.125, 18.000], ["M9", 334.125, 25.000], ["M9", 334.125, 32.000],
    ["M9", 334.125, 68.000], ["M9", 334.125, 75.000], ["M9", 334.125, 82.000],
    ["M9", 334.125, 118.000], ["M9", 334.125, 125.000], ["M9", 334.125, 132.000],
    ["M9", 334.125, 168.000], ["M9", 334.125, 175.000], ["M9", 334.125, 182.000],
    ["M9", 371.625, 18.000], ["M9", 371.625, 25.000], ["M9", 371.625, 32.000],
    ["M9", 371.625, 68.000], ["M9", 371.625, 75.000], ["M9", 371.625, 82.000],
    ["M9", 371.625, 118.000], ["M9", 371.625, 125.000], ["M9", 371.625, 132.000],
    ["M9", 371.625, 168.000], ["M9", 371.625, 175.000], ["M9", 371.625, 182.000],
    ["M9", 377.875, 18.000], ["M9", 377.875, 25.000], ["M9", 377.875, 32.000],
    ["M9", 377.875, 68.000], ["M9", 377.875, 75.000], ["M9", 377.875, 82.000],
    ["M9", 377.875, 118.000], ["M9", 377.875, 125.000], ["M9", 377.875, 132.000],
    ["M9", 377.875, 168.000], ["M9", 377.875, 175.000], ["M9", 377.875, 182.000],
    ["M9", 384.125, 18.000], ["M9", 384.125, 25.000], ["M9", 384.125, 32.000],
    ["M9", 384.125, 68.000], ["M9", 384.125, 75.000], ["M9", 384.125, 82.000],
    ["M9", 384.125, 118.000], ["M9", 384.125, 125.000], ["M9", 384.125, 132.000],
    ["M9", 384.125, 168.000], ["M9", 384.125, 175.000], ["M9", 384.125, 182.000],
    ["M9", 421.625, 18.000], ["M9", 421.625, 25.000], ["M9", 421.625, 32.000],
    ["M9", 421.625, 68.000], ["M9", 421.625, 75.000], ["M9", 421.625, 82.000],
    ["M9", 421.625, 118.000], ["M9", 421.625, 125.000], ["M9", 421.625, 132.000],
    ["M9", 421.625, 168.000], ["M9", 421.625, 175.000], ["M9", 421.625, 182.000],
    ["M9", 427.875, 18.000], ["M9", 427.875, 25.000], ["M9", 427.875, 32.000],
    ["M9", 427.875, 68.000], ["M9", 427.875, 75.000], ["M9", 427.875, 82.000],
    ["M9", 427.875, 118.000], ["M9", 427.875, 125.000], ["M9", 427.875, 132.000],
    ["M9", 427.875, 168.000], ["M9", 427.875, 175.000], ["M9", 427.875, 182.000],
    ["M9", 434.125, 18.000], ["M9", 434.125, 25.000], ["M9", 434.125, 32.000],
    ["M9", 434.125, 68.000], ["M9", 434.125, 75.000], ["M9", 434.125, 82.000],
    ["M9", 434.125, 118.000], ["M9", 434.125, 125.000], ["M9", 434.125, 132.000],
    ["M9", 434.125, 168.000], ["M9", 434.125, 175.000], ["M9", 434.125, 182.000]
]
