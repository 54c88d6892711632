r03: top placed with the partition abstract
===========================================

Command: ``make layout`` (partition first, then ``xeng-synth``,
``xeng-outline``, ``xeng-place``). The four partitions stand as macros from
the abstract of run r02, with their slow, typical and fast timing views each
written in a session of its own.

.. code-block:: text

   Die 2890.56 x 2373.84 um (6.86 mm2), spine 204.48 um, channel 49.68 um
   SRAM u_coef_port.u_sram.u_macro R90 in the spine
   utilization of the top's own rows 21.9% at the floorplan
   worst slack max 0.02               (flow constraints)
   worst slack min 0.10
   Floorplan check: all passed
   xeng-equiv: PASS

The first placement of the top missed by 0.98 ns, on the router's port
registers at the west end of the channel, whose enables come from the spine
1,100 um away, and on the path from the reset synchronizer to the
partitions' ``rst_n``. A setup repair at placement, before legalization, took
the top to +0.02 ns. The partition's view puts 5.3 ns of setup on ``rst_n``
because of its slow reset tree (run r02), which leaves the top 3.1 ns to
reach it.

.. list-table::
   :header-rows: 1

   * - Top placement
     - WNS (ns)
     - TNS (ns)
   * - before the repair step
     - -0.98
     - not recorded
   * - r03
     - +0.02
     - 0

Chains 16, 17 and 18 on ``clk`` hold 353, 353 and 354 flops, chain 19 on
``hclk`` 153, and none ends on a synchronizer's first stage. The flow
constraints leave ``test_mode`` free, so the reset bypass is timed at the
functional clock there, while both sign-off modes hold it constant. Not run:
the H-tree, routing and flat timing.
