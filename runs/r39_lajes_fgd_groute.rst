.. ===========================================================================
.. r39_lajes_fgd_groute.rst : top router markers, hold and shift mode
.. ===========================================================================

==========================================================
Runs r38 and r39: lajes_fgd Router Markers, Hold and Shift
==========================================================

1. Router markers of r38
========================

The detailed route of r38 was repeated on the same database and thread
count with a marker report after each iteration and an end after the 1st.
It gave the same counts (9,854 after the 0th iteration, 1,662 after the
1st), and its marker file was read:

* Every marker lies in the router logic around the trunk, between
  x = 160 and 280 um and y = 20 and 80 um.
* Of the 548 M1 spacing markers, 531 lie between two pins of one
  instance and 17 between neighbours. 1,087 of their 1,096 pin ends are on
  OAI22x1_ASAP7_75t_R, a cell with five M1 pins 18 to 36 nm apart. The top
  holds 6,147 of them (the router's multiplexers), the partition 206.
* The 20 x 20 um bins of the router logic hold 36 to 47% of their area in
  cells and 15 to 19 pins per um2, about the pin density of the
  partition, which routed clean at 69.5% utilization.

Padding OAI22x1 by one site on each side was tried on the database of r39
(the legalizer moved cells by 0.7 um at most), and not routed, since the
markers lie inside each cell and padding only moves its neighbours. The
markers are left to the router's later iterations, which took the
partition's comparable count (862 after its 1st iteration) to zero.

2. Hold at global route (r39)
=============================

Run r37 ended its one hold repair at +5.0 ps (margin 5 ps) and read
-2.7 ps at FF once the buffers were legalized. The stage now repairs with
the partition's 12 ps margin, legalizes, routes again and repairs once more:
2,061 and then 39 hold buffers, hold +12.0 ps and setup +11.8 ps at the
end, with no overflow. The top holds 38,231 cells besides fill and taps.

3. Shift mode (r39)
===================

A new stage, ``groute_shift``, reads the shift SDC on the global routes and
repairs hold there, then places the fill. Its first run read -243.5 ps of
hold on the transmit outputs ``encN_data``: in shift, scan_clk reaches
each partition's transmit tree through the ``tx_clkN`` port and launches
the outputs about 250 ps after the edge, while the output budget counts
from the mean arrival of the core tree (527.5 ps at SS). The shift SDC now
models the tester's strobe, 2 ns before the next edge, as the earliest
change allowed on those outputs (minimum output delay 2 ns, the same as
the maximum), and the sign-off configuration lists the budget. With it
the shift stage reads +12.5 ps of hold (worst at FF) before repair, and
repair has nothing to do.

The stage signatures now name only the SDC that each stage reads, so the
shift SDC rebuilds ``groute_shift`` and nothing before it.

4. A trial without OAI22x1
==========================

Since the remaining router markers sat on OAI22x1 pins, the top was also
built from synthesis to the shift-mode stage with OAI22x1 added to the
barred cells (a separate build, not routed, not part of the flow). It
synthesized to 24,554 cells against 25,956, and at global route it held
37,071 cells besides fill and taps against 38,231, with setup +11.9 ps,
hold +12.0 ps and no overflow; the centre cut carried 1,340 nets (35.8%)
against 1,408. The r40 route of the flow's database ended clean, so the
trial stays a candidate for the next full build of the top.
