r08: global-route overflow in the channel
=========================================

Command: ``make -f tools/flow_xeng.mk xeng-synth xeng-outline xeng-place
xeng-check-floorplan xeng-cts xeng-grt`` (4 threads), then ``xeng-timing``
and ``xeng-clock-report`` at the tree and at global route. The first run,
from the committed flow, gives run r07's result exactly: 1,483 tracks on 319
gcell edges.

Cause
-----

The overflow is not spread along the channel. Of its 319 edges, 247 lie
inside the west fence at x 100 to 400 um, and 296 are horizontal. The nets
with a pin in the channel that cross a vertical cut were counted at the
placed database of global route:

.. list-table::
   :header-rows: 1

   * - Cut x (um)
     - Nets
     - Of these
   * - 100
     - 117
     - 38 ``in_data``, 26 from buffers and inverters, 11 clock
   * - 300
     - 229
     - 72 from buffers and inverters, 63 from gates, 40 ``port_word``, 35 clock, 16 tie
   * - 372 (fence edge)
     - 160
     - 64 ``port_word``, 67 from gates
   * - 450 to 1150
     - 80 to 133
     -

Outside the fence the channel carries the 64 ``port_word`` bits and a few
controls, well within its 150 tracks. Inside it, almost every net of the
cut at 300 um has its driver at x 345 to 410 um, the fence's east edge, and
its loads 5 to 300 um further west. These drivers are of two kinds:

* Gates that the fence leaves out. The fence takes the registers that the
  ports reach through three gates, but not each register's hold multiplexer
  (``port_word`` Q into a nand2, back into the o21ai at its D) nor the select
  and enable inverters. Kept out of the fence, they stand against its edge,
  so that every bit loops across the whole fence.
* Cells that join the fence after the tree: the 41 leaf clock buffers, the
  tie cells of the registers' reset pins, and the repair buffers of the
  enable tree. The tree builder and repair put them at their loads, the
  legalizer then pushes them out of the fence, and once they join it the
  legalizer pulls them only just inside, at its east edge.

.. code-block:: text

   NET clknet_leaf_0_clk_top  D: clkbuf_leaf_0_clk_top @347  L: port_spare[13] @7, port_spare[36] @6 ...
   NET net910                 D: port_spare[36] tiehi @362   L: port_spare[13]/RESET_B @11, port_spare[22] @9 ...
   NET _01179_                D: _05704_ nand2 @389          L: _05705_ o21ai @97

So the channel's height is not the limit, and the pins, the readout hops and
the fence's length (run r07's scratch runs) are not the cause.

Changes tried
-------------

1. ``floorplan.tcl``: after the port logic, add every gate whose loads all
   stand in the fence, repeated until no more join (239 gates join the west
   fence, 146 the east one, so the west fence grows from 372 to 436 um).
2. ``cts_repair.tcl``: place each cell that ``pull_into_fences`` adds at the
   centre of its loads, clamped to the fence, before legalizing (three
   passes, for buffer chains).
3. ``place_repair.tcl``: run the same pull after the setup repair at
   placement, so that the repair buffers of the enable tree stand at their
   loads already at placement. Without it, setup at placement fell from
   +1.17 to +0.96 ns (in_valid through the enable tree into ``port_spare``).
4. ``global_route.tcl``: Metal4 at 0.05 in place of 0.15.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 flow
     - Changes 1 and 2
     - Changes 1 to 3
     - Changes 1 to 4
   * - overflow (tracks)
     - 1,483
     - 9
     - 12
     - 1
   * - congested gcell edges
     - 319
     - 9
     - 10
     - 1
   * - setup WNS at placement (ns)
     - +1.17
     - +0.96
     - +1.49
     - +1.49
   * - hold WNS at placement (ns)
     - +0.25
     - +0.23
     - +0.23
     - +0.23
   * - setup WNS, tree, slow (ns)
     - +0.769
     - +1.368
     - +1.350
     - +1.350
   * - hold WNS, tree, fast (ns)
     - +0.057
     - +0.084
     - +0.075
     - +0.075
   * - setup WNS, global route, slow (ns)
     - +0.599
     -
     -
     - +1.158
   * - hold WNS, global route, fast (ns)
     - +0.043
     -
     -
     - +0.048
   * - skew over both levels, slow, tree (ns)
     - 0.417
     - 0.325
     - 0.397
     - 0.397

Change 4 acts at global route only, so the tree figures of the two middle
columns come from the same placement and tree with change 4 added. The timing rows are the
top timed with the partitions' views, as in run r07. The floorplan check
passes in every run, and the clock report passes at the tree and at global
route for the last column.

The last track sits on one vertical edge at (1202.4, 1288.8) to
(1209.6, 1296.0) um, in the 10 um row halo between ``u_part1``'s east edge
and the spine's rows, just below the channel. Its 18 nets are router
outputs (``smp_data``, ``smp_first``, ``stage_ready``, ``port_valid``) and a
few router gates that run from the channel's east end down to ``u_part1``'s
pins. The first global route was clean in several variants, and the repair
at global route then put one net back on this edge. Metal2 at 0.5 to 0.65,
Metal4 at 0 to 0.15, Metal3 at 0.2 to 0.3, 100 congestion rounds, routing
without timing weights, soft blockages at the mouth (in the channel or in
the spine), a fence for the router's stage registers, placement densities
of 0.50 to 0.65, placement padding and moving the buffers that drive
partition inputs each left 1 to 241 tracks.

Not reached
-----------

No variant was free of overflow. Changes 1 to 4 went into the flow
afterwards, since they cut the overflow to one track and improve every
timing figure, and the floorplan check, equivalence, early sign-off, the
scan flush and the reset check pass on the placement they give. Detailed
routing was not started, because global route still overflows by one
track. The flat hold at the fast corner after global route with
changes 1 to 4 is -0.031 ns (TNS -0.551 ns), from the same ``in_data``
input paths as in run r07, where it was -0.050 ns.
