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

Cell area per unit against the regions
--------------------------------------

The outline script reports each unit's area after the scan swap, counting
each flop at its scan twin's area, against the region that holds it
(finding R8). Bands A and B hold the SRAM port and capture registers and the
reader's staging register, band C the array.

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
     - Cells
     - Flops
     - Area (um2)
   * - bank A port registers, ``u_ct_bank*``
     - band A
     - 866
     - 406
     - 29,118
   * - bank B port registers, ``u_acc_bank*``
     - band B
     - 630
     - 278
     - 20,205
   * - ``u_array``
     - band C
     - 5,709
     - 861
     - 99,222
   * - ``u_sets``
     - column
     - 3,732
     - 1,063
     - 89,552
   * - ``u_ramp``
     - column
     - 2,821
     - 396
     - 48,085
   * - four rotators
     - column
     - 4,568
     - 352
     - 61,420
   * - ``u_readout``
     - column
     - 2,244
     - 426
     - 42,898
   * - ``u_fifo``
     - column
     - 1,217
     - 280
     - 25,302
   * - ``u_reader``
     - column, staging in band A
     - 1,291
     - 249
     - 25,015
   * - ``u_accum``
     - column
     - 1,192
     - 176
     - 20,759
   * - ``u_writer``
     - column
     - 571
     - 148
     - 13,241
   * - other top-level logic and clock gates
     - column
     - 1,139
     - 45
     - 13,053
   * - total
     -
     - 25,980
     -
     - 487,869

.. list-table::
   :header-rows: 1

   * - Region
     - Height (um)
     - Cells (um2)
     - Utilization
   * - band A
     - 83.16
     - 33,646
     - 51.6%
   * - band C
     - 381.78
     - 99,222
     - 33.1%
   * - band B
     - 52.92
     - 20,205
     - 48.7%
   * - logic column (409 um wide)
     - full height
     - 334,795
     - 63.5%
