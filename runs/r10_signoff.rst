r10: whole sign-off of both levels
==================================

Commands: ``signoff run signoff/xpart.toml -j 8 --out build/signoff/xpart``
on the partition of run r06, then ``signoff run signoff/xeng.toml -j 8
--record --out build/signoff/xeng`` on the top of run r09. The partition's
run took 10 minutes 43 seconds and the top's 10 minutes, DRC included.
``r10_signoff_xeng.txt`` holds the verdict lines of both.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``xpart``
     - SIGNOFF PASS
     - 29 passed; frozen, rebuilt, levels, goals and faults not applicable
   * - ``xeng``
     - SIGNOFF PASS
     - 30 passed; frozen, rebuilt, faults and record not applicable (the
       record row was written by this run)

The top's ``levels`` check found the partition's PASS on the same GDS and
RTL, and its LVS took the partition as a box on that ground. The pending
list is empty.

Configuration added on the way
------------------------------

A first top run (checks other than DRC, bench, coverage and mutants) failed
on entries that the top's configuration lacked, not on the layout:

* ``equiv`` and ``rtl``: the scan chains and scan outputs, which the top's
  configuration did not list as inserted at layout, as the partition's does.
* ``structure``: ``hburst``, ``hprot``, ``hmastlock`` and ``htrans[0]`` are
  read by nothing; the interface specification's section on the AHB-Lite
  slave ignores the first three, and NONSEQ and SEQ act alike.
* ``crossings``: 162 crossings between ``hclk`` and ``clk`` with no entry.
  They are now listed by scheme: ten single-bit synchronizers, the reset
  synchronizer, and three groups of held words taken on a synchronized edge
  (configuration, coefficient request, coefficient read data), which the
  check proves structurally.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``xpart``
     - ``xeng``
   * - setup slack, worst mode and corner
     - +0.866 ns
     - +1.331 ns (``func``, slow)
   * - hold slack, worst mode and corner
     - +0.090 ns
     - +0.068 ns (``func``, fast)
   * - clock skew, own registers
     - 0.130 ns
     - 0.127 ns
   * - port skew
     -
     - 0.073 ns
   * - clock slew
     -
     - 51 ps
   * - static IR drop
     - 0.07%
     - 0.87% (10.4 mV), supplies ideal at the TopMetal2 pins
   * - power on the bench's workload
     - 34.73 mW a partition
     - 145.5 mW, the four partitions included
   * - DRC, router violations
     - 0
     - 0
   * - cells, both levels
     -
     - 88,682
   * - standard-cell area
     - 517,451 um2
     - 138,092 um2

The top's slack is sign-off's with the partitions' timing views; the flat
figures of run r09 read both netlists and are the ones to judge hold across
the boundary by (+0.096 ns at the fast corner).

Clean rebuild
-------------

``make signoff`` on a fresh clone, with an empty home folder, rebuilt both
levels from the RTL to GDS and ran everything in 28 minutes 44 seconds:
``SIGNOFF PASS xpart: 29 passed``, ``SIGNOFF PASS xeng: 31 passed`` (the
record check now compares with the row above and passes), the clock report
and flat timing with 0 failed at both corners and modes, the scan flush and
the reset check, and the boundary antenna check with 0 violations. The top's
synthesized netlist, abstract inputs, placed database and global-route
figures are the same as those of run r09.
