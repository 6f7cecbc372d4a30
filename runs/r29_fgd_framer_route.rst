.. ===========================================================================
.. r29_fgd_framer_route.rst : partition routed to GDS
.. ===========================================================================

==========================================
Run r29: fgd_framer Route and Final
==========================================

1. Cause and fix
================

The first detailed route (run r27) left 862 violations after its second
iteration at about 30 minutes an iteration on four threads. Its global route
had no overflow, but it put the signal demand on the two lowest layers, 42%
of M2 and 43% of M3, while M4 to M6 stayed at 18%, 15% and 7%. Most of the
router's violations were end-of-line keep-out and spacing on M2 and M3,
where the pin access vias land.

Run r28 held back more of M2 and M3 in global routing (adjustments of 0.55
and 0.45 in place of a flat 0.25), so that the router moved wire up to M4 and
M5. Global routing is now a stage of its own that saves its database, and the
detailed route runs on eight threads.

The following table compares the global route of the two runs.

.. list-table:: Global route demand by layer
   :header-rows: 1

   * - Layer
     - r22 (flat 0.25)
     - r28 (0.55, 0.45, 0.2)
   * - M2
     - 41.9%
     - 53.0% of a smaller capacity (27,504 against 39,206)
   * - M3
     - 43.4%
     - 51.8% (52,519 against 64,334)
   * - M4
     - 17.7%
     - 28.0%
   * - M5
     - 15.2%
     - 26.2%
   * - M6
     - 6.8%
     - 6.5%

2. Result
=========

The router's own lines are::

    [INFO DRT-0199]   Number of violations = 4465.
    [INFO DRT-0199]   Number of violations = 648.
    [INFO DRT-0199]   Number of violations = 475.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:00:21, elapsed time = 00:49:02, memory = 5181.70 (MB), peak = 7269.12 (MB)

The final stage wrote the database, the GDS and one SPEF, and the view stage
wrote the abstract (47.79 x 90.18 um) and one Liberty view a corner, each in
a session of its own. The flow's timing after extraction, with the one SPEF
read for both corners, is below. Hold is short by under 3 ps at FF on scan
input paths between FIFO entries on different clock gates. The sign-off run
judges these figures with its own extraction.

.. list-table:: Flow timing after extraction (ps)
   :header-rows: 1

   * - Clock
     - Setup WNS (SS)
     - Hold WNS
   * - core_clk
     - +87.8
     - -2.9
   * - tx_clk
     - +188.6
     - -1.1

The design holds 17,592 cells besides 13,517 fill and decap cells and 816
taps, 2,735 um2 at 68% of the core. Of the 4,221 repair buffers, about 3,400
are hold buffers on scan input paths.
