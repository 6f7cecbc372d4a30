.. ===========================================================================
.. r87_make_signoff_clean.rst : make signoff from a clean checkout of 6c62e12
.. ===========================================================================

======================================================================
Run r87: make signoff from a Clean Checkout of 6c62e12
======================================================================

1. Purpose
==========

The partition of run r81 was built by make from an empty build folder, but
the top of run r86 was built from the tree stage of r83 on a copy of its
build, and ``make signoff`` had not run on the flow of main. This run
builds both levels again from a fresh clone of commit 6c62e12 (flow
inputs as at f5de939) in ``/var/cache/release-s17``, whose build folder
starts empty, with ``make signoff`` at the pinned 4 threads (12 for the
detailed routes of the post-route stages). It started at 23:33 and ended
at 03:13 with every step passed::

    PASS  fgd_framer_layout      3090 s
    PASS  fgd_framer_signoff     1379 s  SIGNOFF PASS
    PASS  lajes_fgd_layout       5825 s
    PASS  lajes_fgd_signoff      3915 s  SIGNOFF PASS
    PASS  floorplan                 6 s
    PASS  clock_tree              136 s
    PASS  flat_timing            1154 s
    PASS  slvt                      6 s
    PASS  scan_shift              192 s
    PASS  four_state               12 s
    PASS  handoff                   1 s
    signoff: 11 passed, 0 open or failed

2. Partition
============

The partition's final netlist and DEF, its LEF and Liberty views and every
stage report are byte-identical to those of r81 (the synthesized netlist
differs only in the source paths that it carries). Its SPEF differs only
in the date line, and its GDS geometry has the same digest. Its sign-off
(23 min at 4 jobs) gives every figure of r81 but the simulation time,
SIGNOFF PASS, 26 checks.

3. Top synthesis
================

The top's synthesized netlist is not r83's. Its cell count is the same
(25,956) but its area is 28,171.6 um2 against 28,172.2 um2, and its
placement starts at +27.5 ps of setup where r83's started at +1.6 ps.
Synthesis maps against the partition's slow view (``ADDITIONAL_LIBS`` in
``flow/lajes_fgd/config.mk``), but the synthesis stage's signature counted
only the partition's LEF. r83 was synthesized and placed on the slow view
of r81's first post-route start. r81's third start then changed that view
and kept the LEF, so make reran the top from its tree stage and left the
netlist and the placement as they were, and r86 inherited both. Two clones
at different paths, synthesized on the provisional views, gave identical
netlists apart from the source paths, so the difference comes from the
view.

The synthesis signature now also counts ``fgd_framer_slow.lib`` (commit
82c1bd7), so the top is rebuilt from synthesis whenever that view changes.
A signature only decides whether a stage runs again, and in an empty build
folder every stage runs, so the changed flow builds the design of this run
from a clean checkout at the same thread counts. That whole build was not
run. Its synthesis stage was: ``make lajes_fgd-synth`` in a clone of
commit 96d410c on this run's partition views counted ``fgd_framer_slow.lib``
in its signature and gave this run's netlist, identical apart from the
source paths.

4. Top figures
==============

The table below gives the top of r86 against that of r87.

.. list-table:: lajes_fgd, r86 against r87
   :header-rows: 1

   * - Figure
     - r86
     - r87
   * - Scan inputs reconnected at the tree stage (clock nets)
     - not recorded
     - 2,534 (918)
   * - Branch balance target at SS, balance buffers
     - 490.7 ps, 231 + 94
     - 490.7 ps, 233 + 93
   * - Hold buffers at the tree stage
     - 1,510
     - 1,525
   * - Setup, hold after the tree stage, core_clk (ps)
     - +11.9, +1.3
     - +10.5, +0.6
   * - Global route: overflow, wire length
     - 0
     - 0, 735,577 um
   * - Global-route repair: electrical, hold buffers
     - 280 in 14 nets, 513 + 80
     - 266 in 7 nets, 606 + 78
   * - Setup, hold at the end of the global-route stage (ps)
     - -1.9, -2.2
     - +8.2, -4.6
   * - Post-route stage: before repair, setup and hold (ps)
     - +3.6, -15.5
     - +28.7, -8.1
   * - Post-route stage: new or resized cells
     - 913
     - 976 (422 ``HB4xp67``, 377 ``BUFx2`` RVT)
   * - Post-route reroute
     - 9,713, 1,672, 1,310, 20, 2, 2, 0 violations in 35 min
     - 9,570, 1,730, 1,337, 32, 4, 4, 0 violations in 37 min, peak
       32.1 GB
   * - Vt stage: swaps, setup before and after (ps)
     - 8, -0.7 to +14.2
     - 5, +19.9 to +20.9
   * - Flow setup, hold after extraction (ps)
     - +14.2, +4.2
     - +20.9, +8.6
   * - core_clk at SS, flow (mean arrival a sink)
     - 441.5 to 485.3 ps (43.8 ps)
     - 448.5 to 515.9 ps (67.5 ps)
   * - core_clk at FF, flow
     - 250.1 to 298.0 ps (48.0 ps)
     - 257.0 to 316.5 ps (59.5 ps)
   * - Router paths, granule 0 to instance 7 and 7 to 0 (ps)
     - +362.5, +410.7
     - +351.5, +403.1
   * - Top's own placed cells (macros aside)
     - 35,096
     - 35,281
   * - Placed cells in all
     - 153,432
     - 153,617 (8 x 14,792 + 35,281)

The latest top sinks of core_clk are the eight ``gate_disable`` flops
beside the regional gates, at 554.1 ps (late, SS) against 516.5 ps in
r86. They set the top branch's flat skew of 61.0 ps (r86: 27.3 ps). The
clock path of ``gate_disable[0]`` was traced in both builds at SS: in r86
its leaf buffer drives it directly (54.3 ps of slew at the pin), and in
r87 the post-route stage's clock-pin slew repair has put a repeater
between them (``clock_repeater_020343``, ``BUFx12f``, 43.0 ps with the
wire before it), which adds about 36 ps. The other seven flops were not
traced. Flat skew stays within its limit, so the flow was left as it is::

    clkbuf_6_16__f_clock_top_17510/Y (BUFx12f_ASAP7_75t_L)   25.6  1375.0
    clock_repeater_020343/Y (BUFx12f_ASAP7_75t_L)            43.0  1418.0
    u_clock_root.gate_disable[0]$_SDFF_PP0_/CLK               0.9  1418.9

5. Sign-off and own checks
==========================

The top's sign-off ran in the same ``make signoff`` (``-j 4``, 65 min),
with the partition's run of section 2 beside it: SIGNOFF PASS, 29 checks
passed; not applicable: lock (the clone has no lock beside it), frozen,
antenna, rebuilt, faults. Its record item compares the figures with those
of r86 in ``runs/signoff.csv`` and passes 19 of 19. The lock item passes
in the working checkout at 085ae73 (``signoff run --only lock`` on both
levels).

.. list-table:: Sign-off figures of lajes_fgd, r86 and r87
   :header-rows: 1

   * - Figure
     - r86
     - r87
   * - Setup slack (ps)
     - +14.2 (func, SS)
     - +21.6 (func, SS, ``ing_data[519]``)
   * - Hold slack (ps)
     - +4.2 (FF)
     - +8.6 (SS, both modes), +10.9 at FF
   * - Power (mW)
     - 224.3
     - 224.4
   * - IR drop
     - 1.49%
     - 1.45%
   * - Port skew, clock skew, clock-pin slew (ps)
     - 12.5, 64.2, 50.7
     - 14.3, 67.5, 49.1
   * - Top's own placed cells, cell area (um2)
     - 35,096, 4,975.6
     - 35,281, 4,991.0
   * - Wire length (um)
     - 650,946
     - 650,897

drc 0 violations, router violations 0, lvs, equiv, levels (with the
partition's run of section 2), goals, coverage 97.9% and 98.1%, mutants
86.7% and 95% pass.

The project's own checks ran in the same ``make signoff``, each with its
self-test, and all pass:

.. list-table:: Own checks of r87
   :header-rows: 1

   * - Check
     - Figures
   * - Flat timing, four sessions
     - core_clk insertion 566.9 ps at SS and 357.6 ps at FF against
       595 ps; skew across top and partitions 79.0 ps at SS and 76.6 ps at
       FF against 100 ps; functional setup +14.7 ps, hold +8.6 ps at SS
       and +10.0 ps at FF; shift hold +8.6 ps and +10.0 ps; regional gate
       enables +379.9 ps setup and +361.6 ps hold at the least
   * - Clock trees
     - Partition tx_clk 167.8 ps and 41.0 ps at SS; top core_clk insertion
       554.1 ps at SS and 339.9 ps at FF, ingress spread 11.6 and 10.1 ps,
       ready and status 11.7 and 10.5 ps
   * - Scan shift
     - 16 chains, 35,288 of 35,288 scan flops, longest 2,207
   * - SLVT share, four-state, floorplan
     - 0% at both levels; no unknown control output; both levels' rules
       pass

Each self-test fed its check a bad input and saw it fail: a partition
with half its cells in SLVT, a damaged pin database, a 5 ps port-register
limit and a 5 ps tx_clk skew limit, a flat run without the partition's
SPEF, one with scan_en held at 1 and one against a 40 ps skew limit, a
broken scan chain, and the four-state run without the core reset. The
hand-off views were collected from this build.

6. Outcome
==========

r87 is the design: one ``make signoff`` from a clean checkout gave
SIGNOFF PASS at both levels and every project check passed, on 8 x 14,792
+ 35,281 = 153,617 placed cells. The placed total stays open, 9.6% under
about 170,000. The hand-off views, pictures and figures of the project
now come from this run. The sign-off figures were recorded again from its
databases by ``signoff run signoff/lajes_fgd.toml -j 8 --record`` in a
second clone of 6c62e12 on the same build folder (02:58 to 03:33, SIGNOFF
PASS, 28 checks, record not applicable while it writes): 17 figures
written, of which cell area, hold and setup slack, power and wire length
changed from r86's.
