.. ===========================================================================
.. r58_fgd_framer_fifo_depth.rst : FIFO_DEPTH 8 and 10 against the size
.. ===========================================================================

======================================================================
Run r58: fgd_framer at FIFO_DEPTH 8 and 10 (branch fifo8, not on main)
======================================================================

1. Cause
========

The routed design holds 188,028 placed cells (r54, r55) against about
170,000. The specification sets FIFO_DEPTH, accepted from 8 to 12, to the
value whose placed total comes nearest to 170,000, and checks it again after
the first routed run. The frozen RTL has 12. This run measures depths 8 and
10 before any RTL change.

2. Change
=========

The default of ``FIFO_DEPTH`` in ``rtl/fgd_framer.sv`` was set to 8 (commit
57cc03e on the branch ``fifo8``, build ``/var/cache/lajes-fifo8``) and to 10 in a
scratch worktree (``/var/cache/lajes-fifo10``), both from commit 1ce2157.
Nothing else changed. Run:

* ``signoff run signoff/fgd_framer.toml --only design,bench`` and
  ``signoff run signoff/lajes_fgd.toml --only design,bench`` at depth 8;
  the top's bench again at depth 10;
* ``make fgd_framer-final fgd_framer-views fgd_framer-image`` at depth 8
  (4 threads, 50 min, beside the clean-checkout run r57).

No sign-off run beyond the bench and no top layout were run. The FIFO
pointer proofs (``make proof-fifo``) take every depth from 8 to 12 and were
not run again.

3. Figures
==========

The partition at the two depths is compared below (depth 12 from the main
build, runs r09 and r34).

.. list-table:: fgd_framer by FIFO_DEPTH
   :header-rows: 1

   * - Figure
     - 12 (frozen)
     - 10
     - 8
   * - Synthesized cells
     - 14,042
     - not run
     - 12,094
   * - Synthesized area
     - 2,039.1 um2
     - not run
     - 1,733.6 um2
   * - Placed cells after routing, taps aside
     - 18,357
     - not run
     - 15,659
   * - Tap cells (the outline follows the synthesized area)
     - 816
     - not run
     - 751
   * - Flow timing after extraction, core_clk setup and hold
     - +106.7, +0.3 ps
     - not run
     - +88.3, -3.7 ps
   * - Router violations at the end
     - 0
     - not run
     - 0
   * - Partition bench (16 items)
     - pass
     - not run
     - pass
   * - Top bench, words sent in test mode before the underflow
     - 37
     - 24
     - 8
   * - Top bench (24 items)
     - pass
     - 23 of 24
     - 23 of 24

Synthesis gives 487 cells an entry (1,948 for four). After routing the
partition is 2,698 cells smaller at depth 8, since fewer flops also need
fewer hold buffers, which would put the total near 8 x 15,659 + 41,172 =
166,444 if the top were unchanged (an estimate: the smaller outline moves
every partition pin and the top was not built).

The top bench fails at both depths on the same item::

    ERROR 3146.000 ns test=scan: instance 0 sent 8 words on scan_clk,
    expected row 0 of frame 0 at least

In test mode the core and transmit sides share ``scan_clk``, so an instance
reads 160 bits a cycle against 128 written and underflows. It starts reading
at a fill of FIFO_DEPTH - 2 words, so a shallower FIFO underflows sooner.
The test requires row 0 (34 words) to leave exact before the underflow,
which depth 12 meets and depths 8 and 10 do not.

4. Outcome
==========

Depth 8 comes nearest to 170,000, but it fails the top testbench's scan
test, and depth 10 fails it too. The test stays as it is, so FIFO_DEPTH
stays at 12, and the placed-cell excess stays open. The depth-8 partition
would also need its hold closed (-3.7 ps in the flow) and the top
floorplanned again around its smaller outline.
