.. ===========================================================================
.. r37_lajes_fgd_groute.rst : top tree and global route on the routed views
.. ===========================================================================

==============================================
Runs r36 and r37: lajes_fgd Tree and Global Route
==============================================

1. Changes
==========

The top was rebuilt from synthesis on the abstract, GDS and three Liberty
views of the routed partition (run r34), in place of the provisional
outline. The outline shrank from 471.6 x 236.0 um to 437.1 x 218.7 um, and
the floorplan check passes all 16 rules (channels 6.21 um).

Three faults of the first tree and route attempts were fixed on the way:

* Placement repair had cloned five regional gates, each clone driving one
  partition pin. The root mux and the gates are now dont_touch except while
  the tree is built and balanced, and setup repair at global route runs
  without gate cloning.
* The partition view checks ``core_rst_n`` against ``tx_clk`` (the instance
  reset into the transmit reset synchronizer), which the top timed as an
  ordinary crossing at -548 ps. The top SDC now bounds each ``core_clk`` to
  ``tx_clkN`` path by one core period without latency, as the partition
  does.
* Electrical repair at global route tried to buffer each regional gate's
  enable net, whose far branch is the scan input of the next chain flop
  (ODB-0370 and RSZ-3006 on the dont_touch gate). That branch now gets its
  own buffer beside the gate before global routing, and the net into ENA is
  held.

2. Result
=========

The tree stage balances every group of sinks to the latest one, with the
partition pin leading by the partition's own insertion read from its view
(201.1 ps at SS, 136.1 ps at FF). The figures per corner are below.

.. list-table:: core_clk insertion at every sink, partition flops included
   :header-rows: 1

   * - Stage
     - SS
     - FF
   * - After the tree (r36)
     - 488.7 to 537.0 ps, skew 48.3 ps
     - 277.9 to 331.7 ps, skew 53.8 ps
   * - After global route (r37)
     - 510.9 to 559.4 ps, skew 48.5 ps
     - 291.5 to 357.5 ps, skew 66.1 ps

Global routing has no overflow on any layer (M2 23.7%, M4 19.1%, M6 19.1%),
and 1,409 nets cross the centre cut of the router band, 52.8% of M4 there.
After repair, setup is +11.1 ps at SS and the router paths at placement were
+387.8 ps (granule 0 to instance 7) and +485.9 ps (7 to 0). Hold is -2.7 ps
at FF, from a staging write register into its SRAM, whose clock arrives
76 ps after the register's. The stage holds 36,788 cells besides fill and
taps, with 12,624 repair buffers, most of them hold buffers on scan inputs
and SRAM inputs.

3. Detailed route (run r38)
===========================

The detailed route of the top ran on eight threads, and its 0th iteration
took 30.6 minutes of the router's own time at 21 to 23 GB::

    [INFO DRT-0199]   Number of violations = 1662.
    [INFO DRT-0267] cpu time = 03:50:22, elapsed time = 00:30:34, memory = 21149.31 (MB), peak = 23180.25 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.

The markers of the 0th iteration are mostly end-of-line keep-out on M2
(1,923) and, unlike the partition, spacing on M1 (966). The route was stopped
during its first optimization iteration, when the time for this run ended,
so the top has no routed database, GDS, extracted timing or whole sign-off
run. The M1 spacing markers are the first thing to read in the next run,
since the partition had almost none.
