r05: square top outline
=======================

Command: ``make layout check``. With 8 array cells, band C had shrunk to
the array's own area, 246 um, so runs r02 and r03 gave a partition of
1343 x 1161 um and a top of 2891 x 2374 um, an aspect of 1.22 against the
near-square outline that the plan asks for. The top is two partition widths
plus the spine wide and two partition heights plus the channel tall, so the
partition must stand (spine - channel) / 2, 77 um, taller than wide. The
outline script now grows band C until it does, keeping 52% over the whole
partition.

.. code-block:: text

   square top: partition 1279.7 um tall, band C 381.78 um
   core 1193.76 x 1288.98 um, die 1201.92 x 1296.96 um, utilization 52.0%
   SRAM column 784.80 um, logic column 408.96 um
   Worst setup slack: 0.736 ns         (xpart, u_readout/u_upstream/entry[0][20])
   spine 204.48 um, channel 49.44 um (10 rows), die 2608.32 x 2646.00 um, 6.902 mm2
   worst slack max 0.54                (xeng, u_router.port_valid)
   worst slack min 0.24
   PASS  outline 2608.32 x 2646.00 um, aspect 1.014, at most 1.050
   Floorplan check: all passed         (both levels)

.. list-table::
   :header-rows: 1

   * - Figure
     - r02, r03
     - r05
   * - partition die (um)
     - 1343.04 x 1160.64
     - 1201.92 x 1296.96
   * - top die (um)
     - 2890.56 x 2373.84
     - 2608.32 x 2646.00
   * - top aspect
     - 1.22
     - 1.014
   * - partition WNS (ns)
     - +0.083
     - +0.736
   * - top WNS (ns)
     - +0.02
     - +0.54
   * - top hold at placement (ns)
     - +0.10
     - +0.24

Band C now holds the array at 31.6% of its area, while the logic column
runs at 62.9%, because the array's fence keeps the column's logic out of
the band. The column's routing must be watched at global route. The top's
floorplan check now holds the aspect to 1.05, and fails on a copy of the DEF
widened to 3200 um.
