.. ===========================================================================
.. r60_lajes_fgd_slew_swap.rst : partition input slew closed by Vt swap
.. ===========================================================================

======================================================================
Run r60: lajes_fgd Partition Input Slew by Vt Swap (vt to abstract)
======================================================================

1. Cause
========

The top's sign-off in the clean-checkout run r57 failed on electrical, one
pin at SS in both modes::

    fail slew/func/SS: 1 pins over; worst u_framer7/cfg_frame[4] 0.1029 ns (at most 0.1)

The partition's views allow 100 ps at each data input. The net runs from
an RVT BUFx5 (``place14413``) to partition 7's configuration input and has
no other load. The post-route repair works slew to 25%
under the limit on the extracted routes, and the reroute after it lengthened
this net past the limit (r54 had read 87 ps at most on a partition input).

2. Change (commit e00016d)
==========================

``vt_swap.tcl`` already swaps RVT cells on setup paths under 5 ps at SS to
their LVT twins, which share footprint and pins, so no route changes. Its
probe session now also measures every partition input at SS on the
extracted routes and swaps the driver of each one over 90 ps to its LVT
twin. The stages from ``vt`` on ran again on a copy of the r57 build
(``/var/cache/lajes-slewtest``, worktree of the branch ``slew-swap``); make
found every earlier stage up to date.

3. Figures
==========

::

    Vt swap: 1 partition inputs over 90.0 ps at SS
    Vt swap: u_framer7/cfg_frame[4] from 102.875 to 91.242 ps, place14413 to BUFx5_ASAP7_75t_L
    Vt swap: 18 cells swapped to LVT

The flow's extraction reads the same 102.9 ps as sign-off. Timing in the
final stage is unchanged: setup +17.3 ps at SS, hold +5.6 ps. The 17 setup
swaps are those of r52, r54 and r57.

4. Sign-off (run r61)
=====================

``signoff run signoff/lajes_fgd.toml -j 4 --record`` on this database::

    PASS  electrical   13 of 13 items passed, 945 s
    PASS  slack        42 of 42 items passed, 946 s
    PASS  drc          3 of 3 items passed, 5998 s
    SIGNOFF PASS lajes_fgd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition input reads 91.2 ps at SS. Every other figure is that of
r57: setup +17.3 ps, hold +5.6 ps, port skew 13.7, 15.9 and 17.6 ps,
power 228.7 mW, ir 1.71%. The own checks on this database (make, in the
same build) give flat timing as in r57, failing only on core_clk skew,
and pass SLVT, scan shift, four-state and the floorplan check; make
handoff rebuilt the views.
