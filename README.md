# Lajes-FGD

Lajes-FGD is a FlexO-x group distributor for eight 100G instances, in ASAP7 at
1.0625 GHz. It takes an OTUCn stream (n = 1 to 8) as 1024-bit words on a
valid/ready link, writes each OTUC slice into the SRAM staging buffer of the
instance that carries it, and frames each instance as a gap-free 160-bit stream
in its own transmit clock towards an RS(544,514) encoder. The top `lajes_fgd`
holds the word router, sixteen 128x64 register-file macros in eight staging
columns, the configuration unit and the clock root. Eight copies of the
hardened partition `fgd_framer` each frame one instance.

![Routed top level](doc/images/lajes_fgd_routed.png)

The routed top level (run r54, M3 and M4 only): eight partitions on the north
edge, the staging SRAMs and their columns below them, the router logic's
wiring around the trunk above the PLL keep-out (black) on the south edge.
The placement is in `doc/images/lajes_fgd_placed.png` (run r52),
the routed partition in `doc/images/fgd_framer_routed.png` (run r34).

## Status

The figures on this page come from the runs named beside them; runs/runs.csv
gives the commit of each run, and runs/*.rst a record of each run that
decided something. The top's layout figures come from run r54 (the
post-route repair, Vt swap and final stages run again on the r52 route with
the flow of commit 79821d6) and its sign-off figures from run r55, the whole
`signoff run signoff/lajes_fgd.toml` on that database, with the project's
own checks. The partition's figures come from r34 and its sign-off runs r35
and r50. CI of commit b4115b5 (`.ci/run` from a clean clone with an empty
HOME): 7 passed, 0 failed, in 11 minutes.

Both levels are **signed off**:

* the partition `fgd_framer`: `signoff run signoff/fgd_framer.toml` gives
  SIGNOFF PASS on the routed database of run r34 (runs r35 and r50). Its
  timing views were written again in r52 (the setup checks taken at a
  100 ps input slew, and that slew written as each data input's
  `max_transition`); its database, LEF and netlist are unchanged;
* the top `lajes_fgd`: `signoff run signoff/lajes_fgd.toml` gives SIGNOFF
  PASS on the database of run r54 (run r55, 29 checks passed, 1 h 52 min):
  setup +12.4 ps at SS, hold +5.7 ps at FF (the worst of both modes and
  three corners), drc 0 markers, lvs, electrical (no pin over a limit),
  clocks (port-register spread 12.9 ps at SS, 16.4 ps at TT and 18.1 ps at
  FF; clock-pin slew 49.8 ps at TT), power 228.5 mW, ir 1.71% on VDD and
  1.38% on VSS, bench, coverage, mutants, gatesim, equiv and the rest.

The post-route repair (`eco.tcl`) now asks 20 ps more hold on the ingress
ports: in r52 the reroute after it had left one ingress port 2.4 ps short
in shift mode at FF (run r53). That took 1,334 more hold buffers (2,155
new or resized cells in the repair).

Open, in `signoff/pending` with their figures, all from the project's own
checks:

* flat timing across both levels (`make check-flat-timing`, r55):
  functional setup +25.7 ps and hold +16.2 ps at SS and +0.3 ps at FF pass,
  and the ingress hold misses of r53 are closed; shift mode at FF misses
  hold by 4.9 ps at the first flop of chain 11, from `scan_in[11]` (5
  endpoints), whose register the tree clocks 62 ps after the flat mean
  arrival. The flat run counts port budgets from the mean arrival of every
  register, partition flops included. A trial with the same 20 ps margin
  on the scan inputs (r56, not taken) closed it but left functional hold at
  FF 1.6 ps short on another ingress path;
* core_clk skew across top and partitions, from the earliest early to the
  latest late arrival: 173.8 ps at SS and 115.9 ps at FF against 100 ps
  (the flow's figure on mean arrivals is 67.8 ps at SS); insertion 586.0 ps
  at most, within 595 ps;
* the placed total, 188,028 against about 170,000 (FIFO_DEPTH 8 would give
  about 171,700, and needs the partition signed off again);
* `make signoff` has not been run from a clean checkout (its steps were run
  one by one on the existing build in r55).

The SLVT share (0%), scan shift through all 16 chains (35,288 flops), the
top's floorplan check and the four-state check pass on r54 (r55); the hand-off
views were rebuilt from r34 and r54.

The RTL is frozen at commit e777f65. Sustained throughput at n = 8 and n = 5
and the stop and restart of one instance mid-traffic with the others
bit-exact pass in the top-level testbench, and `signoff run --early` passes
on both levels (partition on its placed database in CI, top on its placed
database of this flow and on its synthesized netlist in CI). No miss of
these runs calls for an RTL change: each has a fix in the flow. Later RTL
changes need a reason from a report, a review or a failing test.

| Item | State |
|---|---|
| Interface and design specifications, review table, reference model | Closed: every review finding has its fix and its test or run |
| RTL of both levels, full size (FIFO_DEPTH 12) | Frozen at e777f65 |
| Top-level testbench, 12 runs | Passes; throughput at n = 8 and n = 5 and instance restart pass (r55) |
| Coverage and mutants, both levels | Pass (r35, r50, r55); in CI |
| Partition `fgd_framer`, RTL to GDS | Signed off (r35, again in r50): routed with no router violations, DRC and LVS clean, setup +106.7 ps, hold +0.3 ps, IR drop 0.33%; views written again in r52 |
| Top `lajes_fgd`, clock tree | Built (r52): one insertion target for top flops, SRAM clock pins and partition flops, the partition's own insertion taken from its view; each regional gate where the tree builder puts it, its enable flop beside it; 477.0 to 544.8 ps at SS (67.8 ps) and 277.6 to 333.2 ps at FF (55.7 ps) after the post-route repair (r54); sign-off clocks passes (r55); flat skew open |
| Top routing and GDS | Done (r54): the post-route repair's reroute ended with no router violations (7 passes, 1 h 33 min on 12 threads), GDS merged with the partitions'; drc 0 markers and LVS pass (r55) |
| Top sign-off | **Signed off**: SIGNOFF PASS on the r54 database (whole run r55, 29 checks passed): setup +12.4 ps at SS, hold +5.7 ps at FF, drc, lvs, electrical, clocks, power, ir, bench, coverage, mutants, gatesim, equiv pass |
| Own scripts (`make signoff`) | Last run end to end by `make signoff` on the r48 build (r50; not from a clean checkout). On r54 (r55, run step by step): SLVT share 0%, scan shift through all 16 chains (35,288 flops), the top's floorplan check and the four-state check pass; flat timing fails on shift-mode hold at FF (-4.9 ps, scan_in[11]) and on core_clk skew; the partition's clock check was not run again (partition unchanged since r34) |
| Hand-off views (`make handoff`) | Built from r34 (with the partition views of r52) and r54, with a manifest (r55); both levels signed off |
| Size against about 170,000 placed cells | Open: 188,028 (r54, sign-off placement item in r55), mostly hold buffers on scan and SRAM inputs; FIFO_DEPTH 8 would give about 171,700 and needs the partition signed off again |
| Post-route closure | `eco.tcl` repairs on the extracted routes, with 20 ps more hold asked of the ingress ports, and routes every net again from its guides (r48, r52, r54); `vt_swap.tcl` then closes setup by RVT-to-LVT swaps in place (r52, r54) |

## Targets and measured figures

The targets of the requirements are compared below with the latest measured
figure and the run that gave it. Top figures that rest on the SRAM's
typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core_clk | 1.0625 GHz (941.1 ps in the constraints) | Partition setup +106.7 ps at SS, signed off; top setup +12.4 ps at SS, signed off (r55, after the Vt swap); flat +25.7 ps at SS (r55) | r35, r55 |
| Clock, tx_clk | about 699 MHz (1430.0 ps in the constraints) | Partition tx paths met (setup +196.3 ps in the flow); top +408.9 ps after extraction; flat +196.3 ps | r34, r54, r55 |
| Hold | 8 ps uncertainty, SS and FF | Partition +0.3 ps (FF, func and shift), signed off; top +5.7 ps at FF in both modes, signed off (r55); flat func +16.2 ps at SS and +0.3 ps at FF, shift -4.9 ps at FF at the first flop of chain 11 (r55, open) | r35, r55 |
| Ingress input delay, ready and status output delay | 425 ps, 470 ps | Constrained as specified (sign-off items sdc and slack pass, r55); the ingress ports are no longer among the worst hold endpoints | r55 |
| Encoder output delay | 570 ps of tx_clk | Constrained as specified at both levels; met | r35, r55 |
| core_clk insertion and skew | 595 ps and 100 ps across top and partitions | Flow, mean arrival a sink: 477.0 to 544.8 ps at SS (67.8 ps), 277.6 to 333.2 ps at FF (55.7 ps) (r54). Flat, earliest early to latest late arrival: 173.8 ps at SS and 115.9 ps at FF (both fail), insertion 586.0 ps at most | r54, r55 |
| tx_clk insertion and skew | 350 ps and 80 ps a partition | 127.5 to 167.0 ps at SS (39.5 ps) alone; flat at most 169.2 ps and 39.7 ps a partition at SS | check-skew-fgd_framer on r34, r55 (flat timing) |
| Port-register spread | 25 ps from the level's mean | Partition 7.6 and 7.7 ps (own check), port skew 22.0 ps (sign-off); top port skew 12.9 ps at SS, 16.4 at TT, 18.1 at FF (39.8 ps at SS in r50, when the status registers sat behind a clock-slew repeater) | r34, r35, r55 |
| Starting utilization, partition | 58% | 57.6% (scan flop areas); 69.5% after routing | check-floorplan, r35 |
| Channels | 12 um or narrower | 6.21 um | check-floorplan-lajes_fgd on the r36 placement |
| SLVT share | 32% of cells or fewer | 0% at both levels (the flow uses LVT and RVT only; the Vt swap uses LVT) | check-slvt, r55 |
| Static IR drop | 3% (2% top, 1% partition) | Partition 0.33%; top 1.71% on VDD and 1.38% on VSS with the bump feed points (5.35% on the r40 grid) | r35, r55 |
| Layers | Partition M1 to M6, top M1 to M7, M8 and M9 power | Held by the flow settings and pins | check-floorplan |
| Sustained gaps, n = 8 and n = 5 | 0 | 0 and 0 | partition sign-off bench (top RTL), r35; top sign-off goals, r55 |
| Ingress peak at n = 8 | 1.0 word a cycle | 1.0 | r35, r55 |
| Coverage | 90% of lines and branches | Partition 100% and 100%; top 97.9% and 98.1% | r35, r55 |
| Mutants | 85% of 30, 70% of 20 in control | Partition 93.3% and 95%; top 86.7% and 95% | r35, r55 |
| Placed cells | about 170,000 | 188,028 (8 x 18,357 routed partitions, 41,172 routed top); open | r34, r55 |
| Scan | 16 top chains through one partition chain each | 16 chains of 2,204 and 2,207 flops (35,288) shift at their traced length | check-scan, r55 |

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
| `make lajes_fgd-eco`, `make lajes_fgd-vt` | Repair of the routed top on its extracted routes (clock-pin slew, electrical, hold) with a detailed route of every net from its guides, then setup closure by RVT-to-LVT swaps in place; both in the chain to the final stage |
| `openroad -exit flow/lajes_fgd/grid_probe.tcl` | IR drop estimate of a grid on a placed or routed top, a floorplanning aid (runs/r42; its head names the variables it reads) |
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
