.. ===========================================================================
.. r48_lajes_fgd_eco.rst : post-route repair of r45 with a whole reroute
.. ===========================================================================

=====================================================================
Run r48: lajes_fgd Post-Route Repair and Reroute (Stages eco, final)
=====================================================================

1. Cause
========

Sign-off on the routed top r45 (run r46) failed on hold after extraction
(-14.7 ps func at FF, -16.6 ps shift at FF) and on the slew of 69 pins at
SS (worst 0.408 ns on the broadcast net ``frame[6]``). The repair stage
``eco.tcl`` fixes both on the extracted routes (r43, r47), but a detailed
route of the touched nets alone stalled at 249 violations (r47): nets that
kept their wires had no guides, so the router could not move them, and each
of its passes took as long as a pass of a whole route.

2. Change (commit b64b863)
==========================

* After the repair and the incremental global route, every signal net loses
  its wires and keeps its guides (40,739 nets; every net of ``7_route.odb``
  with pins on two or more cells has a guide, read by a separate session,
  and the stage now stops on one without). The router lays the whole block
  again, as ``route.tcl`` does.
* Slew is repaired with a 10% margin (``repair_design -slew_margin 10``),
  ``scan_mode`` and ``scan_en`` free.
* ``final.tcl`` reads ``7_eco.odb``: the repair is in the chain to GDS.

3. Repair (extracted routes of r45, SS, TT and FF loaded)
=========================================================

From the stage log (``make lajes_fgd-eco``, 19:08 to 21:32)::

    Clock slew: 0 clock nets with pins over 55.0 ps at TT
    [INFO RSZ-0034] Found 60 slew violations.
    [INFO RSZ-0039] Resized 22 instances.
    [INFO RSZ-0038] Inserted 34 buffers in 38 nets.
    [INFO RSZ-0046] Found 797 endpoints with hold violations.
      0 | ... | -14.715 | -283.086 | u_staging0.u_sram.u_low/wdata_in[19]
      final | ... | 12.005 | 0.000 | u_staging0.stg_data[121]$_DFF_P_/SI
    ECO: 863 new or resized, 0 moved; 1693 nets cleared
    ECO: wires destroyed on 40739 nets; 0 nets with pins and no guide

Of the 863 cells, 807 are BUFx2 (hold; the repair's own closing line counts
its last pass only, 45), the rest slew buffers and resized drivers. Before
the route the stage read setup +22.0 ps and hold +12.0 ps (extracted
parasitics, placement estimates on the changed nets).

4. Detailed route
=================

Eight threads, peak 30.6 GB, 2 h 17 min (r45's route of the same block:
2 h 22 min):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 10,080
     - 1,733
     - 1,298
     - 20
     - 4
     - 4
     - 0
   * - Minutes
     - 44.8
     - 55.8
     - 21.4
     - 10.9
     - 1.3
     - 0.3
     - 2.8

The first two passes ran beside the clock trials of r49 and the CI run of
commit 63adf86, which took some of the cores.

5. Final stage (flow extraction, ``8_final.timing.txt``)
========================================================

::

    core_clk   setup_wns   9.602874  hold_wns   6.727729
    core_clk at slow: all 4978 sinks 469.7 to 536.5 ps, skew 66.8 ps
    core_clk at fast: all 4978 sinks 271.9 to 333.8 ps, skew 61.9 ps
    Router: granule 0 to instance 7, worst setup slack 331.7 ps
    Router: granule 7 to instance 0, worst setup slack 397.1 ps

Hold went from -14.7 to +6.7 ps, 5.3 ps under the repair's 12 ps margin
after the new routes. Setup went from +22.0 to +9.6 ps: the whole block was
routed again, so every path's wires changed. The sign-off runs on this
database are run r50.
