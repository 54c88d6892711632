Nottoway-XENG integration notes
===============================

Nottoway-XENG sits between the chip's input deframer and its visibility
framer. This note tells you what the chip must provide at its ports, how
software brings it up, and which views the block hands over. The interface
specification is the reference for every port and register.

Placement in the chip
---------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge of the block
     - Budget at the block's pins
   * - ``clk``
     - south, within 50 um of the south-west corner, on TopMetal2
     - from the chip's clock pad
   * - sample input ``in_*``
     - west, at the end of the channel
     - 3.5 ns input and output delay
   * - visibility output ``vis_*``
     - east, at the end of the channel
     - 3.9 ns input and output delay
   * - ``blk_strobe``
     - south, at the spine
     - 4.3 ns input delay
   * - AHB-Lite and ``hresetn``
     - south, at the spine
     - 8 ns input and output delay
   * - test ports, ``rst_n``
     - south, at the spine
     -

Budgets count from the mean clock arrival at the block's port registers, as
for a block in a balanced chip tree. The block's supply pins are its
TopMetal2 straps. The block routes signals up to Metal5 inside the
partitions and keeps TopMetal1 and TopMetal2 corridors for its clock tree.

Resets and clocks
-----------------

* Hold ``rst_n`` low for at least 3 ``clk`` cycles and ``hresetn`` for at
  least 2 ``hclk`` cycles. ``rst_n`` may be asserted at any time; the block
  synchronizes its release.
* ``clk`` and ``hclk`` are asynchronous to each other. In scan shift both run
  at 40 ns with ``scan_en`` and ``test_mode`` high, and both resets must be
  held inactive.
* The 20 scan chains are on ``scan_in[19:0]`` and ``scan_out[19:0]``: 0 to 15
  in the partitions, 16 to 18 in the top on ``clk``, 19 in the top on
  ``hclk``.

Software bring-up
-----------------

1. Write the polynomials of the 16 inputs to the coefficient window, then
   ``INTLEN``, ``EPOCH`` and ``SKYCHAN``.
2. Set ``CTRL.EVAL_EN``, wait 8 ``hclk`` cycles, then poll
   ``STATUS.SET_READY``.
3. Set ``CTRL.ENABLE``. The block accepts words once it sees the strobe of
   the first block.
4. To rewrite a polynomial while running, set ``CTRL.PAUSE``, wait for
   ``STATUS.PAUSED_IDLE``, write, clear ``PAUSE`` and wait for ``SET_READY``
   before the next strobe.
5. After ``rst_n`` alone, reload the polynomials and clear and set
   ``EVAL_EN`` and ``ENABLE`` again.

The chip must give the strobe for block k after the last word of block k-1
has been accepted and no later than the first word of block k, at least
1,024 ``clk`` cycles after the previous strobe. ``STATUS.STROBE_ERR`` flags
a strobe that broke these rules or found no set ready.

Views
-----

``make views`` writes the hand-off views of both levels into
``build/views/xpart`` and ``build/views/xeng``:

.. list-table::
   :header-rows: 1

   * - View
     - ``xpart``
     - ``xeng``
   * - GDS
     - ``xpart.gds``, with its SRAMs
     - ``xeng.gds``, with the four partitions and the coefficient SRAM
   * - DEF
     - ``xpart.def``
     - ``xeng.def``
   * - LEF abstract
     - ``xpart.lef``, with a TopMetal1 corridor and a Metal5 window over the
       clock pin
     - ``xeng.lef``
   * - Liberty, one a corner
     - ``xpart_slow.lib``, ``xpart_typ.lib``, ``xpart_fast.lib``
     - ``xeng_slow.lib``, ``xeng_typ.lib``, ``xeng_fast.lib``
   * - netlist
     - ``xpart.v``
     - ``xeng.v``, with the partitions as instances
   * - SPEF
     - ``xpart.spef``
     - ``xeng.spef``, the top alone
   * - SDC
     - ``xpart.sdc``, ``xpart_func.sdc``, ``xpart_shift.sdc``
     - ``xeng.sdc``, ``xeng_func.sdc``, ``xeng_shift.sdc``, and
       ``xeng_views.sdc``, from which the Liberty views were written

Each Liberty view is written in a session with that corner's libraries
alone, from the function-mode constraints without ``set_driving_cell``, with
the clock tree's latency inside the view. To time the chip flat, read both
netlists, link ``xeng``, read ``xeng.spef`` and ``xpart.spef`` once for each
partition with ``-path u_partN``, as ``scripts/flat_timing.tcl`` does.
