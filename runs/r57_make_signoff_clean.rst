.. ===========================================================================
.. r57_make_signoff_clean.rst : make signoff from a clean checkout
.. ===========================================================================

======================================================================
Run r57: make signoff from a Clean Checkout
======================================================================

1. Cause
========

``make signoff`` had never rebuilt the design from an empty build folder:
every earlier result came from stages run one by one on a build that had
grown over many runs. Flat timing of r54 also missed hold in shift mode at
FF by 4.9 ps at the first flop of chain 11, from ``scan_in[11]`` (run r55),
and a trial with the scan inputs added to the post-route repair's 20 ps
ingress margin closed it but left functional hold at FF 1.6 ps short at
``ing_data[216]`` (r56).

2. Change (commit 1ce2157)
==========================

* ``eco.tcl``: the hold repair's margin on the ingress ports goes from 20 to
  30 ps, and the scan inputs take it too. Sign-off counts core_clk's port
  budgets from a mean arrival of 296.0 ps at FF (r55), and flat timing from
  259.3 ps (r56), so an ingress port needs about 37 ps of the top's slack to
  pass flat timing.
* ``scripts/signoff.sh`` runs its steps in three waves. The partition's
  sign-off runs beside the top's layout, and the project's own checks beside
  the top's sign-off, since neither reads what the other writes.

The run is a fresh clone in ``/var/cache/clean-signoff`` with an empty build
folder (``/var/cache/lajes-clean-build``). ``make signoff`` was started at
commit 9ac82e4, built the partition to GDS and its views (5,206 s), and was
stopped by the end of a session during the partition's sign-off. The clone
was moved on to 1ce2157, whose partition inputs are the same, and
``make signoff`` started again at 13:36. The partition's layout step found
every stage up to date (1 s); every top stage ran from synthesis.

3. Figures
==========

Steps of ``make signoff`` (``build/signoff/summary.txt``; 5 h 1 min from
the restart at 13:36 to 18:37, the partition's layout before it aside)::

    PASS  fgd_framer_layout         1 s
    PASS  fgd_framer_signoff     2451 s  SIGNOFF PASS
    PASS  lajes_fgd_layout      11368 s
    FAIL  lajes_fgd_signoff      6695 s  SIGNOFF FAIL
    PASS  floorplan                13 s
    PASS  clock_tree               64 s
    FAIL  flat_timing            1723 s
    PASS  slvt                      9 s
    PASS  scan_shift              351 s
    PASS  four_state               22 s
    PASS  handoff                   3 s
    signoff: 9 passed, 2 open or failed

The partition rebuilt from the clean checkout gives the figures of r34 and
r35 exactly: 18,357 placed cells, setup +106.7 ps, hold +0.3 ps, power
7.07 mW, 26 checks passed.

Top layout (3 h 9 min on 4 threads, both detailed routes on 12):

* Global route 51 min, detailed route 21 min (10,219 violations after the
  first pass, which only feeds the extraction).
* Post-route repair: the same clock repeater on staging0's write gate
  (65.0 ps at TT), 119 slew violations and 175 buffers, 1,487 hold
  endpoints under the repair's target (worst -41.5 ps at
  ``ingress_data[950]``, against 1,405 and -31.5 ps in r54), 2,923 new or
  resized cells (2,155 in r54). Reroute: 10,424, 1,852, 1,494, 19 and 0
  violations in 1 h 15 min, peak 32.0 GB.
* Vt swap: the same 17 cells to LVT; setup from -2.2 to +17.3 ps at SS.
* Final stage (flow extraction)::

      core_clk   setup_wns  17.259748  hold_wns   5.600409
      Router: granule 0 to instance 7, worst setup slack 368.6 ps
      Router: granule 7 to instance 0, worst setup slack 350.7 ps

  core_clk 476.9 to 544.5 ps at SS (67.6 ps) and 277.5 to 333.0 ps at FF
  (55.5 ps). The top holds 41,940 placed cells of its own (41,172 in r54),
  188,796 in all.

Flat timing (``make check-flat-timing`` on the r57 and partition
netlists) is compared below with r55.

.. list-table:: Flat timing
   :header-rows: 1

   * - Figure
     - r55 (r54 netlists)
     - r57
   * - Functional setup at SS
     - +25.7 ps
     - +30.5 ps
   * - Functional hold at SS and FF
     - +16.2 and +0.3 ps
     - +14.2 and +0.3 ps
   * - Shift hold at SS and FF
     - +16.2 and -4.9 ps
     - +14.2 and +0.3 ps
   * - Gate-enable checks (64)
     - pass
     - pass
   * - core_clk skew at SS and FF (limit 100 ps)
     - 173.8 and 115.9 ps
     - 173.6 and 115.6 ps
   * - core_clk insertion at SS (limit 595 ps)
     - 586.0 ps
     - 585.7 ps

Every hold figure of +0.3 ps lies inside the partitions, whose netlist did
not change. The flat check now fails only on core_clk skew.

The top's sign-off passed 28 checks and failed one::

    FAIL  electrical   11 of 13 items passed, 1105 s
            fail slew/func/SS: 1 pins over; worst u_framer7/cfg_frame[4] 0.1029 ns (at most 0.1)
            fail slew/shift/SS: 1 pins over; worst u_framer7/cfg_frame[4] 0.1029 ns (at most 0.1)
    SIGNOFF FAIL lajes_fgd (not signed off): 28 passed; failed: electrical

Among the passes: slack (setup +17.3 ps at SS, hold +5.6 ps at FF), drc
(0 violations), lvs, clocks (port skew 13.7, 15.9 and 17.6 ps at SS, TT and
FF; clock-pin slew 49.8 ps at TT), power 228.7 mW, ir 1.71%, routing,
gatesim, mutants, coverage, bench, goals and record (every figure within
2% of r55's). The electrical miss is closed by a Vt swap in run r60.

4. Not done
===========

``make signoff`` was not run again from a clean checkout of the commit that
carries the fix (e00016d). The partition's layout ran at 9ac82e4 in an
earlier session, so the run's wall time is that of two sessions.
