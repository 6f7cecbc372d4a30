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

2. Change (commits f4686eb, 2581b9b, FIXME)
===========================================

* ``cts.tcl`` runs twice. The first session (``cts_probe.tcl``) builds the
  tree on the placed database and writes where the tree builder put each
  regional gate (x = 115.5 to 317.9 um, y about 77 um, within 0.6 um of
  where r44's tree put them). The second puts each gate there, with its enable flop in the row
  above it, and builds the tree; the builder moves each gate once more, by
  23 to 56 um (to y about 99 um), and each enable flop then moves into the
  row above its gate before the tree's repair and legalization; the tree's
  target was 524.9 ps at SS (517.4 ps in r44). Trials on the r44 placement:
  with the gates held FIRM at the probed places the tree's target rose
  from 517.4 to 553.5 ps at SS; left free and followed by their flops,
  526.4 ps, with every flop within 1.2 um of its gate.
* ``root_cells.tcl`` holds the root-cell procedures of ``place.tcl`` and
  ``cts.tcl``, so the placement stage ran again (same placement code).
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

FIXME

4. Reading
==========

FIXME
