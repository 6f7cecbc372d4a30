.. ===========================================================================
.. r88_reset_assertion.rst : synchronized reset assertion, both levels rebuilt
.. ===========================================================================

======================================================================
Run r88: Synchronized Reset Assertion, Both Levels Rebuilt
======================================================================

1. Cause
========

Both reset synchronizers were cleared asynchronously (``DFFASRHQNx1``
stages, asserted at once and released through two flops). A fall of
``core_rst_n`` therefore reached ``ing_ready`` through gates
(``ing_ready = ready_q & rst_n``), 1 ps after the fall and between clock
edges, and changed the D pins of ``sts_valid`` and ``sts_data`` at the
phase of the fall. In the partition a fall of ``tx_rst_n`` or of the
instance reset dropped ``read_enable`` at once, and with it the D pins of
``enc_valid`` and the 160 ``enc_data`` flops, at any phase of ``tx_clk``.
On silicon the next edge can then capture a mix of old and reset values,
and a neighbour that is not reset with the block sees it.

2. Fix
======

Commit a615556 makes both synchronizers plain two-flop synchronizers
(``fgd_sync``) for assertion as well as release, so the reset reaches the
logic only through a flop on the clock that it resets. ``ing_ready`` keeps
its gate, which now changes only on an edge, so the edge that launches it low
is the first at which the core domain is in reset.

The transmit side now enters reset up to 3 tx cycles after the instance
reset. In that time the core side has already cleared the FIFO's write
pointer, and the read side would have read entries behind it. The write
side's reset is therefore ``core_rst_n | sts_tx_ready``: the write pointer
holds until the core side sees the transmit side in reset, and the words
read in between are the ones written. The minimum of ``tx_rst_nN`` grows
from 8 to 12 core cycles (11.3 ns), to cover the transmit synchronizer's
3 tx cycles before the instance reset holds the transmit side.

The synchronizer flops are now ordinary scan flops, so the scan swap and the
floorplan check no longer keep ``DFFASRHQNx1`` cells aside, and the SDC
bounds end at the first flop's D pin. An immediate assertion in
``fgd_framer`` checks that the next values of ``enc_valid`` and
``enc_data`` change only while ``tx_clk`` is high after an edge.

3. Tests before and after
=========================

The benches of commit d4df238 check every change of ``ing_ready``,
``sts_valid``, ``sts_data`` and the encoder outputs against the time step of
its own clock's edge, and each output's edge count after each reset
(Interface Specification, section 8). On ff9d701's RTL with the assertion
added they fail::

    resets_core  ing_ready changed to 0 0.160 ns after the last core_clk edge
                 ing_ready low on edge 1 after core_rst_n fell, before the
                 edge that launches it low
                 instance K: encK_valid low on the word launched by tx edge 1
                 after the instance reset of the core reset
    resets_tx    instance 0: encK_valid low on the word launched by tx edge 1
                 after tx_rst_n0 fell (all 16 resets)
    small_n      instance 4: encK_valid low on the word launched by tx edge 1
    sweep, config, and the three above:
                 fgd_framer.sv: Assertion failed ... transmit output next
                 value changed between tx_clk edges
    fgd_framer_tb +restart
                 ERROR enc_valid low on the word launched by tx edge 1 after
                 the reset fell

In ``resets_tx`` the assertion fired for the falls in the low half of
``tx_clk``, for 3 of the 4 stops by ``ENABLE`` and for every write of N. On
a615556 every top run and every partition run passes, with coverage
99.4% and 99.5% at the top and 100% in the partition, and the same mutant
survivors as ff9d701's bench (top 26 of 30 and 19 of 20, partition 28 of 30
and 19 of 20).

4. Build
========

Both levels were built by make from an empty build folder in a fresh clone
of a615556 (``/var/cache/r88``), at the pinned 4 threads (12 for the
detailed routes of the post-route stages): the partition from 18:40 to
19:28 and the top from 19:28 to 20:47.

.. list-table:: fgd_framer, r81 (as rebuilt in r87) against r88
   :header-rows: 1

   * - Figure
     - r81 and r87
     - r88
   * - Flops, swapped to scan flops at the scan stage
     - 3,794 and 2 kept
     - 3,796
   * - Setup, hold after the post-route stage, flow (ps)
     - not given here
     - core_clk +48.5, +4.1; tx_clk +259.6, +9.8
   * - Sign-off setup at SS, hold at FF (ps)
     - +44.4, +3.5
     - +45.5, +2.8
   * - Placed cells
     - 14,792
     - 14,709
   * - Power, IR drop
     - 6.820 mW, 0.33%
     - 6.783 mW, 0.32%

.. list-table:: lajes_fgd, r87 against r88
   :header-rows: 1

   * - Figure
     - r87
     - r88
   * - Scan inputs reconnected at the tree stage (clock nets)
     - 2,534 (918)
     - 2,502 (916)
   * - Hold buffers at the tree stage
     - 1,525
     - 1,431
   * - Setup, hold after the tree stage, core_clk (ps)
     - +10.5, +0.6
     - +11.3, +2.0
   * - Global route: overflow, wire length
     - 0, 735,577 um
     - 0, 729,227 um
   * - Setup, hold at the end of the global-route stage (ps)
     - +8.2, -4.6
     - -2.5, -5.8
   * - Post-route stage: before repair, setup and hold (ps)
     - +28.7, -8.1
     - +11.2, -11.3
   * - Post-route stage: new or resized cells
     - 976
     - 1,023 (556 ``HB4xp67``, 269 ``BUFx2`` RVT)
   * - Post-route reroute
     - 9,570, 1,730, 1,337, 32, 4, 4, 0 violations in 37 min
     - 1,650, 1,438, 60, 2, 2, 0 violations after the first pass, 33 min
       in all, peak 31.3 GB
   * - Vt stage: swaps, setup before and after (ps)
     - 5, +19.9 to +20.9
     - 2, +9.5 to +9.5
   * - Flow setup, hold after extraction (ps)
     - +20.9, +8.6
     - +9.5, +10.2
   * - Sign-off setup at SS, hold at SS and FF (ps)
     - +21.6, +8.6, +10.9
     - +6.9, +14.6, +10.2
   * - Placed cells, power, IR drop
     - 35,281, 224.4 mW, 1.45%
     - 34,978, 224.1 mW, 1.47%
   * - Port skew, clock-pin slew
     - 14.3 ps, 49.1 ps
     - 24.2 ps, 48.9 ps

The top's setup margin fell from +21.6 to +6.9 ps at SS (section 6).

5. Sign-off
===========

``NUM_CORES=4 make signoff`` ran on the build of section 4 at commit
cfa44ac, which adds the fixes of section 6 and the recorded figures to
a615556. Neither layout step found a stage out of date, so the sign-off
judged the layout of section 4. It passed all 11 steps in 1 h 33 min:

.. list-table:: make signoff at cfa44ac
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - fgd_framer_layout, lajes_fgd_layout
     - PASS (up to date)
     - 0 s, 1 s
   * - fgd_framer_signoff
     - SIGNOFF PASS, 26 checks, record 19 of 19
     - 1,835 s
   * - lajes_fgd_signoff
     - SIGNOFF PASS, 29 checks, record 19 of 19
     - 3,726 s
   * - floorplan, clock_tree
     - PASS, self-tests pass
     - 8 s, 134 s
   * - flat_timing
     - PASS, self-tests pass (the new one included)
     - 1,439 s
   * - slvt, scan_shift, four_state, handoff
     - PASS (16 chains of 2,205 to 2,208 flops, 35,306 in all)
     - 5 s, 218 s, 0 s, 1 s

The partition: setup +45.5 ps at SS, hold +2.8 ps at FF, port skew
18.4 ps, clock skew 46.9 ps. The top: setup +6.9 ps at SS, hold +14.6 ps at
SS and +10.2 ps at FF, port skew 24.2 ps, clock skew 72.3 ps, clock-pin
slew 48.9 ps, drc 0 on 194 of 968 windows, gatesim 24 of 24. The mutant
survivors are those of section 3. Flat timing: core_clk insertion 567.2 ps
at SS and 355.4 ps at FF, skew 83.9 and 87.1 ps, top branch 73.3 ps;
functional setup +9.7 ps, hold +14.6 ps at SS and +8.3 ps at FF; the
regional gate enables at least +370.4 ps at SS.

6. Found in this run
====================

The record runs found three faults of the project's own files, each fixed
without a change to the layout:

* The crossings item of the partition failed on its shift-mode reset entry
  (``reset/tx_rst_n#2: matches no crossing``). In the shift mode each reset
  now reaches only the D pin of its synchronizer's first flop, which
  ``scan_en`` takes off, and that mode only shifts chains, so the entry had
  nothing left to match. Both shift-mode reset entries were dropped
  (51d8822); the crossings item then passed, 7 of 7.
* CI's partition flow check failed in the shift mode, and the flat timing
  check in every mode, on endpoints that ``check_setup`` lists as
  unconstrained: the D pin of a reset synchronizer's first flop, whose only
  path starts at the unclocked reset port and which ``set_max_delay`` times
  (slack +889.1 ps at SS at the top, path group ``path delay``). Both checks
  now count such an endpoint once a timed path reaches it, and the flat
  check also passes the D pin of a scan flop whose data check it disabled
  itself in the shift mode (53ad3f5, 3d430aa). The flow check fails when
  the shift SDC's bound on ``tx_rst_n`` is removed, and the flat check's new
  self-test cuts ``core_rst_n`` by a false path and must fail on its
  unconstrained endpoint.
* The top's gate-level item passed 0 of its 24 runs: they simulate the
  partition as its RTL from random and all-ones starts, where
  ``fgd_framer``'s assertion fired at time 0 on the state before reset
  (``[0] %Error: fgd_framer.sv:215: Assertion failed``). The top bench turns
  assertions off until its power-on reset has acted (b51c413); from
  ``+verilator+rand+reset+1`` and ``+2`` all 12 runs then pass on RTL, and
  with ff9d701's transmit reset synchronizer the assertion still fires
  mid-run.

The top's setup margin fell from +21.6 to +6.9 ps at SS. In r88 the worst
setup path of the sign-off is the functional-mode output path of
``scan_out[1]`` from partition 0, against its 470 ps output delay: 941.7 ps
of arrival, of which 337.0 ps is the partition view's clock-to-output.
r87's worst path was not read on this machine, so the cause of the change is
not given.
