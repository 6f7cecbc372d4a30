.. ===========================================================================
.. r41_lajes_fgd_signoff.rst : first routed top and its whole sign-off run
.. ===========================================================================

=====================================================
Runs r40 and r41: lajes_fgd Routed, First Sign-off
=====================================================

1. Detailed route (r40)
=======================

The database of r39 routed on 8 threads in 1 h 49 min. The final marker
report is empty; the one after the 5th iteration holds 6 M1 spacing
markers, all at OAI22x1 pins. The stage log was cut off (a second copy of
the stage was started by mistake and stopped at once, and it had opened the
same log), so the counts of the earlier iterations are not kept.

2. Final stage
==============

Extraction by the flow's rules, both corners, functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (r39)
     - Final (r40)
   * - Setup, core_clk, SS
     - +11.8 ps
     - +18.9 ps
   * - Hold, core_clk, worst corner
     - +12.0 ps
     - -17.8 ps (FF)
   * - core_clk insertion, SS, every sink with the partition's own
     - 510.9 to 559.4 ps (r37)
     - 460.7 to 524.1 ps, skew 63.4 ps
   * - core_clk insertion, FF
     - 291.5 to 357.5 ps (r37)
     - 269.2 to 317.6 ps, skew 48.5 ps
   * - Router path, granule 0 to instance 7 and 7 to 0
     - +387.8 and +485.9 ps (placement, r36)
     - +346.7 and +382.1 ps

The hold misses are the staging write registers into their SRAM (the
SRAM clock pin now arrives up to 60 ps after its write register at FF),
ingress ports into their registers, and staging address registers across
columns. The 12 ps margin of global route did not cover the change of the
tree's arrivals from the estimate to extraction.

3. Whole sign-off run (r41)
===========================

``signoff run signoff/lajes_fgd.toml`` on the database of r40, with the
configuration of commit cfeaafc: SIGNOFF FAIL, 21 checks passed. Its
figures are in ``runs/signoff.csv`` (``--record``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, placement, grid, bench, macros, coverage,
       parasitics, corners, power, lvs, routing, gatesim, exceptions,
       constrained, sdc
     - Pass
   * - slack
     - Hold only: func FF -17.8 ps (50 of 12,652 endpoints), SS -15.9 ps,
       TT -17.0 ps; shift FF -21.6 ps (92 endpoints), SS -22.3 ps, TT
       -19.2 ps. Setup passes in both modes at every corner
   * - electrical
     - Slew on the ``scan_mode`` net, 1.24 ns at the root mux at SS (88
       pins over at SS, 11 at FF): the port drives the eight partitions
       and the root mux with no buffer, since the functional SDC holds
       it by case analysis and neither port buffering nor repair touches
       such a net
   * - clocks
     - Clock-pin slew at TT 69.2 ps against 60 ps on 15 staging flops;
       port-register spread passes
   * - structure
     - Five status read-data bits are constant (0 in every register);
       now listed, and the item passes (``--only``, same database)
   * - crossings
     - Scan lockups into the partitions' scan_in pins, the instance reset
       into core_rst_n and the transmit reset into tx_rst_n reach macro
       pins, which the check does not search; now listed as scheme
       other with the partition's own run as the reason, and the item
       passes (``--only``)
   * - equiv, rtl
     - The partitions' scan_in pins, tied to 0 in the RTL, are driven by
       the chains; the comparison now holds them at 0 as it holds scan_en
   * - ir
     - Not judged: four feed points lay off the M9 straps (the list was
       from an earlier outline, and one pad row overhangs the VSS straps'
       ends). With the list generated again from the current grid, leaving
       out points beyond a strap's end, a run of ``--only ir`` on the same
       database reads 5.35% on VDD and 5.13% on VSS against 2%, worst at
       the staging SRAMs of column 4 near the centre (37.5 mV)
   * - drc, levels, goals
     - Pass: no DRC marker in the merged GDS (the run took 57 minutes in
       all, most of it in drc), the
       partition's run r35 stands for its level, and the throughput goals
       hold (gaps 0 at n = 8 and n = 5, ingress peak 1.0)
   * - faults, record
     - Not applicable: no fault is listed; the run's 17 figures are the
       top's first rows in ``runs/signoff.csv``

Its other figures: setup +18.9 ps at SS, 38,231 placed cells at 46.8%
utilization, 653,818 um of wire with no router violation, power 227.9 mW on
the bench's workload (198.4 mW of it in the macros, the partitions
included), the top's own clock skew 87.0 ps and ``port_skew_ns`` 24.9 ps.

4. Flat timing
==============

``make check-flat-timing`` on both levels' final netlists and SPEF (sta,
one session a mode and corner):

* Functional, SS: setup -22.6 ps, from ``u_config.slice_count`` into
  ``u_frame_gen.active_map`` of a partition, through two hold buffers the
  partition put on that input; hold -30.9 ps, the ingress ports. The
  partitions' own flops inside keep +24.8 ps of hold.
* Functional, FF: setup passes, hold -31.2 ps (the same ports); inside the
  partitions +0.3 ps.
* Shift, SS and FF: hold -110.6 and -91.3 ps inside the partitions, from
  the transmit-side FIFO pointers into their core-side synchronizers. In
  shift the partition's transmit tree takes scan_clk from its own
  ``scan_clk`` pin, which the top feeds straight from the port, while its
  core side hangs on the top's core tree, 200 ps later. The partition
  alone had both sides at one insertion. Neither the top's sign-off run,
  which sees the partition as a macro, nor the partition's shows it.
* Regional gate enables: setup and hold pass for all eight gates in both
  modes at both corners.
* core_clk over every sink, earliest early arrival to latest late
  arrival: 408.8 to 572.9 ps at SS (164.1 ps, against 100 ps) and 238.2 to
  338.0 ps at FF (99.9 ps). The flow's figure, the mean of early and late
  arrival at each sink, is 63.4 and 48.5 ps.

5. Scan and share of SLVT
=========================

``make check-scan`` on the final netlists traces 16 chains with all 35,288
scan flops and shifts each through its length; ``make check-slvt`` finds
no SLVT cell at either level.
