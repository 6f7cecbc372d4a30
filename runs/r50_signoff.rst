.. ===========================================================================
.. r50_signoff.rst : make signoff on the existing build
.. ===========================================================================

==============================================
Run r50: make signoff (both levels, own checks)
==============================================

1. Run
======

``make signoff`` (``scripts/signoff.sh``, commit 63adf86) from 21:48 on
the existing build: the partition's routed database of r34 and the top's
of r48. Its layout steps found both levels up to date except the top's
final, abstract and image stages, which ran beside the partition's sign-off
run (``make lajes_fgd-final lajes_fgd-abstract lajes_fgd-image``, same
commit). The levels were not rebuilt from a clean checkout.

2. Sign-off
===========

Partition ``fgd_framer``: SIGNOFF PASS, 27 checks passed, 37 minutes.

Top ``lajes_fgd`` (whole run, 1 h 44 min beside other work)::

    SIGNOFF FAIL lajes_fgd (not signed off): 27 passed; failed: slack,
    record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

* slack: 42 of 43 items pass. The one that fails is ``pending/*``: nothing
  failed under the pending row ``lajes_fgd:slack``, which sign-off asks to
  remove. Setup +9.6 ps (func SS), hold +6.4 ps func and +1.1 ps shift at
  FF. The row is removed, and ``signoff run --only slack --record`` then
  passed 42 of 42 items and renewed the three slack figures in
  ``runs/signoff.csv``.
* record: ``hold_slack_ns`` 0.00108 against the recorded -0.022334; renewed
  as above.
* electrical: ``slew/func/SS`` and ``slew/shift/SS`` fail on 9 pins, worst
  ``_21526_/Y`` 0.3853 ns (INVx2 driving ``calendar[0]``, a configuration
  net to all eight partitions), ``_21512_/Y`` 0.3574 ns, and the enable net
  of regional gate 7 (0.342 ns at the gate), whose dont_touch kept repair
  off it. TT and FF, capacitance and port buffers pass.
* clocks passes: clock-pin slew 49.4 ps at TT, port skew 39.8 ps at SS
  (``u_config.sts_data[23]``, limit 47.1 ps), clock skew 77.3 ps.
* ir 1.53% (VDD) and 1.39% (VSS); drc 0 (188,982 markers in stock-block
  rules, not judged); lvs, routing, power (228.2 mW), bench, coverage
  (97.9% lines, 98.1% branches), mutants (86.7%, 95%), gatesim and equiv
  pass. Placed cells of the top 39,018 (185,874 with the partitions).

3. Own checks
=============

From ``build/signoff/summary.txt``::

    PASS  fgd_framer_layout         1 s
    PASS  fgd_framer_signoff     2224 s  SIGNOFF PASS
    PASS  lajes_fgd_layout          1 s
    FAIL  lajes_fgd_signoff      6243 s  SIGNOFF FAIL
    PASS  floorplan                10 s
    PASS  clock_tree               47 s
    FAIL  flat_timing             988 s
    PASS  slvt                      8 s
    PASS  scan_shift              305 s
    PASS  four_state                1 s
    PASS  handoff                   3 s

Flat timing (commit 63adf86, the script that disables the D checks of scan
flops whose SE is held at 1, r49):

* func SS: setup -46.4 ps, 7 endpoints, all ``u_framerN/u_frame_gen.active_map``
  from ``u_config.slice_count`` through the partitions' input hold buffers
  (-22.3 ps on r45); hold -4.5 ps on two ingress registers; core_clk skew
  163.4 ps (insertion at most 576.0 ps); tx_clk insertion at most 172.5 ps
  and skew 39.8 to 43.1 ps a partition.
* func FF: hold -7.3 ps on ingress registers; skew 116.7 ps.
* shift SS: passes. Shift FF: hold -2.1 ps at ``u_router.ingress_data[428]``
  SI. Inside the partitions +24.8 ps (SS) and +0.3 ps (FF).

``make`` stopped at the failed ``check-flat-timing``, so
``check-flat-timing-selftest`` did not run in r50; run after it on the
same netlists (``make check-flat-timing-selftest``), both of its cases
pass: a run without the partition SPEF and a functional run with scan_en
held at 1 are rejected. ``scripts/signoff.sh`` now runs its check steps
with ``make -k`` (commit 32fba6b).

Scan shift: 16 chains traced, 35,288 of 35,288 scan flops, longest 2,207;
the self-test's cut chain fails as it should.

4. Finding
==========

The eight regional gates were placed beside their enable flops at the root
(``place.tcl``), and the tree builder moved them towards their regions
(gate 7 from x = 226 to 318 um between ``5_place.odb`` and ``6_cts.odb``);
the flops stayed. The enables therefore do not come from flops beside
their gates, and gate 7's enable net misses the slew limit.
