.. ===========================================================================
.. r75_fgd_framer_eco.rst : the partition's post-route hold repair
.. ===========================================================================

==================================================
Run r75: fgd_framer Post-Route Hold Repair Stage
==================================================

1. Cause
========

With the kit's hold buffers and the 720 ps ``scan_out`` budget the
partition routed with 0 violations to 17,461 placed cells, but missed hold
by 9.4 ps at FF after extraction (run r70): the global route's 12 ps margin
was used up on the scan inputs of FIFO entries. The partition flow had no
repair after routing. Its one earlier attempt (run r31) extracted and
routed in one session, and the router then read the dropped patches as
violations; the top's post-route stage extracts in a session of its own
and routes every signal net again from its guides, and has worked since
run r48.

2. Change (branch part-eco)
===========================

* ``flow/fgd_framer/eco_rc.tcl`` extracts the routed database in a session
  of its own; ``flow/fgd_framer/eco.tcl`` reads the routed database with
  placement estimates and the extracted parasitics, repairs hold at a
  margin of 10 ps (the partition's 6 ps hold margin, which covers flat
  timing's 4 to 6 ps, plus 4 ps for the new buffers' routes), first with
  ``HB*xp67`` and then with ``BUFx2``, with ``scan_en`` free, and puts a
  hold buffer of its own in front of each register pin still under 6 ps
  at FF (``eco_hold_buffers``, section 3). The final stage reads
  ``7_eco.odb``.
* ``flow/common/eco.tcl`` holds the snapshot, the legalization with every
  untouched cell locked, the clearing of the touched nets, the incremental
  global route, the fill and the detailed route of every signal net from
  its guides, taken out of the top's ``eco.tcl``, which now calls it.
* The top's ``corners.tcl`` gives ``flat_reference_ports``, the ingress
  ports and scan inputs whose hold ``eco.tcl`` and whose setup
  ``vt_swap.tcl`` hold to flat timing's reference; each stage had its own
  copy of the list.
* On the branch since run r70: the partition's hold repairs may use
  ``HB*xp67``, and ``scan_out`` has an output budget of 720 ps.

The stages from the extraction on ran on a copy of the r70 build
(``/var/cache/lajes-parteco``), 12 threads for the detailed route, beside
the trial r76 at low priority.

3. Runs of the stage
====================

The first start repaired 58 endpoints under the 10 ps margin (worst
-9.4 ps, ``u_fifo.g_entry[8].entry_word[46]/SI``) with 56 ``HB4xp67``, and
left one register pin below zero::

    [INFO RSZ-0046] Found 58 endpoints with hold violations.
        0 | ... | -9.376 | -30.096 | u_fifo.g_entry[8].entry_word[46]$_DFF_P_/SI
    final | ... | -1.978 |  -1.978 | u_skid.g_entry[6].entry_word[107]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

That pin had +9.4 ps before the repair; in the repaired netlist the clock
to QN of its launching flop ``u_skid.ingress_data[125]`` reads 27.9 ps at
FF against 38.5 ps before, so the first pass lightened that flop's output
net. Which edit did so was not traced. The ``BUFx2`` pass inserted
nothing there. The start was stopped during its detailed route, and the
stage gained ``eco_hold_buffers``, which inserts ``HB4xp67`` in front of
each register pin that the two passes leave under the partition's 6 ps
hold margin at FF, where the pin's setup slack exceeds 100 ps; ports are
left out. On r70's routed database it was seen to insert 9 buffers at the 9
pins under 0 ps, each then met (probe session, not kept).

The second start repaired the same way and then inserted one buffer at
``u_skid.g_entry[6].entry_word[107]/SI``: 57 ``HB4xp67`` in all, 114 nets
cleared, every signal net routed again from its guides in 55 minutes
(4,801, 686, 533, 10, 0 violations).

4. Figures
==========

.. list-table:: fgd_framer, r34 (signed off), r70 and r75
   :header-rows: 1

   * - Figure
     - r34
     - r70
     - r75
   * - Flow setup after extraction, core_clk (ps)
     - +106.7
     - +50.2
     - +49.8
   * - Flow hold after extraction at FF, core_clk (ps)
     - +0.3
     - -9.4
     - +1.3 (``scan_out[0]``), +8.8 inside
   * - Flow hold after extraction at FF, tx_clk (ps)
     -
     -
     - +9.4
   * - Router violations at the end
     - 0
     - 0
     - 0
   * - ``HB4xp67``, ``BUFx2``
     - none, 4,656
     - 3,342, 420
     - 3,399, 420
   * - Placed cells, taps and fill aside
     - 18,357
     - 17,461
     - 17,518

The worst hold inside the partition is +8.8 ps at
``u_skid.g_entry[4].entry_word[66]``; ``scan_out[0]`` leaves 1.3 ps over
its -50 ps minimum budget, as in the repair's own estimate (+0.7 ps).

5. Sign-off
===========

``signoff run signoff/fgd_framer.toml -j 4 --record`` on this database,
44 minutes: SIGNOFF PASS, 26 checks passed; not applicable: frozen,
macros, antenna, rebuilt, levels, goals, faults, record (17 figures
written to ``runs/signoff.csv``). Its figures against the last recorded
run (r34's database):

.. list-table:: Sign-off figures of fgd_framer
   :header-rows: 1

   * - Figure
     - r34 (recorded)
     - r75
   * - Setup slack (ps)
     - +106.7
     - +49.9
   * - Hold slack (ps)
     - +0.3
     - +1.3
   * - Power (mW)
     - 7.067
     - 6.911
   * - Cell area (um2)
     - 2,766.9
     - 2,804.4
   * - Wire length (um)
     - 87,427
     - 85,753
   * - Placed cells
     - 18,357
     - 17,518

Other items of the run: drc 0 violations, lvs and equivalence pass, IR
drop 0.32%, functional port-register spread 9.6 ps (core_clk) and 8.8 ps
(tx_clk) at SS, clock-pin slew 29.3 ps at TT. The setup slack is lower
because ``scan_out`` now carries a 720 ps budget (run r70); it binds at
``scan_out[1]``.

The top on this partition's views is run r78.
