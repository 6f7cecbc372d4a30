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

The routed top level (run r87; M3 and M4 only): eight partitions on the north
edge, the staging SRAMs and their columns below them, the router logic's
wiring around the trunk above the PLL keep-out (black) on the south edge.
The placement is in `doc/images/lajes_fgd_placed.png` and the routed
partition in `doc/images/fgd_framer_routed.png` (both run r87).

## Status

The figures on this page come from run r87 unless another run is named;
runs/runs.csv gives the commit of each run, and runs/*.rst a record of each
run that decided something.

**Signed off.** `make signoff` from a clean checkout of commit 6c62e12, in
an empty build folder at the pinned 4 threads, built both levels to GDS, ran
both sign-off runs and every project check, and passed all 11 steps in
3 h 40 min (run r87, record runs/r87_make_signoff_clean.rst):

* the partition `fgd_framer`: SIGNOFF PASS, 26 checks: setup +44.4 ps at
  SS, hold +3.5 ps at FF, 14,792 placed cells, power 6.820 mW, IR drop
  0.33%, drc 0 violations, lvs, port skew 21.7 ps, coverage 100% and 100%,
  mutants 93.3% and 95%. Its netlist, DEF and views are those of run r81,
  its GDS has r81's geometry, and its SPEF differs only in the date line;
* the top `lajes_fgd` on those views: SIGNOFF PASS, 29 checks: setup
  +21.6 ps at SS, hold +8.6 ps at SS and +10.9 ps at FF (the worst of both
  modes and three corners), drc 0 violations, lvs, electrical, clocks
  (port skew 14.3 ps, clock-pin slew 49.1 ps), levels, power 224.4 mW, IR
  drop 1.45%, bench, goals, coverage 97.9% and 98.1%, mutants 86.7% and
  95%, gatesim, equiv, record;
* every project check, each with its self-test: flat timing in both modes
  at SS and FF (core_clk insertion 566.9 ps at SS against 595 ps, skew
  79.0 ps at SS and 76.6 ps at FF against 100 ps, functional setup
  +14.7 ps, hold +8.6 ps at SS and +10.0 ps at FF, the regional gate
  enables), both levels' clock-tree checks, scan shift through all 16
  chains (35,288 flops), SLVT share (0%), the four-state check and both
  floorplan checks; the hand-off views were collected from this build.

The top of r87 is not the top of run r86, which signed off before it
(setup +14.2 ps, hold +4.2 ps): r86 kept the synthesis and placement of
r83, made on an earlier slow view of the partition, because the top's
synthesis stage counted only the partition's LEF. That stage now also
counts the partition's slow view, which synthesis reads. A signature
decides only whether a stage runs again, so from an empty build folder the
flow of main builds r87's design. Its synthesis stage, run again on r87's
partition views, gave r87's netlist; the whole build was not run again.

The flow on main since commit b749977 (record
runs/r81_fgd_framer_rewritten_flow.rst) gives the partition a 720 ps
`scan_out` budget and a post-route hold repair stage, lets every hold
repair use the kit's `HB4xp67` hold buffer, orders each level's scan runs
by clock net after the tree, repairs the top at global route on whole
global routes, and builds the top's tree without the views' insertion
delay (runs r83 and r86).

CI of commit 54709c4 (`.ci/run` from a clean clone with an empty HOME): 7
passed, 0 failed, in 8 minutes; the commits after it change only this page,
the run table and a run record.

Open, in `signoff/pending` with its figure:

* the placed total, 153,617 (8 x 14,792 + 35,281) against about 170,000:
  9.6% under, where r73 was 8% over (183,277). The hold buffers that made
  the excess are mostly gone: each scan run is ordered by clock net after
  the tree, and the hold repairs use the kit's hold buffer. FIFO_DEPTH
  stays at 12, the top of the accepted range, which comes nearest to
  170,000; the top testbench's scan test fails at depths 8 and 10 (r58).
  Nothing is padded.

The RTL is frozen at commit e777f65. Sustained throughput at n = 8 and n = 5
and the stop and restart of one instance mid-traffic with the others
bit-exact pass in the top-level testbench, and `signoff run --early` passes
on both levels (partition on its placed database in CI, top on its
synthesized netlist in CI). No miss of these runs calls for an RTL change:
each has a fix in the flow. Later RTL changes need a reason from a report,
a review or a failing test.

| Item | State |
|---|---|
| Interface and design specifications, review table, reference model | Closed: every review finding has its fix and its test or run |
| RTL of both levels, full size (FIFO_DEPTH 12) | Frozen at e777f65 |
| Top-level testbench, 12 runs | Passes; throughput at n = 8 and n = 5 and instance restart pass (r57, r61, r74, r84, r86, r87) |
| Coverage and mutants, both levels | Pass (r87, and before it r35 to r86); in CI |
| Partition `fgd_framer`, RTL to GDS | Signed off (r87, as r81): routed with no router violations, a post-route hold repair, DRC and LVS clean, setup +44.4 ps, hold +3.5 ps, IR drop 0.33%, 14,792 placed cells |
| Top `lajes_fgd`, clock tree | Built (r87): one insertion target for top flops, SRAM clock pins and partition flops, each partition counted at the midpoint of its view's tree paths (181.3 ps at SS), set by the branch balance alone (the tree builder runs without the views' insertion delay); each regional gate where the tree builder puts it, its enable flop beside it; 448.5 to 515.9 ps at SS (67.5 ps) and 257.0 to 316.5 ps at FF (59.5 ps) after routing; sign-off clocks passes; flat insertion 566.9 ps and skew 79.0 ps at SS |
| Top routing and GDS | Done (r87): global route with no overflow, the post-route repair's reroute ended with no router violations (7 passes, 37 min on 12 threads), GDS merged with the partitions'; drc 0 violations and LVS pass |
| Top sign-off | **Signed off**: SIGNOFF PASS on the r87 database (29 checks passed) within `make signoff`; before it r86, r84 and r74 |
| `make signoff` and own scripts | From a clean checkout of 6c62e12 (r87): 11 steps passed, 0 failed; before it 1ce2157 (r57: 9 passed, 2 failed, since closed) and b438be4 (r67: 11 passed) |
| Hand-off views (`make handoff`) | Collected from r87, with a manifest |
| Size against about 170,000 placed cells | Open: 153,617 (8 x 14,792 + 35,281, r87), 9.6% under; r73 held 183,277, mostly hold buffers on scan inputs, which the scan order by clock net and the kit's hold buffer removed (r76, r81); FIFO_DEPTH stays at 12, the top of its range; depths 8 and 10 fail the top testbench's scan test (r58) |
| Post-route closure | Both levels repair on the extracted routes and route every net again from its guides (`flow/common/eco.tcl`): the partition's hold at 10 ps with the kit's hold buffer, then `BUFx2`, then a hold buffer at each register pin still short and the RVT twin at a short output port's driver (r81); the top's clock repeaters, slew, and hold with 30 ps more asked of the ingress ports and scan inputs (r48 to r87); `vt_swap.tcl` then closes the top's setup by RVT-to-LVT swaps in place (5 in r87) |

## Targets and measured figures

The targets of the requirements are compared below with the latest measured
figure and the run that gave it. Top figures that rest on the SRAM's
typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core_clk | 1.0625 GHz (941.1 ps in the constraints) | Partition setup +44.4 ps at SS; top +21.6 ps at SS; flat +14.7 ps at SS | r87 |
| Clock, tx_clk | about 699 MHz (1430.0 ps in the constraints) | Partition tx paths met (setup +170.3 ps in the flow); top tx paths met; flat +170.3 ps | r87 |
| Hold | 8 ps uncertainty, SS and FF | Partition +3.5 ps at FF (shift +4.1 ps); top +8.6 ps at SS and +10.9 ps at FF in both modes; flat +8.6 ps at SS and +10.0 ps at FF, both modes | r87 |
| Ingress input delay, ready and status output delay | 425 ps, 470 ps | Constrained as specified (sign-off items sdc and slack pass) | r87 |
| Encoder output delay | 570 ps of tx_clk | Constrained as specified at both levels; met | r87 |
| core_clk insertion and skew | 595 ps and 100 ps across top and partitions | Flat, within each analysis and without derate: insertion 566.9 ps at SS and 357.6 ps at FF; skew 79.0 ps at SS and 76.6 ps at FF, top branch 61.0 ps, gated branches 50.4 to 65.9 ps at SS (r83: insertion 618.9 ps). Flow, mean arrival a sink: 448.5 to 515.9 ps at SS | r87 |
| tx_clk insertion and skew | 350 ps and 80 ps a partition | Partition alone 167.8 ps and 41.0 ps at SS (derated late maximum less early minimum); flat at most 170.0 ps, skew 16.5 ps within each analysis, at SS | check-skew-fgd_framer and flat timing, r87 |
| Port-register spread | 25 ps from the level's mean | Partition 8.0 and 4.8 ps (core_clk), 8.0 and 8.7 ps (tx_clk) at SS and FF (own check), port skew 21.7 ps (sign-off); top ingress 11.6 and 10.1 ps, ready and status 11.7 and 10.5 ps (own check), port skew 14.3 ps (sign-off) | r87 |
| Starting utilization, partition | 58% | 57.7% (scan flop areas); 63.5% after routing | check-floorplan, r87 |
| Channels | 12 um or narrower | 6.21 um | check-floorplan-lajes_fgd, r87 |
| SLVT share | 32% of cells or fewer | 0% at both levels (the flow uses LVT and RVT only; the Vt swap uses LVT) | check-slvt, r87 |
| Static IR drop | 3% (2% top, 1% partition) | Partition 0.33%; top 1.45% with the bump feed points | r87 |
| Layers | Partition M1 to M6, top M1 to M7, M8 and M9 power | Held by the flow settings and pins | check-floorplan |
| Sustained gaps, n = 8 and n = 5 | 0 | 0 and 0 | partition sign-off bench (top RTL) and top sign-off goals, r87 |
| Ingress peak at n = 8 | 1.0 word a cycle | 1.0 | r87 |
| Coverage | 90% of lines and branches | Partition 100% and 100%; top 97.9% and 98.1% | r87 |
| Mutants | 85% of 30, 70% of 20 in control | Partition 93.3% and 95%; top 86.7% and 95% | r87 |
| Placed cells | about 170,000 | 153,617 (8 x 14,792 routed partitions, 35,281 routed top); open, 9.6% under | r87 |
| Scan | 16 top chains through one partition chain each | 16 chains of 2,204 and 2,207 flops (35,288) shift at their traced length | check-scan, r87 |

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
