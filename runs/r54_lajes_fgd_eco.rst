.. ===========================================================================
.. r54_lajes_fgd_eco.rst : post-route repair with an ingress hold margin
.. ===========================================================================

=====================================================================
Run r54: lajes_fgd Post-Route Repair with an Ingress Margin (eco to abstract)
=====================================================================

1. Cause
========

Sign-off on the r52 database (run r53, ``--only``) failed on one endpoint:
hold in shift mode at FF, -2.4 ps, from ``ing_data[661]`` into
``u_router.ingress_data[661]`` (BUFx2 and BUFx6f, both RVT). The post-route
repair of r52 had taken that path to +12.0 ps at FF in functional mode, on
extracted routes with placement estimates on the changed nets; the reroute
after it left +1.7 ps in the flow and +1.2 ps in sign-off's functional
mode, and shift mode counts the ingress budget from ``scan_clk``'s mean
arrival, 3.6 ps tighter there. The endpoint's register is clocked 39 ps
after the mean arrival at FF (314.1 against 274.8 ps). Flat timing of r52
read the ingress registers 11.0 ps (SS) and 13.3 ps (FF) short in
functional mode, since its budgets count from the mean arrival of every
register, partition flops included.

2. Change (commit 79821d6)
==========================

* ``eco.tcl``: during the hold repair the ingress ports (``ing_data``,
  ``ing_valid``, ``ing_sof``, ``ing_cfg``) take an earliest arrival 20 ps
  before the edge, so the repair works them to 32 ps rather than 12 ps; the
  SDC's value is set back after the repair. ``groute_shift.tcl`` asks the
  same 20 ps at global route.
* ``routed_rc.tcl`` (renamed from ``net_names.tcl``) holds the net renaming
  and the extraction that ``eco_rc.tcl``, ``vt_swap.tcl`` and ``final.tcl``
  each wrote out; ``final.tcl``'s signature now names it.

The stages from ``eco_rc`` on ran again on the r52 route
(``make lajes_fgd-final lajes_fgd-abstract lajes_fgd-image``, 07:32 to
09:22).

3. Figures
==========

* Post-route repair: one clock repeater (16 loads of staging0's write gate,
  64.6 ps at TT), 121 slew violations, 178 buffers and one resized cell;
  1,405 hold endpoints under the repair's target, worst -31.5 ps (against
  653 endpoints in r52); 2,155 new or resized cells in all (821 in r52):
  1,985 BUFx2 RVT among them. Timing after the repair (estimates on the
  changed nets): setup -6.4 ps, hold +12.0 ps.
* Whole reroute: 10,094, 1,749, 1,337, 15, 3, 3 and 0 violations in
  1 h 33 min on 12 threads (1 h 15 min in r52), peak 31.5 GB.
* Vt swap: 2 paths under 5 ps at SS (worst -4.1 ps), the same 17 cells to
  LVT as in r52; setup +12.4 ps at SS after it.
* Final stage (flow extraction)::

      core_clk   setup_wns  12.393641  hold_wns   5.658224
      core_clk at slow: 477.0 to 544.8 ps (67.8 ps); at fast 277.6 to 333.2 ps (55.7 ps)
      Router: granule 0 to instance 7, worst setup slack 360.8 ps
      Router: granule 7 to instance 0, worst setup slack 366.5 ps

  The worst hold endpoints are staging registers (+5.7 ps at FF); the
  ingress ports no longer appear among them.
* Placed cells: 41,172 at the top (39,838 in r52), 188,028 with the eight
  partitions; timing repair buffers 16,985 (15,651 in r52).

4. Sign-off and own checks (run r55)
====================================

``signoff run signoff/lajes_fgd.toml -j 4 --record`` on the r54 database,
09:41 to 11:34 (a first start at 09:31 was stopped after 10 minutes, when
its slack check had passed every item and failed only on the pending row
``lajes_fgd:slack``, which was then removed)::

    SIGNOFF PASS lajes_fgd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

* slack: setup +12.4 ps at SS (``u_config.slice_count[0]`` to
  ``u_framer0/cfg_map[0]``); hold +5.7 ps at FF in both modes
  (``u_staging1.stg_data[67]`` to ``u_staging1.stg_data[31]/SI``), +15.1
  ps at SS;
* drc: 0 markers (the deck on 194 of 968 windows; 187,827 markers in the 19
  rules that stock blocks break too are not judged); lvs passes;
* electrical: no pin over; worst slew 87.6 ps at ``u_framer7/cfg_frame[4]``
  against the view's 100 ps;
* clocks: port skew 12.9 ps at SS, 16.4 ps at TT, 18.1 ps at FF; clock-pin
  slew 49.8 ps at TT;
* placement: 41,172 placed cells; power 228.5 mW; ir 1.71% on VDD and
  1.38% on VSS; coverage 97.9% of lines and 98.1% of branches; mutants 26
  of 30 and 19 of 20; bench, gatesim, equiv, rtl, crossings, goals pass.

Own checks on the r54 netlists (``make -k check-flat-timing
check-flat-timing-selftest``, ``check-slvt``, ``check-scan``,
``check-floorplan-lajes_fgd``, ``check-x``, each with its self-test where it
has one):

* flat timing: functional setup +25.7 ps and hold +16.2 ps at SS, hold
  +0.3 ps at FF (inside the partitions, as in their own sign-off); shift at
  SS passes; shift at FF misses hold at 5 endpoints, worst -4.9 ps from
  ``scan_in[11]`` into ``u_router.ingress_data[733]/SI``, the first flop of
  chain 11, clocked at 348.1 ps against the flat mean of 286.5 ps; core_clk
  skew 173.8 ps at SS and 115.9 ps at FF (limit 100 ps), insertion 586.0 ps
  at most; all 64 gate-enable checks pass; both self-tests pass;
* SLVT share 0% at both levels, scan shift through all 16 chains (35,288
  flops), the top's floorplan rules and the four-state check pass.

5. Reading
==========

The ingress margin closed the last sign-off miss and, in flat timing, the
functional ingress hold misses of r53 (-11.0 and -13.3 ps to +16.2 and
+0.3 ps, the latter inside the partitions). It cost 1,334 hold buffers,
seven tenths of a percent of the placed total, which moves further from
about 170,000. The scan inputs feed the same registers but were not given
the margin, and flat timing now reads them short in shift mode at FF; they
are the next change to ``eco.tcl``. Flat skew is unchanged: it comes from
the tree, not from this stage.
