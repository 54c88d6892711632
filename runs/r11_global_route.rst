r11: global-route overflow cleared at both levels
=================================================

Both levels now reach detailed routing from a global route with no overflow,
and the gate before detailed routing (``scripts/check_global_route.sh``)
allows none. Until run r10 the top let 2 tracks through on one edge, and the
partition went on with 5 tracks on 5 edges. Each idea was judged at global
route on a build of its own; the figures below are the overflow after the
repairs, in tracks over the adjusted capacity.

Top
---

The overflow sat on the vertical edge (1202.4, 1288.8) to (1209.6, 1296.0) um,
beside u_part1's north-east corner where the channel meets the spine
(capacity 17, usage 19). The 19 nets that crossed it were the router's sample
bus registers' outputs (``u_router.smp_data[*]``), the gates that fed those
registers from the router's logic in the channel, and a few resets. The
registers stood in the spine's corner below the channel, and each partition's
spine pins started 10 um from its corner. Every net broadcast to the four
partitions therefore ran along the partitions' corners, since its shortest
tree joins facing pins on the same side of the spine. About 106 vertical
runs crossed the first six routing cells of the spine at that row, while the
middle of the spine carried 3 to 9 a cell.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Overflow
     - Where
   * - r10
     - none
     - 2 on 1 edge
     - spine corner at u_part1
   * - t1
     - broadcast registers fenced at the centre junction
     - 24 on 23 edges
     - channel west of the junction, junction
   * - t2
     - partition spine pins from 80 um off the corner
     - 2 on 2 edges
     - spine corner at u_part1
   * - t3, t5, t6
     - t1 and t2 together; registers alone fenced at 50% and 30%
     - 15, 11 and 23
     - around the fence
   * - t7, t8
     - spine corners kept free of cells, 40 and 60 um
     - 18 and 10
     - channel west of the junction
   * - t9
     - t2 and t8 together
     - 0
     -
   * - t10
     - t2 with 40 um corners
     - 1 on 1 edge
     - spine corner at u_part1

The fence made things worse: it packed the registers where all the spine's
traffic meets. The pins alone left the registers and their input gates in
the corner. The corner blockage alone pushed them into the channel beside the
readout pins. Together, the partitions' nearest facing pins stand 209 um
apart across the channel. That is more than the spine's 204 um, so a broadcast
net's shortest tree crosses the junction on one wire that may lie anywhere
across the spine, and nothing stands in the corners to pull it there. The
flow keeps both. With the final partition the top's global route had no
overflow, and detailed routing ended with 0 violations.

Partition
---------

The partition's overflow sat at the mouths of bands A and B. Band A's mouth
(x 763 um) was one track short on Metal3 and Metal5. At acc_bank0's corners
(x 0 and x 785 um, y 1008 um) the routing cells were split by the SRAM's end
and kept 7 vertical tracks of 17. Band B's read data turned there, toward
the accumulate and readout gates in the column below the band. Some of it
ran down the 3.84 um strip west of the SRAM and back over it on Metal5.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Overflow
     - Where
   * - r10
     - none
     - 5 on 5 edges
     - band A's mouth, both corners of acc_bank0
   * - p1
     - band mouths kept free 20 um deep, spine pins from 80 um
     - 8 on 7 edges
     - band A and B at x 727 um, where cells then ended
   * - p2
     - spine pins from 80 um only
     - 2 on 1 edge
     - acc_bank0's east corner
   * - p3
     - p2 and a core west margin of 7.2 um, one routing cell
     - 1 on 1 edge
     - band A's mouth
   * - p4
     - p3 and band A sized at 28% of its cells' area, not 32%
     - 1 on 1 edge
     - band B's first row at acc_bank0's corner
   * - p5
     - p4 and band B at 28%, then a fresh global route after the repairs
     - 1 on 1 edge
     - column at x 792 um beside acc_bank0's corner
   * - p6
     - p5 and the column's corners beside bands A and B kept free of cells
     - 0
     -

The wider west margin puts each SRAM's east end 0.32 um short of a routing
cell's edge, so the cells at the mouths are whole. The taller bands add
about 2.4 routing rows to band A's mouth and 0.8 to band B's, and band C
gives them up. The die and the SRAM column's order are unchanged. Band A
then runs from 195.12 to 350.10 um, band B from 1004.04 to 1098.54 um, and
the column starts at x 792.00 um. The kept-free corners are two routing cells
wide and three tall.

Results
-------

Both levels went from synthesis to GDS in build ``full``, with the clock
report and flat timing over both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - partition global route overflow after repair
     - 5 tracks on 5 edges
     - 0
   * - top global route overflow after repair
     - 2 tracks on 1 edge (allowed up to 5)
     - 0 (none allowed)
   * - router violations, partition and top
     - 0 and 0
     - 0 and 0
   * - flat setup, slow corner, ``func``
     - +1.290 ns
     - +1.124 ns
   * - flat hold, fast corner
     - +0.096 ns
     - +0.098 ns
   * - insertion, slow and fast
     - 2.109 and 0.893 ns
     - 2.007 and 0.841 ns
   * - skew, slow and fast
     - 0.453 and 0.191 ns
     - 0.412 and 0.162 ns

The gate reads the last congestion table of the global route log and fails
when a global route follows it without a table of its own. It was seen to
fail on the r10 logs of both levels: the top's with 2 tracks of overflow, the
partition's because six routes after its repairs followed its last table.
The whole sign-off of these layouts is run r12.
