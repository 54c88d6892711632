r07: top H-tree and clock tree
==============================

Command: ``make -f tools/flow_xeng.mk xeng-synth xeng-outline xeng-place
xeng-cts xeng-grt xeng-clock-report`` (4 threads), then ``xeng-clock-report``
again with ``XENG_CLOCK_STAGE=5_1_grt XENG_CLOCK_PARASITICS=global_routing``.
The partitions are the abstract and timing views of run r06, and the flat
report reads the routed netlist and SPEF of that run.

H-tree
------

``flow/xeng/htree.tcl`` runs before the tree builder. It finds the four clock
pins, the spine and the channel from the partitions' outlines, places five
sg13g2_buf_16 in top-owned rows and draws the wires as special wiring, with a
via stack at each buffer pin, so that the router leaves them alone. The tree
builder then takes only the nets below the two top roots and ``hclk``.

.. list-table::
   :header-rows: 1

   * - Net
     - From, to
     - Wire
   * - ``clk``
     - pin (26, 2) to the trunk buffer in the spine's third row
     - TopMetal2, 4 um, 1.29 mm along the south edge
   * - ``clk_htree_trunk``
     - trunk buffer to the junction in the channel
     - TopMetal1, 4 um, 1.31 mm, 8 um east of the spine's centre line
   * - ``clk_htree_junction``
     - junction to both branch buffers and both top roots
     - TopMetal2, 4 um, 609 to 1999 um at y 1321.3, joined at x 1304.16
   * - ``clk_htree_west``, ``clk_htree_east``
     - branch buffer to two partition clock pins
     - TopMetal1, 4 um, x 600.96 and 2007.36, y 648.48 to 1994.88

The placement estimate would price these nets as ordinary signal wires, so
every script that times the top gives them a pi model from their drawn
shapes (about 175 ohm, most of it in the via stacks, and 127 to 169 fF).

Top tree
--------

With one root for all 1,061 top sinks, the sinks behind the evaluator's
clock gate came 0.7 ns after the rest, because the tree builder does not
balance a gated branch that it is given by name:

.. code-block:: text

   1061 top flop and SRAM clock pins: 1.405 to 2.514 ns
   FAIL  skew over both levels, derates included     1.109 ns, at most 0.600 ns

The H-tree now has two top roots on the junction, one for the 673 direct
sinks and one for the clock gate and its 388 registers. After the tree, each
root gets sg13g2_buf_8 stages until its sinks' mean arrival at the slow
corner is within half a stage of the taps plus the partition tree. The
partition tree is taken from the timing view's clock_tree_path tables at the
tap slew (1.068 to 1.203 ns at 0.088 ns), which gives an aim of 1.887 ns. The
direct root took 7 stages and the gated root 4.

Results at the clock tree (placement parasitics) and at global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow, tree
     - Fast, tree
     - Slow, global route
     - Fast, global route
   * - tap arrival (ns)
     -
     - 0.713 to 0.788
     - 0.313 to 0.346
     - 0.713 to 0.788
     - 0.313 to 0.346
   * - tap spread (ns)
     - 0.100
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - top sinks (ns)
     -
     - 1.728 to 2.121
     - 0.770 to 0.965
     - 1.754 to 2.170
     - 0.770 to 0.995
   * - partition sinks, flat (ns)
     -
     - 1.705 to 2.026
     - 0.722 to 0.861
     - 1.705 to 2.026
     - 0.722 to 0.861
   * - insertion, flat (ns)
     - 5.100
     - 2.121
     - 0.965
     - 2.170
     - 0.995
   * - skew, flat (ns)
     - 0.600
     - 0.417
     - 0.243
     - 0.465
     - 0.273
   * - setup WNS, top with views (ns)
     -
     - +0.769
     - +3.335
     - +0.599
     - +3.389
   * - hold WNS, top with views (ns)
     -
     - +0.164
     - +0.057
     - +0.148
     - +0.043
   * - hold WNS, flat, function mode (ns)
     -
     - +0.149
     - -0.017
     - +0.097
     - -0.050

Arrivals and skew count derates (5% early and late). TNS of setup is 0
everywhere. The top's hold buffers are 0.93% of its cell area (115 buffers,
1,277 um2 of 137,889 um2). The flat hold misses at the fast corner
(TNS -1.194 ns, 60 endpoints) all run from ``in_data`` into
``u_router.port_spare`` and ``u_router.port_word``, and no path from a
register misses hold there. The input's budget counts from the mean clock
arrival, which the flat session takes over both levels (0.751 ns, a
partition register) rather than over the top's own registers (0.857 ns), so
these paths are 0.1 ns early only in the flat view. Timed with the
partition views, as sign-off times the top, they hold by 0.043 ns.

``scripts/clock_report.tcl`` was seen to fail on a bad input: with the east
branch buffer swapped for sg13g2_buf_1 in a copy of the database, it gave a
tap spread of 0.637 and 0.704 ns (FAIL) and exited 1.

Global route
------------

The hook before global routing puts an sg13g2_antennanp beside each of the
partitions' input pins and beside each top gate that a partition output
drives (750 diodes), and reserves 0.65 of Metal2, 0.3 of Metal3 and 0.15
above. The first global route stopped with GRT-0232:

.. code-block:: text

   [WARNING GRT-1285] 255 nets must cross the edge of the area from (0.0, 0.0)
   to (295.2, 1353.6) um, but at these settings the router counts 150 tracks across it

The tree builder and the repairs leave their cells outside the port-register
fences, so 33 clock leaf nets and 18 tie nets ran into the west fence from
outside. The hook after the tree now pulls every buffer, inverter and tie
cell whose loads all stand in one fence into that fence (175 cells). Global
routing then finishes, but still overflows in the channel's west half (x 166
to 1224 um):

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow (tracks)
     - Congested gcell edges
   * - tree cells outside the fences, Metal3 at 0.5
     - 3,554 (stopped)
     - not written
   * - tree cells in the fences, Metal3 at 0.3
     - 1,483 (884 on Metal3, 526 on Metal5)
     - 319

Inside the west fence about 225 nets cross each vertical cut near x = 300 um.
The channel carries them on Metal3 and Metal5 alone, 117 tracks each over
its 49.44 um, so even with no reserve it offers 234 tracks, and at the
reserve here about 150. Freeing the channel's Metal3 and Metal5 by region
made it worse (2,102). In scratch runs with the west fence filled to 50% and
95% in place of 75% (557 and 293 um long), the overflow was 1,461 and 1,179
tracks, so the fence's length is not the cure either. The fix lies in the
floorplan, for example a taller channel at the west end or the sample port
registers standing next to their pins, so that only their outputs run along
the channel.

Not reached
-----------

Detailed routing was not run, and ``xeng-route`` refuses to start while the
global route overflows. So no GDS was assembled, and there is no DRC of the
H-tree's via stacks (the TopVia1 pad on each partition clock pin reaches
0.06 um past the 0.5 um pin), no antenna check of the top and no extraction
of the top. The top's wires are estimates from placement or global routes,
the H-tree's come from its drawn shapes, and the partitions' SPEF is the one
extraction of run r06, used at both corners. The partition part of the
insertion and skew is flat, not an estimate.
