Runs r17 to r31: the grade's partition at 7.407 ns
==================================================

The partition of the 135 MHz grade, synthesized and laid out afresh from ``rtl/`` with
``make xpart-135`` (``flow/xpart/Makefile`` with ``XPART_GRADE=135``). Each run is one whole
flow from synthesis to GDS, about 75 s on four threads; its databases were kept beside the build
until the next. Figures are from the tree reports on sign-off's extraction at the slow corner
(maximum RC) unless the table says otherwise. Run r31 is the layout of release 1.2.

Runs
----

===== ====================================================== ========== ============ =========== ===============
Run   Change                                                 Setup (ns) Hold slow/fast Skew (ns)  Leads (ns)
===== ====================================================== ========== ============ =========== ===============
r17   sign-off RC estimates, bare read nets, macro leaves       -0.300   0.247/0.040    0.773       0.243-0.314
      two or three levels up, routed repair at nominal RC
r18   routed repair on extraction at the slow RC corner;        +0.058   0.286/0.090    0.697       0.256-0.391
      drivers of the moved leaves sized back
r19   lead aimed at 0.18 to 0.22 ns, trimmed by leaf size       +0.128   0.287/0.102    0.648       0.230-0.328
r20   lead aimed at 0.13 to 0.17 ns, a balance of the latest    +0.148   0.339/-        0.626       0.146-0.229
      flops that found no gain
r21   macros stay, read registers delayed instead                +0.230   0.311/0.103    0.708       0.176-0.267
r22   macros one level up, read registers delayed by buffers     +0.281   0.238/0.079    0.611       0.219-0.230
r23   macro clocks aimed from the latest flop                    +0.310   0.248/0.082    0.678       0.216-0.282
r24   aimed from the earliest flop                               +0.272   0.232/0.093    0.649       0.180-0.203
r25   tree decisions on the platform's wire values               +0.281   0.343/0.121    0.629       0.189-0.203
r26   leaf size nearest the aim                                  +0.296   0.235/0.080    0.619       0.162-0.218
r27   delay buffers of 0.09 ns beside the macros                 +0.305   0.289/0.105    0.636       0.167-0.188
r28   release 1.0.1's pin placement                              +0.268   0.341/0.113    0.538       0.157-0.171
r29   a macro leaf that would overload its net stays             -        -              -           -
r30   two macro leaves on a full net share a buffer              +0.281   0.341/0.115    0.592       0.153-0.190
r31   macro clocks aimed at the latest flop less the lead        +0.264   0.256/0.083    0.528       0.155-0.178
===== ====================================================== ========== ============ =========== ===============

Skew is the partition's alone: the latest late arrival less the earliest early arrival over
its 4,680 flops and 4 SRAM clock pins, derates included. A dash is a figure the run did not
give.

Failing paths, causes and fixes
-------------------------------

**r17, setup -0.300 ns** at ``ct_addr_q[0][6]``, from ``u_writer/stage_valid[8]``. A
``sg13g2_nand2b_1`` and three single-strength inverters that the repair put in drive 85 to 146 fF
of wire each, with slews of 0.8 ns. The router's own extraction, at nominal capacitance, gave
the path +0.157 ns, so its repair saw nothing to do; sign-off's slow corner adds 12% to every
capacitance, and on a path of loaded weak drivers that is 12% of the path. Fix: the routed repair
extracts with the platform's rules scaled to sign-off's slow corner
(``scripts/scale_rcx_rules.py``), which gave the same path -0.36 ns before repair. From r18 on,
no setup path fails.

**r17, skew 0.773 ns.** 416 flops beside the SRAMs came 0.4 ns late: the macros' leaf buffers,
hung up the tree onto nets driven by ``sg13g2_buf_1`` and ``sg13g2_buf_2``, loaded those nets and
slowed everything below. Fix: the driver of the net that a leaf moves to is sized up until its
other loads are no later than before (r18).

**r18 to r27, skew 0.61 to 0.71 ns.** The skew limit counts the SRAM lead, and the two ways to
make the lead each widen the skew at one end: a macro moved up the tree is the earliest pin of
the partition (r17 to r20), and read registers delayed behind a macro left in place are the
latest (r21). Moving each macro one level up and delaying the read registers by 0.09 ns stages
until the lead is reached (r22) brought the skew to 0.611 ns. The grade's own estimates put the
macro clocks 0.2 ns earlier than sign-off's extraction did (r23, r24), so from r25 on the tree
decisions use the platform's wire values, which came within 0.04 ns, and the grade's come back
for the repair.

**r28, pins.** Up to r27 the placer placed the pins, and the abstract's pins moved against
release 1.0.1's (131 pin shapes). From r28 the grade takes release 1.0.1's pin placement,
and the abstract's geometry equals release 1.0.1's. The placement that follows gave a shorter
tree (insertion 0.88 to 1.32 ns against 1.06 to 1.56 ns) and a skew of 0.538 ns.

**r28, fanout.** Sign-off's electrical check failed: ``clkbuf_3_0_0_clk`` drove 9 pins against the
limit of 8, since both accumulator banks' leaves had moved onto its net. r29 kept the second
leaf where it was, which left its macro late and overflowed global routing by 5 tracks; from
r30 the two leaves share one buffer on that net.

**r29, r30, global route.** 3 to 5 tracks over the adjusted capacity at the mouth of band B,
above the accumulator banks, where the read data runs to the accumulator; every such gcell edge
had free tracks, and detailed routing ended with no violation. The gate lets up to ten such
tracks pass for the grade.

**r31.** The macro clocks are aimed at the latest flop's early arrival less the lead, so that
the read registers end near the latest flop. Leads 0.155 to 0.178 ns at the slow corner on
sign-off's extraction, clock slew at the macros 0.043 to 0.047 ns, all 256 read nets bare, read
paths' worst slack +0.264 ns, skew 0.528 ns in the partition alone, 214 delay cells and 1,198
hold buffers (2.71% of the cell area).

Checks seen to fail
-------------------

- The SRAM lead check of the tree report failed on r20's layout (``u_acc_bank1`` and
  ``u_ct_bank1`` at 0.146 ns), and ended the flow there.
- The global route gate's allowance failed on a copy of r28's log whose last line said that
  some edges have no free tracks, and on r28's log with an allowance of 2 tracks.
