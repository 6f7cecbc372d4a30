.. ===========================================================================
.. r89_events_reset_test.rst : EVENTS reset tested, partition rebuilt
.. ===========================================================================

==============================================================
Run r89: EVENTS Reset Tested, Partition Rebuilt and Signed Off
==============================================================

1. Gap
======

With the reset of the EVENTS register removed (``rtl/fgd_config.sv``,
``events <= 9'd0`` in the reset branch replaced by an empty statement),
every CI check of commit 846702e passed: no bench run read EVENTS after a
core reset that fell with an event bit set. ``config`` and ``underflow``
set event bits but have no core reset after the power-on reset, and in
``resets_core``, which reads EVENTS after each reset, no event was raised
before a fall. The RTL is unchanged.

2. Test
=======

Commit 8b07d26 adds to each of the ten traffic rounds of ``resets_core``
(eight core resets and two with all resets together) a packet with opcode
0, a read that expects ``EVENTS[8]`` set, and, after the reset, a read of
EVENTS that expects 0 under a full mask. Commit 7408468 names the removed
reset as a planted fault of the top's sign-off configuration
(``tests/faults/events_no_reset.patch``), which passes only when the item
``run/test=resets_core,seed=3`` of the bench check goes from pass to fail;
CI runs this check.

.. list-table:: Bench and fault checks, signoff run --only on the working tree
   :header-rows: 1

   * - Run
     - Result
   * - bench, unchanged RTL, bench of 846702e
     - 24 of 24 items pass (55 s)
   * - bench, EVENTS reset removed, bench of 846702e
     - 24 of 24 items pass: the gap
   * - bench, unchanged RTL, bench of 8b07d26
     - 24 of 24 items pass (61 s)
   * - bench, EVENTS reset removed, bench of 8b07d26
     - 23 of 24: ``resets_core`` fails, "read of 0x11: expected 0x00000000
       mask 0xffffffff, seen 0x00000100" at 1461.057 ns
   * - coverage and mutants, bench of 8b07d26
     - Pass: lines 99.4%, branches 99.5%, mutants 86.7% and 95% (26 of 30
       and 19 of 20 caught, the counts of r88)
   * - faults, bench of 8b07d26
     - 1 of 1 passes (139 s)
   * - faults, bench of 846702e with the fault entry of 7408468
     - Fails: "no item of bench:run/test=resets_core,seed=3 went from pass
       to fail"

CI from a clean clone with an empty HOME: 8b07d26 7 passed, 0 failed
(626 s); 7408468 7 passed, 0 failed (681 s, faults 1 of 1).

3. Build and sign-off
=====================

``NUM_CORES=4 make signoff`` was started from an empty build folder in a
clean clone of 7408468, so that the top's gate-level simulation runs the
new bench on the top's netlist and the top's sign-off runs the planted
fault. The partition's layout step passed in 6,196 s (its detailed route
50 min and its post-route stage 43 min).

The partition's sign-off run passed in 2,504 s: SIGNOFF PASS, 26 checks,
record 19 of 19. Its figures equal r88's: setup +45.5 ps at SS, hold
+2.8 ps at FF, 14,709 placed cells, power 6.783 mW, IR drop 0.32%, drc 0,
port skew 18.4 ps, clock skew 46.9 ps, coverage 100% and 100%, mutants
93.3% and 95%. Its bench and gate-level simulation run the top bench with
the partition in place, so the new ``resets_core`` passed there on the
partition's synthesized and final netlists, each with four starts (gatesim
22 of 22).

The top's layout step had not finished when this record was written: its
detailed route ended at 12:59 and the post-route repair's reroute was still
running at 14:30. The top's sign-off and the project's own checks of
``make signoff`` were not reached. EVENTS lies in the top's netlist, so the
new check has not run on the gates that hold it, and the top's sign-off has
not run with the planted fault, which has run only in ``signoff run --only
faults`` and in CI (section 2).
