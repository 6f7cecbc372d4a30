.. ===========================================================================
.. r52_lajes_fgd_rebuild.rst : top rebuilt from placement, enables, views
.. ===========================================================================

=====================================================================
Run r52: lajes_fgd Rebuilt from Placement (Stages place to abstract)
=====================================================================

1. Cause
========

The whole sign-off run r50 of the r48 database failed on electrical: 9 pins
at SS over the 0.32 ns slew limit, among them the enable net of regional
gate 7, which ran 136 um from its flop since the tree builder had moved the
gate towards its region (row ``regional_enables``). Flat timing of r48
missed setup by 46.4 ps on ``u_config.slice_count`` into the partitions'
``cfg_map``, where the top, reading the partition's view, saw +9.6 ps. The
view's setup checks are scalars, and they were taken with no slew at the
input: at the 204 ps slew of that pin, the partition's first input buffer
took 72 ps, and the check read 56 ps better than the flat netlist (the
view's -11.3 ps against the flat +44.6 ps from the pin). Two trials of r51
had shown that moving the enable flops after routing broke hold at them,
and that holding the gates at the root raised insertion to 694.5 ps.

2. Change (commits f4686eb to a9fb9cc)
======================================

* ``cts.tcl`` runs twice. The first session (``cts_probe.tcl``) builds the
  tree on the placed database and writes where the tree builder put each
  regional gate (x = 115.5 to 317.9 um, y about 77 um, within 0.6 um of
  where r44's tree put them). The second puts each gate there, with its
  enable flop in the row above it, and builds the tree; the builder moves
  each gate once more, by 23 to 56 um (to y about 99 um), and each enable
  flop then moves into the row above its gate before the tree's repair and
  legalization; the tree's target was 524.9 ps at SS (517.4 ps in r44).
  Trials of variants of this cts.tcl (uncommitted, in a build of their own)
  on the r44 placement: with the gates held FIRM at the probed places the
  tree's target rose from 517.4 to 553.5 ps at SS; left free and followed by
  their flops, 526.4 ps, with every flop within 1.2 um of its gate.
* ``root_cells.tcl`` holds the root-cell procedures of ``place.tcl`` and
  ``cts.tcl``, so the placement stage ran again, with the new partition
  views loaded (the stage's signature names only the partition's LEF).
* The partition's views (``flow/fgd_framer/views.tcl``) take setup at a
  100 ps input slew and hold at none, and each of the 188 data inputs
  carries ``max_transition : 100.0``, which the top's repairs and sign-off
  hold it to. The setup check of ``cfg_map[0]`` at TT went from -25.4 to
  -2.4 ps; hold checks are unchanged. The LEF and netlist are unchanged.
* ``eco.tcl`` repairs slew to 25% under the limit (10% before).
* ``route.tcl`` stops after the router's first pass: its routes serve only
  the extraction that ``eco.tcl`` repairs on, and ``eco.tcl`` routes the
  block again from its guides. Both detailed routes take 12 threads.
* A clock-slew repair by copies of the leaf drivers (fed from the nets
  above them), meant to keep far load groups at the tree depth of their
  neighbours (review finding R10), was tried in ``groute_shift.tcl`` of
  this run and withdrawn before the stage wrote its database: it left 14
  staging clock pins at 64 to 72 ps at TT, over sign-off's 60 ps. Repeaters
  in series, as before, left 2 pins over 50 ps (53.4 and 61.3 ps), which
  the post-route repair's 55 ps pass takes up.

3. Figures
==========

Stages (``make lajes_fgd-final lajes_fgd-abstract``, 02:38 to 06:17, with
the stop of the first ``groute_shift`` session):

* Tree (flow, placement estimates): 502.4 to 550.1 ps at SS, skew 47.7 ps;
  setup +13.2 ps, hold +1.6 ps.
* Global route: no overflow; setup +13.0 ps, hold +10.8 ps at FF after the
  two repairs at 12 ps. ``groute_shift``: repeaters for 8 far load groups
  on 4 clock nets, 2 pins left over 50 ps at TT (53.4 and 61.3 ps).
* Route stage: one router pass, 10,258 violations, 26 min 44 s on 12
  threads (44 min on 8 in r45), peak 26.5 GB.
* Post-route repair: one clock repeater (16 loads of staging0's write gate,
  64.6 ps at TT); 121 slew violations, 178 buffers and one resized cell at
  the 25% margin; 653 hold endpoints; 821 new or resized cells in all.
  Setup +3.7 ps before and -6.4 ps after it (estimates on the changed
  nets). Whole reroute: 10,152, 1,692, 1,322, 30, 2, 2 and 0 violations in
  1 h 15 min on 12 threads (2 h 17 min on 8 in r48), peak 31.5 GB.
* Vt swap (``vt_swap.tcl``): 2 paths under 5 ps, 17 cells to LVT in one
  pass; setup -9.1 to +10.7 ps at SS, hold +1.7 ps unchanged.
* Final stage (flow extraction)::

      core_clk   setup_wns  10.678125  hold_wns   1.665890
      core_clk at slow: 477.1 to 546.5 ps (69.5 ps); at fast 277.5 to 334.4 ps (56.9 ps)
      Router: granule 0 to instance 7, worst setup slack 364.2 ps
      Router: granule 7 to instance 0, worst setup slack 365.4 ps

* Regional gates and their enable flops on ``8_final.odb``: each flop 0.27
  to 1.19 um from its gate.

Sign-off on the database (run r53; ``signoff run --only`` in two runs, not a
whole run, and drc not run):

* slack: setup +10.7 ps at SS (``u_config.slice_count[0]`` to
  ``u_framer0/cfg_map[0]``); hold +1.2 ps at FF in func and -2.4 ps at FF in
  shift, ``ing_data[661]`` into ``u_router.ingress_data[661]`` (1 of 12,668
  endpoints);
* electrical: 0 pins over; worst slew 87.0 ps at ``u_framer7/cfg_frame[4]``
  against the view's 100 ps (9 pins over 0.32 ns in r50); the run failed
  only on the pending row ``lajes_fgd:electrical``, now removed;
* clocks: port skew 12.9 ps at SS, 16.5 ps at TT and 18.1 ps at FF (39.8 ps
  in r50); clock-pin slew 53.4 ps at TT;
* lvs, routing, parasitics, placement (39,838 placed cells), power
  (228.2 mW) and ir (1.71% on VDD, 1.38% on VSS) pass.

Flat timing (``make check-flat-timing`` on the r52 and r34 netlists):
functional setup +24.0 ps at SS (-46.4 ps in r50); hold -11.0 ps at SS and
-13.3 ps at FF, shift hold -6.9 ps at FF, all on ingress registers; shift
at SS passes; all 64 gate-enable checks pass; core_clk skew 175.7 ps at SS
and 117.1 ps at FF; insertion 588.0 ps at most (limit 595 ps).

4. Reading
==========

The enable flops now stand beside their gates near the regions, and the
enable nets no longer break the slew limit; with the 25% margin no pin is
over it. The partition views' setup at a 100 ps input slew turned the flat
setup miss into a pass (+24.0 ps) at the price of a few ps at the top: the
post-route repair's buffers took the configuration path into ``u_framer0``
to -9.1 ps, which the Vt swap closed without a route. The status
registers no longer sit behind a clock repeater in this tree, and port
skew fell to 12.9 ps, within R10's 25 ps at every corner; nothing in the
flow holds them there, so a later tree may move them again. The new tree's
target is 7.5 ps later than r44's, and flat insertion reached 588.0 ps of
595.

Open: one shift-mode hold endpoint at FF (-2.4 ps) on the ingress ports,
whose hold the repair works to on functional budgets; flat hold on the same
ports, read against a different mean arrival; flat skew; the placed total;
drc and the rest of the whole run on this database. The clock-slew repair
by driver copies is not taken (section 2).
