Run r40: the low-power grade's top
==================================

The top of release 1.3, synthesized from the power-patched RTL and laid out with
``make xeng-135lp`` in release 1.0.1's outline, floorplan, pins and H-tree, over the views of
run r39's partition, about six minutes on four threads. Figures are from the clock report and
flat timing over both levels on sign-off RC extraction at each corner, from
``make xeng-135lp-checks``, and from ``signoff run signoff/xeng_135lp.toml``, which gave
``SIGNOFF PASS xeng_135lp`` with 30 checks passed (``--record`` run, commit ``15787f9``).

Causes and fixes
----------------

**Sample registers in the channel (25 tracks of overflow).** With the clock gates the router's
sample registers (``smp_data``, ``stage_spare``, ``port_word``) lost the hold multiplexers and
enable nets that had held them in the spine, and the placer put 42 of the 64 ``smp_data``
registers in the west channel, against 2 in release 1.2. Their four-way nets then turned the
spine's corner::

    Horizontal congestion ... capacity:25 usage:27 ... bbox = (1188.0, 1324.8) - (1195.2, 1332.0)

Release 1.2's track over at this corner (run r32b) had the same cause on a smaller scale. Fix:
these registers, and every cell whose loads all lie among them, are fenced in the spine just
below the channel. The nets crossing the channel's west mouth fell from 197 to about 140.

**Repair buffers in the wrong fence.** Repair reused buffers that stood in the west port
fence for other nets, so the scan enable's tree ran from x 340 um into the spine and back, and
31 of the nets at the mouth were its buffers. Fix: after the tree, such buffers are released
from the fence and placed at the centre of their loads (45 in the last run).

**Vertical runs along the spine's edges.** Each ``smp_*`` net took its vertical runs along the
partitions' pin columns at both edges of the spine, where the corner column ran one track over.
Fix: the north partitions' sample pins get a buffer each (70 nets), so one wire a bit crosses
the channel.

**Supply via stacks under the clock gates.** One track remained where a cluster of clock gates
stood over a supply via stack (``capacity:12 usage:13``). Fix: cells keep 6 sites off each
clock gate. The global route gate then passed with no allowance::

    global route gate: last table of .../grt.log: Total 530847 116509 21.95% 0 / 0 / 0
    global route gate: PASS, no overflow

**Gated groups' latency.** The placer left each gate by its enable logic, so the port-word
gate drove registers 700 um away through one ``buf_2``, at 0.69 ns of subtree latency, and the
gates' common net reached the collector 1.2 mm away unbuffered. Fix: each gate stands at the
middle of its registers, the gates' net gets a tree of its own, and each group is delayed at
its gate's clock pin toward the aim (``TOP_TREE_AIM = range``), whose target is now the middle
of the partition's pin range with derates. Every group lands within about 0.04 ns of the aim at
placement.

Results
-------

=============================================== =================== ==================
Figure                                          Slow corner         Fast corner
=============================================== =================== ==================
Skew over both levels, SRAM lead included       0.523 ns            0.252 ns
Insertion over both levels                      2.078 ns            0.897 ns
Top pins / partition pins                       1.558 to 1.996 ns   0.645 to 0.824 ns
SRAM leads, 16 macros                           0.216 to 0.224 ns
Tap spread                                      0 ps                0 ps
Top setup / hold with the partition's views     +0.615 / +0.365 ns  +2.406 / +0.118 ns
Flat setup / hold, ``func``                     +0.364 / +0.325 ns  +2.370 / +0.100 ns
Clock gate enables (flat class)                 +0.608 / +1.155 ns  +2.415 / +0.449 ns
Readout hops' edge arrival (flat)               1.815 ns            0.637 ns
Top hold buffers                                1.72% of cell area
Static IR drop                                  0.23%
=============================================== =================== ==================

Every flat class meets at both corners in both modes. The readout hops' edge arrival is now
found, since flat timing counts a path from one partition into the next as crossing the edge.
The top's earliest pin stands 3 ps after the partition's earliest, so the skew is the
partition's own range with the shared path. The floorplan check, equivalence with the patched
RTL, the H-tree against release 1.0.1's view (51 rows, 0 failed), the scan flush through all
20 chains and the reset check from an unknown state pass on the routed top.

Power against release 1.2
-------------------------

The top with its four partitions draws 127.46 mW at the workload, against the goal of
143.5 mW and release 1.2's 169.15 mW. The top's own logic draws 5.511 mW.

================ =============== ===============
Top's own        Release 1.2 mW  Release 1.3 mW
================ =============== ===============
Flops            4.532           3.172
Clock tree       2.629           1.867
Macro            0.121           0.121
Combinational    0.506           0.348
Total            7.790           5.511
================ =============== ===============

================ ======= ======== ========
Unit, flops only Flops   1.2 mW   1.3 mW
================ ======= ======== ========
Router           303     1.773    1.116
Coefficient port 143     0.824    0.413
Collector        69      0.413    0.118
Control          114     0.634    0.636
Evaluator        445     0.429    0.428
AHB and bridge   169     0.449    0.449
================ ======= ======== ========

Not met or not run
------------------

- The global route's zero overflow is not robust: other layouts of this top over earlier
  partition views ended 1 to 4 tracks over, each from one local hot spot. A change to the
  partition will need this rechecked.
- The top's leaf sizes are the tree builder's. The power goal holds with 16 mW in hand, and
  smaller leaves would widen the top's range inside the skew margin.
- The skew target depends on the partition's own range: over an earlier partition whose range
  was 0.629 ns, the top failed it.
- The locked scan flush bench holds release 1.1's partition chain length of 1,170 flops, where
  this partition's chains hold 1,122 and 1,123. The flush runs a copy of the bench whose length
  table ``scripts/scan_flush_bench.py`` writes from both floorplan checks.
