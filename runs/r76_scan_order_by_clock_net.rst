.. ===========================================================================
.. r76_scan_order_by_clock_net.rst : scan chains ordered by clock net
.. ===========================================================================

=======================================================
Runs r76 and r77: Scan Chains Ordered by Clock Net
=======================================================

1. Cause
========

In the partition of run r70, 3,100 of the 3,342 ``HB4xp67`` hold buffers
drive scan inputs: 1,815 on FIFO entries, 936 on skid entries, the rest on
the gearbox and the transmit registers (count from the r70 netlist, load
pins of every ``hold*`` cell). A chain link is a flop's ``QN`` wired
straight to the next flop's ``SI``, about 28 ps at FF, so hold on it
depends only on the clock paths of its two flops. The chains are stitched
by location at placement, before the tree exists.

2. What sets hold on a chain link
=================================

A first trial ordered windows of eight neighbours in each chain by falling
clock arrival at FF, so that no link inside a window captures later than
it launches. On r70's placement the tree stage then inserted 2,089 hold
buffers against 2,882 (run r76, first start, cts stage only). On that
database every flop-to-flop chain link was classed by the difference of
the two flops' early clock arrivals at FF and by whether its two flops
hang on the same clock net:

.. list-table:: Chain links after the first trial's tree stage, r70 placement
   :header-rows: 1

   * - Link
     - Without a hold buffer
     - With a hold buffer
   * - Both flops on one clock net
     - 515
     - 0
   * - Flops on different clock nets
     - 1,490
     - 1,785

Most links had arrival differences within 5 ps either way, and about half
of them still needed a buffer. Hold is timed from the launching flop's
early clock path to the capturing flop's late one. Where both share a
clock net the common path's pessimism is removed up to that net and
nothing is left; across clock nets the early and late trees differ by more
than the link's clock to QN can cover (the kit's Liberty gives each clock
input a capacitance range, which alone puts the early analysis 23 to 43 ps
before the late one at SS, run r62). The order by arrival does not help
there; keeping links on one clock net does.

3. Change (branch scan-order for the partition, part-eco for the top)
=====================================================================

``flow/common/scan_reorder.tcl``: ``reorder_scan_chains`` runs after the
tree, before timing repair. It traces each chain from its scan input
(through port and hold buffers), cuts it into runs of flops between lockup
latches, and orders each run's flops by the clock net at their ``CLK``
pin, the nets in the order in which the stitched chain first reaches them
and the flops of one net by falling clock arrival at FF. The first and
last flop of each run keep their places, so the lockup latches, the
chains' ends and the rule that no chain ends on a synchronizer's first
stage stay as stitched. Only ``SI`` pins are reconnected, and the stage
stops if a chain's length changes. The partition's ``cts.tcl`` (branch
scan-order) and the top's ``cts.tcl``, after the branch balance (branch
part-eco), call it; each level's cts signature names the file.

4. Partition (run r76, branch scan-order, not on main)
======================================================

The stages from the tree on ran on a copy of the r70 build
(``/var/cache/lajes-scanorder``), beside r75 at low priority. The two
chains' runs hold 238 and 221 clock nets; 3,694 scan inputs were
reconnected.

.. list-table:: fgd_framer on r70's placement
   :header-rows: 1

   * - Figure
     - r70
     - r76
   * - Hold buffers at the tree stage
     - 2,882
     - 454
   * - Hold buffers at the global route (two passes), in shift mode
     - 359 + 95, 6
     - 183 + 44, 6
   * - Setup after the global-route repair, core_clk (ps)
     - +29.4
     - +35.8
   * - Global-route overflow
     - 0
     - 0
   * - Router violations at the end of the route
     - 0
     - 0
   * - Hold buffers of the post-route stage (r75's ``eco.tcl``)
     - 57 (r75)
     - 8
   * - Router violations of the post-route reroute
     - 4,801, 686, 533, 10, 0 (r75)
     - 4,801, 698, 542, 12, 0
   * - Flow setup after extraction, core_clk (ps)
     - +49.8 (r75)
     - +51.5
   * - Flow hold after extraction at FF, core_clk (ps)
     - +1.3 (``scan_out[0]``), +8.8 inside (r75)
     - +1.4 (``scan_out[0]``), +9.7 inside
   * - ``HB4xp67``, ``BUFx2``
     - 3,399, 420 (r75)
     - 695, 420
   * - Placed cells, taps and fill aside
     - 17,518 (r75)
     - 14,818

The r76 column runs on r75's flow (the partition's post-route stage
included) with the reorder added, so r75 is the comparison after routing.
Eight copies of the r76 partition hold 21,600 cells fewer than eight of
r75's.

5. Top (run r77, cts stage only)
================================

The top's cts stage with the reorder after the branch balance ran on a copy
of r73's build (``/var/cache/lajes-topscan``) with the r34 partition
views: 16 chains, 41 to 65 clock nets a chain, 4,066 scan inputs
reconnected; 1,667 hold buffers against r73's 2,198; setup at the stage
+3.9 ps (+3.8), hold +2.8 ps (+1.6). The top's scan inputs held 1,391 of
the hold buffers' loads in r73 after routing, so the top gains less than
the partition: its hold buffers sit mostly on SRAM inputs and ingress
paths. The top run r78 on the r75 partition carries the change.

6. Sign-off and scan shift of the partition
============================================

``signoff run signoff/fgd_framer.toml -j 4 --record`` on the r76 database
(branch scan-order, figures recorded in that branch's ``runs/signoff.csv``):
SIGNOFF PASS, 26 checks, about 45 minutes; setup +51.4 ps, hold +1.4 ps
(``scan_out[0]``), 14,818 placed cells, cell area 2,529.4 um2 (r75
2,804.4), power 6.824 mW (r75 6.911), wire 86,768 um (r75 85,753), IR
drop 0.32%, drc 0, functional port-register spread 8.4 ps (core_clk) and
7.7 ps (tx_clk) at SS, clock-pin slew 28.9 ps at TT.

The project's scan shift check (``make check-scan``) with this partition's
netlist and the top's netlist and stitch report of r73 passes: 16 chains,
35,288 flops in chains, each shifting at its traced length. Sign-off does
not trace chains; this check does.

7. Outcome
==========

Ordering the chains by clock net removes about 2,700 hold buffers from
each partition copy at the same placement, with equal timing and a
partition that signs off; at eight copies about 21,600 cells. It is not in
the design: the top has to be built and signed off on this partition's
views, with the top's own reorder (run r78 shows the top's global route
to fix first). With r76's partition and r73's top the placed total would
be 8 x 14,818 + 36,421 = 154,965 (estimate; the top's own cells change
with the views and its reorder).
