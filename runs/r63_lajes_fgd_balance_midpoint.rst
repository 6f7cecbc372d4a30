.. ===========================================================================
.. r63_lajes_fgd_balance_midpoint.rst : tree balance on partition midpoint
.. ===========================================================================

======================================================================
Run r63: lajes_fgd Tree Balance at the Partition's Midpoint (trial, cts)
======================================================================

1. Cause
========

Flat core_clk skew on r60 is 97.2 ps at SS against 100 ps (run r62), so
the tree has 2.8 ps of margin. The earliest sinks are partition flops and
the latest are top flops. The balance in ``cts.tcl`` brings every group of
sinks to one target and counts a partition pin at its arrival plus the
view's maximum tree path (201.1 ps at SS), while the partition's flops span
its minimum to maximum path (148.4 to 201.1 ps). The partition flops
therefore sit, on average, about a quarter of that span ahead of the top
flops.

2. Change (branch cts-mid, commit 5e43a29, not on main)
=======================================================

``framer_tree_latency`` in ``flow/lajes_fgd/corners.tcl`` returns the
midpoint of the view's minimum and maximum tree path (174.7 ps at SS,
113.0 ps at FF). The balance and the flow's branch report both read it.
Only the ``cts`` stage ran again, on a copy of the r60 build
(``/var/cache/lajes-ctsmid``). Both tree databases were then judged by
flat timing on placement parasitics (``make check-flat-timing-estimate``,
functional mode at SS, partition from its routed database).

3. Figures
==========

.. list-table:: Clock tree stage, before and after
   :header-rows: 1

   * - Figure
     - r60 tree (maximum)
     - Trial (midpoint)
   * - Balance buffers, passes 1 and 2
     - 71 and 26
     - 79 and 29
   * - Partition groups at SS (flow, as counted)
     - 509.0 to 533.2 ps
     - 509.9 to 524.7 ps
   * - Flat core_clk skew at SS, estimate (early, late)
     - 95.0, 82.3 ps
     - 76.6, 62.9 ps
   * - Flat skew, branch gate0, estimate
     - 93.4 ps
     - 59.4 ps
   * - Flow setup after the stage's repair
     - +13.2 ps
     - +3.9 ps
   * - Flow hold after the stage's repair
     - +1.6 ps
     - +0.4 ps
   * - Cells after the stage
     - 51,930
     - 51,910

The estimate gains 18.4 ps of skew at SS. The setup loss is on the
functional ``scan_out`` port paths, which start inside a partition and so
launch later::

    scan_out[0] (output)                 1007.9 1005.5    2.4 (MET)

where the r60 tree's worst was ``u_config.state[6]`` at +13.2 ps.

4. Outcome
==========

Not taken in this run. The change is a tree change, so the top must be
routed and signed off again from the ``cts`` stage (about 3.5 hours of
layout and 1 hour 50 minutes of sign-off), which could not share the
router with the clean-checkout ``make signoff`` that was running. The
figures above are on placement parasitics and are estimates. The next top
rebuild should carry it, with the ``scan_out`` budget watched.
