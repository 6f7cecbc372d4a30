# ============================================================================
# fgd_framer.toml : partition sign-off configuration
# ============================================================================

include = "signoff/fgd_framer.limits.toml"
design  = "designs/fgd_framer.json"

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

[files]
synth = "build/fgd_framer/1_synth.v"
odb   = "build/fgd_framer/8_final.odb"
gds   = "build/fgd_framer/8_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/fgd_framer_func.sdc", "constraints/fgd_framer_func_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fgd_framer_shift.sdc"]

# The partition is tested in place by the top-level bench, whose staging
# columns hold the register files
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets, derived in the partition port budget document
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["stg_data", "stg_valid"]
input_ns = [-0.020, 0.190]

[[timing.port]]
name      = ["stg_credit"]
output_ns = [-0.055, 0.130]

[[timing.port]]
name     = ["cfg_*", "core_rst_n", "scan_in"]
input_ns = [-0.015, 0.380]

[[timing.port]]
name      = ["sts_*"]
output_ns = [-0.050, 0.320]

[[timing.port]]
name      = ["scan_out"]
output_ns = [-0.050, 0.720]

[[timing.port]]
name      = ["enc_data", "enc_valid"]
output_ns = [0.0, 0.950]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_code*", "u_fifo.read_code*"]
reason = "FIFO pointers in a Gray sequence that changes one bit at every step, the wrap included, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_reset_sync.q", "underflow*"]
reason = "transmit reset state and underflow flag, levels into two-flop synchronizers towards sts_tx_ready and sts_underflow"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry*.entry_word*"]
reason = "FIFO words are held from their write until their read, which the synchronized write pointer enables"

[[crossing]]
scheme   = "reset"
from     = ["tx_rst_n"]
gated_by = ["core_rst_n", "scan_mode"]
modes    = ["func"]
reason   = "outside transmit reset, asserted and released through the transmit reset synchronizer; the instance reset joins it there"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_tx_reset_sync.meta"]
modes  = ["func"]
reason = "the instance reset, synchronous to core_clk, also holds the transmit side through its reset synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches (DLLx1) where a chain passes from the transmit tree to the core tree"

# ----------------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------------

# Worst-case credit loop, restart, underflow and a source paced at the slice rate
[[extra_bench]]
top      = "fgd_framer_tb"
files    = ["tb/fgd_framer_tb.sv"]
plusargs = ["+seed=1 +frame=7", "+seed=2 +frame=255 +restart", "+seed=3 +frame=0", "+paced +frame=0 +seed=4"]
