.. ===========================================================================
.. r70_fgd_framer_scan_out_budget.rst : hold buffers and the scan_out budget
.. ===========================================================================

======================================================================
Run r70: fgd_framer with Hold Buffers and a 720 ps scan_out Budget
======================================================================

1. Cause
========

Run r68 showed that the partition's hold repair, once allowed the kit's
``HB4xp67``, put one on the path to ``scan_out[0]``, where the partition's
320 ps budget left 427 ps of setup slack but the top had none: every
partition ``scan_out`` feeds a top ``scan_out`` port beside the keep-out,
up to 1,750 um away, which the top times at 470 ps in the functional mode.

2. Change (branch part-hb, commits 986849c and c4660b9, not on main)
====================================================================

* The partition's hold repairs may use ``HB*xp67`` (as in run r64).
* ``scan_out`` takes an output delay of 720 ps in the partition's functional
  and shift constraints and in its sign-off configuration: the top's 470 ps
  plus its repeated route to the port, 252 ps at SS in r60, rounded to 250.
  The derivation stands in the partition port budgets document, section 2.

The stages from placement on (the constraints are part of the placement
stage's signature) ran on a copy of the r34 partition build
(``/var/cache/lajes-parthb``, 4 threads at low priority beside the top's run
r69), 03:09 to 04:18. No sign-off run.

3. Figures
==========

.. list-table:: fgd_framer, r34 against the trials r64 and r70
   :header-rows: 1

   * - Figure
     - r34
     - r64
     - r70
   * - Hold buffers after routing (HB4xp67, BUFx2 RVT)
     - none, 4,654
     - 3,324, 419
     - 3,342, 419
   * - Placed cells after routing, taps and fill aside
     - 18,357
     - 17,443
     - 17,461
   * - Hold buffer on the path to ``scan_out[0]`` (delay at SS)
     - BUFx2 (34.0 ps)
     - HB4xp67 (114.4 ps)
     - none
   * - Slow view, ``scan_out[0]`` clock to output, rise (smallest index)
     - 321.6 ps
     - 380.7 ps
     - 296.9 ps
   * - Flow setup after extraction, core_clk
     - +106.7 ps
     - +83.9 ps
     - +50.2 ps
   * - Flow hold after extraction, core_clk at FF
     - +0.3 ps
     - +1.0 ps
     - -9.4 ps
   * - Router violations at the end
     - 0
     - 0
     - 0

The global-route stage's hold repairs ended with RSZ-0064 (unable to repair
within the 12 ps margin) at ``scan_out[0]``, +4.1 and then +6.7 ps: a buffer
there would break its setup by the new budget (an inference from the
figures, not read from the tool). Setup now binds at ``scan_out[1]``
(+29.4 ps at the global route, +50.2 ps after extraction on the worst
core_clk path).

After extraction, hold fails at FF on the scan inputs of FIFO entries fed
from the gearbox, worst ``u_gearbox.buffer_bits[166]`` to
``u_fifo.g_entry[8].entry_word[46]/SI`` at -9.4 ps, whose capture flop is
clocked 41.8 ps after the launch flop. The stage report lists five paths
for the group and all five fail (-9.4 to -3.1 ps); the full count was not
taken. The placement differs from r64's, since the placement stage ran
again, and these paths lost about 21 ps between the global route's repair
(12 ps margin) and extraction, where r34 and r64 lost about 11 to 12 ps.

4. Outcome
==========

The budget does what it was set for: ``scan_out[0]`` now leaves the
partition 25 ps sooner than in r34, and the top's path from it no longer
carries a slow hold buffer. The partition is not usable as it stands: hold
fails by 9.4 ps after routing. The partition flow has no post-route hold
repair; its margin at the global route has been all but used up in every
routed run (r34 +0.3 ps, r64 +1.0 ps). The next step is a post-route hold
repair stage for the partition, as the top has, or a global-route margin
sized from these losses (about 21 ps), each with its cost in cells, then
the partition's sign-off and the top on its views. Neither fitted beside the
top's run in this session.
