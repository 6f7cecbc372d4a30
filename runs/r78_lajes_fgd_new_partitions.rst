.. ===========================================================================
.. r78_lajes_fgd_new_partitions.rst : the top on the new partitions' views
.. ===========================================================================

====================================================================
Run r78: lajes_fgd on the r75 Partition, Scan Order by Clock Net
====================================================================

1. Cause
========

The partition of run r75 signs off with 17,518 placed cells (18,357 in
the design). The top has to be built on its views and signed off before it
can join the design. The top's clock tree stage also orders its scan runs
by clock net (run r77), which took its tree-stage hold buffers from 2,198
to 1,667 on r73's placement.

2. Run
======

Branch part-eco at commit fab0e49, build ``/var/cache/lajes-parteco``
(the r75 partition, a copy of r73's top build), ``make lajes_fgd-final
lajes_fgd-abstract`` from 11:28. The partition abstract's obstructions
differ from r34's by 0.3 um, so the top ran again from synthesis; its
netlist differs from r73's only in its header, and placement took
10 minutes.

.. list-table:: lajes_fgd, r73 against r78
   :header-rows: 1

   * - Figure
     - r73
     - r78
   * - Scan inputs reconnected at the tree stage
     - none
     - 4,081
   * - Hold buffers at the tree stage
     - 2,198
     - 1,664
   * - Setup, hold after the tree stage, core_clk (ps)
     - +3.8, +1.6
     - +14.8, +2.6
   * - First global route: overflow, wire length
     - 0, 733,345 um
     - 0, 730,099 um
   * - Global-route repair: electrical buffers, setup buffers, hold buffers
     - 275 in 12 nets, 11, 1,019
     - 263 in 3 nets, 17, 656
   * - End of the first incremental global route
     - routed
     - GRT-0116, stopped

The stage stopped at the first ``global_route -end_incremental`` after the
repair, with ``[ERROR GRT-0116] Global routing finished with congestion``;
the first global route of the same stage had no overflow on any layer
(M2 24.8%, M3 19.6%, M4 18.5% used). No congestion report was written
before the error.

3. Diagnosis
============

A probe session ran the stage to the same point with ``-allow_congestion``
on that incremental route (its ``-congestion_report_file`` wrote nothing)
and saved the database: the incremental route again ended with
``GRT-0115 Global routing finished with congestion``, after the same
repair (656 hold buffers). A whole global route of that saved database,
with the stage's layer adjustments and 30 congestion iterations, routed
all 36,861 nets with no overflow on any layer (M2 24.7%, M3 19.2%, M4
18.9% used; 733,053 um). The congestion is the incremental router's, not
the placement's.

4. Change and outcome
=====================

The top's ``groute.tcl`` now ends each repair's incremental route with
``-allow_congestion`` and follows it with a whole global route, which
still stops the stage on real overflow (``end_repair_route``, branch
part-eco, commit 3e1ae04). The top was not run again on the r75 partition
in this session: from the global route on it takes about three hours and
its sign-off one more. The top runs next on the partition of run r76
(branch order-both, which joins part-eco and scan-order): started at
13:48 on a copy of r76's partition views, and, as a make-consistent
build, with the partition rebuilt from its tree stage, since the
partition's cts signature now names ``scan_reorder.tcl``.

5. The top on r76's views (runs r79 and r80)
============================================

Run r79: worktree at commit c76c737 (branch order-both: part-eco,
scan-order and the ``end_repair_route`` above), build
``/var/cache/lajes-orderboth-top``, the top from synthesis on a copy of
r76's partition views (``make -o`` on the view files, so that make does not
rebuild the partition), from 13:48. Tree stage: 4,165 scan inputs
reconnected, 1,600 hold buffers, setup +9.0 ps and hold +2.7 ps after it;
first global route with no overflow (733,369 um). Before repair the stage
read setup -50.4 ps at SS on 97 endpoints, worst
``u_config.opcode[2]`` to ``u_config.events[5]``, launched at 581.3 ps and
captured at 486.2 ps (r78 read -14.4 ps there, at ``u_framer7/cfg_map[5]``);
why the tree put those two flops 95 ps apart was not traced. The setup
repair then stopped inside the incremental router::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (578, 210) usage=65535 limit=3400

A usage of 65535 is a 16-bit counter below zero; a fix of one such
underflow in incremental global routing is on record in the router's
repository (OpenROAD pull request 4864, 2024), so this is a tool fault of
the incremental router, as r78's was.

Run r80 (probe): the stage's script with every ``global_route
-start_incremental`` and ``-end_incremental`` taken out, so that the
repairs run on the whole global route's parasitics and a whole global
route follows each, on r79's tree-stage database. It ran through: the
electrical repair 274 buffers in 9 nets, the setup repair from -50.4 to
+10.2 ps on its estimates, 451 and then 76 hold buffers, every whole
route with no overflow; after the last route setup -8.8 ps (TNS -16.8 ps)
and hold +1.0 ps at the stage's report. r73's stage ended at -5.0 ps, which
its post-route stages closed. The top's ``groute.tcl`` takes this form on
branch order-both (commit 5216c07). The top's layout and sign-off on r76's
views remain to be run.

6. The make-consistent build of branch order-both
==================================================

On branch order-both at 5216c07 (build ``/var/cache/lajes-orderboth``),
``make`` rebuilt the partition from its tree stage: the same 454 hold
buffers at the tree stage as r76, but 183 and 17 at the global route
(r76 183 and 44) and 30 in the post-route stage (8), 14,812 placed cells,
flow setup +50.0 ps and hold +1.4 ps; the thread counts were r76's, and
the cause of the difference was not found. This partition has had no
sign-off run. The top on it: tree stage 4,081 scan inputs reconnected,
1,672 hold buffers, setup +13.7 ps; the global-route stage with no
incremental routing ran through (597 and 104 hold buffers, no overflow;
setup -7.8 ps, hold +4.3 ps at its end), and the stages after it were
running when the session closed.
