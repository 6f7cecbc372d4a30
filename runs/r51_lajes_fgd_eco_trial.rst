.. ===========================================================================
.. r51_lajes_fgd_eco_trial.rst : post-route repair trial, enables and slew
.. ===========================================================================

======================================================================
Run r51: lajes_fgd Post-Route Repair Trial (branch eco2, not on main)
======================================================================

1. Cause
========

The whole sign-off run r50 of the r48 database failed only on electrical:
9 pins over the 0.32 ns slew limit at SS, the configuration nets to all
eight partitions among them, and the enable net of regional gate 7, which
runs 136 um from its flop since the tree builder moved the gate. On the r48
database ``repair_design -slew_margin 25`` (a session without routing) left
only that enable net over the limit; its dont_touch keeps repair off it.

2. Change (commit 71d2e4e on the branch ``eco2``)
=================================================

``eco.tcl`` as on main (b64b863) with two changes:

* Before the repairs, each regional gate's enable flop is placed one row
  below its gate (8 flops, each with no inverter between), and legalized
  with the new cells.
* The slew repair works to 25% under the limit instead of 10%.

The stage ran from the extracted r45 route in a copy of the build
(``/var/cache/lajes-eco2``), then ``final.tcl``, from 22:53 to 01:20, beside
the sign-off runs of r50.

3. Figures
==========

Repair: 155 slew violations found, 151 buffers and 46 resized cells; 806
hold endpoints, hold +12.0 ps before the route (extracted parasitics,
estimates on changed nets); 1,025 new, resized or moved cells. Detailed
route: 10,040, 1,688, 1,383, 36, 11, 11 and 0 violations in 2 h 16 min.

Final stage (flow extraction)::

    core_clk   setup_wns  18.751667  hold_wns -15.522944
    core_clk at slow: 468.7 to 538.3 ps (69.6 ps); at fast 271.3 to 329.6 ps
    Router: +330.4 ps (granule 0 to instance 7), +396.2 ps (7 to 0)

Sign-off ``--only slack,electrical,clocks`` on it (the worktree's build):

* electrical: one pin over at SS, ``place11986/Y`` 0.3236 ns against
  0.32 ns (9 pins, worst 0.385 ns, in r50);
* slack: setup +18.8 ps, hold -15.5 ps at FF and -5.5 ps at TT in both
  modes. The two worst endpoints are the moved enable flops
  ``u_clock_root.gate_disable[5]`` and ``[1]`` (from staging flops on their
  scan chain).

4. Reading
==========

The moved flops kept the extracted parasitics of their old nets through
the repair, so the hold repair saw their old clock and data wires; only
after the route did their clock, now 136 um further along the top tree's
leaf, show. The move belongs before the route (after the tree, where the
repair sees the estimate of the new place), or the repair must take
estimates for every net of a moved cell. The 25% slew margin left one pin
3.6 ps over after the route. Not taken to main; the build of r48 and its
sign-off r50 stand.

5. Gates held at the root (tree trial)
======================================

A second trial kept the gates where place.tcl puts them: cts.tcl
with the root cells FIRM through clock_tree_synthesis (commit 97823f9 on
the branch scanclk-proto), from the r44 placement. The gates stayed
beside their flops (gate 7 at x = 226.1 um, its flop one row above), but
their clock nets then run from the root to each region, and the tree's
target rose to 694.5 ps at SS (all sinks 661.5 to 715.4 ps), over the
595 ps limit of every sink (517.4 ps target with the gates moved). So the
gates belong near their regions, with their enable flops placed beside
them there before the tree, not at the root. Not taken.
