.. ===========================================================================
.. design_review.rst : review findings of the Lajes-FGD design
.. ===========================================================================

==============================
Lajes-FGD Design Review Record
==============================

The design was reviewed against the requirements by reviewers who had no part
in it, and who worked concrete cases through it step by step. Each fault that
they could show is listed below with its failing case, its severity, the fix
and the test or run that covers it.

1. Findings
===========

Rows R1 to R12 come from that review, rows S1 to S4 from a later reading of
the same design, row S5 from the partition's paced-source run, and row S6
from a later reading of the reset paths. The last
column names the testbench runs (``+test=NAME``),
the partition bench ``fgd_framer_tb``, the reference model tests, make
targets, sign-off items and run records (r01 to r51). Every run named there
compares each output word of every instance with the bench's own frame
model, and fails on a gap that the run does not expect. Coverage that does
not exist yet is marked planned.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At n = 8 instance 3 restarts at write index 10,000. Its buffer fills
       while it waits for the boundary at 15,390 and holds ``ing_ready`` low,
       so the seven running instances underflow and index 15,390 is never
       reached. Bring-up by separate packets fails the same way.
     - Serious
     - A joining instance is kept out of the ready condition, and its buffer
       is written as a ring until its read index is fixed. The wait for
       ``ing_sof`` is dropped.
     - ``restart``: the restart packet at index 9,700 is applied at
       B(2) = 10,240, before the OTUC8 mark at 10,516. Instance 3 must
       rejoin at frame 2 while every other instance is compared word for
       word and fails on any gap
   * - R2
     - A rejoining instance that reads index B at once leads the group by
       about 100 tx cycles. One started on a running instance's frame start
       still leads by 4 to 8 tx cycles, because its FIFO starts empty.
     - Serious
     - It starts on a frame-start event of a running instance, and every
       instance begins transmit reads at the same FIFO fill, which bounds
       the header skew to 8 tx cycles.
     - ``restart``, which logs the header time of every instance and fails
       when the spread of one frame exceeds 8 tx cycles. The same check runs
       in ``workload``, ``n5``, ``sweep``, ``resets_tx``, ``config``,
       ``small_n`` and ``model``
   * - R3
     - A 12-entry FIFO with plain Gray pointers of 24 states wraps from 11100
       to 00000, changing three bits. A synchronizer that samples the wrap
       reads a pointer 8 to 16 entries off. Depths 9 to 11 fail alike.
     - Serious
     - The pointers step through the middle 2 x FIFO_DEPTH codes of a 5-bit
       reflected Gray code, which change one bit at every step, the wrap
       included.
     - ``make proof-fifo`` proves the pointers and fill at every depth from
       8 to 12 and refutes a plain Gray copy. ``make test-fifo`` runs 6,000
       words through depths 8 and 12 at three clock ratios with a
       synchronizer that takes each changing bit old or new at random, and
       the plain Gray copy at depth 12 must fail it
   * - R4
     - At n = 8 with ``tx_clk0`` at +100 ppm and ``tx_clk1`` at -100 ppm,
       instance 0 loses about 165,000 granules a second against a holding
       of 110 to 140 granules (Lajes-FGD Interface Specification,
       section 6.3), and underflows within a millisecond.
     - Serious
     - None inside the frame, because no buffer absorbs a sustained
       difference. The enabled instances of a group must share one
       reference. An instance that underflows reports it, counts its fill as
       gaps and rejoins a whole frame later at a group boundary.
     - ``workload``, with every tx clock at +100 ppm and different phases.
       ``underflow`` runs instance 5 at 2% fast, so that it runs dry within
       microseconds, and fails unless the underflow falls between 110 and
       140 granules of drift, the others stay bit-exact and gap-free, and
       instance 5 rejoins. The 0.67 to 0.85 ms after the group start in
       which that holding absorbs 200 ppm is not simulated
   * - R5
     - A stop packet at write index F + 110 finds frame generators anywhere
       from F - 18 to F + 10, so whether frame F carries the new map depends
       on buffer fill. A change during the header can put new fields under an
       old CRC.
     - Serious
     - Writes that change what an instance sends are staged and applied at
       the first group frame boundary at least 256 granules after the
       packet, and the overhead is latched at frame start.
     - ``sweep +seed=1`` (offsets 0, +1, -256 and +256 from B(f) - 256,
       no idles) and ``sweep +seed=2 +idle=15`` (random offsets within 256,
       15% source idles), with every output word compared. ``config``
       covers staged writes merged and moved to a later boundary
   * - R6
     - At odd n every second OTUCn frame starts at granule 4 of a word (an
       OTUC5 frame is 597.5 words), so ``ing_sof`` cannot mark it.
     - Minor
     - The mark only starts the group, and its period is never checked.
     - ``n5``, whose source marks only frames that start at granule 0,
       and ``small_n`` (n = 1, 2, 3, 4, 6 and 7). The model test
       ``test_odd_n_marks_are_ignored_after_start``
   * - R7
     - ``core_rst_n`` falls 300 ps before an edge with ``ing_valid`` and
       ``ing_ready`` high. The framer counts the word while the ingress
       register is reset.
     - Minor
     - ``ing_ready`` is gated by the synchronized core reset.
     - ``resets_core +seed=3``, with the core reset asserted at six offsets
       within a core cycle during traffic. The bench fails on ``ing_ready``
       or ``sts_valid`` high at any edge while ``core_rst_n`` is low, and
       offers a read throughout the reset, which transfers in the first
       cycle that ``ing_ready`` allows
   * - R8
     - A ``tx_rst_nN`` pulse shorter than the core side's detection and
       restart latency lets the transmit side read stale words against a
       write pointer that is not yet reset.
     - Minor
     - Each reset has a minimum length that covers its synchronizers and the
       restart handshake in both directions.
     - ``resets_tx +seed=4``: sixteen pulses of 11.3 ns, two for each
       instance, at phases of their own tx clock and at offsets spread over
       three core cycles, and every
       instance must rejoin. ``resets_core`` ends with all resets together
       at their minimum lengths, the core reset released once before and
       once after the transmit resets
   * - R9
     - With 6 skid credits on an 8-cycle credit loop a partition receives
       0.750 granules a core cycle against a demand of 0.776, about 4,961 of
       the 5,130 granules a frame needs, so ``encN_valid`` drops in every
       frame.
     - Serious
     - The skid buffer holds 8 granules, from the rule that the credits are
       at least 1.21 x demand x loop length.
     - ``workload`` with the tx clocks at +100 ppm, whose
       ``tx_gap_cycles_n8`` must be 0 (sign-off goal
       ``bench_tx_gap_cycles_n8``). ``fgd_framer_tb`` drives an 8-cycle
       credit loop and fails on any gap or on a frame short of granules.
       It runs as an extra bench in the partition's coverage and mutant
       checks (CI, and sign-off runs r35 and r57)
   * - R10
     - The 1,027 ingress flops span 432 um. With bit 0 clocked at 400 ps and
       bit 1023 at 500 ps, each is 50 ps from the mean arrival, outside the
       30 ps that sign-off allows registers on port paths.
     - Serious
     - Each port-register group is held within 25 ps of its level's mean
       clock arrival.
     - The partition's whole sign-off run r35 passes item ``clocks`` with
       ``port_skew_ns`` 22.0 ps at SS and FF. ``make check-skew-fgd_framer``
       on the routed partition (r34, extracted) gives spreads of 7.6 ps
       (staging input) and 7.7 ps (transmit output) against 25 ps. The
       top's first whole sign-off run r41 passes its port-register items
       of ``clocks`` at SS and FF (``port_skew_ns`` 24.9 ps against 25 ps, no margin left).
       On the rebuilt top (r45, sign-off run r46) the status registers
       ``u_config.sts_data`` sit behind a clock-slew repeater and reach
       41.8 ps at SS, and 39.8 ps after the post-route repair (r48, whole
       sign-off run r50): sign-off's item passed (limit 47.1 ps), the 25 ps
       of this finding was missed. On the top rebuilt from placement (r52,
       sign-off ``--only`` run r53) no clock repeater stands before them,
       and ``port_skew_ns`` reads 12.9 ps at SS, 16.5 ps at TT and 18.1 ps
       at FF, and after the post-route repair of r54 (whole sign-off run
       r55, SIGNOFF PASS) 12.9 ps at SS, 16.4 ps at TT and 18.1 ps at FF,
       and on the clean rebuild 13.7 ps, 15.9 ps and 17.6 ps (r57, r61).
       ``make check-skew-lajes_fgd`` on the r60 database (r65, extracted)
       gives 14.1 ps at SS and 12.4 ps at FF for the 1,027 ingress flops,
       and 12.5 ps and 17.8 ps for the 28 ready and status flops; the
       partition's groups read 7.6 and 7.7 ps at SS, 5.5 and 8.5 ps at FF. No flow step holds them there; a
       clock-slew repair by driver copies, meant to, was withdrawn (r52,
       section 2)
   * - R11
     - The placed-cell budget of 8 x 19,000 + 18,000 = 170,000 left out SRAM
       input hold buffers, scan shift hold buffers, clock tree and port
       buffers, which put the placed total near 185,000 to 195,000.
     - Minor
     - Each class is budgeted in the size table. FIFO_DEPTH is set against
       the placed total at the first synthesis and checked after the first
       routed run. A remaining miss is corrected with measured figures.
     - Runs r01 and r02 (511 cells per FIFO entry), r09 (partition
       placed), r57 (188,796 placed cells in all), r58 (the partition at
       FIFO_DEPTH 8 holds 15,659 placed cells, and the top testbench's
       ``scan`` test fails at depths 8 and 10), r73 (183,277), r81 with
       r87 (153,617) and r88 (8 x 14,709 + 34,978 = 152,650, 10.2% under
       170,000), compared in
       the Lajes-FGD Design Specification, section 9.2. FIFO_DEPTH stays at
       12, and the difference to 170,000 is open in the pending row
   * - R12
     - The router estimate put all 1,920 broadcast nets on M6 with LVT flops,
       but M6 holds about 1,000 tracks at the centre cut, and RVT flops give
       96 ps clock to Q.
     - Minor
     - The budget is redone with half the nets on M4, 100 ps of skew and
       derates, giving about 810 ps and 130 ps of slack. Repeaters are
       budgeted at 5,000 to 9,000.
     - Runs r14 and r19: no global-route overflow, 1,321 nets across the
       centre cut with M4 at 44.4%, on the provisional partition view.
       After routing and extraction the router paths have +316.4 ps of
       setup at SS from granule 0 to instance 7 and +311.8 ps from 7 to 0,
       with M4 at 51.7% of the cut at global route (``8_final.router.txt``,
       run r88). The routed tops of runs r40, r45, r48, r52, r54, r57, r83,
       r86 and r87 read between +331.7 and +368.6 ps on the first path and
       between +350.7 and +433.2 ps on the second
   * - S1
     - The frame carried 656,640 payload bits of 696,320, which takes
       105.44 Gb/s at the nominal 111.81 Gb/s, while an OTUC slice supplies
       105.258 Gb/s. The 0.17% excess runs every staging buffer dry after
       about 91 us of normal traffic.
     - Serious
     - Row 0 carries 1,280 bits of fixed stuff in seven of every eight
       frames, giving 5,120 granules a frame and 5,130 in the eighth.
       Boundaries follow the 40,970-granule multiframe.
     - Model tests ``test_frame_layout_bit_for_bit``,
       ``test_last_frame_of_multiframe_has_no_stuff`` and
       ``test_boundaries_and_multiframe``. ``workload`` runs into frame 8,
       so frame 7 and B(8) = 40,970 are compared, and ``fgd_framer_tb``
       checks 5,120 or 5,130 granules a frame. ``fgd_framer_tb +paced``
       feeds the partition at exactly the slice rate over a multiframe with
       no drift (a copy without the stuff ran dry in frame 1), and ``n5``
       paces the top-level source at the slice rate
   * - S2
     - With no instance running (all underflowed after a 250-cycle ingress
       pause at n = 8, or n = 1 after a stop and a start), no frame-start
       event ever comes, so no waiting instance can start.
     - Serious
     - With no instance running, the waiting instances start on their own at
       the boundary (Lajes-FGD Interface Specification, section 7.2).
     - ``restart``: a source pause of 250 to 400 cycles runs every
       instance dry, and all eight must then start on their own at B(3)
   * - S3
     - A change of n applied at a group frame boundary falls inside an OTUCn
       frame. From n = 5 to 8 at boundary 5,130, the remaining 3,030 granules
       of the frame are dealt eight ways, and every slice lands one instance
       off from then on.
     - Serious
     - A change of n is a group restart at the next word with ``ing_sof``
       (Lajes-FGD Interface Specification, section 3.3).
     - ``config`` (a write of N restarts the group and applies a pending
       write) and ``small_n``, which writes each new n to a running group
       and restarts it with ``ing_sof``
   * - S4
     - A rejoining instance reads staging entries that are already
       overwritten, because the running instance's skid has prefetched B to
       B + 7 and ingress may have written up to B + 135.
     - Serious
     - The joining instance's read index is fixed at B when W reaches B, and
       it joins the ready condition at that moment (Lajes-FGD Interface
       Specification, section 7.2).
     - ``restart`` (instance 3 rejoins at B(2) while the others run) and
       ``resets_tx`` (every instance rejoins twice under traffic), each
       compared word for word
   * - S5
     - A source paced at exactly the slice rate never builds a lead of its
       own. A group that starts reading at the boundary itself has only the
       header's lead, while the skid buffer and FIFO read up to about 11
       granules ahead of the ports, so in the partition's paced run a start
       with 8 granules or fewer ran the column dry in frame 0.
     - Serious
     - With no running instance, fixed instances start once W is at least
       ``B(f) + 32`` (Lajes-FGD Interface Specification, section 7.2).
     - ``fgd_framer_tb +paced`` (a start fill of 24 keeps a low point of 13
       granules, 8 runs dry) and ``n5`` with its paced source. The top-level
       run also passes without the lead, by less than 2 granules, so it does
       not show the fault on its own
   * - S6
     - ``core_rst_n`` falls half a core cycle after the edge that launched
       ``ing_ready`` high, and ``ing_ready`` falls at once, between edges,
       because the core reset synchronizer was cleared asynchronously and
       ``ing_ready`` is gated by its output. In the same way a fall of
       ``tx_rst_nN`` or of the instance reset changed the D pins of
       ``encN_valid`` and the 160 ``encN_data`` flops, and a core reset those
       of ``sts_valid`` and ``sts_data``, at any phase of their clock, so the
       next edge could capture a mix of old and reset values.
     - Serious
     - Both reset synchronizers are two-flop synchronizers for assertion as
       well as release, so every output changes only on its clock's edge.
       The partition's FIFO write pointer holds until the transmit side is
       in reset. Each output's edges are given in the Lajes-FGD Interface
       Specification, section 8, and the minimum of ``tx_rst_nN`` becomes
       12 core cycles.
     - ``resets_core +seed=3`` (falls at eight phases mid-traffic; every
       change of ``ing_ready``, ``sts_valid``, ``sts_data`` and the encoder
       outputs checked against its clock's edges, and each output's edge
       count), ``resets_tx +seed=4`` (falls at eight tx phases, four stops
       by ``ENABLE`` and three writes of N mid-traffic), ``fgd_framer_tb
       +restart``, and an assertion in ``fgd_framer`` that the next values
       of ``enc_valid`` and ``enc_data`` change only while ``tx_clk`` is
       high after an edge. On the earlier RTL these fail in ``resets_core``,
       ``resets_tx``, ``small_n``, both ``sweep`` runs, ``config`` and
       ``fgd_framer_tb +restart`` (run r88). Edge counts are checked after
       ``core_rst_n`` and ``tx_rst_nN``; a stop by ``ENABLE`` or a write of
       N is checked only against a looser bound, 12 core cycles and 8 tx
       cycles after the boundary. The 8 tx cycles of the Lajes-FGD
       Interface Specification, section 7.3, are derived from the
       synchronizer's edges and not simulated at that bound
