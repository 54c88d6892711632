Runs r32 to r34: the grade's top at 7.407 ns, and flat timing against the trial
================================================================================

The top of the 135 MHz grade, synthesized from the patched RTL and laid out afresh with
``make xeng-135`` in release 1.0.1's outline, floorplan, pins and H-tree, over the grade
partition's views. Runs r32 and r33 took about six minutes each on four threads. Figures are
from the clock report and flat timing over both levels on sign-off's extraction at each RC
corner. Run r34 over the partition of run r31 is the layout of release 1.2.

Runs
----

===== ============================================================= =========== =========== ============ ===========
Run   Change                                                        Flat setup  Flat hold   Skew, slow   Top pins
                                                                    (slow, ns)  (fast, ns)  (ns)         (slow, ns)
===== ============================================================= =========== =========== ============ ===========
r32   first top over run r28's partition                               +0.268      +0.071       0.611      1.631-2.030
r32b  over run r31's partition; global route one track over             +0.174      +0.028       0.727      1.734-2.226
r33   top tree aimed on the platform's wire values                      +0.249      +0.083       0.601      1.587-2.023
r34   release 1.1's scan chain lengths                                  +0.159      +0.083       0.601      1.567-2.058
===== ============================================================= =========== =========== ============ ===========

Causes and fixes
----------------

**r32b, global route.** One track over the adjusted capacity at the router's corner of the
channel (x 1202 to 1210 um, y 1289 to 1296 um), on an edge with free tracks. The grade's top
gate lets up to ten such tracks pass, as the grade partition's does; detailed routing ended with
no violation.

**r32b, skew 0.727 ns.** The top's tree is delayed to the partition's mean insertion, here
1.807 ns at the slow corner. On the grade's own estimates it reached 1.844 ns at the tree and
1.946 ns after routing and extraction, so the top's latest flops stood 0.13 ns past the
partition's. Fix (r33): the delay is aimed on the platform's wire values, which the partition's
tree had shown within 0.04 ns of sign-off's extraction; the grade's estimates come back for the
setup repair that follows. The top's flops then lie inside the partition's range.

**r33, scan chains.** The scan flush bench of release 1.1 found chains 16 and 18 one flop off:
an even cut of the 1,076 ``clk`` flops gave 358, 359 and 359, where release 1.1's ECO left 359,
359 and 358. Fix (r34): the grade keeps release 1.1's lengths, so that its test program's shift
counts hold.

**Skew, 0.601 ns against 0.6 ns, open.** Over both levels the skew is the partition's own
0.528 ns (run r31) and the 0.072 ns of derate on the shared path from the ``clk`` pin to the
partition's clock pin. The partition's figure is the SRAM lead of at least 0.15 ns, one delay
stage of 0.09 ns between its read registers, and 5% of derate early and late on about 1 ns of
tree at both ends. The top's own flops lie inside the partition's range. Run r34 misses the
limit by 1 ps; the grade is not signed off on this target.

Before and after, by class
--------------------------

Worst setup slack at the slow corner and worst hold slack at the fast corner, in ``func``, in
ns, with the failing endpoints where any fail. Run r16 is release 1.1's layout timed at
7.407 ns; run r34 is the grade.

==========================  ==================  ==============  ==========  ==========
Class                       r16 setup (failing) r34 setup        r16 hold    r34 hold
==========================  ==================  ==============  ==========  ==========
SRAM reads                  -0.156 (680)        +0.264           2.201       2.080
Other partition paths       +0.280              +0.400           0.081       0.083
Top paths                   -0.244 (3)          +0.159           0.073       0.096
``rst_n`` recovery          +1.706              +2.091           0.772       0.578
``smp_`` words              +2.420              +2.757           0.324       0.322
``ph_apply``                +4.563              +4.444           0.427       0.466
``ph_`` bus                 +2.699              +2.894           0.355       0.373
``cfg_``                    +4.321              +4.315           0.379       0.346
Readout hops                +3.242              +3.063           0.512       0.569
Partition to top            -0.196 (6)          +2.029           0.224       0.251
Test controls and chains    +2.172              +1.423           0.301       0.314
==========================  ==================  ==============  ==========  ==========

In ``shift`` every class meets at both corners in both runs; the least hold slack of run r34 is
0.083 ns (fast corner, other partition paths). The edge arrivals of run r34 at the slow corner:
``rst_n`` 1.193 ns, ``smp_`` 0.859 ns, ``ph_apply`` 1.703 ns, ``ph_`` bus 3.342 ns, ``cfg_``
1.711 ns, partition to top 1.039 ns; the readout hops' edge arrival was not found on the
grade's netlist, which names the partition's readout ports differently, and their slack is
listed above.

Clock figures of run r34
------------------------

========================  ====================  ==================
Figure                    Slow                  Fast
========================  ====================  ==================
Tap spread                0 ps                  0 ps
Insertion, both levels    2.101 ns              0.877 ns
Skew, both levels         0.601 ns (FAIL)       0.241 ns
SRAM leads, 16 macros     0.155 to 0.178 ns     listed only
Top hold buffers          0.45% of cell area
========================  ====================  ==================
