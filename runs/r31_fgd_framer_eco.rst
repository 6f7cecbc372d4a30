.. ===========================================================================
.. r31_fgd_framer_eco.rst : post-route hold ECO of the partition
.. ===========================================================================

==========================================
Run r31: fgd_framer Post-Route Hold ECO
==========================================

1. Cause
========

The first whole sign-off run of the routed partition (run r30, on the
database of run r29) failed only on hold at the fast corner and on the
missing sign-off record. Its own lines are::

    fail hold/func/FF: -0.002859 ns (at least 0), u_gearbox.buffer_bits[93]$_DFF_P_/QN
        to u_fifo.g_entry[11].entry_word[85]$_DFF_P_/SI; 6 of 7598 endpoints miss
    fail hold/shift/FF: -0.003764 ns (at least 0), u_fifo.read_code[2]$_SDFF_PP1_/QN
        to u_fifo.u_read_code_sync.meta[2]$_DFF_P_/D; 8 of 7612 endpoints miss

The functional misses are scan inputs between flops on different clock
gates of the FIFO entries. The same endpoint had already missed by 2.6 ps
after the global-route repair, because legalizing the hold buffers rerouted
the clock nets beside them. The shift misses are the FIFO pointers into
their synchronizers, which the functional mode does not time.

2. ECO attempt
==============

A scripted stage read the routed database, extracted it, repaired hold with
the functional constraints, legalized, cleared the wires of every net of a
new or moved cell (912 nets) and called the detailed router after an
incremental global route. Both attempts inserted 138 hold buffers, and the
router then climbed to 286,441 violations at 60% of its first iteration and
ended without writing a database::

    [INFO RSZ-0032] Inserted 138 hold buffers.
    ECO: 912 nets cleared for routing
        Completing 30% with 177285 violations.
        Completing 60% with 286441 violations.

In a new session the incremental global route has no routing of its own to
start from, so it appears to hand every net to the detailed router as
changed. A second mode in the same session could not be read either,
since the clock-arrival helper that the SDCs source found no scan_clk in
the second mode (STA-0138).

3. Fix
======

The ECO stage was withdrawn. Hold is closed ahead of detailed routing
instead (run r32): the global-route stage repairs hold twice with a 12 ps
margin, the second time on the routes that the first repair left, and a
stage of its own then repairs hold in shift mode and places the fill. The
partition was routed again from that database.

.. list-table:: Hold at the fast corner (ps)
   :header-rows: 1

   * - Stage
     - func
     - shift
   * - r29 final (flow extraction)
     - -2.9
     - not reported by the flow
   * - r30 sign-off
     - -2.9
     - -3.8
   * - r32 global route, after repair
     - +11.3
     - +12.0 (-2.9 before)

A post-route ECO remains without a working script. The ECO note of the
README lists it.
