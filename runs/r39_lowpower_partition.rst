Run r39: the low-power grade's partition
========================================

The partition of release 1.3, synthesized from the power-patched RTL and laid out with
``make xpart-135lp`` in release 1.0.1's outline, macro placement and pins, about two minutes on
four threads. Figures are from the tree reports on sign-off RC extraction at each corner and
from ``signoff run signoff/xpart_135lp.toml``, which gave ``SIGNOFF PASS xpart_135lp`` with 29
checks passed (``--record`` run, commit ``2af51c1``). Power is sign-off's, at the workload at
the typical corner, on ``dut.u_part3``.

Causes and fixes
----------------

Each cause was found at global route or after the tree, and each fix went into the next run.

**Write registers out of their bands (73 tracks of overflow).** The patch moves the corner-turn
write word and the accumulator write data into generate blocks (``g_ct_write``,
``g_acc_write``), so release 1.0.1's band patterns no longer matched them and the placer put
all of them in the array's column (every such cell at x 792 um or more in the placed DEF).
Fix: the grade's outline adds both names to the bands of their banks. Overflow fell to 9 tracks.

**Band B's mouth (9 tracks, then 1).** The congestion report put ``acc0_rdata_q`` and
``acc1_rdata_q`` on the overflowing edges at x 792 to 806 um, y 993 to 1008 um. The placed DEF
showed the 128 bank-select gates of the accumulator and the readout packed at x 797 to 837 um,
y 949 to 1028 um, so the read nets of both banks turned south in the first gcells beside
``u_acc_bank0``. This was release 1.2's hot spot too, which its allowance of 10 tracks let
pass. Fix: each select gate whose output leaves its band is placed beside its read registers
and fenced in the band (128 in band B, 65 in band A), and a strip of 57.6 um beside
``u_acc_bank0`` keeps no cells, since the accumulator's first gates along the macro's edge had
pulled about 110 nets into 50 um that hold 17 tracks each 7.2 um. Overflow fell to 0, with the
global route gate at no allowance::

    global route gate: last table of .../5_1_grt.log: Total 852065 199251 23.38% 0 / 0 / 0
    global route gate: PASS, no overflow

**Buffer leaves in gated groups.** Without a cell list the tree builder used buffers alone, with
``sg13g2_buf_4`` and ``buf_8`` leaves in the gated groups. Fix: the tree takes inverters too
(``CTS_TREE_CELLS``). Gated leaves are now mostly ``inv_4``, and the tree's latency fell by
about 0.2 ns on its estimates.

**SRAM lead by delay chains.** Release 1.2's lead came from 214 ``buf_2`` cells in front of
leaves that the read registers shared with other flops. They drew 0.68 mW, spread one macro's
read registers over 0.144 ns and made their leaf-mates the latest flops. Fix: each macro's 64
read registers get eight leaves of their own under one read root on the macro's clock net, the
root and the macro's leaf are sized together for the least lead of at least 0.17 ns on the
estimates, and the macro's leaf climbs a level so that the read registers end near the latest
other flop. No delay cell is left.

Results
-------

================================ ===================== ======================
Figure                           Slow corner           Fast corner
================================ ===================== ======================
Setup, ``func`` / ``shift``      +0.364 / +26.45 ns    +1.671 / +27.29 ns
Hold, ``func`` / ``shift``       +0.325 / +0.325 ns    +0.110 / +0.110 ns
Insertion, flops                 1.056 to 1.394 ns     0.422 to 0.612 ns
Insertion, SRAMs                 0.937 to 1.046 ns     0.400 to 0.462 ns
Partition skew                   0.458 ns              0.211 ns
SRAM leads                       0.201 to 0.209 ns     0.083 to 0.088 ns (not judged)
SRAM clock slew                  0.046 to 0.051 ns
Clock gates (30)                 setup +1.27 ns, hold +0.577 ns (worst)
Hold buffers                     979, 2.45% of cell area
================================ ===================== ======================

Each of the 30 gates drives a subtree of its own (the tree report's gate table gives its tree
cells and widest net), and its enable is timed to its own clock pin, from 0.29 to 0.58 ns
ahead of its registers. Read nets are bare (256 of 256). Detailed routing ended with 0
violations, the abstract equals release 1.0.1's but for antenna figures
(``scripts/compare_lef.sh``), and the floorplan check passes at 48.1% utilization, against 52%
for release 1.0.1's netlist in the same outline.

Power against release 1.2
-------------------------

================ =============== ===============
Group            Release 1.2 mW  Release 1.3 mW
================ =============== ===============
Flops            19.631          12.686
Clock tree       7.027           3.861
Macros           10.207          10.205
Combinational    3.655           3.727
Leakage          0.008           0.007
Total            40.528          30.486
================ =============== ===============

===================================== ======= ======== ========
Unit, flops only                      Flops   1.2 mW   1.3 mW
===================================== ======= ======== ========
Array                                 861     5.622    4.973
Reader                                249     1.824    1.841
Readout                               426     2.302    0.399
SRAM read registers                   256     1.599    1.454
Phase sets and load registers         1,063   1.492    0.029
Input FIFO                            280     1.314    0.354
Corner-turn write word and mask       256/66  1.358    0.093
Accumulator write data                128     0.663    0.091
Ramp and rotators                     748     1.774    1.764
Writer                                148     0.818    0.816
Accumulator control                   176     0.376    0.380
===================================== ======= ======== ========

By instance, with ``scripts/power_instances.sh signoff/xpart_135lp.toml``:

============= ========= ==========================
Instance      Power mW  Upstream frames forwarded
============= ========= ==========================
``u_part0``   30.173    0
``u_part1``   30.346    1
``u_part2``   30.410    2
``u_part3``   30.486    3
============= ========= ==========================

``u_part3``, which sign-off reads, draws 0.31 mW more than ``u_part0``, close to the 0.45 mW
that the review foresaw, and the top counts each copy at its figure.

The clock tree has 825 cells: 483 leaves in gated groups (390 ``inv_4``, 77 ``buf_4``) and 114
on the free-running clock (107 ``buf_4``), where release 1.2 had 1,350 with 214 delay cells.
The figure is 3.5 mW under the goal of 34.0 mW, and the measures of run r38 foresaw 31.0 mW.

Not met or not run
------------------

- The SRAM leads stand 0.05 ns above the least of 0.15 ns, since the read root alone can't give
  less. Release 1.2's trim still runs and changes nothing.
- Leaf sizes on the free-running clock are the tree builder's. ``inv_4`` at every leaf would
  save about 0.5 mW, but it raised the partition's skew to 0.597 ns and was not taken.
- The first global route of each run leaves up to 4 tracks over, which the router's later
  rounds clear. The gate judges the last table.
