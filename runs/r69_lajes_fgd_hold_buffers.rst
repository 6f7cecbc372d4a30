.. ===========================================================================
.. r69_lajes_fgd_hold_buffers.rst : the top's hold repairs on hold buffers
.. ===========================================================================

=====================================================================
Run r69: lajes_fgd with Hold Buffers and the Midpoint Tree Balance
=====================================================================

1. Cause
========

The placed total was 188,796 against about 170,000 (runs r57, r60), and the
top's own 41,940 cells held 14,026 ``BUFx2_ASAP7_75t_R``, nearly all of
them hold buffers. The flow's dont-use list (``*xp*_ASAP7*``) also keeps
out the kit's hold buffers, and ``HB4xp67`` gives about three times the
delay of ``BUFx2`` at FF for 1.4 times the area (run r64). The flat
core_clk skew passed with 2.8 ps to spare at SS (run r62), and a tree
balance that counts each partition at the midpoint of its view's tree
paths had gained about 18 ps of it on placement estimates (run r63).
Run r68 showed that the partition cannot take the hold buffers with its
present ``scan_out`` budget, so this run keeps the r34 partition.

2. Change (branch top-hb)
=========================

* ``corners.tcl``: ``repair_hold`` lifts the dont-use mark from
  ``HB*xp67`` for one ``repair_timing -hold`` and sets it again after;
  every hold repair of the top (cts, groute twice, groute_shift, eco) calls
  it (commit b6d85fa).
* ``corners.tcl``: ``framer_tree_latency`` returns the midpoint of the
  view's minimum and maximum clock tree path, 174.7 ps at SS for the r34
  view (201.1 ps, the maximum, before; commit 1f84609).
* ``eco.tcl``: a second hold pass with ``BUFx2`` after the hold-buffer pass
  (commit ded2d9c), added during this run (section 3).
* ``rules.mk``: the cts stage's signature names the partition's timing
  views, whose tree paths it reads; ``vt_swap.tcl`` takes ``scene_slew``
  from ``repair.tcl`` and ``iterm_driver`` from ``root_cells.tcl`` instead
  of its own copies. On r60's post-route database the Vt stage with these
  changes wrote a byte-identical ``7_vt.odb`` with the same 18 swaps.

The build is a copy of r60's (``/var/cache/lajes-tophb``, with the r34
partition). The placement stage ran again (its signature names
``root_cells.tcl``) and wrote a database byte-identical to r60's; the
stages from the clock tree on ran with the new flow, 4 threads and 12 for
the routes, 03:07 to 06:55.

3. The post-route hold repair
=============================

The first start of the post-route stage (``eco.tcl`` with the hold-buffer
pass alone) stopped its repair short::

    [INFO RSZ-0046] Found 748 endpoints with hold violations.
        0 | ... | -38.316 | -3213.480 | u_router.ingress_data[1011]$_DFF_P_/D
    final | ... 53 ... | -26.301 | -1038.134 | u_router.ingress_data[672]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The figures count the 30 ps extra margin asked of the ingress ports and
scan inputs, so the ports were about 4 ps above zero but 26 ps short of
what flat timing needs (r57). The stage was stopped before its reroute, a
``BUFx2`` pass was added after the hold-buffer pass, and the stage ran
again from the extraction::

    [INFO RSZ-0032] Inserted 53 hold buffers.
    [INFO RSZ-0046] Found 296 endpoints with hold violations.
        0 | ... | -26.301 | -1038.134 | u_router.ingress_data[672]$_DFF_P_/D
    final | ... 431 ... | 12.003 | 0.000 | u_router.ingress_data[316]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 431 hold buffers.

Why the resizer gave up with the hold buffer was not found; its limits on
load (23.0 fF for ``HB4xp67``, 92.2 fF for ``BUFx2``) are one difference,
not checked as the cause.

4. Figures
==========

.. list-table:: lajes_fgd, r60 against r69 (flow reports at SS and FF)
   :header-rows: 1

   * - Figure
     - r60
     - r69
   * - Hold buffers inserted at the clock tree stage
     - 5,070
     - 2,198
   * - Hold buffers inserted at the global route (two passes)
     - 1,830 and 20
     - 1,019 and 18
   * - core_clk setup and hold after the clock tree stage
     - +13.2, +1.6 ps
     - +3.8, +1.6 ps
   * - core_clk setup after the global route's repair
     - +13.0 ps
     - -5.0 ps (``scan_out[0]``, functional mode)
   * - Setup and hold on the extracted routes, before the post-route repair
     - +4.6, -9.0 ps
     - +22.3, -19.8 ps
   * - Reroute violations, pass by pass
     - 10,424, 1,852, 1,494, 19, 0 (r57)
     - 10,035, 1,728, 1,320, 11, 4, 4, 0
   * - Vt swaps to LVT
     - 18
     - 24
   * - Setup and hold after the Vt stage
     - +17.3, +5.6 ps
     - +7.7, +6.5 ps
   * - core_clk mean arrival a sink, SS
     - 476.9 to 544.5 ps (67.6 ps)
     - 466.3 to 545.3 ps (79.0 ps)
   * - core_clk mean arrival a sink, FF
     - 277.5 to 333.0 ps (55.5 ps)
     - 272.8 to 333.8 ps (61.0 ps)
   * - Router paths, granule 0 to instance 7 and 7 to 0
     - +368.6, +350.7 ps
     - +344.3, +353.7 ps
   * - ``BUFx2_ASAP7_75t_R`` and ``HB4xp67`` after routing
     - 14,026 and none
     - 4,792 and 3,665 (17 of them LVT after the Vt swap)
   * - Top placed cells (taps, fill and macros aside)
     - 41,940
     - 36,421
   * - Top cell area, the same cells
     - 5,428.8 um2
     - 5,139.6 um2
   * - Placed total with eight r34 partitions
     - 188,796
     - 183,277

The global route's setup miss sits on the functional ``scan_out`` port
paths, whose partition pins the midpoint balance clocks about 26 ps later;
on the extracted routes they read +27.0 ps, where the global route's
estimate of their 1,000 to 1,750 um wires had read -5.0 ps. After the Vt
stage the worst setup path is +7.7 ps at SS.

5. Own checks on r69
====================

``make -k check-flat-timing check-skew-lajes_fgd check-floorplan-lajes_fgd
check-slvt check-scan check-x`` on r69 and the r34 partition, 06:58 to
07:21, beside the sign-off run r71:

.. list-table:: Flat timing on r69 against r62 (r60)
   :header-rows: 1

   * - Figure
     - r62
     - r69
   * - core_clk skew, top and partitions, SS (FF)
     - 97.2 ps (71.7 ps)
     - 81.6 ps (62.3 ps)
   * - core_clk insertion at every sink, SS
     - 585.7 ps
     - 587.6 ps
   * - Worst branch skew, SS
     - 80.0 ps (gate0)
     - 61.6 ps (gate7)
   * - Functional setup at SS, core_clk
     - +30.5 ps
     - **-3.9 ps**, TNS -6.3 ps, 3 endpoints
   * - Functional hold at SS and FF
     - +14.2, +0.3 ps
     - +12.6, +0.3 ps
   * - Shift hold at SS and FF
     - passes
     - +12.6, +0.3 ps

Flat timing fails on functional setup at SS, on three ingress registers::

    -3.9 u_router.ingress_data[533]$_DFF_P_/D
    -1.6 u_router.ingress_data[524]$_DFF_P_/D
    -0.8 u_router.ingress_data[520]$_DFF_P_/D

The worst path runs from ``ing_data[533]`` through ``hold22054`` and
``hold18073`` (``HB4xp67``, 111.7 and 124.8 ps at SS), the port buffer and
``hold18074`` (``HB4xp67``, 104.1 ps) to the register's D pin. The flat
budget counts from the mean arrival of every register, partition flops
included (552.8 ps at SS), and the ingress register is clocked at
468.1 ps. The top's own analysis counts from the top's mean arrival and
reads these paths with margin, so neither its repair nor its Vt stage
sees them. Each hold buffer there was sized for hold at FF, where
``HB4xp67`` is about three times slower than ``BUFx2``; at SS it is
slower still, so the same hold margin costs more setup than with
``BUFx2``. The ingress ports' extra 30 ps hold margin (``eco.tcl``) exists
for the same flat reference at FF.

The clock-tree check passes at SS and FF (insertion 586.7/357.7 ps; ingress
group 17.0/15.0 ps and ready and status group 9.7/14.7 ps against 25 ps;
tx_clk 17.3/8.0 ps and 1.6/0.8 ps), as do the floorplan check, the SLVT
share (0%), the scan shift trace (16 chains, 35,288 flops) and the
four-state check.

6. Probe: the hold buffers of the ingress paths in LVT (run r72)
================================================================

The 15 ``HB4xp67_ASAP7_75t_R`` cells on the ingress paths that the flat
setup report at SS lists were renamed to their LVT twins in a copy of the
r69 netlist (same footprint and pins, so r69's SPEF serves), and flat
timing ran on it in the functional mode at SS and FF (netlist only, no
database; ``make check-flat-timing`` with ``FLAT_TOP_NETLIST`` set to the
copy and ``FLAT_SESSIONS`` set to those two sessions):

.. list-table:: Flat timing, functional mode
   :header-rows: 1

   * - Figure
     - r69
     - Probe
   * - Setup at SS, core_clk
     - -3.9 ps
     - +2.9 ps
   * - Hold at SS and at FF, core_clk
     - +12.6, +0.3 ps
     - +12.6, +0.3 ps

Both sessions passed every item. The worst hold at FF is inside the
partitions (``u_fifo.g_entry[3].entry_word[2]``) in both, so the swaps
took no hold from the worst path.

The top's own analysis of the same register (``report_checks`` on the r69
database at SS) reads +8.2 ps from a reference clocked at 540.7 ps, where
flat timing reads -3.9 ps from one at 552.8 ps: the flat reference, the
register nearest the mean arrival of every register, partition flops
included, lies 12.1 ps later, so a path that the Vt stage leaves at its
5 ps margin falls short in flat timing.

7. Sign-off on r69 (run r71)
============================

``signoff run signoff/lajes_fgd.toml -j 8 --record`` on r69, 06:58 to
07:55, in the worktree of branch ``top-hb``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed, 3379 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail fgd_framer: no run of its own has judged this GDS
    SIGNOFF FAIL lajes_fgd (not signed off): 28 passed; failed: levels

Figures: setup +8.2 ps, hold +6.5 ps, power 170.7 mW, cell area
5,139.6 um2, wire length 648,230 um. The power leaves out the partitions:
without their own run each counts only with its view, where r74 counts
each with the 7.067 mW of its run (8 x 7.067 = 56.5 mW). The levels item looks for
the partition's own sign-off run under the build folder, and the copied
build held the partition's database but not its run. With the clean
rebuild's partition run (r67, SIGNOFF PASS on the same GDS) copied in,
``signoff run --only levels`` passes that item (a partial run, not a
sign-off). The recorded figures were not kept, since r69 is not taken.

8. The Vt stage held to flat timing's reference (run r73)
=========================================================

Branch ``top-hb2`` (commits 83f02ca and 5112c4a; not on main): the Vt stage
brings the paths from the ingress ports and scan inputs to its 5 ps margin
plus the 12.1 ps by which flat timing's reference lies later at SS,
rounded up to 15 ps, so 20 ps, as it brings every path to 5 ps. A first
start crashed in ``get_property`` because the second path search freed
the first's paths; each list is now used before the next search. On a copy
of the r69 build (``/var/cache/lajes-tophb2``) the Vt, final and abstract
stages ran again, 07:42 to 07:52::

    Vt swap: pass 1, 6 paths under 5.0 ps (worst -0.125344 ps) and 13 from
      the ingress and scan inputs under 20.0 ps, 72 cells swapped
    Vt swap: u_framer0/cfg_group_id[15] from 91.366 to 80.91 ps,
      place14592 to BUFx5_ASAP7_75t_L
    Vt swap: 73 cells listed in build/lajes_fgd/reports/7_vt.swaps.txt

Flow setup +20.2 ps, hold +6.5 ps, with no route change. ``make -k
check-flat-timing check-skew-lajes_fgd check-scan`` then passed every
item:

.. list-table:: Flat timing on r73
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - core_clk skew
   * - Functional, SS
     - +8.7 ps
     - +12.6 ps
     - 81.6 ps
   * - Functional, FF
     - met
     - +0.3 ps
     - 62.3 ps
   * - Shift, SS
     - met
     - +12.6 ps
     -
   * - Shift, FF
     - met
     - +0.3 ps
     -

The clock-tree check at SS and FF and the scan shift trace (16 chains,
35,288 flops) pass as well. The whole sign-off run on r73
(``signoff run signoff/lajes_fgd.toml -j 8 --record``, with the r67
partition run in the build folder) is run r74, 07:58 to 08:53::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2855 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lajes_fgd: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

Setup +20.8 ps at SS, hold +6.5 ps at FF, port-register spread 16.7, 14.9
and 14.8 ps at SS, TT and FF, clock-pin slew 48.9 ps at TT, power
227.2 mW (228.7 mW in r61), IR drop 1.69% on VDD and 1.37% on VSS; the
figures are recorded in runs/signoff.csv.

9. Outcome
==========

The hold buffers take 5,519 cells from the top (183,277 in all against
188,796) and 1.5 mW from sign-off's power estimate (r74 against r61), and
with the midpoint balance the flat core_clk skew at SS falls by 15.6 ps.
On r73, whose Vt stage sees flat timing's reference, flat timing passes
every item and the top signs off (r74), so branch ``top-hb2`` is merged.
``make signoff`` from a clean checkout of the merged flow has not been
run. The partition's own share (about 7,300 cells over eight copies) needs
a post-route hold repair in its flow (r70).
