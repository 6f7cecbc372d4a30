.. ===========================================================================
.. r64_fgd_framer_hold_buffers.rst : hold repair with the kit's hold buffers
.. ===========================================================================

======================================================================
Run r64: fgd_framer Hold Repair with HB4xp67 (trial, cts to groute)
======================================================================

1. Cause
========

The placed total is 188,796 against about 170,000 (runs r57, r60), and
hold buffers make most of the excess. The hold repair inserts
``BUFx2_ASAP7_75t_R`` only: the flow's dont-use list (``*xp*_ASAP7*``)
keeps out every weak cell, the kit's hold buffers ``HB1xp67`` to
``HB4xp67`` among them. From the RVT Liberty at FF, at a 10 ps input slew
and a 1.44 fF load, the delay per cell is:

.. list-table:: Buffer delay at FF
   :header-rows: 1

   * - Cell
     - Delay
     - Area
   * - ``BUFx2_ASAP7_75t_R``
     - 14.4 ps
     - 0.0729 um2
   * - ``HB4xp67_ASAP7_75t_R``
     - 42.1 ps
     - 0.1021 um2

The resizer picks its hold buffer by delay per area, so it would take
``HB4xp67`` once allowed.

2. Change (branch hold-buffer, commit 4704f28, not on main)
===========================================================

The partition's ``cts.tcl``, ``groute.tcl`` and ``groute_shift.tcl`` lift
the dont-use mark from ``HB*xp67`` for each ``repair_timing -hold`` and set
it again after. The stages from ``cts`` to ``groute_shift`` ran on a copy
of the r34 partition build (``/var/cache/lajes-hold``, 4 threads, about 5
minutes), then the detailed route, the final stage and the views (at low
priority beside the clean-checkout run, 1 hour), and a whole sign-off run
without ``--record`` (run r66, section 4).

3. Figures
==========

.. list-table:: fgd_framer before and after, from the stage cell reports
   :header-rows: 1

   * - Figure
     - r34
     - Trial
   * - Cells after cts
     - 18,144
     - 17,647
   * - Cells after groute
     - 19,164
     - 18,253
   * - BUFx2 RVT after groute
     - 4,645
     - 419
   * - HB4xp67 RVT after groute
     - none
     - 3,318
   * - Cell area after groute
     - 2,790.0 um2
     - 2,820.0 um2
   * - core_clk setup, hold after groute's repair
     - +85.6, +11.3 ps
     - +68.7, +12.1 ps
   * - Shift-mode hold after groute_shift
     - +12.0 ps
     - +12.9 ps
   * - Router violations at the end
     - 0
     - 0
   * - Placed cells after routing, taps and fill aside
     - 18,357
     - 17,443
   * - HB4xp67 and BUFx2 RVT after routing
     - none and 4,654
     - 3,324 and 419
   * - Cell area after routing, taps and fill aside
     - 2,766.9 um2
     - 2,796.8 um2
   * - Flow timing after extraction, core_clk setup and hold
     - +106.7, +0.3 ps
     - +83.9, +1.0 ps

4. Sign-off (run r66)
=====================

``signoff run signoff/fgd_framer.toml -j 4`` on the trial's database passed
every check but the comparison with the recorded figures, which the trial
moves by design::

    PASS  lvs          7 of 7 items passed, 114 s
    PASS  electrical   13 of 13 items passed, 370 s
    PASS  slack        36 of 36 items passed, 373 s
    PASS  drc          3 of 3 items passed, 2555 s
    FAIL  record       16 of 19 items passed, 0 s
            fail power_mw: 6.9024, recorded as 7.0672 (within 0.141)
            fail setup_slack_ns: 0.084268, recorded as 0.10668 (within 0.0188)
            fail wire_length_um: 85646, recorded as 87427 (within 1.75e+03)
    SIGNOFF FAIL fgd_framer (not signed off): 26 passed; failed: record

Power falls by 2.3% and wire length by 2.0% with the fewer buffers.

5. Outcome
==========

The hold buffers fall from 4,226 to 3,318 at the global route, and the
routed partition holds 914 fewer cells (17,443), about 7,300 over eight.
Most scan-input hold misses need a single buffer of either kind, so the
slower cell saves less than its delay ratio suggests. Cell area grows by 1%,
and setup loses 17 ps at the global route and 23 ps after routing. If the
top's 14,026 hold-repair BUFx2 cells fell in the same proportion (21%), the
total would be about 178,500 (188,796 less 7,300 and 3,000), an estimate
and not a routed figure. The partition passes every sign-off check but the
comparison with the recorded figures. Taking it needs the partition recorded
again and the top routed and signed off on its new views, about 5 hours, so
it was not taken here.
