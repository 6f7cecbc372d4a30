.. ===========================================================================
.. specification.rst : design, floorplan and clocking of Lajes-FGD
.. ===========================================================================

================================
Lajes-FGD Design Specification
================================

1. Design
=========

Lajes-FGD is a FlexO-x group distributor for eight 100G instances, built in
ASAP7 for a 1.0625 GHz core clock. It takes an OTUCn stream (n = 1 to 8) from
the framer, writes each OTUC slice into the staging buffer of the instance that
carries it, and frames each instance as a gap-free stream of 160-bit words in
that instance's own transmit clock, towards a neighbouring RS(544,514)
encoder. Behaviour at the ports and registers is defined in the Lajes-FGD
Interface Specification. This document covers how the block is built.

1.1 Levels and names
--------------------

The design has two levels. The names below are used by the sign-off limits
and are kept exactly.

.. list-table:: Levels, clocks and modes
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - ``lajes_fgd``, 41,940 placed cells of its own after routing and
       the post-route repair (run r57) and 16 SRAM macros
   * - Partition (eight copies)
     - ``fgd_framer``, 18,357 placed cells after routing (run r34)
   * - Core clock
     - ``core_clk`` at both levels
   * - Transmit clocks
     - ``tx_clk0`` to ``tx_clk7`` at the top, ``tx_clk`` at the partition
   * - Scan clock
     - ``scan_clk`` at both levels
   * - Modes
     - ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
       (``scan_mode`` = 1, ``scan_en`` = 1)

1.2 Data flow
-------------

Data flows from south to north at both levels. The framer delivers 1024-bit
words of eight 128-bit granules on the ingress link. The ingress register
samples each word, and the word router deals stream granule s to slice
``s mod n``, which the calendar maps to one or more instances. Each staging
column writes the granules of its instance into two 128x64 SRAMs at the slice
granule index modulo 128.

Each partition reads its staging column through a credit-controlled skid
buffer of 8 granules. The frame generator builds the FlexO frame (header,
fixed stuff, payload and FEC field), the gearbox packs 128-bit granules into
160-bit words, and a clock-crossing FIFO hands each word to the ``tx_clkN``
domain, where it leaves on ``encN_data``. Configuration packets, marked by
``ing_cfg``, travel in the same stream to the configuration unit, which
answers reads on ``sts_data``.

2. Frame and rates
==================

2.1 Frame
---------

Each instance sends frames of 128 rows of 5,440 bits, which is 34 words of
160 bits a row and 4,352 words a frame. Every row ends with a 300-bit FEC field.
Row 0 starts with a 1,280-bit header, followed by 1,280 bits of fixed stuff in
seven of every eight frames. The payload is therefore 5,120 granules in frames
0 to 6 of each multiframe of eight and 5,130 granules in frame 7, which is
40,970 granules a multiframe and 5,121.25 granules a frame on average. The bit
layout and the boundary rule are given in the Lajes-FGD Interface
Specification, sections 5.1 and 5.3.

2.2 Rates
---------

The fixed stuff makes the frame carry exactly the rate of one OTUC slice. A
slice runs at 239/226 x 99.5328 = 105.258 Gb/s. The frame carries an average
of 655,520 payload bits out of 696,320, so the nominal FlexO rate is
105.258 x 696,320 / 655,520 = 111.809 Gb/s. The nominal transmit clock is
that rate divided by 160, which is 698.81 MHz (1431.0 ps). Without the fixed
stuff, a frame of 656,640 payload bits would take 0.17% more than a slice
supplies.

The rates that size the design are listed below. Demands are taken at the
worst case, with the transmit clocks 100 ppm above nominal.

.. list-table:: Rates
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - ``core_clk``
     - 1.0625 GHz, 941.2 ps
   * - ``tx_clkN``, nominal and at +100 ppm
     - 698.81 MHz, 1431.0 ps and 1430.9 ps
   * - ``tx_clkN`` period in the constraints
     - 1430.0 ps
   * - Frame
     - 4,352 tx cycles, 6.228 us
   * - Multiframe
     - 34,816 tx cycles, 49.82 us
   * - Payload demand of one instance, multiframe average
     - 1.1768 granules a tx cycle, 0.7740 granules a core cycle
   * - Payload demand of one instance, within a payload row
     - 1.1811 granules a tx cycle, 0.7769 granules a core cycle
   * - Ingress demand at n = 8
     - 0.7740 words a core cycle (842 Gb/s)
   * - FIFO drain
     - 1 word a tx cycle, 0.6578 words a core cycle

2.3 Headroom
------------

Every stage between the ingress link and the FIFO moves at most one granule
a core cycle for each instance. Its headroom is measured against the payload
demand within a payload row, which is the highest demand that lasts longer
than the buffers. The capacities and headroom of the stages are given below.

.. list-table:: Capacity and headroom of each stage
   :header-rows: 1
   :widths: 34 33 16 17

   * - Stage
     - Capacity, per instance
     - Demand
     - Headroom
   * - Ingress link and word router
     - 1 granule a core cycle for each slice
     - 0.7740
     - 29.2%
   * - Staging write
     - 1 granule a core cycle
     - 0.7740
     - 29.2%
   * - Staging read and credit loop (8 credits over 8 cycles)
     - 1 granule a core cycle
     - 0.7769
     - 28.7%
   * - Gearbox input
     - 1 granule a core cycle
     - 0.7769
     - 28.7%
   * - Gearbox output on payload rows
     - 0.8467 words a core cycle
     - 0.6578
     - 28.7%

The credit count follows from the credit loop. The loop from the column's read
address register to the credit's return is 8 core cycles, and the credits
must cover at least 1.21 x 0.7769 x 8 = 7.5 granules to keep 21% headroom,
so the skid buffer holds 8 granules. Throughput does not depend on
FIFO_DEPTH, which only absorbs the gearbox's burst pattern.

2.4 Buffer margins
------------------

The staging buffer holds 128 granules, and ``ing_ready`` is withdrawn when an
included instance reaches a fill of 112. While the source keeps ahead of the
demand, each instance therefore holds between 110 and 140 granules in its
staging buffer, skid buffer, gearbox and FIFO, as the Lajes-FGD Interface
Specification, section 6.3, derives. The margins that follow from the lower
figure are given below.

An ingress pause is absorbed when the holding lasts until the first word
after the pause has crossed the pipeline. That refill takes about 14 core
cycles from the ingress port to the read side of the FIFO: 2 through the
router, 2 into the SRAM and one before the read may pass it, 3 to the
partition's ingress register, 2 through the skid buffer and gearbox, and
about 3 tx cycles through the FIFO's write pointer synchronizer and the
next read. The pause is counted at the demand within a payload row.

.. list-table:: Margins of the buffers
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Margin
   * - Ingress pause, any n
     - 110 / 0.7769 - 14 = 127 core cycles (120 ns)
   * - Transmit clocks of a group 200 ppm apart
     - The fastest instance runs dry 0.67 to 0.85 ms after the group start
       (Interface Specification, section 6.3)
   * - Source paced exactly at the slice rate from the group start
     - The skid and FIFO margin only, about 23 granules (30 core cycles)

The last row matters to integration. The staging fill builds up only while
the source offers words faster than the instances drain them, so a source
that holds data in its own buffer gives the block its full margin.

3. Units and pipeline
=====================

3.1 Top level
-------------

The top holds the ingress register and word router, eight staging columns,
the configuration unit and the clock root. Their functions are listed below.

.. list-table:: Units of ``lajes_fgd``
   :header-rows: 1
   :widths: 28 22 50

   * - Unit
     - Module
     - Function
   * - Ingress register and word router
     - ``fgd_router``
     - Registers the word, separates configuration packets, keeps a window
       of 16 granules (the word being dealt and the next), and gives every
       mapped slice one granule a cycle through a 15-input one-hot AND-OR
       for each output bit, with its selects registered a cycle ahead
   * - Staging column (eight)
     - ``fgd_staging``
     - Write register, two SRAM wrappers, write and read pointers, credit
       counter and the read data register towards its partition
   * - Configuration unit
     - ``fgd_config``
     - Decodes packets, holds and stages the registers, sequences instance
       stop, start and restart, and returns read data on ``sts_data``
   * - Clock root
     - ``fgd_clock_root``
     - Scan clock mux, eight regional clock gates and their enable flops

3.2 Partition
-------------

The partition frames one instance. Its units are listed below.

.. list-table:: Units of ``fgd_framer``
   :header-rows: 1
   :widths: 28 22 50

   * - Unit
     - Module
     - Function
   * - Staging input
     - ``fgd_skid``
     - Partition ingress register and a skid buffer of 8 granules, refilled
       by credits
   * - Frame generator
     - ``fgd_frame_gen``
     - Row and column counters, header, overhead CRC-16, fixed stuff and FEC
       field
   * - Gearbox
     - ``fgd_gearbox``
     - 128-bit granules to 160-bit words, taking 160, 20 or 0 payload bits a
       word
   * - Clock-crossing FIFO
     - ``fgd_cdc_fifo``
     - FIFO_DEPTH entries of 160 bits in flops, written on ``core_clk`` and
       read on ``tx_clk``. Pointers step through the middle 2 x FIFO_DEPTH
       codes of a 5-bit reflected Gray code, so every step changes exactly
       one bit, the wrap included
   * - Transmit output
     - ``fgd_framer``
     - FIFO read control, output register and ``enc_valid``

Kit cells are reached only through wrappers: ``fgd_sram_128x64`` for the
SRAMs, ``fgd_clock_gate`` for the integrated clock gates, ``fgd_clock_mux`` for
the scan clock muxes, and ``fgd_sync`` for the two-flop synchronizers of
levels and resets.

3.3 Pipeline depths
-------------------

The main paths have the fixed depths below, counted in core cycles.

.. list-table:: Pipeline depths
   :header-rows: 1
   :widths: 50 15 35

   * - Path
     - Cycles
     - Note
   * - Ingress register to SRAM write register
     - 1
     - Router selects registered a cycle ahead
   * - Write register to SRAM
     - 1
     - Write register placed beside the SRAM pins
   * - Read address register to partition ingress register
     - 3
     - Address, SRAM read data register, partition register
   * - Partition credit to staging column
     - 1
     - Registered at both ends
   * - Credit loop, read address to credit return
     - 8
     - Sets the skid depth (section 2.3)
   * - Gearbox to FIFO write
     - 1
     -
   * - FIFO pointer synchronizers
     - 2 flops
     - Bounded by a maximum delay of one core period

4. Memories
===========

Each instance has two ``fakeregfile_128x64`` two-port macros behind the
wrapper ``fgd_sram_128x64``. They hold the low and high 64 bits of 128
granules and are written and read together, so their write masks are tied
on. The address of a granule is its slice granule index modulo 128, counted
from the group start, so one index means one address in every instance. Both
ports run on the instance's gated core clock. A read never targets the
address written in the same cycle, because the read pointer only passes
addresses that were written at least one cycle earlier.

The macro's properties are listed below.

.. list-table:: ``fakeregfile_128x64``
   :header-rows: 1
   :widths: 45 55

   * - Property
     - Value
   * - Size
     - 8.36 x 33.6 um
   * - Signal pins
     - 210, all on the west 33.6 um edge (in R0), on M4
   * - Supply pins
     - VDD and VSS stripes on M4 across the macro
   * - Inputs that switch
     - 80 (64 data, two 7-bit addresses, two enables), 1,280 for 16 macros
   * - Hold requirement
     - 50 ps at every input pin, at every corner
   * - Read time, clock to data
     - 218 ps, 240 ps with the 10% derate for a typical-only view (estimate)
   * - Power for sign-off
     - 3 mW each

The kit ships no usable model of this macro, so the project supplies its own
behavioural model and a typical-only timing view. Figures that rest on that
view are estimates.

5. Clocks and resets
====================

5.1 Core clock
--------------

``core_clk`` enters on the south edge inside the PLL keep-out, on M5 or above,
and reaches the root just north of the keep-out. The root holds the scan clock
mux, followed by the ungated top tree (router, configuration unit and the
gate enable flops) and the eight regional gates. Each gate drives one instance
branch, which contains its staging column, its two SRAMs and its partition's
``core_clk`` pin. Each gate's enable comes straight from a configuration flop
placed beside it, with no logic between them. The enable flops are set while
the core reset is asserted, so every instance sees its reset with a running
clock. In the layout the tree builder places each gate between the root and
its region (y = 97 to 100 um, x = 96 to 340 um), and its enable flop stands in
the row beside it there (run r52).

Every sink, top flops and partition flops alike, is balanced to one target
insertion delay of about 450 ps. The partition's own insertion delay is taken
from its timing view and counts towards that target, at the midpoint of the
view's minimum and maximum clock tree path (174.7 ps at SS for the r34
partition, whose flops the view spans from 148.4 to 201.1 ps), so that the
partition's flops straddle the target as the top's do. The SRAM clock pins are
connected to their column's register tree after the tree is built, because
the tree builder otherwise puts all macros on a separate tree that arrives
well before the flops. The estimate for the far partitions is given below.

.. list-table:: Core clock insertion to a far partition (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Delay
   * - Port to root, scan clock mux and regional gate
     - about 80 ps
   * - Trunk to the partition pin, about 300 um on M5
     - about 200 ps
   * - Partition tree
     - about 170 ps
   * - Total, against the limit of 595 ps
     - 450 to 560 ps

The partition tree of run r21 reaches its registers at 174 to 234 ps at SS
and 98 to 130 ps at FF, on placement parasitics.

The clock limits are listed below. The port-register groups are held closer
than the general skew limit, because sign-off allows registers on port paths
only 5% of the period or 30 ps from their level's mean arrival.

.. list-table:: Clock tree limits
   :header-rows: 1
   :widths: 60 40

   * - Limit
     - Value
   * - ``core_clk`` insertion at every sink
     - 595 ps
   * - ``core_clk`` skew across top and partitions
     - 100 ps
   * - Port-register groups, from their level's mean arrival
     - 25 ps
   * - ``tx_clk`` insertion in each partition
     - 350 ps
   * - ``tx_clk`` skew in each partition
     - 80 ps

The port-register groups are the ingress register (1,027 flops), the
``ing_ready`` and status flops at the top, and in each partition the staging
input register and the transmit output register.

Insertion is the late arrival at a sink with the 5% OCV derate. Skew is the
spread of arrivals over the sinks within one analysis, early or late, at one
corner and without the derate, because the budgets of section 8.1 count OCV
and derate apart from skew. The kit gives each input pin a capacitance
range, so the early analysis reads smaller loads than the late one even
without a derate, and the larger of the two spreads is taken.

5.2 Transmit clocks
-------------------

``tx_clkN`` enters on the north edge above partition N and feeds only that
partition's transmit side, which is the FIFO read side and the output register
(about 200 flops at the north face). The partition's own clock mux selects
``scan_clk`` for that side in the shift mode. The tree needs only the mux and
two levels of buffers over 50 um, about 120 ps (estimate), which leaves
230 ps of margin to the insertion limit. Run r21 measured 136 to 176 ps at
SS, with 40 ps of skew. The transmit clocks are asynchronous
to ``core_clk`` and to each other.

5.3 Scan clock
--------------

``scan_clk`` runs at 100 MHz in the shift mode only. It reaches the core root
mux and each partition's transmit clock mux.

5.4 Resets
----------

``core_rst_n`` passes through one two-flop synchronizer at the top, for its
assertion as well as its release. Its output resets the core domain and
drives every instance reset. Functional flops use synchronous resets, because
the kit's scan flops have no asynchronous reset. Because the reset reaches
the logic only through the synchronizer's last flop, every output and every
flop that drives one changes only on a clock edge when a reset is asserted.
The configuration unit holds one registered instance reset for each instance,
which resets the staging column and drives the partition's ``core_rst_n`` pin.

Inside the partition the transmit side is reset by its own two-flop
synchronizer on ``tx_clk``, from ``tx_rst_n`` or the instance reset. It
enters reset up to 3 tx cycles after the instance reset, so the FIFO's write
pointer is held until the core side sees the transmit side in reset
(``sts_tx_ready`` low). The words still read in that time are the ones that
were written, and the read side never sees a pointer that was cleared under
it. The core side learns that the transmit side is out of reset through the
same ``sts_tx_ready`` and treats a transmit reset as an instance restart.
``ing_ready`` is gated by the synchronized core reset, so the edge that
launches it low is the first at which the core domain is in reset. The
minimum reset lengths, the edges at which each output falls and their
derivation are given in the Lajes-FGD Interface Specification, section 8.

6. Modes, scan and clock gating
===============================

The functional mode holds ``scan_mode`` and ``scan_en`` at 0. The shift mode
holds both at 1, clocks every flop from ``scan_clk`` and opens every clock
gate through its test enable, which is ``scan_en``.

Every flop is a scan flop, the reset synchronizers included. The scan flop
(``SDFHx1``) has only an inverted output, so the chains invert.

The chains are given below. Each top chain passes through one partition chain
and a sixteenth of the top's own flops.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Chains
     - Length
   * - ``fgd_framer``
     - 2
     - about 1,900 flops each (3,796 flops, run r09)
   * - ``lajes_fgd``
     - 16
     - about 2,200 flops each (4,892 top flops of run r10 and eight
       partitions), 22 us a load at 100 MHz

A chain that passes between a core tree and a transmit tree does so through a
lockup latch (``DLLx1``). No chain ends on the first stage of a synchronizer.

Register banks with a load enable are clock gated through
``fgd_clock_gate``. They include the FIFO entries, the skid entries, the
gearbox buffer, the ingress and window registers of the router, and the write
and read data registers of the staging columns.

7. Floorplan
============

7.1 Partition outline
---------------------

The partition's outline is derived from its area at the starting utilization
of 58%. The flow counts each flop at the area of the scan flop that replaces
it and keeps the aspect ratio of the planned 50 x 96 um core. The planned
derivation and the figures of the synthesized netlist of run r09 are given
below.

.. list-table:: Partition area
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Estimate
     - Measured (run r09)
   * - Scan flops at 0.365 um2 (``SDFHx1``)
     - 3,900, 1,420 um2
     - 3,796, 1,386 um2
   * - Other cells
     - 15,100, 1,360 um2
     - 10,246, about 930 um2
   * - Cell area
     - 2,780 um2
     - about 2,320 um2
   * - Core at 58%
     - 4,800 um2
     - 4,016 um2 (57.7% after rounding to sites and row pairs)
   * - Core
     - 50 x 96 um
     - 45.63 x 88.02 um
   * - Outline, with a margin of 1.08 um around the core
     - 52 x 98 um
     - 47.79 x 90.18 um

The measured core is 16% smaller than the estimate, because the partition
synthesized to 14,042 cells where the estimate counted 19,000 (section 9).

7.2 Top outline
---------------

The top is 2:1 wide. Its width is eight partitions of 52 um, seven channels
of 6 um and two edge margins of about 7 um, which is 472 um, and its height
is therefore 236 um. The bands from south to north are given below. Their
heights add to 234 um, and the remaining 2 um is split between the south and
north edges.

The first floorplan (run r10, 471.6 x 236.0 um) was derived from a
provisional partition view of 52.16 x 98.16 um. The floorplan script derives
the outline from the partition's abstract, so since the routed partition's
abstract (47.79 x 90.18 um) replaced that view (run r37 onwards) the top is
437.1 x 218.7 um, with channels of 6.21 um, edge margins of 5.62 um and
bands of 77.31, 45.00, 90.18 and 6.21 um (floorplan stage of run r57). The
planned heights are given below.

.. list-table:: Bands of the top, south to north
   :header-rows: 1
   :widths: 20 12 68

   * - Band
     - Height
     - Content
   * - Router band
     - 86 um
     - Ingress register under its pins, window register, crossbar,
       configuration unit and clock root at the centre, and the PLL
       keep-out
   * - Staging row
     - 45 um
     - One column under each partition: two SRAMs with their pins facing
       each other and the column logic between them
   * - Partition row
     - 98 um
     - Eight partitions in index order from west to east, 6 um channels
   * - Port strip
     - 5 um
     - Buffers for the ``encN_*``, ``tx_clkN`` and ``tx_rst_nN`` ports

The channels are 6 um wide, below the 12 um limit for plain channels. They
carry little, because every partition port faces north or south. In each
staging column the west SRAM is mirrored (MY) and the east one is in R0, so
both pin edges face the column logic, which gets 52 - 2 x 8.36 = 35.3 um
between them. The staging row leaves about 5.7 um above and below the SRAMs
for the write data from the router and the read data to the partition.

7.3 Router band routing
-----------------------

The crossbar sends 15 window granules (1,920 nets) across the full width of
the router band, and every one of them crosses the centre. Only the
horizontal layers M4 and M6 can carry them, and the keep-out bars M4 in the
lowest 30 um at the centre. The capacity at the centre cut is given below.

.. list-table:: Horizontal tracks at the centre cut of the router band
   :header-rows: 1
   :widths: 30 20 25 25

   * - Layer
     - Pitch
     - Tracks
     - At the global router's 75%
   * - M6, full band of 86 um
     - 64 nm
     - 1,343
     - 1,008
   * - M4, 56 um above the keep-out
     - 48 nm
     - 1,166
     - 875
   * - Total
     -
     - 2,509
     - 1,883

The broadcast takes 77% of the physical tracks, and 102% of the global
router's derated capacity, before any local wiring. About half of the nets
therefore run on M4 and half on M6, and the M6 tracks over the staging row
(about 700, above the SRAM obstructions) are the relief if the cut
overflows. This is the main routing risk, with 5,000 to 9,000 repeaters
expected, and it is judged at global routing before any other step. The band
height and the layer split are adjusted from the congestion map.

7.4 Keep-out
------------

The PLL and its loop filter take a 40 x 30 um keep-out centred on the south
edge. It is a hard placement blockage and a routing blockage on M1 to M4.
``core_clk`` enters inside it on M5 or above.

7.5 Pins
--------

The pin sides at both levels are given below. Pins on the north and south
edges are on M5.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 20 12 68

   * - Level
     - Edge
     - Pins
   * - ``lajes_fgd``
     - South
     - ``ing_data`` from west to east in bit order, granules 0 to 3 west of
       the keep-out and 4 to 7 east of it, so that granule g lies under
       instance g. ``ing_valid``, ``ing_sof``, ``ing_cfg``, ``ing_ready``,
       ``sts_*``, ``core_rst_n``, the scan ports and ``scan_clk`` beside the
       keep-out. ``core_clk`` inside the keep-out
   * - ``lajes_fgd``
     - North
     - ``tx_clkN``, ``tx_rst_nN`` and ``encN_*`` above partition N
   * - ``fgd_framer``
     - South
     - ``stg_*``, ``cfg_*``, ``sts_*``, ``core_clk``, ``core_rst_n``, the
       scan ports and ``scan_clk``
   * - ``fgd_framer``
     - North
     - ``enc_data``, ``enc_valid``, ``tx_clk`` and ``tx_rst_n``

The densest edge is the south edge of the top, with 1,024 data bits on
432 um, which is one pin every 0.42 um or about nine M5 tracks.

7.6 Layers
----------

The use of the metal layers is given below.

.. list-table:: Layer use
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Signals
     - Power
   * - ``fgd_framer``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - ``lajes_fgd``
     - M1 to M7
     - M1 and M2 rails, M7 straps, M8 and M9 power only, a macro grid of
       M5, M6 and M7 straps over each SRAM down to its M4 supply stripes

7.7 Power grid
--------------

M8 and M9 carry power alone. They are fed from the chip's bump grid at points
that are listed as the sign-off power sources, and reach the partitions' M6
pins and the SRAMs' M4 stripes through via stacks and the macro grid. The
static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The split and the current it must carry are given below, at
the typical corner's 0.70 V and a planning density of 1.6 W/mm2.

.. list-table:: IR-drop budget
   :header-rows: 1
   :widths: 25 15 15 45

   * - Level
     - Share
     - Drop
     - Load (estimate)
   * - ``lajes_fgd``
     - 2%
     - 14 mV
     - 178 mW over 0.111 mm2 (255 mA), of which 48 mW for the 16 SRAMs at
       3 mW each
   * - ``fgd_framer``
     - 1%
     - 7 mV
     - 7.7 mW over 4,800 um2 (11 mA)

The partition's grid must therefore stay below about 0.6 ohm from its M6 pins
to the farthest rail. The sign-off run replaces the planning density with the
workload's power.

The first whole sign-off run of the top (r41) read 228 mW, 142 mW of it in
the 16 SRAMs at 8.86 mW each, nearly three times the estimate above, and
dropped 5.35% on the first grid. The top grid was then made denser: M8 and
M9 straps of 2 um every 6.25 um for each net, and over each SRAM M5 straps
of 0.216 um, M6 straps every 5.4 um and M7 straps every 4.18 um (run r42).

8. Timing budgets
=================

8.1 Main paths
--------------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV on cells and nets and 10% on
the SRAM's typical-only view. Setup uncertainty is 28 ps on ``core_clk`` and
43 ps on ``tx_clk``, and hold uncertainty is 8 ps. The main paths are given
below. All component figures are estimates.

.. list-table:: Timing of the main paths at SS
   :header-rows: 1
   :widths: 28 52 10 10

   * - Path
     - Estimate
     - Budget
     - Slack
   * - Router, ingress register to write register, up to 540 um (bit 0 to
       instance 7)
     - Clock to Q 96 (RVT), logic 120, wire 360 on M4 and M6, setup 33,
       uncertainty 28, OCV and derate 75, skew 100 ps, which is 812 ps
     - 941 ps
     - 130 ps
   * - Regional gate enable, flop at 450 ps to gate at 80 ps
     - Window 941 + 80 - 450 = 571 ps, less clock to Q, a short wire, the
       gate's setup, uncertainty and derate, about 190 ps in all
     - 571 ps
     - 380 ps
   * - SRAM read data to the column register
     - Read 240 (derated), wire 10, setup 25, uncertainty 28, skew 20 ps
     - 941 ps
     - 620 ps
   * - Ingress port to ingress register
     - Input delay 425, buffer 40, setup 25, uncertainty 28, spread from the
       mean 25 ps
     - 941 ps
     - 398 ps
   * - ``ing_ready`` and status flops to port
     - Clock to Q 60, buffer 40, spread from the mean 25, uncertainty 28,
       output delay 470 ps
     - 941 ps
     - 318 ps
   * - Transmit output register to ``encN_data``
     - Clock to Q 60, route and buffer 60, spread from the mean 25,
       uncertainty 43, output delay 570 ps
     - 1430 ps
     - 672 ps

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay drops out of the port paths. Counted from the ``tx_clkN`` port
instead, with the full 350 ps tree, the transmit output path still has 347 ps
of slack. With LVT flops on the router path its slack rises to about 250 ps.

The gate enable is launched late and captured early, so its hold check has
the opposite margin and is large. In the shift mode the gates are held open
by ``scan_en``, and the enable path runs at the 10 ns scan period.

8.2 Partition port budgets
--------------------------

The partition's port budgets are derived from the top floorplan in the
fgd_framer Partition Port Budgets, section 2, which gives each figure and its
derivation. The partition's functional and shift constraints and its sign-off
configuration use exactly those figures. Each budget is the delay outside the
partition, counted from the partition's own mean clock arrival at its port
registers, so the partition's insertion delay drops out.

The staging ports (``stg_*``) face the column register about 40 um south,
which shares the partition's regional clock gate, so they carry 50 ps of
skew. The configuration, status and reset ports face the configuration unit
up to 300 um away and carry the full 100 ps of skew across the block. The
encoder outputs carry the top's 570 ps output delay, the port strip and the
full 350 ps ``tx_clk`` insertion allowance, because the top times
``encN_data`` from the ``tx_clkN`` port. ``tx_rst_n`` is asynchronous and is
bounded by a maximum delay of one core period instead of a budget.

9. Size
=======

9.1 Planned size
----------------

The placed count is larger than the synthesized one, and every class that
adds to it is budgeted below.

.. list-table:: Placed cells by class (estimate)
   :header-rows: 1
   :widths: 40 18 20 22

   * - Class
     - Partition
     - Top
     - All, eight partitions and top
   * - Synthesized logic and flops with scan
     - 16,500 (3,900 flops)
     - 14,000 (4,600 flops)
     - 146,000
   * - Crossbar repeaters
     - none
     - 5,000 to 9,000
     - 5,000 to 9,000
   * - SRAM input hold buffers (1,280 pins, one or two each)
     - none
     - 1,300 to 2,600
     - 1,300 to 2,600
   * - Scan shift hold buffers (about 800 per 2,900 flops)
     - 1,000
     - 1,200
     - 9,200
   * - Clock tree and port buffers
     - 800
     - 2,500
     - 8,900
   * - Total
     - 18,300
     - 24,000 to 29,300
     - 170,400 to 175,700

The partition figures assume a FIFO_DEPTH of 12, which is about 1,920 flops.
Each entry costs about 330 cells in a partition, or 2,640 placed cells across
the eight. FIFO_DEPTH is the sizing parameter, accepted from 8 to 12. It is
set at the first synthesis, with the classes above added to the measured
count, to the value whose placed total comes nearest to 170,000, and it is
checked again after the first routed run. On the estimates above the answer
lies between 10 and 12. Throughput holds at any depth in that range. If the
design is still off the estimate with FIFO_DEPTH set, the planned size is
corrected with the measured figures, and nothing is padded or cut.

9.2 Measured size
-----------------

FIFO_DEPTH is 12, the top of the accepted range. The partition's measured
cells are given below against the plan. The measured figures come from
run r88, which built both levels with the synchronized reset assertion.

.. list-table:: Cells of ``fgd_framer``
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - Planned
     - Measured
     - Run
   * - Synthesized logic and flops with scan
     - 16,500 (3,900 flops)
     - 14,013 (3,796 flops)
     - r09, r88
   * - FIFO of 12 entries, within the line above
     - 3,960 (330 an entry)
     - 6,130 (511 an entry)
     - r01, r02
   * - Rest of the partition, within the same line
     - 12,540
     - 7,910
     - r09
   * - Placed before the clock tree, synthesis buffers replaced
     -
     - 13,458
     - r88
   * - Clock tree
     - 800, with port buffers
     - 472
     - r88
   * - Repair buffers after routing, hold buffers included
     - 1,000
     - 1,354 (608 of them ``HB4xp67``)
     - r88
   * - Total placed after routing
     - 18,300
     - 14,709
     - r88

The top's own cells are given below in the same way, from its routed
database of run r88, partitions, SRAMs, taps and fill aside.

.. list-table:: Cells of ``lajes_fgd``, partitions and SRAMs aside
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - Planned
     - Measured
     - Run
   * - Logic and flops with scan, tie cells included
     - 14,000 (4,600 flops)
     - 23,011 (4,954 sequential cells)
     - r88
   * - Repair buffers, crossbar repeaters and hold buffers on SRAM and
       scan inputs included
     - 7,500 to 12,800
     - 10,803
     - r88
   * - Clock tree, balance buffers included
     - within 2,500, with the ports
     - 1,164
     - r88
   * - Total placed after routing
     - 24,000 to 29,300
     - 34,978
     - r88

The measured total is 8 x 14,709 + 34,978 = 152,650 placed cells, 10.2%
under 170,000 and below the planned 170,400 to 175,700.

The plan over-counted the partition's logic. Its FIFO costs 511 cells an
entry instead of 330, because the 160 flops of an entry drive a 12-to-1
read mux and the scan flop gives only QN, which adds an inverter for about
one bit in four. The rest of the partition is 4,630 cells smaller than
planned. The top's own logic is about 9,000 cells above its estimate, and its
repair buffers lie within their planned range.

Hold buffers make the difference between earlier builds and this one. A
chain link is a flop's ``QN`` wired straight to the next ``SI``, and hold
on it is timed from the launching flop's early clock path to the capturing
flop's late one. Between two flops on one clock net the common path removes
that difference, so each scan run is ordered by clock net after the tree
and keeps its lockup latches and its ends in place. Every hold repair also
uses the kit's ``HB4xp67``, which gives about three times the delay of
``BUFx2`` at FF. The table below gives the placed total of the builds that
changed it.

.. list-table:: Placed total of the full design
   :header-rows: 1
   :widths: 16 20 20 44

   * - Run
     - Partition
     - Top
     - Change
   * - r57
     - 18,357
     - 41,940
     - Hold repair with ``BUFx2`` only, 188,796 in all
   * - r73
     - 18,357
     - 36,421
     - The top's hold repairs with ``HB4xp67``, 183,277 in all
   * - r81, r87
     - 14,792
     - 35,281
     - Both levels with ``HB4xp67`` and scan runs ordered by clock net,
       153,617 in all
   * - r88
     - 14,709
     - 34,978
     - Reset assertion synchronized, 152,650 in all

FIFO_DEPTH stays at 12. Below 170,000 the total comes nearest to it at the
deepest FIFO, and 12 is the top of the accepted range. Depths 8 and 10
would also fail the top testbench's ``scan`` test (run r58). In test mode
an instance reads faster than it is written and starts reading at a fill
of FIFO_DEPTH - 2 words, so it sends 8 words at depth 8 and 24 at depth 10
before it underflows, where the test requires row 0 (34 words) to leave
exact. Depth 12 sends 37. Nothing is padded and no function is cut, so the
difference to 170,000 stays open.

10. Verification and sign-off
=============================

10.1 Testbench
--------------

The top-level testbench is self-checking and tests every partition in place.
It compares every output word of every instance with its own model of the
frame and the configuration, and fails on any gap that the run does not
expect. Its runs are selected by ``+test=NAME`` and are listed below.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - Sustained traffic at n = 8 into frame 8, so that the second
       multiframe starts, with every tx clock at +100 ppm and a different
       phase. The source offers a word in every cycle. Gives the power
       activity
   * - ``n5``
     - Sustained traffic at n = 5 into frame 2, with every second OTUCn
       frame starting at granule 4 and unmarked
   * - ``restart``
     - Instance 3 stopped at B(1) and restarted at B(2) by packets, with
       the next OTUC8 mark after B(2). A source pause of 250 to 400 cycles
       then runs every instance dry, and all eight start on their own at
       B(3)
   * - ``sweep +seed=1``, ``sweep +seed=2 +idle=15``
     - Enable packets near B(f) - 256, at fixed offsets up to 256 either
       side, then at random offsets with 15% source idles
   * - ``underflow``
     - Instance 5 at 2% above the group frequency, with its underflow
       inside the predicted window, the event read and cleared, and its
       rejoin
   * - ``resets_core +seed=3``
     - From a random start state, the core reset twice with the group idle,
       at eight phases of a core cycle with all instances running, the
       source offering a word in every cycle and reads in flight, then all
       resets together, each at its minimum length. Every change of
       ``ing_ready``, ``sts_valid``, ``sts_data`` and the encoder outputs
       must fall in the time step of its own clock's edge, and each output
       must fall on the edges of the Interface Specification, section 8.
       Before each of the ten falls with traffic a packet error sets
       ``EVENTS[8]``, read back as set; after the reset ``EVENTS`` must
       read 0
   * - ``resets_tx +seed=4``
     - Sixteen transmit resets of 11.3 ns, eight at eight phases of their
       own tx clock and eight spread over three core cycles, each instance
       rejoining under traffic, with the words launched before
       ``encN_valid`` falls checked; then four instances stopped by
       ``ENABLE`` and three writes of N, all mid-traffic
   * - ``config``
     - Reset values, read after write, packet errors, staged writes, a
       calendar with duplicate slices and a write of N that restarts the
       group
   * - ``small_n``
     - n = 1, 2, 3, 4, 6 and 7, each written to a running group. At n = 1
       the tx clocks are held and ingress must stop at 110 to 168 granules
   * - ``model``
     - Start of traffic at n = 8, with 4,420 words of instances 0 and 7
       compared with the reference model's vectors
   * - ``scan``
     - Test mode with ``scan_en`` low and every register on ``scan_clk``,
       one instance exact until it underflows

A run with the source paced exactly at the slice rate is planned. The
partition bench ``fgd_framer_tb`` drives the staging side of one partition
through an 8-cycle credit loop with ``tx_clk`` at +100 ppm and checks every
frame word and the granules of each frame. The partition's sign-off
configuration names it as an extra bench with four seeds, which the sign-off
command runs in its coverage and mutant checks, in CI and in every partition
sign-off run.

The bench prints the figures below, which the sign-off goals of the top
read.

.. list-table:: Bench figures
   :header-rows: 1
   :widths: 40 45 15

   * - Line
     - Meaning
     - Goal
   * - ``FIGURE tx_gap_cycles_n8 N``
     - ``workload``: tx cycles after alignment with ``encK_valid`` low or
       carrying underflow fill, summed over instances
     - 0
   * - ``FIGURE tx_gap_cycles_n5 N``
     - The same for ``n5``
     - 0
   * - ``FIGURE ingress_peak_words_per_cycle X``
     - Most words accepted in any 64 consecutive core cycles at n = 8,
       divided by 64
     - at least 1.0

10.2 Sign-off command
---------------------

The machine's ``signoff`` command judges each level, the partition first and
then the top, which requires a passing partition run on the same GDS and RTL.
At each level it runs the testbench on the RTL and on both netlists, coverage
and mutants, equivalence and the netlist's structure, clock-domain crossings,
setup, hold and the other slack checks in both modes at SS and FF with
extracted parasitics, the clock tree and port-register skew
(``port_skew_ns``), slew, capacitance and fanout, placement, routing, the
power grid, static IR drop, DRC and LVS, and the goals above.

10.3 Project checks
-------------------

The project's own scripts measure what the command does not. They are listed
below with the make target that runs each. Every check has a self-test
target that feeds it a bad input and passes only when the check fails, and
``make signoff`` runs them all once both levels are built.

.. list-table:: Project checks
   :header-rows: 1
   :widths: 36 34 30

   * - Check
     - Limit or pass condition
     - Target
   * - Floorplan and scan rules (outline, utilization, channels, keep-out,
       pin sides and order, SRAM columns and orientation, layers, chains,
       lockup latches)
     - 58% starting utilization, channels of 12 um or narrower, and the
       rules of section 7
     - ``check-floorplan-fgd_framer``, ``check-floorplan-lajes_fgd``,
       with ``check-floorplan-selftest`` and
       ``check-floorplan-selftest-sram`` on damaged databases
   * - FIFO pointers
     - One bit changes at every step for every depth from 8 to 12, and no
       word is lost with a random-sampling synchronizer
     - ``proof-fifo``, ``test-fifo``
   * - Flow checks of the placed partition
     - No unconstrained endpoint, no constraint that matches nothing, no
       illegal macro and no unconnected supply, in both modes
     - ``ci-flow``
   * - Early sign-off
     - ``signoff run --early`` passes
     - ``fgd_framer-early``, ``lajes_fgd-early-synth``
   * - Port-register groups
     - 25 ps from the level's mean
     - ``check-skew-fgd_framer``, ``check-skew-lajes_fgd``
   * - ``core_clk`` insertion and skew, per sink and per regional branch
     - 595 ps and 100 ps, as defined in section 5.1
     - ``check-flat-timing`` (functional mode, SS and FF)
   * - ``tx_clk`` insertion and skew, per partition
     - 350 ps and 80 ps
     - ``check-skew-fgd_framer``, ``check-flat-timing``
   * - Scan shift simulation through every chain
     - Every chain shifts a pattern through, at both levels
     - ``check-scan``
   * - Four-state simulation (Icarus) after reset
     - No control output unknown
     - ``check-x``
   * - Flat timing across both levels, both modes, SS and FF
     - No negative slack, and every regional gate enable met
     - ``check-flat-timing``
   * - SLVT share
     - 32% of cells or fewer. Synthesis uses LVT and RVT cells only
     - ``check-slvt``

``make ci`` runs the function checks of both levels, the model tests,
``test-fifo``, the flow checks, floorplan checks and early sign-off of the
partition, and the early sign-off of the top's netlist, in parallel.

10.4 Estimates
--------------

Until routed runs replace them, the following figures are estimates: the
planned cell counts and areas of sections 7.1 and 9.1, the top outline and
every top figure that rests on the provisional partition view, the insertion
delays of section 5, the component delays and slacks of section 8, the power
and currents of section 7.7 and every figure that rests on the SRAM's
typical-only view. The measured figures of section 9.2 come from the routed
runs named beside them.
