.. ===========================================================================
.. interface.rst : ports, registers and behaviour of Lajes-FGD
.. ===========================================================================

=====================================
Lajes-FGD Interface Specification
=====================================

1. Overview
===========

Lajes-FGD is a FlexO-x group distributor for eight 100G instances. It takes an
OTUCn stream (n = 1 to 8) as 1024-bit words on a valid/ready link, writes each
OTUC slice into the staging buffer of the instance that carries it, and frames
each instance as a gap-free stream of 160-bit words in that instance's own
transmit clock. Configuration arrives in-band on the same link, and read data
returns on a 32-bit status output.

This document specifies what is seen at the ports and at the configuration
registers. It is complete enough to build a reference model and a
self-checking testbench from. Timing inside the block is given only where it
is visible at a port. All figures use these names.

.. list-table:: Symbols used in this document
   :header-rows: 1

   * - Symbol
     - Meaning
   * - ``n``
     - Number of OTUC slices in the ingress stream, 1 to 8 (register ``N``)
   * - ``W``
     - Write index: number of slice granule indices dealt since the group start
   * - ``R_k``
     - Read index of instance k: the next slice granule index it reads
   * - ``B(f)``
     - Slice granule index at which group frame f starts (section 5.3)
   * - ``FIFO_DEPTH``
     - Entries of the transmit clock-crossing FIFO, 12 (accepted range 8 to 12)
   * - core cycle
     - One period of ``core_clk``, 941.2 ps
   * - tx cycle
     - One period of ``tx_clkN``, 1431.0 ps nominal

2. Ports
========

2.1 Top level ``lajes_fgd``
---------------------------

All ports are listed below. Inputs are sampled and outputs launched on the
rising edge of the clock given.

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - n/a
     - Core clock, 1.0625 GHz
   * - ``tx_clk0`` .. ``tx_clk7``
     - in
     - 1 each
     - n/a
     - Transmit clock of instance N, 698.81 MHz +/- 100 ppm, asynchronous to
       ``core_clk`` and to each other. It may stop once instance N has been
       stopped for 16 core cycles, and must run again before a write makes
       instance N active
   * - ``scan_clk``
     - in
     - 1
     - n/a
     - Scan shift clock, 100 MHz, used only when ``scan_mode`` = 1
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low (section 8)
   * - ``tx_rst_n0`` .. ``tx_rst_n7``
     - in
     - 1 each
     - async
     - Transmit reset of instance N, active low (section 8)
   * - ``ing_data``
     - in
     - 1024
     - core
     - Ingress word. Granule g is ``ing_data[128g+127:128g]``
   * - ``ing_valid``
     - in
     - 1
     - core
     - Ingress word valid
   * - ``ing_sof``
     - in
     - 1
     - core
     - Granule 0 of this word starts an OTUCn frame
   * - ``ing_cfg``
     - in
     - 1
     - core
     - This word is a configuration packet and carries no granules
   * - ``ing_ready``
     - out
     - 1
     - core
     - The block accepts the word on this edge if ``ing_valid`` is also high
   * - ``sts_data``
     - out
     - 32
     - core
     - Read data of a configuration read packet
   * - ``sts_valid``
     - out
     - 1
     - core
     - ``sts_data`` holds a read response in this cycle
   * - ``encN_data`` (N = 0 to 7)
     - out
     - 160
     - ``tx_clkN``
     - Transmit word of instance N towards its RS(544,514) encoder
   * - ``encN_valid``
     - out
     - 1
     - ``tx_clkN``
     - ``encN_data`` holds a frame word in this cycle
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode. Selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs

The functional mode holds ``scan_mode`` and ``scan_en`` at 0. The shift mode
holds both at 1. Behaviour with ``scan_mode`` = 1 is defined only for scan
shift, and the rest of this document assumes the functional mode.

2.2 Ingress link
----------------

A word is transferred on a rising edge of ``core_clk`` where ``ing_valid`` and
``ing_ready`` are both high. ``ing_ready`` does not depend on ``ing_valid``
in the same cycle, and the source may hold ``ing_valid`` high or low at will.
``ing_data``, ``ing_sof`` and ``ing_cfg`` are ignored when no transfer takes
place.

A transferred word is a configuration packet when ``ing_cfg`` is high, and a
data word otherwise. ``ing_sof`` is ignored on a configuration packet. Data
words and packets are handled strictly in the order in which they are
transferred.

The block can accept one word in every core cycle. ``ing_ready`` falls only
in the cases below:

* while a staging buffer is near full (section 6.2);
* while the core logic is in reset (section 8);
* at n < 8, where the router deals n granules a cycle and so takes n/8 of a
  word a cycle on average;
* after a write of ``N``, whatever the new n, while the words transferred
  before the write are still dealt at the old n. It is then low for at most
  ``ceil(8 / n) - 1`` cycles after the edge that transfers the packet, with
  n the old value (7 at n = 1), as it would be after a data word.

3. Stream, slices and instances
===============================

3.1 Granules and slices
-----------------------

The data words of a group form one stream of 16-byte granules, granule 0 of a
word first. Stream granule s (counted from the group start, section 3.3)
belongs to slice ``s mod n`` and has slice granule index ``s div n``. All
slices share one slice granule index space, and ``W`` counts the indices whose
granules have been dealt to the staging buffers. W reaches every index whose
last granule is in a data word at most ``floor(16 / n)`` core cycles after
the edge that transfers that word (2 at n = 8, 16 at n = 1). Configuration
packets between the words do not delay it.

3.2 Calendar and active instances
---------------------------------

The ``CALENDAR`` register gives, for each instance k, the slice that it
carries. An instance is mapped when that slice is below n. Two instances may
carry the same slice, and both then send the same payload. An instance is
active when its bit in ``ENABLE`` is set and it is mapped. Only active
instances send frames. The granules of a slice that no active instance
carries are discarded.

3.3 Group start
---------------

After the core reset and after every write to ``N``, the group is idle. An
idle group accepts data words and discards them, until a data word with
``ing_sof`` high arrives. Granule 0 of that word is stream granule 0, the
group starts, and ``W`` = 0. Later ``ing_sof`` marks are ignored, so the mark
need only be right on the word that starts the group. At odd n every second
OTUCn frame starts at granule 4 and is not marked, and this is correct
operation.

Frame numbers count from 0 at the group start. Because the framer can change
n only between OTUCn frames, a change of n is a group restart: the framer
must write ``N`` and then send the first word of the new stream with
``ing_sof`` high.

4. Configuration packets
========================

4.1 Packet format
-----------------

A configuration packet carries one command in the low 64 bits of
``ing_data``. The other bits are ignored.

.. list-table:: Configuration packet fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [7:0]
     - opcode
     - 0x01 write, 0x02 read. Any other value is a packet error
   * - [15:8]
     - address
     - Register address (section 4.3)
   * - [31:16]
     - reserved
     - Ignored
   * - [63:32]
     - data
     - Write data. Ignored by a read

4.2 Responses and order
-----------------------

Each read packet gives exactly one response: ``sts_valid`` is high for one
cycle with the register value on ``sts_data``. Responses appear in packet
order. ``sts_valid`` is launched high by the 2nd to 16th rising edge of
``core_clk`` after the edge that transfers its packet.
``sts_data`` is 0 when ``sts_valid`` is low. Writes give no response.

Packets take effect in order, so a read that follows a write to the same
register returns the written value, and a write that follows a read does not
change that read's response.

4.3 Registers
-------------

The register map is given below. Bits not listed read as 0 and are ignored on
write. A write to a read-only or unused address, a read of an unused address
(which returns 0), and an unknown opcode are packet errors: they change no
register but set ``EVENTS.packet_error``.

.. list-table:: Register map
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x46474401
     - Block identifier
   * - 0x01
     - ``N``
     - RW
     - 8
     - [3:0] n. A write of 1 to 8 restarts the group (section 3.3), even with
       an unchanged value. A write with any other value in [3:0] is a packet
       error and does not restart the group
   * - 0x02
     - ``GROUP_ID``
     - RW, staged
     - 0
     - [19:0] FlexO group identifier
   * - 0x03
     - ``ENABLE``
     - RW, staged
     - 0
     - [7:0] bit k enables instance k
   * - 0x04
     - ``CALENDAR``
     - RW, staged
     - 0x00FAC688
     - [3k+2:3k] slice carried by instance k. The reset value maps instance k
       to slice k
   * - 0x08 + k
     - ``INSTANCE_IDk``
     - RW, staged
     - k
     - [7:0] FlexO instance identifier of instance k
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - [7:0] running instances, [15:8] instances that are active or being
       started but not yet running, [16] group started, [17] staged update
       pending. A read transferred at least ``ceil(8 / n) + 2`` cycles
       after a write that starts an instance shows it in [15:8] (3 at
       n = 8, 10 at n = 1); an earlier one may not
   * - 0x11
     - ``EVENTS``
     - RW1C
     - 0
     - [7:0] underflow of instance k, [8] packet error. Writing 1 to a bit
       clears it. An event in the cycle in which a clear of its bit takes
       effect leaves the bit set

A read of a read-write register returns its last written value, also while
a staged write is pending. The hardware uses the value of a staged register
only once the update has been applied.

4.4 Staged updates
------------------

``GROUP_ID``, ``ENABLE``, ``CALENDAR`` and ``INSTANCE_IDk`` change what the
instances send, so a write to them is staged and applied for all of them at
once at a group frame boundary. The packet's position P is the value of W when
it is handled, which is ``floor(G / n)`` for the G data granules that were
transferred before it since the group start. A staged write is applied at the
first group frame boundary ``B(f)`` with ``B(f) >= P + 256``. A later staged
write before that boundary moves the application of all pending writes to the
boundary computed for the later write. An update whose boundary ``B(f)``
equals W is applied when W becomes ``B(f)``, so a packet handled at that
position finds it applied and gets a boundary of its own. While the group is
idle, a staged write is applied at once. A write to ``N`` also applies all
pending staged writes at once.

Applied at ``B(f)`` means that the new values are used for every slice granule
with index ``B(f)`` or above, and for every frame from f on. In particular
the overhead of frame f carries the new values in every instance, a new
calendar routes granule ``B(f)`` of each slice by the new mapping, a newly
active instance joins at frame f (section 7.2) when its transmit side is ready
by then, and a newly inactive instance stops when W reaches ``B(f)``
(section 7.3).

5. Instance frame
=================

5.1 Frame format
----------------

Each instance sends frames of 128 rows. A row is 5,440 bits, sent as 34 words
of 160 bits. Row bit i of row r is carried by word ``i div 160`` of that row
at ``encN_data[i mod 160]``. Bit 0 of a word is the first in time.

.. list-table:: Row layout
   :header-rows: 1

   * - Row bits
     - Row 0
     - Rows 1 to 127
   * - 0 to 1,279
     - Header (section 5.2)
     - Payload
   * - 1,280 to 2,559
     - Fixed stuff in frames with f mod 8 /= 7, payload in frames with
       f mod 8 = 7
     - Payload
   * - 2,560 to 5,139
     - Payload
     - Payload
   * - 5,140 to 5,439
     - FEC field
     - FEC field

Fixed stuff and the FEC field are sent as zeros. The FEC field is filled by
the encoder. The payload of a frame is 5,120 granules when f mod 8 /= 7 and
5,130 granules when f mod 8 = 7. Payload bit q of a frame, counted in row and
word order over the payload positions only, is bit ``q mod 128`` of the
frame's payload granule ``q div 128``.

The fixed stuff makes the average payload rate of a frame 5,121.25 granules a
frame, 105.258 Gb/s at the nominal FlexO rate, which is the rate of one OTUC
slice. Without it every instance would take 0.17% more payload than a slice
supplies, and the staging buffers would run dry in normal traffic.

5.2 Header and overhead
-----------------------

The header is 160 bytes. Byte j occupies row bits 8j to 8j+7, with its least
significant bit at 8j.

.. list-table:: Header bytes
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 59
     - Alignment marker, 0xF6 in every byte
   * - 60 to 119
     - Alignment marker, 0x28 in every byte
   * - 120
     - Frame count, f mod 256
   * - 121 to 123
     - Group identifier: byte 121 = ``GROUP_ID[7:0]``, byte 122 =
       ``GROUP_ID[15:8]``, byte 123 = ``GROUP_ID[19:16]`` in bits 3:0
   * - 124
     - Instance identifier (``INSTANCE_IDk``)
   * - 125
     - Map of active instances, bit k for instance k
   * - 126
     - Bits 3:0 n, bits 6:4 the slice carried by this instance, bit 7 zero
   * - 127 to 157
     - Reserved, zero
   * - 158 to 159
     - CRC-16: byte 158 = CRC[7:0], byte 159 = CRC[15:8]

The CRC is CRC-16 with generator polynomial x^16 + x^12 + x^5 + 1, initial
value 0xFFFF, no reflection and no final inversion, computed over bytes 120
to 157 in byte order, most significant bit of each byte first (the
CRC-16/CCITT-FALSE variant). The overhead fields are taken from the applied
register values at the start of the frame, so they never change inside a
frame.

5.3 Group frame boundaries
--------------------------

Frame f of every instance carries the slice granules from ``B(f)`` to
``B(f+1) - 1`` of its slice, where

    ``B(f) = 40,970 * (f div 8) + 5,120 * (f mod 8)``

The eight frames from a multiple of 8 form a multiframe of 40,970 granules.
Every active instance sends frame f with the same content rules, so frames of
all running instances line up.

5.4 Transmit stream
-------------------

Once an instance starts (section 7.2) it sends one word in every tx cycle
with ``encN_valid`` high, without gaps, for as long as its staging buffer
holds data. ``encN_valid`` is low, and ``encN_data`` is zero, while the
instance is stopped, while it waits to join the group, and after an underflow.
The first word after a start is word 0 of row 0 of the frame at which it
joins.

The header words of frame f leave all running instances of one group within 8
tx cycles of each other, measured at the ports, when the transmit clocks have
one frequency. Each instance begins transmit reads at a fixed FIFO fill of
``FIFO_DEPTH - 2`` words, so the latency from frame generation to the port is
the same in every instance.

6. Staging buffers and throughput
=================================

6.1 Rates
---------

.. list-table:: Rates
   :header-rows: 1

   * - Quantity
     - Value
   * - Frame
     - 4,352 tx cycles, 6.23 us
   * - Payload demand of one instance, average over a multiframe
     - 1.1768 granules a tx cycle, 0.7741 granules a core cycle
   * - Staging write and read capacity
     - 1 granule a core cycle for each instance
   * - Ingress capacity
     - 1 word a core cycle
   * - Ingress demand at n = 8
     - 0.7741 words a core cycle
   * - Ingress demand at n < 8
     - n/8 of the above

6.2 Levels
----------

Each instance has a staging buffer of 128 granules, addressed by slice granule
index modulo 128. The fill of an included instance is ``W - R_k``.
``ing_ready`` falls within 4 core cycles after the fill of any included
instance reaches 112 granules (110 at n = 1, where the window still holds up
to 16 slice indices), and the fill never exceeds 128, so no granule
is overwritten before it is read. An instance is included from the moment its
read index is fixed at a boundary (section 7.2) until it is stopped or
restarted. The granules of other instances are written as a ring.

Inside each instance a skid buffer of 8 granules is refilled by credits, and
the clock-crossing FIFO holds ``FIFO_DEPTH`` words. With the tx clocks of the
group at one frequency the buffers never run dry, as long as the source keeps
up with the ingress demand.

6.3 Frequency difference and underflow
--------------------------------------

Every slice enters at the rate of the OTUCn stream, so the enabled instances of
a group must run from one reference, at one frequency anywhere within
100 ppm of nominal. Ingress is then paced by the fullest buffer. If the
transmit clocks differ by a relative amount d, the fastest instance takes
``1.1768 * d`` granules a tx cycle more than the slowest from the group start
on. Its buffers hold that many granules fewer, and it runs dry once the
difference reaches the slowest instance's own holding M. M is the fill of
the slowest staging buffer near its limit (about 105 to 116 granules) plus the
skid buffer (8) and the payload in the FIFO and gearbox (up to 16), so it lies
between 110 and 140 granules, and the fastest instance runs dry between
``110 / (1.1768 * d)`` and ``140 / (1.1768 * d)`` tx cycles after the group
start. That is 0.67 to 0.85 ms at 200 ppm.

An instance that finds its FIFO empty after it has started underflows. Its
``encN_valid`` falls in that cycle and stays low, it sets its bit in
``EVENTS``, and it restarts as in section 7.4, rejoining at the next group
frame boundary. It therefore slips at least a whole frame and resumes with the
same slice granule index and frame positions as the other instances. Every tx
cycle in which ``encN_valid`` is low after the first start is a gap.

7. Instance control
===================

7.1 States
----------

Each instance is in one of the states below. ``STATUS`` shows the running
instances, and the others that are not stopped.

.. list-table:: Instance states
   :header-rows: 1

   * - State
     - Regional clock gate
     - Instance reset
     - Meaning
   * - Stopped
     - Closed
     - Asserted
     - Neither active nor requested by a pending write
   * - Resetting
     - Open
     - Asserted
     - Held for 16 core cycles
   * - Waiting
     - Open
     - Released
     - Waits until its transmit side reports that it is out of reset
   * - Joining
     - Open
     - Released
     - Ready, waits for the next group frame boundary at which it is active
   * - Fixed
     - Open
     - Released
     - Read index fixed at that boundary, waits for the start trigger
   * - Running
     - Open
     - Released
     - Reads its staging buffer and sends frames

7.2 Start and join
------------------

An instance leaves the stopped state as soon as it is active or a pending
write makes it active, so its reset, clock gate and transmit side are ready
before the write is applied. It is normally ready 40 core cycles after the
packet.

A joining instance waits for the next group frame boundary at which it is
active. The group start counts as the boundary of frame 0, and any other
boundary ``B(f)`` is reached when W becomes ``B(f)``. At that moment its read
index is fixed at ``B(f)`` and it is included in the ready condition, so that
granule ``B(f)`` and the following ones cannot be overwritten before it reads
them.

It then starts on the first frame-start event of frame f from a running
instance. While no instance is running, it starts as soon as W is at least
``B(f) + 32``, together with every other fixed instance. Its first word then
leaves on the 3rd rising edge of ``tx_clkN`` after the 13th rising edge of
``core_clk`` after W reaches ``B(f) + 32``: ``FIFO_DEPTH + 1`` core cycles
fill the FIFO to its start level, and the write pointer synchroniser and the
output register take up to 3 tx cycles. That is 16.0 to 17.6 core cycles
(15.1 to 16.5 ns). This also holds when
the last running instance stops, underflows or is reset after the fix. The 32 granules are the
lead that the buffers need against a source that supplies at exactly the slice
rate: such a source never builds a lead of its own, and within a frame the
skid buffer and FIFO of an instance read up to about 11 granules ahead of the
average demand at the port. At the start
it reads its staging buffer from ``B(f)`` and sends frame f. Because a running instance has
a full FIFO while a starting one has not, and both begin transmit reads at the
same fill, the frames of the joining instance line up with the others within
the bound of section 5.4.

7.3 Stop
--------

An instance that stops being active, and is not made active again by a
pending write, is stopped: when W reaches the boundary at which the write is
applied its reset is asserted, its ``encN_valid`` falls within 8 tx cycles
(section 8 gives the edge), and after 16 core cycles its clock gate closes.
Because it reads about 112 granules behind W, its frame ``f - 1`` is cut
short. The words that it sends until ``encN_valid`` falls are the next words
of that frame and are correct. The granules of its slice that are still in
the router are discarded.

An instance that only a pending write would start is stopped at once when a
later write withdraws that request. An active instance that is restarting
stops at the boundary of the write that makes it inactive.

7.4 Restart
-----------

A started instance restarts when it underflows, when its transmit side leaves
its ready state (``tx_rst_nN`` asserted), and at every write to ``N``. A
restart asserts the instance reset for 16 core cycles with the clock gate open,
then follows section 7.2. The other instances are not affected.

8. Resets
=========

Each clock domain has its own reset. Both reset inputs are asynchronous and
pass a two-flop synchroniser on the clock that they reset, for assertion as
well as release, so every output changes only on a rising edge of its own
clock, also when a reset is asserted. A reset therefore acts only while that
clock runs.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 4 core cycles
     - Resets the whole core domain and the registers to their reset values,
       and stops every instance, whose instance reset also resets its
       transmit side. ``ing_ready`` and ``sts_valid`` stay low until 3 to 5
       core cycles after ``core_rst_n`` rises
   * - ``tx_rst_nN``
     - 12 core cycles (11.3 ns)
     - Resets transmit side N. The core side of instance N sees the reset
       within 8 core cycles and restarts the instance (section 7.4). The
       other instances are not affected

The edges at which each output falls are given below. Edges are counted on
the output's own clock from the event in the second column, the first edge
being the first rising edge after it. When the event lands in the setup
window of that edge, every output falls one edge later, and when it lands in
the hold window of the edge before, one edge earlier. ``sts_data`` is zero
while ``sts_valid`` is low, and ``encN_data`` while ``encN_valid`` is low.

.. list-table:: Outputs in reset
   :header-rows: 1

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

The instance reset is launched by a ``core_clk`` edge, by the 3rd after
``core_rst_n`` falls in a core reset. The words that ``encN_data`` carries
until ``encN_valid`` falls are the instance's next words and are correct.

The minimum length of ``tx_rst_nN`` covers the transmit reset synchroniser
(up to 3 tx cycles), the synchroniser towards the core (up to 3 core cycles),
the instance control register and the instance reset path (2 core cycles),
and about 2 core cycles of margin, so that the transmit side stays in reset
until the instance reset holds it. The minimum length of ``core_rst_n``
covers the two-flop reset synchroniser with two cycles of margin.

No port accepts a transfer while the logic behind it is in reset. The edge
that launches ``ing_ready`` low is the first edge at which the core domain is
in reset, so a transfer completes at that edge or earlier, into logic that is
not yet in reset. Words transferred before the reset are lost.

9. Partition interface
======================

The partition ``fgd_framer`` frames one instance. Eight copies sit above the
staging row. Its ports are used only inside the block and are given here for
integration.

.. list-table:: Partition ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - n/a
     - Gated core clock of this instance
   * - ``tx_clk``
     - in
     - 1
     - n/a
     - Transmit clock
   * - ``scan_clk``
     - in
     - 1
     - n/a
     - Scan shift clock, muxed onto the transmit side in test mode
   * - ``core_rst_n``
     - in
     - 1
     - core
     - Instance reset, synchronous, active low. Also resets the transmit
       side through its two-flop reset synchroniser
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - Transmit reset, active low
   * - ``stg_data``
     - in
     - 128
     - core
     - Granule from the staging column
   * - ``stg_valid``
     - in
     - 1
     - core
     - ``stg_data`` holds a granule
   * - ``stg_credit``
     - out
     - 1
     - core
     - One pulse for each granule that leaves the skid buffer
   * - ``cfg_start``
     - in
     - 1
     - core
     - Pulse: start framing at frame ``cfg_frame``
   * - ``cfg_frame``
     - in
     - 8
     - core
     - Frame number of the first frame
   * - ``cfg_group_id``
     - in
     - 20
     - core
     - Overhead group identifier
   * - ``cfg_instance_id``
     - in
     - 8
     - core
     - Overhead instance identifier
   * - ``cfg_map``
     - in
     - 8
     - core
     - Overhead map of active instances
   * - ``cfg_n``
     - in
     - 4
     - core
     - Overhead n
   * - ``cfg_slice``
     - in
     - 3
     - core
     - Overhead slice
   * - ``sts_frame_start``
     - out
     - 1
     - core
     - Pulse: the frame generator started a frame
   * - ``sts_tx_ready``
     - out
     - 1
     - core
     - The transmit side is out of reset (synchronised)
   * - ``sts_underflow``
     - out
     - 1
     - core
     - The transmit side has underflowed since its reset (synchronised)
   * - ``enc_data``
     - out
     - 160
     - ``tx_clk``
     - Transmit word
   * - ``enc_valid``
     - out
     - 1
     - ``tx_clk``
     - Transmit word valid
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - Test mode and scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - ``scan_clk``
     - Scan chains

The staging column sends at most one granule a cycle and only while it holds
a credit. It starts with 8 credits after the instance reset and gains one for
each ``stg_credit`` pulse. The credit loop is 8 core cycles from the column's
read address register to the credit's return, so 8 credits give 1 granule a
core cycle, 1.29 times the payload demand. The ``cfg_*`` overhead inputs are
held stable by the configuration unit except at applied updates, and are
latched by the frame generator at each frame start.
