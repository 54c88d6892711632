Runs r35 to r37: the grade's skew over both levels under 0.6 ns
================================================================

Run r34 missed the skew over both levels by 1 ps (0.601 ns at the slow corner). These runs
close it. Run r35 is the grade's partition (``make xpart-135``) with a clock trim on the routed
layout, and runs r36 and r37 are the grade's top over it (``make xeng-135``), about two and
seven minutes on four threads. Figures are from the tree reports, the clock report and flat
timing over both levels on the sign-off RC extraction at each corner, and from sign-off where
the text says so. Global routing left 3 tracks over the adjusted capacity in the partition and 2
at the top, all on edges with free tracks; detailed routing ended with no violation at both
levels. Run r37 over the partition of run r35 is the layout of release 1.2.

Cause
-----

In run r34 the earliest clock pin over both levels was the clock of ``u_ct_bank0``'s macro
(1.499 ns early, in every partition) and the latest the leaf of ``acc0_rdata_q`` and
``acc_wdata_q[0]`` (2.101 ns late). The macro's lead over its read registers was 0.178 ns,
28 ps above the least of 0.15 ns, while the other three macros stood at 0.155 to 0.166 ns.
The tree's estimates could not place a macro's clock closer than that, and the difference
went straight into the skew.

Runs
----

===== ============================================ ========== ========== ============= =========== ==========
Run   Change                                       Partition  Skew over  Top pins      Flat setup  Flat hold
                                                   skew (ns)  both (ns)  (slow, ns)    (slow, ns)  (fast, ns)
===== ============================================ ========== ========== ============= =========== ==========
r34   release 1.2 before these runs                   0.528      0.601   1.567-2.058      +0.159      +0.083
r35   partition: macro clock drivers trimmed on       0.521          -   -                     -           -
      the routed layout
r36   top over run r35, tree aimed by the mean        0.521      0.610   1.601-2.117      +0.170      +0.044
r37   top's tree aimed by the middle of its range     0.521      0.594   1.508-2.036      +0.255      +0.073
===== ============================================ ========== ========== ============= =========== ==========

The partition's skew is its own, over its 4,680 flops and 4 SRAM clock pins; over both levels
the derate of the shared path from the ``clk`` pin to the partition's clock pin adds 0.073 ns.

Fixes
-----

**r35, SRAM clock trim.** After the routed repair, the cell that drives each macro's clock takes
the buffer size that brings the clock latest while the lead keeps 0.15 ns and a margin, with
the clock slew under 0.08 ns (``flow/xpart/sram_trim_135.tcl``); the router then routes the
resized drivers. Here ``sg13g2_buf_4`` is about 21 ps slower than ``sg13g2_buf_2`` on one macro
pin. The router's extraction, with the technology LEF's cut resistances, read the leads of run
r31's layout 7 to 10 ps above the sign-off RC extraction, so the margin is 12 ps:

===============  ===================  ===================
Macro            Sign-off RC (r31)    Router's extraction
===============  ===================  ===================
``u_acc_bank0``  0.164 ns             0.1735 ns
``u_acc_bank1``  0.155 ns             0.1634 ns
``u_ct_bank0``   0.178 ns             0.1851 ns
``u_ct_bank1``   0.166 ns             0.1725 ns
===============  ===================  ===================

One driver changed: ``u_ct_bank0``'s, from ``sg13g2_buf_2`` to ``sg13g2_buf_4``. Its lead went
from 0.178 to 0.156 ns; the others kept theirs, since a slower size would have taken them
under the margin. The edit routed with 0 violations. The read paths' worst setup slack went from
+0.264 to +0.255 ns (``u_ct_bank0`` to ``ct0_rdata_q``), and fast hold from +0.083 to +0.073 ns.
Sign-off of the partition passed (``SIGNOFF PASS xpart_135``, 30 checks).

**r36, top over run r35.** The partition's view changed by a few ps, and the top's tree builder
gave its undelayed sinks a mean 29 ps later than in run r34 (1.367 against 1.338 ns on
``clk_htree_top``). The delay loop then took a fifth buffer of 0.095 ns, leaving the mean
0.040 ns over the aim; the top's latest flop stood at 2.117 ns, past the partition's 2.100 ns,
and the skew rose to 0.610 ns. The top's hold buffers went from 0.45% to 0.80% of its area.

**r37, aim by the middle of the range.** The skew over both levels sees the range of arrivals,
not the mean, and the top's range is lopsided about its mean. The grade's top now compares
the middle of its sinks' range, early to late, with the aim (``TOP_TREE_AIM = middle``);
release 1.0.1's top keeps the mean, and its routed DEF still matches its digest. Four delay
buffers on ``clk_htree_top`` and three on ``clk_htree_gates`` put the top's pins at 1.508 to
2.036 ns, inside the partition's 1.506 to 2.100 ns. Sign-off of the top passed
(``SIGNOFF PASS xeng_135``): setup +0.277 ns, hold +0.085 ns, static IR drop 1.25%, power at
the workload 169.2 mW.

Before and after, by class
--------------------------

Worst setup slack at the slow corner and worst hold slack at the fast corner, in ``func``, in
ns, over both levels. Run r16 is release 1.1's layout at 7.407 ns, run r34 the grade before
these runs and run r37 the grade now.

==========================  ==================  ==========  ==========  ==========  ==========  ==========
Class                       r16 setup (failing) r34 setup   r37 setup   r16 hold    r34 hold    r37 hold
==========================  ==================  ==========  ==========  ==========  ==========  ==========
SRAM reads                  -0.156 (680)        +0.264      +0.255      2.201       2.080       2.080
Other partition paths       +0.280              +0.400      +0.400      0.081       0.083       0.073
Top paths                   -0.244 (3)          +0.159      +0.275      0.073       0.096       0.080
``rst_n`` recovery          +1.706              +2.091      +2.380      0.772       0.578       0.439
``smp_`` words              +2.420              +2.757      +2.607      0.324       0.322       0.337
``ph_apply``                +4.563              +4.444      +4.587      0.427       0.466       0.432
``ph_`` bus                 +2.699              +2.894      +2.502      0.355       0.373       0.353
``cfg_``                    +4.321              +4.315      +4.496      0.379       0.346       0.344
Readout hops                +3.242              +3.063      +2.996      0.512       0.569       0.569
Partition to top            -0.196 (6)          +2.029      +1.641      0.224       0.251       0.246
Test controls and chains    +2.172              +1.423      +1.591      0.301       0.314       0.274
==========================  ==================  ==========  ==========  ==========  ==========  ==========

In ``shift`` every class meets at both corners; the least hold slack is 0.073 ns (fast
corner, other partition paths). The edge arrivals of run r37 at the slow corner, against the
grade's partition budgets: ``rst_n`` 1.007 ns (2.5), ``smp_`` 1.022 ns (2.5), ``ph_apply``
1.738 ns (3.0), ``ph_`` bus 3.613 ns (4.0), ``cfg_`` 1.727 ns (3.0), partition to top
1.101 ns (4.0). The readout hops' edge arrival is still not found on the grade's netlist.

Clock figures of run r37
------------------------

========================  ====================  ==================
Figure                    Slow                  Fast
========================  ====================  ==================
Tap spread                0 ps                  0 ps
Insertion, both levels    2.100 ns              0.877 ns
Skew, both levels         0.594 ns              0.241 ns
SRAM leads, 16 macros     0.155 to 0.166 ns     listed only
SRAM clock slew           0.045 to 0.051 ns
Partition hold buffers    2.71% of cell area
Top hold buffers          0.72% of cell area
========================  ====================  ==================

What stays thin
---------------

- The skew has 6 ps in hand, and the top's earliest flop stands 2 ps after the partition's
  earliest pin.
- The trim's margin rests on the offset between the two extractions measured on one layout
  (run r31); the tree report on sign-off RC extraction judges the leads after it.
- The trim only slows a macro's clock. The latest pins, the ``acc0_rdata_q`` leaf, are set by
  the lead of ``u_acc_bank0`` and were not moved.
