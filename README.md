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

The routed top level (run r88; M3 and M4 only): eight partitions on the north
edge, the staging SRAMs and their columns below them, the router logic's
wiring around the trunk above the PLL keep-out (black) on the south edge.
The placement is in `doc/images/lajes_fgd_placed.png` and the routed
partition in `doc/images/fgd_framer_routed.png` (both run r88).

## Status

The figures on this page come from run r88 unless another run is named;
runs/runs.csv gives the commit of each run, and runs/*.rst a record of each
run that decided something.

**Signed off.** Both levels were built to GDS by make from an empty build
folder in a clean clone of commit a615556, at the pinned 4 threads (12 for
the post-route reroutes), in 2 h 7 min. `make signoff` then ran on that
build at commit cfa44ac, whose changes to the layout's inputs left every
layout stage up to date, and passed all 11 steps in 1 h 33 min (run r88,
record runs/r88_reset_assertion.rst):

* the partition `fgd_framer`: SIGNOFF PASS, 26 checks: setup +45.5 ps at
  SS, hold +2.8 ps at FF, 14,709 placed cells, power 6.783 mW, IR drop
  0.32%, drc 0 violations, lvs, port skew 18.4 ps, coverage 100% and 100%,
  mutants 93.3% and 95%;
* the top `lajes_fgd` on the partition's views: SIGNOFF PASS, 29 checks:
  setup +6.9 ps at SS, hold +14.6 ps at SS and +10.2 ps at FF (the worst of
  both modes and three corners), drc 0 violations, lvs, electrical, clocks
  (port skew 24.2 ps, clock-pin slew 48.9 ps), levels, power 224.1 mW, IR
  drop 1.47%, bench, goals, coverage 99.4% and 99.5%, mutants 86.7% and
  95%, gatesim, equiv, record;
* every project check, each with its self-test: flat timing in both modes
  at SS and FF (core_clk insertion 567.2 ps at SS against 595 ps, skew
  83.9 ps at SS and 87.1 ps at FF against 100 ps, functional setup
  +9.7 ps, hold +14.6 ps at SS and +8.3 ps at FF, the regional gate
  enables), both levels' clock-tree checks, scan shift through all 16
  chains (35,306 flops), SLVT share (0%), the four-state check and both
  floorplan checks; the hand-off views were collected from this build.

The top's setup margin is +6.9 ps at SS, against +21.6 ps in run r87. Its
worst path is the functional-mode output path of `scan_out[1]` from
partition 0 against its 470 ps output delay, 337.0 ps of it the partition
view's clock-to-output. r87's worst path was not read, so the cause of the
change is not given.

Run r88 built the RTL of commit a615556, in which both reset synchronizers
are two-flop synchronizers for assertion as well as release, so every output
and every flop that drives one changes only on its clock's edge when a reset
is asserted (Interface Specification, section 8).

The bench's `resets_core` run has since checked that a core reset clears
EVENTS (8b07d26), and the top's sign-off configuration names the removal of
that reset as a planted fault, which the run must catch (7408468; run r89,
record runs/r89_events_reset_test.rst). r88's sign-off ran the bench of
cfa44ac. The new check has run on the RTL in the bench, coverage, mutant and
fault checks, and in the partition's gate-level simulation of r89, where the
partition's sign-off at 7408468, from an empty build folder, passed with
r88's figures (SIGNOFF PASS, 26 checks). The top's layout of r89 did not
finish within the session, so the top's netlist, which holds EVENTS, has not
run the new check, and the top's sign-off has not run the planted fault.

CI of commit 0324c63 (`.ci/run` from a clean clone with an empty HOME): 7
passed, 0 failed, in 13 minutes, the planted fault caught; the commits after
it change only the r89 record and this page. CI of cfa44ac, the commit that
`make signoff` ran at, also passed 7 of 7.

Open, in `signoff/pending` with its figure:

* the placed total, 152,650 (8 x 14,709 + 34,978) against about 170,000:
  10.2% under. The hold buffers that once made an excess (r73: 183,277)
  are mostly gone: each scan run is ordered by clock net after the tree,
  and the hold repairs use the kit's hold buffer. FIFO_DEPTH stays at 12,
  the top of the accepted range, which comes nearest to 170,000; the top
  testbench's scan test fails at depths 8 and 10 (r58). Nothing is padded.

The RTL was last changed at commit a615556, for the reset assertion, with
the benches that test it at d4df238 and b51c413. Sustained throughput at
n = 8 and n = 5 and the stop and restart of one instance mid-traffic with
the others bit-exact pass in the top-level testbench, and
`signoff run --early` passes on both levels (partition on its placed
database in CI, top on its synthesized netlist in CI). Later RTL changes
need a reason from a report, a review or a failing test.

| Item | State |
|---|---|
| Interface and design specifications, review table, reference model | Closed: every review finding has its fix and its test or run (S6: reset assertion, r88) |
| RTL of both levels, full size (FIFO_DEPTH 12) | Last changed at a615556 (reset assertion synchronized) |
| Top-level testbench, 12 runs | Passes (r88; the EVENTS reset check of 8b07d26 in r89 and CI on the RTL, and in r89 with the partition netlists); every output's reset edges, changes only on clock edges, resets at eight phases, EVENTS cleared by the core reset, instance stops and writes of N mid-traffic, throughput at n = 8 and n = 5 and instance restart |
| Planted faults, top | One: the EVENTS reset removed, caught by `resets_core` (r89); in CI |
| Coverage and mutants, both levels | Pass (r88; top 99.4% and 99.5%, mutants 86.7% and 95%, the same with the bench of 8b07d26 in r89); in CI |
| Partition `fgd_framer`, RTL to GDS | Signed off (r88): routed with no router violations, a post-route hold repair, DRC and LVS clean, setup +45.5 ps, hold +2.8 ps, IR drop 0.32%, 14,709 placed cells |
| Top `lajes_fgd`, clock tree | Built (r88): one insertion target for top flops, SRAM clock pins and partition flops, each partition counted at the midpoint of its view's tree paths (180.3 ps at SS), set by the branch balance alone; each regional gate where the tree builder puts it, its enable flop beside it; top flops 443.6 to 515.9 ps at SS after routing; flat insertion 567.2 ps and skew 83.9 ps at SS |
| Top routing and GDS | Done (r88): global route with no overflow, the post-route repair's reroute ended with no router violations (33 min on 12 threads, peak 31.3 GB), GDS merged with the partitions'; drc 0 violations and LVS pass |
| Top sign-off | **Signed off**: SIGNOFF PASS on the r88 database (29 checks passed) within `make signoff`; before it r87, r86, r84 and r74 on earlier RTL |
| `make signoff` and own scripts | 11 steps passed, 0 failed (r88: layout of a615556 built from an empty build folder, sign-off at cfa44ac); before it 6c62e12 (r87, clean checkout: 11 passed), 1ce2157 (r57: 9 passed, 2 failed, since closed) and b438be4 (r67: 11 passed) |
| Hand-off views (`make handoff`) | Collected from r88, with a manifest |
| Size against about 170,000 placed cells | Open: 152,650 (8 x 14,709 + 34,978, r88), 10.2% under; FIFO_DEPTH stays at 12, the top of its range; depths 8 and 10 fail the top testbench's scan test (r58) |
| Post-route closure | Both levels repair on the extracted routes and route every net again from its guides (`flow/common/eco.tcl`): the partition's hold with the kit's hold buffer, then `BUFx2`, then a hold buffer at each register pin still short and the RVT twin at a short output port's driver (r81); the top's clock repeaters, slew, and hold with 30 ps more asked of the ingress ports and scan inputs (r48 to r88); `vt_swap.tcl` then closes the top's setup by RVT-to-LVT swaps in place (2 in r88) |

## Targets and measured figures

The targets of the requirements are compared below with the latest measured
figure and the run that gave it. Top figures that rest on the SRAM's
typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core_clk | 1.0625 GHz (941.1 ps in the constraints) | Partition setup +45.5 ps at SS; top +6.9 ps at SS; flat +9.7 ps at SS | r88 |
| Clock, tx_clk | about 699 MHz (1430.0 ps in the constraints) | Partition tx paths met (setup +259.6 ps in the flow); top tx paths met; flat +294.7 ps | r88 |
| Hold | 8 ps uncertainty, SS and FF | Partition +2.8 ps at FF (shift +4.4 ps); top +14.6 ps at SS and +10.2 ps at FF in both modes; flat +14.6 ps at SS and +8.3 ps at FF in the functional mode, +14.6 and +9.5 ps in the shift mode | r88 |
| Ingress input delay, ready and status output delay | 425 ps, 470 ps | Constrained as specified (sign-off items sdc and slack pass) | r88 |
| Encoder output delay | 570 ps of tx_clk | Constrained as specified at both levels; met | r88 |
| core_clk insertion and skew | 595 ps and 100 ps across top and partitions | Flat, within each analysis and without derate: insertion 567.2 ps at SS and 355.4 ps at FF; skew 83.9 ps at SS and 87.1 ps at FF, top branch 73.3 ps, gated branches 50.1 to 66.7 ps at SS | r88 |
| tx_clk insertion and skew | 350 ps and 80 ps a partition | Partition alone 161.9 ps and 38.5 ps at SS (derated late maximum less early minimum); flat at most 164.1 ps, skew 14.5 ps within each analysis, at SS | check-skew-fgd_framer and flat timing, r88 |
| Port-register spread | 25 ps from the level's mean | Partition 6.0 and 3.7 ps (core_clk), 7.1 and 7.2 ps (tx_clk) at SS and FF (own check); top ingress 23.9 and 21.4 ps, ready and status 21.2 and 16.4 ps (own check), port skew 24.2 ps (sign-off) | r88 |
| Starting utilization, partition | 58% | 57.9% (scan flop areas); 63.6% after routing | check-floorplan, r88 |
| Channels | 12 um or narrower | 6.32 um | check-floorplan-lajes_fgd, r88 |
| SLVT share | 32% of cells or fewer | 0% at both levels (the flow uses LVT and RVT only; the Vt swap uses LVT) | check-slvt, r88 |
| Static IR drop | 3% (2% top, 1% partition) | Partition 0.32%; top 1.47% with the bump feed points | r88 |
| Layers | Partition M1 to M6, top M1 to M7, M8 and M9 power | Held by the flow settings and pins | check-floorplan |
| Sustained gaps, n = 8 and n = 5 | 0 | 0 and 0 | partition sign-off bench (top RTL) and top sign-off goals, r88 |
| Ingress peak at n = 8 | 1.0 word a cycle | 1.0 | r88 |
| Coverage | 90% of lines and branches | Partition 100% and 100%; top 99.4% and 99.5% | r88 |
| Mutants | 85% of 30, 70% of 20 in control | Partition 93.3% and 95%; top 86.7% and 95% | r88 |
| Placed cells | about 170,000 | 152,650 (8 x 14,709 routed partitions, 34,978 routed top); open, 10.2% under | r88 |
| Scan | 16 top chains through one partition chain each | 16 chains of 2,205 to 2,208 flops (35,306) shift at their traced length | check-scan, r88 |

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
command's lock, design, bench, coverage and mutant checks on both levels and
its planted-fault check on the top, the model tests, the FIFO unit bench,
the four-state reset check, the partition flow through placement with its
constraint checks, the floorplan and scan rule check, and `signoff run
--early` on both levels, and closes with one line `ci: N passed, N failed`.

The top's planted fault (`tests/faults/events_no_reset.patch`, named in
`signoff/lajes_fgd.toml`) removes the reset of the EVENTS register; the
check passes only when the `resets_core` run fails on it.

| Target | Result |
|---|---|
| `make signoff` | Both levels to GDS, both sign-off runs and every project check below, one result line each (several hours) |
| `make handoff` | GDS, LEF, Liberty a corner, netlist, SPEF, SDC of both modes and clock-tree report of both levels in `build/handoff` |
| `make fgd_framer-final`, `make lajes_fgd-final` | One level to GDS, a database a stage in `build/LEVEL/` |
| `make fgd_framer-views`, `make lajes_fgd-abstract` | Abstract and one Liberty view a corner |
| `make lajes_fgd-eco`, `make lajes_fgd-vt` | Repair of the routed top on its extracted routes (clock-pin slew, electrical, hold) with a detailed route of every net from its guides, then setup closure by RVT-to-LVT swaps in place; both in the chain to the final stage |
| `openroad -exit flow/lajes_fgd/grid_probe.tcl` | IR drop estimate of a grid on a placed or routed top, a floorplanning aid (runs/r42; its head names the variables it reads) |
| `make check-floorplan-fgd_framer`, `make check-floorplan-lajes_fgd` | Floorplan, utilization, channel and scan rules of the placed levels |
| `make check-skew-fgd_framer`, `make check-skew-lajes_fgd` | Clock insertion, skew and port-register spread of one level, the partitions standing as their views at the top |
| `make check-flat-timing` | Flat timing of both final netlists with their SPEF, both modes at SS and FF, with `core_clk` per branch, `tx_clk` per partition and the regional gate enables; every clock sink's arrivals in `build/flat/func/CORNER/clock_sinks.txt` |
| `make check-scan` | Scan shift simulation through all 16 chains of the final netlists |
| `make check-slvt` | SLVT share of cells per level and overall |
| `make check-x` | Four-state Icarus run of the top: no control output unknown after reset |
| `make proof-fifo` | SymbiYosys proofs of the FIFO Gray pointers at depths 8 to 12 (outside CI) |
| `make ci` | All of the CI checks |

Each project check has a self-test target (`-selftest`) that feeds it a bad
input and passes only when the check fails. `build/` holds every generated
file and is not committed.
