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

The routed top level (run r52, M3 and M4 only): eight partitions on the north
edge, the staging SRAMs and their columns below them, the router logic's
wiring around the trunk above the PLL keep-out (black) on the south edge.
The placement is in `doc/images/lajes_fgd_placed.png` (run r52),
the routed partition in `doc/images/fgd_framer_routed.png` (run r34).

## Status

The figures on this page come from the runs named beside them; runs/runs.csv
gives the commit of each run, and runs/*.rst a record of each run that
decided something. The top's layout and sign-off figures come from run r52
(the top rebuilt from placement with the flow of commit a9fb9cc, on the
partition views of that commit) and from run r53, `signoff run --only` on
that database in two runs (slack, electrical, clocks; lvs, ir, power,
routing, parasitics, placement) and the flat-timing check. The top's last
whole sign-off run is r50, on the earlier database r48. The partition's
figures come from r34 and its sign-off runs r35 and r50. CI of commit
a6702c1 (`.ci/run` from a clean clone with an empty HOME): 7 passed, 0
failed, in 11 minutes. That commit's flow differs from a9fb9cc only in
`vt_swap.tcl`, which now skips the ports on a path; on the r52 database its
first session swaps the same 17 cells.

The partition `fgd_framer` is **signed off**: `signoff run
signoff/fgd_framer.toml` gives SIGNOFF PASS on the routed database of run
r34 (runs r35 and r50). Its timing views were written again in r52 (the
setup checks taken at a 100 ps input slew, and that slew written as each
data input's `max_transition`); its database, LEF and netlist are unchanged.

The top `lajes_fgd` is **not signed off**. On the r52 database (r53):

* slack fails on one endpoint: hold in shift mode at FF misses by 2.4 ps
  on the ingress port `ing_data[661]` (1 of 12,668 endpoints); setup
  +10.7 ps at SS, functional hold +1.2 ps at FF;
* electrical passes (no pin over a limit; 9 pins over at SS in r50);
* clocks passes: port-register spread 12.9 ps at SS, 16.5 ps at TT and
  18.1 ps at FF, within review finding R10's 25 ps (39.8 ps in r50);
  clock-pin slew 53.4 ps at TT;
* lvs, routing, parasitics, placement, power (228.2 mW) and ir (1.71%)
  pass;
* drc and the other checks of a whole run were not run on this database
  (drc takes about 1 h 45 min; r50 read 0 markers on r48).

The rebuild put each regional gate where the tree builder puts it, with its
enable flop in the row beside it (0.27 to 1.19 um); the tree stage runs
twice for this (`cts_probe.tcl`). The post-route repair works to a 25%
slew margin, and a new stage after it (`vt_swap.tcl`) swaps RVT cells on
setup paths under 5 ps to their LVT twins, which keep footprints and
routes: 17 cells took setup from -9.1 to +10.7 ps. The route stage now
stops after the router's first pass, since the post-route repair routes
the whole block again; both detailed routes use 12 threads.

Flat timing across both levels (own check, r53) now passes setup (+24.0 ps
at SS; -46.4 ps in r50, when the partition views took setup with no input
slew) and fails on hold at the ingress registers (-11.0 ps at SS and
-13.3 ps at FF in functional mode, -6.9 ps at FF in shift mode) and on
core_clk skew (175.7 ps at SS, 117.1 ps at FF, from earliest early to
latest late arrival). Its port budgets count from the mean arrival of every
register, partition flops included, where the top's SDC counts from the
top's own registers. All 64 gate-enable checks pass. Each open item, with
its figure, stands in `signoff/pending`.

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
| Top-level testbench, 12 runs | Passes; throughput at n = 8 and n = 5 and instance restart pass (r50) |
| Coverage and mutants, both levels | Pass (r35, r50); in CI |
| Partition `fgd_framer`, RTL to GDS | Signed off (r35, again in r50): routed with no router violations, DRC and LVS clean, setup +106.7 ps, hold +0.3 ps, IR drop 0.33%; views written again in r52 |
| Top `lajes_fgd`, clock tree | Built (r52): one insertion target for top flops, SRAM clock pins and partition flops, the partition's own insertion taken from its view; each regional gate where the tree builder puts it, its enable flop beside it; 477.1 to 546.5 ps at SS (69.5 ps) and 277.5 to 334.4 ps at FF (56.9 ps) after routing; sign-off clocks passes (r53) |
| Top routing and GDS | Done (r52): the post-route repair's reroute ended with no router violations (7 passes, 1 h 15 min on 12 threads), GDS merged with the partitions'; LVS passes (r53); DRC not run on it |
| Top sign-off | Open: not signed off. r53 (`--only`, r52 database): slack fails by 2.4 ps at one shift-mode hold endpoint; electrical, clocks, lvs, routing, parasitics, placement, power and ir pass; no whole run on r52. Last whole run r50 (r48 database): 27 checks passed |
| Own scripts (`make signoff`) | Last run end to end by `make signoff` on the r48 build (r50; not from a clean checkout): floorplan check of both levels, partition clock check, SLVT share, scan shift through all 16 chains, four-state check and hand-off pass. On r52 (r53): SLVT share 0% and its self-test, and scan shift through all 16 chains (35,288 flops) pass; flat timing fails on ingress hold and skew; the floorplan, clock and four-state checks were not run again |
| Hand-off views (`make handoff`) | Built from r34 (with the partition views of r52) and r52, with a manifest (r53); the top's are not signed off |
| Size against about 170,000 placed cells | Open: 186,694 (r52, sign-off placement item in r53), mostly hold buffers on scan inputs; FIFO_DEPTH 8 would give about 169,500 and needs the partition signed off again |
| Post-route closure | `eco.tcl` repairs on the extracted routes and routes every net again from its guides (r48, r52); `vt_swap.tcl` then closes setup by RVT-to-LVT swaps in place (r52) |

## Targets and measured figures

The targets of the requirements are compared below with the latest measured
figure and the run that gave it. Top figures that rest on the SRAM's
typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core_clk | 1.0625 GHz (941.1 ps in the constraints) | Partition setup +106.7 ps at SS, signed off; top setup met in both modes at every corner (+10.7 ps at SS, sign-off r53, after the Vt swap); flat +24.0 ps at SS (r53) | r35, r53 |
| Clock, tx_clk | about 699 MHz (1430.0 ps in the constraints) | Partition tx paths met (setup +196.3 ps in the flow); top +408.9 ps after extraction; flat +196.3 ps | r34, r52, r53 |
| Hold | 8 ps uncertainty, SS and FF | Partition +0.3 ps (FF, func and shift), signed off; top func +1.2 ps at FF, shift -2.4 ps at FF on one ingress port (sign-off r53, open); flat -11.0 ps at SS and -13.3 ps at FF func, -6.9 ps shift at FF, ingress registers (r53) | r35, r53 |
| Ingress input delay, ready and status output delay | 425 ps, 470 ps | Constrained as specified (sign-off item sdc passes, r50); ingress hold met in func (+1.2 ps at FF), 2.4 ps short in shift at FF (r53) | r50, r53 |
| Encoder output delay | 570 ps of tx_clk | Constrained as specified at both levels; met | r35, r50 |
| core_clk insertion and skew | 595 ps and 100 ps across top and partitions | Flow, mean arrival a sink: 477.1 to 546.5 ps at SS (69.5 ps), 277.5 to 334.4 ps at FF (56.9 ps) (r52). Flat, earliest early to latest late arrival: 175.7 ps at SS and 117.1 ps at FF (both fail), insertion 588.0 ps at most | r52, r53 |
| tx_clk insertion and skew | 350 ps and 80 ps a partition | 127.5 to 167.0 ps at SS (39.5 ps) alone; flat at most 169.2 ps and 39.7 ps a partition at SS | check-skew-fgd_framer on r34, r53 (flat timing) |
| Port-register spread | 25 ps from the level's mean | Partition 7.6 and 7.7 ps (own check), port skew 22.0 ps (sign-off); top port skew 12.9 ps at SS, 16.5 at TT, 18.1 at FF (39.8 ps at SS in r50, when the status registers sat behind a clock-slew repeater) | r34, r35, r53 |
| Starting utilization, partition | 58% | 57.6% (scan flop areas); 69.5% after routing | check-floorplan, r35 |
| Channels | 12 um or narrower | 6.21 um | check-floorplan-lajes_fgd on the r36 placement |
| SLVT share | 32% of cells or fewer | 0% at both levels (the flow uses LVT and RVT only; the Vt swap of r52 uses LVT) | check-slvt, r50 |
| Static IR drop | 3% (2% top, 1% partition) | Partition 0.33%; top 1.71% on VDD and 1.38% on VSS with the bump feed points (5.35% on the r40 grid) | r35, r53 |
| Layers | Partition M1 to M6, top M1 to M7, M8 and M9 power | Held by the flow settings and pins | check-floorplan |
| Sustained gaps, n = 8 and n = 5 | 0 | 0 and 0 | partition sign-off bench (top RTL), r35 |
| Ingress peak at n = 8 | 1.0 word a cycle | 1.0 | r35 |
| Coverage | 90% of lines and branches | Partition 100% and 100%; top 97.9% and 98.1% | r35, r50 |
| Mutants | 85% of 30, 70% of 20 in control | Partition 93.3% and 95%; top 86.7% and 95% | r35, r50 |
| Placed cells | about 170,000 | 186,694 (8 x 18,357 routed partitions, 39,838 routed top) | r34, r53 |
| Scan | 16 top chains through one partition chain each | 16 chains of 2,204 and 2,207 flops (35,288) shift at their traced length | check-scan, r50 |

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
