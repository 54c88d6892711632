r02: partition placed with 8 array cells
========================================

Command: ``make -f flow/xpart/Makefile all`` (4 threads). Synthesis gave
22,557 cells, 4,680 of them registers. The outline script sized the core at
52% and the placed design reads 51.7% at the floorplan after the scan swap.

.. code-block:: text

   Die 1343.04 x 1160.64 um, core 1334.88 x 1152.90 um
   bands A / C / B: 83.16 / 245.70 / 52.92 um, centre inside band C
   Worst setup slack: 0.083 ns        (rst_n recovery into u_array)
   Total negative setup slack: 0.000 ns
   clk group worst: u_readout/u_upstream/entry[1][29] +0.71 ns
   hold violation count 357           (SRAM A_DIN, -0.68 ns, ideal clocks)
   Floorplan check: all passed (62 checks)
   xpart-equiv: PASS

The band check of r01 failed because timing repair inserts buffers on the
SRAM read data and the hold paths, such as ``u_ct_bank1/rebuffer8643``
between ``A_DOUT[1]`` and ``ct1_rdata_q[1]``. These buffers belong to no
fence group, so detailed placement moved them out of the bands to the edge
of the logic column, about 780 um from both the SRAM pin and its capture
register. The placement repair hook now adds every connected set of such
cells to the band whose cells or SRAMs it touches, when it touches only one
band and no port. The check itself was not changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Band A
     - Band B
     - WNS (ns)
     - TNS (ns)
   * - r01 (16 cells, before)
     - 472 of 602 inside
     - 280 of 409 inside
     - -0.140
     - -2.224
   * - 16 cells, after the fix
     - 602 of 602
     - 409 of 409
     - +0.325
     - 0
   * - r02 (8 cells)
     - 472 of 472
     - 280 of 280
     - +0.083
     - 0

Four scan chains of 1,170 flops each run from ``scan_in[i]`` to
``scan_out[i]``, and ``scan_en`` drives a buffer tree of fanout 8 at most.
The logic column came out 550 um wide against the plan's 270 um, so the
partition is wider and lower than the plan's 1,080 x 1,190 um. The reset
tree is a chain of small slew buffers with about 0.9 ns slews, which is why
the worst path is a recovery check; the clock tree stage must revisit it.
Hold into the SRAM data inputs is left for repair after the clock tree, as
planned. Not run: clock tree, routing, extraction, IR drop.
