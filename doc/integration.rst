.. ===========================================================================
.. integration.rst : chip integration notes for Lajes-FGD
.. ===========================================================================

===============================
Lajes-FGD Integration Notes
===============================

1. Placement in the chip
========================

Lajes-FGD (``lajes_fgd``) is a hard macro of 437.1 x 218.7 um for an 800G
OTN line-card ASIC, derived from the routed partition's own abstract of
47.79 x 90.18 um. The chip holds two of them, one beside each coherent-module
cage. The OTUCn framer lies to the south and drives the ingress link. The eight
RS(544,514) encoders and their SerDes lane groups lie to the north, one above
each partition. The core PLL and its loop filter sit in the block's
40 x 30 um keep-out, centred on its south edge, which the block leaves free of
cells and of routing below M5.

2. Clocks
=========

The block has three clock inputs, listed below.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 25 55

   * - Port
     - Frequency
     - Source and use
   * - ``core_clk``
     - 1.0625 GHz
     - Core PLL. Enters inside the keep-out on M5 or above
   * - ``tx_clk0`` to ``tx_clk7``
     - 698.81 MHz nominal, +/-100 ppm
     - Instance line rate divided by 160, from the lane group of each
       instance. Asynchronous to ``core_clk`` and to each other
   * - ``scan_clk``
     - 100 MHz
     - Tester, used in the shift mode only

Inside the block ``core_clk`` has a balanced tree of about 450 ps insertion,
at most 595 ps, with 100 ps of skew across all sinks. Each ``tx_clkN`` has at
most 350 ps of insertion and 80 ps of skew inside its partition. Across
both routed levels the ``core_clk`` sinks reach at most 567.2 ps at SS, with
83.9 ps of skew as the Lajes-FGD Design Specification, section 5.1, defines
it (run r88).

3. Resets
=========

Both resets are asynchronous, active low, and synchronized inside the block
for assertion as well as release. Their minimum low times are listed below,
from the Lajes-FGD Interface Specification, section 8. The nanosecond figures
are at the nominal clocks.

.. list-table:: Resets
   :header-rows: 1
   :widths: 20 35 45

   * - Port
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 4 core cycles (3.8 ns)
     - Resets the core domain and the registers, and stops every instance
       together with its transmit side
   * - ``tx_rst_n0`` to ``tx_rst_n7``
     - 12 core cycles (11.3 ns)
     - Resets transmit side N and restarts instance N. The other instances
       are not affected

The clocks must run while a reset is low, because the synchronizers and the
functional flops reset synchronously. The outputs fall on the edges below,
counted on each output's own clock from the first rising edge after the
event (one edge later when the event lands in that edge's setup window, one
edge earlier when it lands in the hold window of the edge before).

.. list-table:: Outputs in reset
   :header-rows: 1
   :widths: 16 34 25 25

   * - Output
     - Event
     - Launched low by edge
     - First sampled low at edge
   * - ``ing_ready``
     - ``core_rst_n`` falls
     - 2nd of ``core_clk``
     - 3rd of ``core_clk``
   * - ``sts_valid``
     - ``core_rst_n`` falls
     - 3rd of ``core_clk``
     - 4th of ``core_clk``
   * - ``encN_valid``
     - ``tx_rst_nN`` falls
     - 3rd of ``tx_clkN``
     - 4th of ``tx_clkN``
   * - ``encN_valid``
     - Instance reset of N asserted (stop, restart, write of ``N``)
     - 3rd of ``tx_clkN``
     - 4th of ``tx_clkN``
   * - ``encN_valid``
     - ``core_rst_n`` falls
     - 3rd of ``tx_clkN`` after the 3rd of ``core_clk``
     - 4th of ``tx_clkN`` after the 3rd of ``core_clk``

``ing_ready`` and ``sts_valid`` stay low until 3 to 5 core cycles after
``core_rst_n`` rises. A word that was transferred before the reset is lost.

4. Source behaviour
===================

4.1 Transmit clocks
-------------------

Every slice enters at the rate of the OTUCn stream, so the enabled instances
of a group must run from one reference, at one frequency anywhere within
100 ppm of nominal. Their phases are free. If two enabled instances run at
clocks 200 ppm apart, the faster one underflows 0.67 to 0.85 ms after the
group start, as the Lajes-FGD Interface Specification, section 6.3, gives,
and then slips a whole frame to rejoin the group.

4.2 Ingress link
----------------

The block accepts up to one word in every core cycle. At n = 8 the instances
drain 0.774 words a core cycle on average, and at smaller n a fraction n/8 of
that. The source should offer words whenever it holds them. The staging
buffers fill only while the source runs ahead of the instances, and with them
full an ingress pause of up to 127 core cycles (120 ns) is absorbed. A source
that delivers exactly at the slice rate leaves only about 30 core cycles of
margin. A longer pause underflows the instances, which restart and rejoin the
group a frame later.

The first data word of a group must carry ``ing_sof``, with granule 0 of that
word starting an OTUCn frame. Later marks are ignored, and at odd n every
second frame starts at granule 4 and is not marked.

4.3 Configuration
-----------------

Configuration packets share the ingress link and are marked by ``ing_cfg``.
Writes to ``GROUP_ID``, ``ENABLE``, ``CALENDAR`` and ``INSTANCE_IDk`` are
applied at once while the group is idle, and otherwise at a group frame
boundary at least 256 granules after the packet. A typical bring-up after
reset writes the identifiers and the calendar, then ``ENABLE``, and then
starts the stream with ``ing_sof``. An instance is stopped by clearing its
bit in ``ENABLE``.

A change of n is a group restart. The framer must write ``N`` between two
OTUCn frames and then send the first word of the new stream with ``ing_sof``
high. Words that arrive between the write and the mark are discarded.

5. Boundary timing
==================

The port budgets of the top level are listed below. They count from the mean
clock arrival at the block's port registers, which lie within 25 ps of that
mean.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Budget
   * - ``ing_data``, ``ing_valid``, ``ing_sof``, ``ing_cfg``
     - ``core_clk``
     - Input delay up to 425 ps
   * - ``ing_ready``, ``sts_data``, ``sts_valid``
     - ``core_clk``
     - Output delay up to 470 ps
   * - ``encN_data``, ``encN_valid``
     - ``tx_clkN``
     - Output delay up to 570 ps

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.
``core_rst_n`` and ``tx_rst_nN`` are asynchronous and have no budget. The scan
ports are timed in the shift mode only.

6. Hand-off views
=================

``make handoff`` collects the views of both levels in ``build/handoff``,
with a SHA-256 manifest. Each level's views come from its final database,
and every Liberty view is written in a session with one corner loaded and
without a driving cell on the ports. The views' setup and hold checks are
scalars: the partition's are taken at a 100 ps input slew for setup and at
none for hold, and each data input of ``fgd_framer`` carries
``max_transition : 100.0`` (ps), which the top's repair and sign-off hold
it to. Taken without an input slew, a setup check read 56 ps better than
flat timing at a 204 ps slew at the pin (run r50). The README names the
runs that the current views come from and the top's open items. The views
are listed below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``lajes_fgd``
     - ``fgd_framer``
   * - GDS
     - ``lajes_fgd.gds``, with the partitions' GDS merged
     - ``fgd_framer.gds``
   * - LEF
     - ``lajes_fgd.lef``, abstract with every occupied layer blocked
     - ``fgd_framer.lef``, the same
   * - Liberty
     - ``lajes_fgd_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``fgd_framer_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Netlist
     - ``lajes_fgd.v``, with scan and clock tree
     - ``fgd_framer.v``, the same
   * - SPEF
     - ``lajes_fgd.spef``, extracted by the flow with the kit's rules
     - ``fgd_framer.spef``, the same
   * - SDC
     - ``lajes_fgd_func.sdc`` and ``lajes_fgd_shift.sdc``
     - ``fgd_framer_func.sdc``, ``fgd_framer_func_scan.sdc`` and
       ``fgd_framer_shift.sdc``
   * - Clock-tree report
     - ``lajes_fgd.clock_tree.rpt``: ``core_clk`` latency at every sink
       and insertion per branch at SS and FF
     - ``fgd_framer.clock_tree.rpt``: ``core_clk`` and ``tx_clk`` latency
       at every register

The kit ships ``fakeregfile_128x64`` without a layout, so its 16 instances
will be empty cells in the GDS. The chip must place the real macro, with the
same abstract, in each of them.

7. Power
========

The block has one supply, VDD and VSS. M8 and M9 carry power only, in
straps of 2 um every 6.25 um for each net, and are fed from the chip's bump
grid at the points listed as power sources in the block's top-level
sign-off configuration. Those points assume a 50 um bump grid with, at
each site, a 16 um VDD pad over a VDD strap and a VSS pad half a pitch to
its right, each pad joined to every strap of its net beneath it. The
chip's bump map must give pads over the listed points, or the drop
analysis must be repeated with the chip's own points.

The block keeps its static IR drop within 3% of the supply on each rail, 2%
in the top grid and 1% inside each partition. The sign-off power figure
behind it is 224.1 mW at TT on the top testbench's sustained workload (run
r88). Each partition counts in it with the 6.78 mW of its own sign-off run,
and each SRAM with 5.87 mW from its Liberty view. The drop of the chip's
own grid and bumps comes on top of it.

8. Pins
=======

The pin sides are listed below. All pins on the north and south edges are on
M5. The exact positions are given by the LEF.

.. list-table:: Pin sides of ``lajes_fgd``
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - South
     - ``ing_data`` from west to east in bit order, in the framer's pin
       order. Granules 0 to 3 lie west of the keep-out and granules 4 to 7
       east of it. ``ing_valid``, ``ing_sof``, ``ing_cfg``, ``ing_ready``,
       ``sts_data``, ``sts_valid``, ``core_rst_n``, ``scan_mode``,
       ``scan_en``, ``scan_in``, ``scan_out`` and ``scan_clk`` beside the
       keep-out. ``core_clk`` inside the keep-out
   * - North
     - ``tx_clkN``, ``tx_rst_nN``, ``encN_data`` and ``encN_valid`` above
       partition N, with the partitions in index order from west to east
   * - East, west
     - None

9. Test
=======

The block is full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``).
The shift mode holds ``scan_mode`` and ``scan_en`` at 1 and clocks every flop
from ``scan_clk``. Each top chain runs through one chain of one partition,
with a lockup latch where it passes between clock trees. The kit's scan flop
has only an inverted output, so a chain inverts exactly when it holds an odd
number of flops. The chains are stitched by location at
placement; after the clock tree each run of flops between two other chain
elements is ordered by the clock net at the flops' clock pins, its first
and last flop kept in place, so a tester sees each flop at a position that
the final netlist, not the placement, gives. The chains are listed below,
as traced and shifted by ``make check-scan`` on the final netlists of the
routed top and partition of run r88. Each also passes two lockup latches.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 12 28 18 20 22

   * - Chain
     - Partition chain
     - Top flops
     - Partition flops
     - Length and output
   * - 0
     - ``u_framer0``, chain 0
     - 308
     - 1,897
     - 2,205, inverted
   * - 1
     - ``u_framer0``, chain 1
     - 309
     - 1,899
     - 2,208, true
   * - 2
     - ``u_framer1``, chain 0
     - 308
     - 1,897
     - 2,205, inverted
   * - 3
     - ``u_framer1``, chain 1
     - 309
     - 1,899
     - 2,208, true
   * - 4
     - ``u_framer2``, chain 0
     - 309
     - 1,897
     - 2,206, true
   * - 5
     - ``u_framer2``, chain 1
     - 308
     - 1,899
     - 2,207, inverted
   * - 6
     - ``u_framer3``, chain 0
     - 309
     - 1,897
     - 2,206, true
   * - 7
     - ``u_framer3``, chain 1
     - 309
     - 1,899
     - 2,208, true
   * - 8
     - ``u_framer4``, chain 0
     - 308
     - 1,897
     - 2,205, inverted
   * - 9
     - ``u_framer4``, chain 1
     - 309
     - 1,899
     - 2,208, true
   * - 10
     - ``u_framer5``, chain 0
     - 308
     - 1,897
     - 2,205, inverted
   * - 11
     - ``u_framer5``, chain 1
     - 309
     - 1,899
     - 2,208, true
   * - 12
     - ``u_framer6``, chain 0
     - 309
     - 1,897
     - 2,206, true
   * - 13
     - ``u_framer6``, chain 1
     - 308
     - 1,899
     - 2,207, inverted
   * - 14
     - ``u_framer7``, chain 0
     - 309
     - 1,897
     - 2,206, true
   * - 15
     - ``u_framer7``, chain 1
     - 309
     - 1,899
     - 2,208, true

The chains hold 35,306 scan flops in all.
