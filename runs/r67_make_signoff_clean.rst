.. ===========================================================================
.. r67_make_signoff_clean.rst : make signoff from a clean checkout of b438be4
.. ===========================================================================

======================================================================
Run r67: make signoff from a Clean Checkout of b438be4
======================================================================

1. Purpose
==========

The top's sign-off (run r61) was made on r60, a copy of the clean build of
run r57 with the Vt-swap stage and the stages after it run again by the
flow of commit e00016d. This run builds every level again from a fresh
clone of commit b438be4, whose flow inputs are those of e00016d, into an
empty build folder (``/var/cache/clean-signoff3``, build
``/var/cache/lajes-clean-build3``), with ``make signoff`` at the pinned 4
threads. It started at 20:06 and ended at 02:14 with all 11 steps
passed::

    PASS  lajes_fgd_signoff      6152 s  SIGNOFF PASS
    signoff: 11 passed, 0 open or failed

2. Steps finished
=================

The steps are listed below. The first version of this record was
committed while the top's sign-off and the later own checks still ran.

.. list-table:: make signoff steps
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``fgd_framer_layout``
     - PASS
     - 3,944 s
   * - ``fgd_framer_signoff``
     - SIGNOFF PASS
     - 2,473 s
   * - ``lajes_fgd_layout``
     - PASS
     - 11,946 s
   * - ``floorplan``
     - PASS
     - 10 s
   * - ``clock_tree``
     - PASS (the partition only, as at b438be4)
     - 45 s
   * - ``flat_timing``, with its self-test
     - PASS
     - 1,947 s
   * - ``slvt``, ``scan_shift``, ``four_state``, ``handoff``
     - PASS
     - 8, 263, 14 and 2 s
   * - ``lajes_fgd_signoff``
     - SIGNOFF PASS, 29 checks, record within 2% of r61
     - 6,152 s

3. Comparison with the databases of r34 and r60
===============================================

The partition's netlist and DEF are byte-identical to those of r34, and its
final timing and cell reports are the same files. The top's netlist and DEF
are byte-identical to those of r60. Its SPEF differs only in the date line,
and its GDS only in the dates of the library and structure records (the
GDS record streams with those dates blanked have the same MD5 digest). The
post-route repair's reroute passed through 10,424, 1,852, 1,494, 19 and 0
violations, as in r57, and the Vt-swap stage made the same 18 swaps::

    Vt swap: u_framer7/cfg_frame[4] from 102.875 to 91.242 ps, place14413 to BUFx5_ASAP7_75t_L
    core_clk   setup_wns  17.259748  hold_wns   5.600409

The design that the current flow builds from a clean checkout is therefore
the one that the whole sign-off run r61 passed (29 checks) and that the own
checks of r62 and r65 passed. The branch report of the clock tree stage
differs from r57's by 0.1 to 0.2 ps in a few mean arrivals, while the tree
database's cell and timing reports are identical; the cause was not
looked into.

4. Flat timing and sign-off
===========================

The four sessions of the flat-timing step ended in CHECK PASS with the
figures of r62: core_clk skew 97.2 ps at SS and 71.7 ps at FF, setup
+30.5 ps, hold +14.2 ps at SS and +0.3 ps at FF; its three self-test cases
were rejected as they must be::

    core_clk   all sinks            33874      412.2      585.7      173.6       97.2       88.6       97.2
    PASS  core_clk skew, top and partitions          97.2 ps  limit <= 100.0 ps

The top's sign-off gives r61's figures (setup +17.3 ps, hold +5.6 ps,
power 228.7 mW) and passes its record comparison (19 of 19 items). The
sign-off command's ``lock`` item compares the limits with a lock beside the
checkout; the fresh clone has none, so the item read "not applicable", as it
does in the clones that CI runs in. It passed in r61, run in the working
checkout.
