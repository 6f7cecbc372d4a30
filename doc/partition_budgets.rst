.. ===========================================================================
.. partition_budgets.rst : port budgets of the partition fgd_framer
.. ===========================================================================

=====================================
fgd_framer Partition Port Budgets
=====================================

1. Basis
========

Each of the eight ``fgd_framer`` copies sits in the partition row of the top
floorplan. Its core-side ports face south towards its staging column and the
configuration unit, and its encoder ports face north towards the port strip.
The budgets below are the delays outside the partition, written into
``constraints/fgd_framer_func.sdc``, ``constraints/fgd_framer_shift.sdc`` and
the ``timing.port`` entries of the partition's sign-off configuration.
Every delay counts from the partition's own mean clock arrival
(``at_mean_arrival``), so the partition's insertion delay cancels on both
sides of each check.

The derivation uses the figures below, taken from the timing budgets of the
Lajes-FGD Design Specification, section 8.1, and from the top floorplan.

.. list-table:: Figures used in the derivation (ps, SS corner unless stated)
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Clock to Q of a top register
     - 96 (25 at FF)
     - RVT flop, specification section 8.1
   * - Setup and hold of a top register
     - 33 and 10
     - RVT flop, setup as in specification section 8.1
   * - Wire and port buffer over 40 um
     - 40 (5 at FF)
     - Staging column read data register, 40 um south of the south face
   * - Repeated wire over 300 um
     - 180 (60 at FF)
     - Configuration unit, up to 300 um away
   * - Wire and buffer to the port strip
     - 30
     - Encoder port strip, 5 um north of the north face
   * - Skew on one regional branch
     - 50
     - Staging column and partition share their regional clock gate
   * - Skew across the block
     - 100
     - core_clk skew limit across top and partitions
   * - tx_clk insertion delay
     - 350
     - tx_clk insertion limit per partition

2. Budgets
==========

A maximum input delay is the top register's clock to Q, plus the wire, plus
the skew that lets the top register be clocked late. A minimum input delay
uses the fast corner and the skew that lets it be clocked early. An output
delay is the wire plus the top register's setup (maximum), or minus its hold
(minimum), with the skew against the partition. The encoder budget is
counted from the partition's mean arrival while the top times ``encN_data``
from the ``tx_clkN`` pin, so it carries the full tx insertion allowance.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Max
     - Min
     - Derivation (max; min)
   * - ``stg_data``, ``stg_valid`` (in)
     - core_clk
     - 190
     - -20
     - 96 + 40 + 50 = 186; 25 + 5 - 50 = -20
   * - ``stg_credit`` (out)
     - core_clk
     - 130
     - -55
     - 40 + 33 + 50 = 123; 5 - 10 - 50 = -55
   * - ``cfg_*``, ``core_rst_n`` (in)
     - core_clk
     - 380
     - -15
     - 96 + 180 + 100 = 376; 25 + 60 - 100 = -15
   * - ``sts_frame_start``, ``sts_tx_ready``, ``sts_underflow`` (out)
     - core_clk
     - 320
     - -50
     - 180 + 33 + 100 = 313; 60 - 10 - 100 = -50
   * - ``enc_data``, ``enc_valid`` (out)
     - tx_clk
     - 950
     - 0
     - 570 + 30 + 350 = 950; the top's minimum of 0
   * - ``scan_in`` (in)
     - tx_clk, scan_clk in shift
     - 380
     - -15
     - As the configuration inputs, from top registers anywhere
   * - ``scan_out`` (out)
     - core_clk, scan_clk in shift
     - 720
     - -50
     - 470 + 250 = 720: the top's 470 ps budget of its own ``scan_out``
       port beside the keep-out, up to 1,750 um away, plus the repeated
       route to that port (252 ps at SS in run r60); minimum as the status
       outputs

Maximum figures are rounded up to the next 10 ps. In the shift mode every
port keeps its budget against ``scan_clk``, at a period of 10 ns.

3. Asynchronous and static ports
================================

``tx_rst_n`` has no input delay. Its path to the transmit reset synchronizer
is bounded by ``set_max_delay -ignore_clock_latency`` of one core period
(941.1 ps) and has no hold check. The path from ``core_rst_n`` to
the same synchronizer is bounded the same way in the functional mode.
``scan_mode`` and ``scan_en`` are held by case analysis in each mode and
carry no delay.

All inputs are driven by ``BUFx4_ASAP7_75t_R`` and all outputs carry 5 fF.
A timing view of the partition must be written with ``port_driver`` set to
an empty string before the SDC is read, so that the top does not count the
driver twice.
