.. ===========================================================================
.. r68_lajes_fgd_hold_buffer_views.rst : the top on the hold-buffer partition
.. ===========================================================================

======================================================================
Run r68: lajes_fgd on the Views of the Hold-Buffer Partition (stopped)
======================================================================

1. Cause
========

Run r64 routed the partition with hold repairs that may use the kit's hold
buffer ``HB4xp67`` and saved 914 placed cells a copy. Its sign-off run (r66)
passed every check but the comparison with the recorded figures. The next
step was the top on that partition's views, with the same hold buffers in
the top's own repairs and the tree balance of run r63 (each partition
counted at the midpoint of its view's tree paths).

2. Run
======

Branch ``hb-mid`` (commits 51bf7fe, b69b103, 573d005; not on main), build
``/var/cache/lajes-hbmid`` with a copy of the r64 partition build. The
partition's stages were up to date. ``make lajes_fgd-final`` rebuilt the top
from synthesis, since the partition's abstract differs from r34's in its
routing obstructions. ``signoff run signoff/fgd_framer.toml --record`` was
started beside it on the r64 partition.

Both were stopped at 03:06, with the top's global-route stage just started
and the partition's sign-off through coverage (every item passed so far),
once the clock-tree stage's report showed:

.. code-block:: text

   6_cts.timing.txt
   core_clk   setup_wns -53.481331  hold_wns   0.203060
   tns            -131.1

   6_cts.setup.rpt, slow corner
   u_framer7/core_clk -> scan_out[14]    -53.5 ps
   u_framer0/core_clk -> scan_out[0]     -52.7 ps
   u_framer1/core_clk -> scan_out[2]     -16.0 ps
   u_framer6/core_clk -> scan_out[12]     -8.9 ps

On the same placement with the r34 views the worst path at this stage was
+13.2 ps (r60), and +3.9 ps with the midpoint balance (r63).

3. Cause of the misses
======================

Every failing path starts in a partition's timing view at ``scan_out[0]``
and runs 1,000 to 1,750 um to a top ``scan_out`` port beside the keep-out,
which the top times in the functional mode at an output delay of 470 ps.
The view's clock-to-output arc of ``scan_out[0]`` at the smallest slew and
load of the slow view:

.. list-table:: ``fgd_framer_slow.lib``, ``scan_out[0]``
   :header-rows: 1

   * - View
     - Rise
     - Fall
   * - r34 (BUFx2 hold buffers)
     - 321.6 ps
     - 322.2 ps
   * - r64 (HB4xp67 allowed)
     - 380.7 ps
     - 401.8 ps

Inside the partition (``report_checks -to scan_out[0]`` on each 8_final
database with its SPEF at SS) the path from the last chain flop holds one
hold buffer before the port buffer: ``hold4824`` (``BUFx2_ASAP7_75t_R``,
34.0 ps) in r34, ``hold4303`` (``HB4xp67_ASAP7_75t_R``, 114.4 ps) in r64.
The partition's budget for ``scan_out`` is an output delay of 320 ps, as for
the status outputs, which leaves 427 ps of setup slack in r34 and 351 ps in
r64. The hold repair keeps each path's setup slack within the stage's own
constraints, so it took the slower cell there, where only the top sees the
setup. The hold-buffer saving therefore needs a partition budget for
``scan_out`` that reflects the top's path to its port.

4. Outcome
==========

Not taken. The top is rebuilt on the r34 views, with its own hold repairs
allowed the hold buffers and the midpoint balance (run r69). The partition
is run again with the hold buffers and a ``scan_out`` budget derived from
the top's port and route, 720 ps (branch ``part-hb``, run r70).
