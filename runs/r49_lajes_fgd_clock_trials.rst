.. ===========================================================================
.. r49_lajes_fgd_clock_trials.rst : two clock trials judged by flat timing
.. ===========================================================================

==============================================================
Run r49: lajes_fgd Clock Trials for Flat Timing (not taken)
==============================================================

1. Cause
========

Flat timing of the r45 netlists fails in shift mode inside the partitions
(hold -94.9 ps at SS, -84.1 ps at FF) and in functional mode on setup
(-22.3 ps at SS, a configuration register of the top into a partition's
frame generator) and on skew (165.5 ps at SS over every sink). Two changes
of the clock scripts were tried on copies of the r45 databases, each judged
by the flat timing script on placement estimates (``make
check-flat-timing-estimate``, both levels estimated from their databases:
the partition from its routed database r34). The scripts are commit c715891
on the branch ``scanclk-proto``; neither is on main.

2. Partition scan clock pins (groute_shift)
===========================================

In shift mode a partition's transmit side runs on ``scan_clk`` from its
``scan_clk`` pin, which the port drives, and its core side on the core
tree through its ``core_clk`` pin. The partition's shift constraints put
one clock on both pins at once. The trial measured both pins' arrival of
``scan_clk`` at SS in the shift session of ``groute_shift.tcl`` and put
delay buffers (BUFx2) in front of each ``scan_clk`` pin until it met its
``core_clk`` pin: 43 buffers, every pair within 10 ps (``scan_clk`` pins
from 202.6 to 301.3 ps before, 371.0 to 402.1 ps after).

OpenSTA passes only the falling edge through a clock gate whose test enable
is held at 1, so the ``core_clk`` pins were read at the falling edge less
half the period.

.. list-table:: Flat timing, shift mode, worst hold inside a partition (placement estimates)
   :header-rows: 1

   * - Database
     - SS
     - FF
   * - r45 global route (``7_groute_shift.odb``)
     - -67.5 ps (u_framer3, read pointer into its synchronizer)
     - -70.9 ps (u_framer3)
   * - with the 43 buffers
     - -51.6 ps (u_framer3, write pointer into its synchronizer)
     - -19.4 ps (an ingress port; -19.1 ps inside u_framer0)

The miss changed direction rather than closing. The two pins are now met,
but their paths part at the ``scan_clk`` port, about 550 ps from the flops,
and 5% OCV on each side leaves some 50 ps that clock reconvergence
pessimism removal cannot take back (5.1 ps in the path read). The
partition's own run has the two pins on one ideal clock, so there is no
such spread.

Every endpoint listed inside the partitions in both runs is the D pin of a
synchronizer's first stage, a scan flop whose SE is held at 1 in shift mode. The kit's
SDFH cells give those hold checks the conditions ``!SE * SI`` and
``!SE * !SI``; OpenSTA times them with SE at 1 all the same (a lone
partition session on the r34 netlist: the check on
``u_fifo.u_read_code_sync.meta[1]`` is reported while SE reads 1). In a
shift cycle those D pins are not captured.

Read afterwards on the extracted r45 netlists, with the flat timing script
of commit fa17b2e, which lists every endpoint under the limit: in shift
mode 121 endpoints missed hold at SS (120 D pins: 39 synchronizer first
stages inside the partitions and 81 top flops; one SI pin, -4.2 ps) and
427 at FF (387 D pins, 59 of them inside the partitions; 9 SI pins, worst
-8.3 ps; 31 SRAM write and address pins). With the checks from CLK to D
disabled on the scan flops whose SE reads 1 (all 35,288 in shift mode),
the worst hold inside a partition is +24.8 ps at SS and +0.3 ps at FF, the
partition's own sign-off figures, and the top keeps its SI and SRAM misses
(-4.2 ps at SS, -14.7 ps at FF on ``u_staging0.u_sram.u_low/wdata_in[19]``).

3. Partition insertion at the midpoint (cts)
============================================

The branch balance of ``cts.tcl`` brings each partition pin to the target
less the partition's internal latency, taken as the latest clock tree path
of its view (201.1 ps at SS), while every other group is taken at its mean
arrival. The trial took the midpoint of the view's earliest and latest
paths (174.7 ps at SS) and built the tree again from the r44 placement.

.. list-table:: Flat timing, functional mode at SS, after the tree (placement estimates)
   :header-rows: 1

   * - Tree
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Skew over every sink
     - Flow setup at the tree
   * - r44 (latest path)
     - -51.5 / -468.0 ps
     - -33.3 / -3436.9 ps
     - 179.1 ps
     - +17.8 ps
   * - midpoint
     - -56.0 / -267.5 ps
     - -18.8 / -755.8 ps
     - 162.3 ps
     - +3.2 ps

Skew and the totals fell, but the worst setup path (configuration into a
frame generator, through the partition's input hold buffers) did not, and
the top's own setup against the views lost 14.6 ps, since the partitions'
outputs now launch later. Not taken.

4. Decision
===========

Neither change goes to main. The shift-mode misses inside the partitions
were D checks that the kit's conditions switch off with SE at 1; the flat
timing script now disables them on every scan flop whose SE reads 1 (commit
fa17b2e). The functional-mode setup and skew stay open in
``signoff/pending`` (``flat_timing``, ``top_clock_figures``). Machine: the trials ran beside the post-route repair of
r48 with 4 threads each.
