# Lajes-FGD

Lajes-FGD is a FlexO-x group distributor for eight 100G instances, in ASAP7 at
1.0625 GHz. It takes an OTUCn stream (n = 1 to 8) as 1024-bit words on a
valid/ready link, writes each OTUC slice into the SRAM staging buffer of the
instance that carries it, and frames each instance as a gap-free 160-bit stream
in its own transmit clock towards an RS(544,514) encoder. The top `lajes_fgd`
holds the word router, sixteen 128x64 register-file macros in eight staging
columns, the configuration unit and the clock root. Eight copies of the
hardened partition `fgd_framer` each frame one instance.

![Placed top level](doc/images/lajes_fgd_placed.png)

The placed top level on the routed partition's abstract (the placement of
runs r36 and r37): eight partitions on the north edge, the staging SRAMs
below them, the router logic gathered around the trunk above the PLL
keep-out (red) on the south edge. The routed partition is in
`doc/images/fgd_framer_routed.png` (run r34).

## Status

The figures on this page come from the runs named beside them; runs/runs.csv
gives the commit of each run. The function figures (bench, coverage, mutants)
of the partition come from its whole sign-off run r35 (commit 2851d26 flow,
RTL of e777f65); those of the top from the CI run of dc90574 (`.ci/run`
from a clean clone with an empty HOME: 7 passed, 0 failed, in 11 minutes).

The partition `fgd_framer` is **signed off**: `signoff run
signoff/fgd_framer.toml` gave SIGNOFF PASS on the routed database of run r34
(run r35). The top `lajes_fgd` is **not signed off**. It is placed, its clock tree is
built and it is globally routed on the routed partition's own views (runs
r36 and r37), but its first detailed route was stopped in its first optimization
iteration with 1,662 violations left after the 0th (r38), so it has no GDS, no extracted timing and no whole
sign-off run yet. The open items, each with its figure, stand in
`signoff/pending`.

The RTL is frozen at commit e777f65. Sustained throughput at n = 8 and n = 5
and the stop and restart of one instance mid-traffic with the others
bit-exact pass in the top-level testbench, and `signoff run --early` passes
on both levels (partition on its placed database in CI, top on its placed
database of this flow and on its synthesized netlist in CI). Later RTL
changes need a reason from a report, a review or a failing test.

| Item | State |
|---|---|
| Interface and design specifications, review table, reference model | Closed: every review finding has its fix and its test or run |
| RTL of both levels, full size (FIFO_DEPTH 12) | Frozen at e777f65 |
| Top-level testbench, 12 runs | Passes; throughput at n = 8 and n = 5 and instance restart pass |
| Coverage and mutants, both levels | Pass; in CI |
| Partition `fgd_framer`, RTL to GDS | Signed off (r35): routed with no router violations, DRC and LVS clean, setup +106.7 ps, hold +0.3 ps, IR drop 0.33% |
| Top `lajes_fgd`, clock tree | Built (r36): one insertion target for top flops, SRAM clock pins and partition flops, the partition's own insertion taken from its view; 510.9 to 559.4 ps at SS and skew 48.5 ps after global route (r37) |
| Top routing, GDS and whole sign-off run | Open: global route without overflow, setup +11.1 ps, hold -2.7 ps at FF (r37); detailed route stopped after its 0th iteration at 1,662 violations (r38) |
| Own scripts (`make signoff`) | Written, each with a self-test. Pass: partition clock check (r34), SLVT share (0%), scan shift through all 16 chains (netlist of r37), four-state check, floorplan check of both levels. Open: flat timing, the top's per-sink clock figures and gate-enable slack, which need the routed top |
| Hand-off views (`make handoff`) | Partition views built (r34); the top's wait for its routed database |
| Size against about 170,000 placed cells | Open: 183,644 at the top's global route, mostly hold buffers on scan inputs; FIFO_DEPTH 8 would give about 167,300 and needs the partition signed off again |
| Post-route ECO | Open: the scripted hold ECO on a routed database ran the router to 286,000 violations (r31) and was withdrawn; hold is closed ahead of detailed routing instead |

## Targets and measured figures

The targets of the requirements are compared below with the latest measured
figure and the run that gave it. Top figures that rest on the SRAM's
typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core_clk | 1.0625 GHz (941.1 ps in the constraints) | Partition setup +106.7 ps at SS, signed off; top +11.1 ps at global route | r35, r37 |
| Clock, tx_clk | about 699 MHz (1430.0 ps in the constraints) | Partition tx paths met (setup +196.3 ps in the flow); top +403.6 ps at global route | r34, r37 |
| Hold | 8 ps uncertainty, SS and FF | Partition +0.3 ps (FF, func and shift), signed off; top -2.7 ps at global route | r35, r37 |
| Ingress input delay, ready and status output delay | 425 ps, 470 ps | Constrained as specified; met at global route | r37 |
| Encoder output delay | 570 ps of tx_clk | Constrained as specified at both levels; met | r35, r37 |
| core_clk insertion and skew | 595 ps and 100 ps across top and partitions | Top tree with the partition's latency added: 488.7 to 537.0 ps at SS (48.3 ps), 277.9 to 331.7 ps at FF (53.8 ps); partition alone 167.6 to 240.5 ps | r36, check-skew-fgd_framer on r34 |
| tx_clk insertion and skew | 350 ps and 80 ps a partition | 127.5 to 167.0 ps at SS (39.5 ps) | check-skew-fgd_framer on r34 |
| Port-register spread | 25 ps from the level's mean | Partition 7.6 and 7.7 ps (own check), port skew 22.0 ps (sign-off) | r34, r35 |
| Starting utilization, partition | 58% | 57.6% (scan flop areas); 69.5% after routing | check-floorplan, r35 |
| Channels | 12 um or narrower | 6.21 um | check-floorplan-lajes_fgd on the r36 placement |
| SLVT share | 32% of cells or fewer | 0% at both levels (LVT and RVT only) | check-slvt on r34 and the r37 database |
| Static IR drop | 3% (2% top, 1% partition) | Partition 0.33%; top not run | r35 |
| Layers | Partition M1 to M6, top M1 to M7, M8 and M9 power | Held by the flow settings and pins | check-floorplan |
| Sustained gaps, n = 8 and n = 5 | 0 | 0 and 0 | partition sign-off bench (top RTL), r35 |
| Ingress peak at n = 8 | 1.0 word a cycle | 1.0 | r35 |
| Coverage | 90% of lines and branches | Partition 100% and 100%; top 97.9% and 98.1% | r35, CI of dc90574 |
| Mutants | 85% of 30, 70% of 20 in control | Partition 93.3% and 95%; top 86.7% and 95% | r35, CI of dc90574 |
| Placed cells | about 170,000 | 183,644 (8 x 18,357 routed partitions, 36,788 top at global route) | r34, r37 |
| Scan | 16 top chains through one partition chain each | 16 chains of 2,204 and 2,207 flops (35,288) shift at their traced length | check-scan on the r37 netlist |

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Design specification: data flow, rates, units, memories, clocks, floorplan, budgets, size |
| doc/interface.rst | Interface specification: ports, registers, packets, frame format, instance control, resets |
| doc/partition_budgets.rst | Port budgets of the partition, derived from the top floorplan |
| doc/integration.rst | Integration notes for the chip, hand-off views and scan chains |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| runs/ | Table of runs (runs.csv), sign-off figures (signoff.csv) and a record of each run that decided something |

## Tools

The project needs the installed tools below, found on PATH. The sign-off
command `signoff` judges the design; only its verdict SIGNOFF PASS counts as
signed off.

| Tool | Use |
|---|---|
| signoff | Sign-off of both levels (`signoff/*.toml`) |
| OpenROAD-flow-scripts ($FLOW_HOME) | Synthesis (Yosys with read_slang) |
| OpenROAD, OpenSTA | Floorplan, power grid, scan, placement, clock tree, routing, extraction, views, flat timing |
| Verilator, Icarus Verilog | Testbench, unit benches, scan shift simulation, four-state check |
| SymbiYosys | FIFO pointer proofs |
| KLayout | GDS and layout pictures |
| Python 3 with pytest | Reference model and its tests, scan chain tracing |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the
model tests, the FIFO unit bench, the four-state reset check, the partition
flow through placement with its constraint checks, the floorplan and scan
rule check, and `signoff run --early` on both levels, and closes with one
line `ci: N passed, N failed`.

| Target | Result |
|---|---|
| `make signoff` | Both levels to GDS, both sign-off runs and every project check below, one result line each (several hours) |
| `make handoff` | GDS, LEF, Liberty a corner, netlist, SPEF, SDC of both modes and clock-tree report of both levels in `build/handoff` |
| `make fgd_framer-final`, `make lajes_fgd-final` | One level to GDS, a database a stage in `build/LEVEL/` |
| `make fgd_framer-views`, `make lajes_fgd-abstract` | Abstract and one Liberty view a corner |
| `make check-floorplan-fgd_framer`, `make check-floorplan-lajes_fgd` | Floorplan, utilization, channel and scan rules of the placed levels |
| `make check-skew-fgd_framer` | Partition clock insertion, skew and port-register spread |
| `make check-flat-timing` | Flat timing of both final netlists with their SPEF, both modes at SS and FF, with `core_clk` per branch, `tx_clk` per partition and the regional gate enables |
| `make check-scan` | Scan shift simulation through all 16 chains of the final netlists |
| `make check-slvt` | SLVT share of cells per level and overall |
| `make check-x` | Four-state Icarus run of the top: no control output unknown after reset |
| `make proof-fifo` | SymbiYosys proofs of the FIFO Gray pointers at depths 8 to 12 (outside CI) |
| `make ci` | All of the CI checks |

Each project check has a self-test target (`-selftest`) that feeds it a bad
input and passes only when the check fails. `build/` holds every generated
file and is not committed.
