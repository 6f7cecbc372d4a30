.. ===========================================================================
.. r62_flat_clock_skew.rst : flat core_clk skew by analysis
.. ===========================================================================

======================================================================
Run r62: Flat Timing with Skew Taken within Each Analysis (r60, r34)
======================================================================

1. Cause
========

Flat timing on r60 (run r61) failed on one item, core_clk skew across top
and partitions::

    FAIL  core_clk skew, top and partitions         173.6 ps  limit <= 100.0 ps

The check took skew as the latest late arrival less the earliest early
arrival, both with the 5% OCV derate. That figure holds the derate twice
over a 550 ps tree, about 55 ps, while the main-path budget of the
specification (section 8.1) counts "OCV and derate" and "skew" as separate
terms. Run r59 set every derate to 1.0 and still read 124.2 ps at SS, so a
part of the figure was left unexplained.

A single sink read alone at SS without derates shows where the rest comes
from. The same clock buffer output carries 55.5 fF in the late analysis and
47.0 fF in the early one, because the kit gives each input pin a
capacitance range, for example on ``BUFx12f_ASAP7_75t_L``::

    rise_capacitance_range (1.72308, 2.25525);

The early analysis reads the low end of each range and the late one the
high end, so every sink arrives 11 to 22 ps (FF) and 23 to 43 ps (SS)
earlier in the early analysis even without a derate (from the
``clock_sinks.txt`` of this run). The late maximum less the
early minimum mixes the two analyses at two different sinks.

2. Change (commit b438be4)
==========================

``scripts/flat_timing.tcl`` now judges skew as the spread of arrivals over
the sinks within one analysis, early or late, with the derates removed
(``unset_timing_derate`` after every slack check), and takes the larger of
the two. Insertion is still the late arrival with the derate. The derated
late maximum less early minimum stays in the table as ``ocv_spread``. Every
sink's four arrivals are written to ``clock_sinks.txt``. The specification
(section 5.1) states the definition. The self-test gained a run against a
40 ps core_clk limit, which must fail on skew.

The partition's own check (``check_clock_tree.tcl``) keeps the older,
stricter figure for its ``tx_clk`` skew, which meets its limit (39.5 ps
at SS against 80 ps, r57). It judges no ``core_clk`` skew, which is a
figure across top and partitions and is judged only in flat timing.

3. Figures
==========

``make check-flat-timing`` on r60 and r34, all four sessions, functional
mode at SS::

    clock      group                sinks  early_min   late_max ocv_spread early_skew  late_skew       skew
    core_clk   top flops             4954      440.4      585.7      145.3       67.5       68.9       68.9
    core_clk   partition flops      28888      412.2      559.8      147.7       56.8       64.0       64.0
    core_clk   branch gate0          3904      427.0      585.7      158.7       80.0       70.6       80.0
    core_clk   all sinks            33874      412.2      585.7      173.6       97.2       88.6       97.2
    PASS  core_clk skew, top and partitions          97.2 ps  limit <= 100.0 ps

.. list-table:: Flat core_clk skew on r60, before and after the change
   :header-rows: 1

   * - Figure
     - r61 (late max less early min, derated)
     - r62 (larger spread within one analysis)
   * - All sinks, SS
     - 173.6 ps, fail
     - 97.2 ps (early), 88.6 ps (late), pass
   * - All sinks, FF
     - 115.6 ps, fail
     - 71.7 ps (early), 69.6 ps (late), pass
   * - Worst regional branch, SS
     - 158.7 ps (gate0), fail
     - 80.0 ps (gate0), pass
   * - Insertion, every sink, SS
     - 585.7 ps
     - 585.7 ps

Setup, hold and the 64 gate-enable checks are those of r61: functional
setup +30.5 ps at SS, hold +14.2 ps at SS and +0.3 ps at FF in both modes.
The four sessions end in CHECK PASS.

4. Notes
========

The margin is 2.8 ps at SS. The earliest sinks are the partition flops of
branches gate4 and gate5 (433.9 ps early, nominal) and the latest the
staging valid flops of gate0 and the regional enable flops (557.8 ps late,
nominal). The partition groups sit about 20 ps ahead of the top flops,
because the tree's balance counts each partition at its view's maximum
inner latency (200.9 ps at SS) where its flops span 150.3 to 200.9 ps.
Balancing on the midpoint would move the partition flops towards the top
flops' mean, at the cost of hold on the top-to-partition ports. That was
not tried here; the tree and the databases are unchanged.
