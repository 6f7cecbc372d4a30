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

The routed top level (run r48, M3 and M4 only): eight partitions on the north
edge, the staging SRAMs and their columns below them, the router logic's
wiring around the trunk above the PLL keep-out (black) on the south edge.
The placement is in `doc/images/lajes_fgd_placed.png` (run r44),
the routed partition in `doc/images/fgd_framer_routed.png` (run r34).

## Status

The figures on this page come from the runs named beside them; runs/runs.csv
gives the commit of each run, and runs/*.rst a record of each run that
decided something. The layout and sign-off figures of both levels come from
`make signoff` run r50 (commit 63adf86) on the existing build: the
partition's database of r34 and the top's of r48 (the top rebuilt from its
power grid in r44 and r45 with the flow of 3180b8e, then repaired after
routing and routed again by the post-route stage of b64b863). CI of commit
32fba6b (`.ci/run` from a clean clone with an empty HOME): 7 passed, 0
failed, in 14 minutes.

The partition `fgd_framer` is **signed off**: `signoff run
signoff/fgd_framer.toml` gives SIGNOFF PASS on the routed database of run
r34 (runs r35 and r50). The top `lajes_fgd` is **not signed off**. Its whole
sign-off run r50 passes 27 checks, among them drc (0), lvs, routing, slack
(setup +9.6 ps, hold +1.1 ps at the worst mode and corner), clocks, ir
(1.53%), power, bench, coverage, mutants, gatesim and equiv, and fails on:

* electrical: 9 pins at SS over the 0.32 ns slew limit, worst 0.385 ns at
  the driver of `calendar[0]`, a configuration net to all eight partitions,
  and the enable net of regional gate 7 (0.342 ns), which runs 136 um since
  the tree builder moved the gate away from its enable flop;
* slack: only because its pending row still stood (sign-off asks for its
  removal; the row is gone);
* record: the run's hold figure moved beyond the recorded one; `signoff run
  --only slack --record` renews it.

A trial of the post-route repair with a 25% slew margin and the enable
flops moved beside their gates (run r51, branch `eco2`, not on main) left
one pin 3.6 ps over the slew limit, but missed hold by 15.5 ps at two of
the moved flops, whose old parasitics the repair read: the move belongs
before routing.

The post-route repair (`flow/lajes_fgd/eco.tcl`, in the chain to GDS)
repairs hold, slew and clock-pin slew on the extracted routes and then
routes the whole block again from its guides: 863 cells, no router
violations after 6 iterations, hold from -14.7 to +6.7 ps in the flow.

Flat timing across both levels (own check, r50) fails in functional mode:
setup -46.4 ps at SS on 7 paths from the configuration register
`u_config.slice_count` into the partitions' frame generators (through their
input hold buffers), hold -4.5 ps at SS and -7.3 ps at FF on ingress ports,
and core_clk skew from earliest early to latest late arrival of 163.4 ps at
SS. In shift mode it passes at SS and misses hold by 2.1 ps at FF on an
ingress register's scan input. Inside the partitions shift mode now passes
(+24.8 ps at SS, +0.3 ps at FF): the script disables the D checks of scan
flops whose SE is held at 1, which the kit's Liberty conditions on !SE and
OpenSTA times regardless (r49); before, every such miss was one of those D
pins. Each open item, with its figure, stands in `signoff/pending`.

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
| Partition `fgd_framer`, RTL to GDS | Signed off (r35, again in r50): routed with no router violations, DRC and LVS clean, setup +106.7 ps, hold +0.3 ps, IR drop 0.33% |
| Top `lajes_fgd`, clock tree | Built (r44): one insertion target for top flops, SRAM clock pins and partition flops, the partition's own insertion taken from its view; 469.7 to 536.5 ps at SS (skew 66.8 ps) and 271.9 to 333.8 ps at FF (61.9 ps) after the post-route repair (r48); sign-off clock skew 77.3 ps, clock-pin slew 49.4 ps (r50). The tree builder moved the eight regional gates away from their enable flops (open) |
| Top routing and GDS | Done (r48): after the post-route repair the whole block routed again with no router violations (6 iterations, 2 h 17 min on 8 threads), GDS merged with the partitions'; DRC 0 and LVS pass (r50) |
| Top whole sign-off run | Open (r50): 27 checks pass; electrical fails (9 pins over the slew limit at SS), slack failed only on its stale pending row, record on the moved hold figure |
| Own scripts (`make signoff`) | Run end to end by `make signoff` on the existing build (r50; not from a clean checkout): floorplan check of both levels, partition clock check, SLVT share (0%), scan shift through all 16 chains (35,288 flops), four-state check and hand-off pass, each with its self-test; flat timing fails (its self-tests were not reached, since make stopped at the failed check; run after it on the same netlists, both cases pass, and `make signoff` now runs its check steps with `make -k`) |
| Hand-off views (`make handoff`) | Built for both levels by `make signoff` (r50) from r34 and r48, with a manifest |
| Size against about 170,000 placed cells | Open: 185,874 after the top's post-route repair (r50), mostly hold buffers on scan inputs; FIFO_DEPTH 8 would give about 168,700 and needs the partition signed off again |
| Post-route ECO | Done (r48): `eco.tcl` repairs on the extracted routes and routes every net again from its guides; its earlier form, which routed the touched nets alone, stalled (r43, r47) |

## Targets and measured figures

The targets of the requirements are compared below with the latest measured
figure and the run that gave it. Top figures that rest on the SRAM's
typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core_clk | 1.0625 GHz (941.1 ps in the constraints) | Partition setup +106.7 ps at SS, signed off; top setup met in both modes at every corner (+9.6 ps at SS, sign-off r50); flat -46.4 ps at SS, configuration paths into the partitions (r50) | r35, r50 |
| Clock, tx_clk | about 699 MHz (1430.0 ps in the constraints) | Partition tx paths met (setup +196.3 ps in the flow); top +408.7 ps after extraction; flat +196.2 ps | r34, r48, r50 |
| Hold | 8 ps uncertainty, SS and FF | Partition +0.3 ps (FF, func and shift), signed off; top met in both modes at every corner (+6.4 ps func and +1.1 ps shift at FF, sign-off r50); flat -4.5 ps at SS and -7.3 ps at FF func, -2.1 ps shift at FF, ingress registers (r50) | r35, r50 |
| Ingress input delay, ready and status output delay | 425 ps, 470 ps | Constrained as specified (sign-off item sdc passes); setup and hold of the ingress ports met (hold +6.4 ps at FF, the worst func endpoint) | r50 |
| Encoder output delay | 570 ps of tx_clk | Constrained as specified at both levels; met | r35, r50 |
| core_clk insertion and skew | 595 ps and 100 ps across top and partitions | Flow, mean arrival a sink: 469.7 to 536.5 ps at SS (66.8 ps), 271.9 to 333.8 ps at FF (61.9 ps) (r48); sign-off clock skew 77.3 ps (r50). Flat, earliest early to latest late arrival: 163.4 ps at SS and 116.7 ps at FF (both fail), insertion 576.0 ps at most | r48, r50 |
| tx_clk insertion and skew | 350 ps and 80 ps a partition | 127.5 to 167.0 ps at SS (39.5 ps) alone; flat at most 172.5 ps and 39.8 to 43.1 ps a partition at SS | check-skew-fgd_framer on r34, r50 (flat timing) |
| Port-register spread | 25 ps from the level's mean | Partition 7.6 and 7.7 ps (own check), port skew 22.0 ps (sign-off); top port skew 39.8 ps at SS, 35.9 at TT, 33.2 at FF (sign-off limit 47.1 ps; misses the 25 ps: the status registers sit behind a clock-slew repeater) | r34, r35, r50 |
| Starting utilization, partition | 58% | 57.6% (scan flop areas); 69.5% after routing | check-floorplan, r35 |
| Channels | 12 um or narrower | 6.21 um | check-floorplan-lajes_fgd on the r36 placement |
| SLVT share | 32% of cells or fewer | 0% at both levels (LVT and RVT only) | check-slvt, r50 |
| Static IR drop | 3% (2% top, 1% partition) | Partition 0.33%; top 1.53% on VDD and 1.39% on VSS with the bump feed points (5.35% on the r40 grid) | r35, r50 |
| Layers | Partition M1 to M6, top M1 to M7, M8 and M9 power | Held by the flow settings and pins | check-floorplan |
| Sustained gaps, n = 8 and n = 5 | 0 | 0 and 0 | partition sign-off bench (top RTL), r35 |
| Ingress peak at n = 8 | 1.0 word a cycle | 1.0 | r35 |
| Coverage | 90% of lines and branches | Partition 100% and 100%; top 97.9% and 98.1% | r35, r50 |
| Mutants | 85% of 30, 70% of 20 in control | Partition 93.3% and 95%; top 86.7% and 95% | r35, r50 |
| Placed cells | about 170,000 | 185,874 (8 x 18,357 routed partitions, 39,018 routed top) | r34, r50 |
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
| `make lajes_fgd-eco` | Repair of the routed top on its extracted routes (clock-pin slew, electrical, hold) and a detailed route of the nets it touched; outside the chain to the final stage until its route converges (runs/r43) |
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
