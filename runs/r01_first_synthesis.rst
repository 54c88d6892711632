r01: first synthesis and the array size
=======================================

The first full synthesis of the partition, with the planned 4 x 4 array,
gave 27,697 cells (5,538 registers) against the 17,000-cell estimate. The
array was the largest unit, 12,573 cells with its scan flops, 716 a
multiply-accumulate cell. The top's own logic gave 5,768 cells (1,213
registers), 44% of its 13,000-cell estimate. Commands: ``make -f
flow/xpart/Makefile all`` on the RTL of the commit that adds the partition
with a 4x4 array, and ``make -f tools/flow_xeng.mk xeng-synth``.

.. code-block:: text

   Note: [FLOW-040] 27697 cells, 5538 of them registers, area 1078134.1;
   the clock of 8.69 ns is met with 0.06 ns to spare
   core 1246.56 x 1391.04 um, die 1254.72 x 1398.72 um, utilization 52.0%
   Utilization after scan swap: 51.8% (cells 587588 um2, core 1734015 um2, macros 600410 um2)
   Worst setup slack: -0.140 ns
   Total negative setup slack: -2.224 ns
   FAIL  472 of 602 cells of ct_* ct0_* ct1_* u_ct_bank*/* u_reader/stage_q* inside band_a
   FAIL  280 of 409 cells of acc_* acc0_* acc1_* u_acc_bank*/* inside band_b

The plan sets the array size once after the first synthesis, to bring the
partition nearest its estimate, from 8, 16 or 32 cells. 32 cells need three
groups a cycle from a single-port bank and are ruled out. 8 cells, as 4 rows
by 2 columns, removed about 5,700 cells of array and brought the partition
to 22,557 cells (run r02), nearer the estimate than 27,697. The input rate
halves to one time sample every 60 cycles, which the throughput goal
max(480 / cells, 24) allows.

.. list-table::
   :header-rows: 1

   * - Array
     - Partition cells
     - Array cells
     - Cycles a sample
   * - 16 (r01)
     - 27,697
     - 12,573
     - 30
   * - 8 (r02)
     - 22,557
     - about 5,700
     - 60

The band check failures of this run are the subject of run r02.
