Run r41: every release laid out again with the armed-set and scan-capture fixes
===============================================================================

Three RTL fixes reach every release, so every level of every release was synthesized and
laid out again from the new RTL: release 1.0.1's partition and top with ``make xpart`` and
``make xeng``, release 1.1's input-flag ECO on that top with ``make eco``, and both 135 MHz
grades with ``make xpart-135``, ``make xeng-135``, ``make xpart-135lp`` and
``make xeng-135lp``, four threads each. Figures are from the partitions' tree reports, the
tops' clock reports and flat timing on sign-off RC extraction at each corner, and from the
sign-off runs listed at the end.

The fixes
---------

**Armed set while stopped.** ``launch`` in ``xeng_control`` waited for ``arm_pending`` to
clear, which it did only once the armed block's marked first word had reached every ramp
stage. A stopped design takes no word, so after a strobe had armed a set, an ``EVAL_EN``
restart, a ``PAUSE`` clear or ``hresetn`` alone left ``SET_READY`` low for ever. The top now
sends a second ``ph_apply`` while a set is armed and the design is stopped, and the phase sets
change to the armed set at once. A first version re-armed on that apply, so the block's marked
word changed back to the old set; the bench's new test ``armed_wait`` found it, and ``pending``
now clears on any change of sets.

**Clock gates in capture.** Every gate's test enable was ``test_mode``, so all gates were open
in capture. It is now ``test_mode`` and ``scan_en`` together. The scan capture run with the
array gate's enable stuck at 0 changes 0 of 16 responses on the old partition and 16 of 16
(4,974 bits) on the new one.

Per build, the stuck array gate changes 16 of 16 capture responses (5,410 bits at release 1.2,
4,968 at release 1.3), and the stuck evaluator gate 11 to 13 of 16.

**Hold buffer share.** The partition's tree report now judges the share against 10% of cell
area and fails over it; ``make signoff`` runs release 1.0.1's partition reports and a run at
a 0.5% limit, which fails as it must::

    FAIL  Hold buffer share 2.81% of cell area, limit 0.50%
    tree_limit_check: a share over the limit fails the report, as it must

Causes and fixes in the layouts
-------------------------------

**Band B's mouth at release 1.0.1 (9 tracks).** The first partition layout on the new RTL
overflowed global routing by 1 to 3 tracks on six vertical edges below band B, east of
``u_acc_bank0``'s corner, on the accumulator's read data and the readout's nets::

    comment: capacity:17 usage:20 congestion:3
    bbox = (799.2000, 986.4000) - (806.4000, 993.6000)

Release 1.3's two measures for the same spot, the read-data select gates fenced beside their
registers and a cell-free strip beside ``u_acc_bank0``, now run in every grade's macro
placement (``flow/xpart/band_b_mouth.tcl``). Global routing then ended with no overflow, the
tightest cell at 91% against 97%.

**SRAM groups at 135 MHz (skew over both levels 0.644 ns, release 1.2).** Release 1.2's delay
stages in front of shared leaves made the port registers on those leaves the partition's
latest flops (``ct_wdata_q`` at 1.45 ns). Both grades now use the read root of release 1.3.
The macro leaf's place up the tree was chosen one macro at a time, which left the last macro
no good place (partition skew 0.645 ns at release 1.3), and a leaf joined bare to a net higher
up drew that net's wire across the partition and delayed every flop below it. Every leaf's
place is now chosen together, up the tree behind a buffer beside that net's driver or bare
on its own net, on the grade's own RC estimates. The routed trim, which gave each macro's clock
driver the size that brought the macro latest and so also delayed its read registers, now
chooses all four sizes together for the narrowest span.

**Global route at release 1.3.** The partition's band B mouth and the top's spine corner at
``u_part1`` each ended one or two tracks over the adjusted capacity with free tracks left
(GRT-9010). The low-power partition keeps 0.25 of Metal3 and 0.1 of Metal4 and Metal5 in
reserve, and the low-power top 0.6 of Metal2, against 0.3, 0.15 and 0.65.

**Fanout at the low-power top's root.** The tree builder left the root net of the top's own
tree with nine loads, eight branches and a leaf, which sign-off's ``electrical`` check failed
(``clk_htree_top_delay2898/X 9 (at most 8)``). A copy of the net's buffer, on the same input,
now takes the leaf.

**The ECO on the new base.** The input-flag patch took ``scan_out[19]``'s port net, which
carries ``u_coef_bridge.rdata[1]`` in function, as the source of a new gate, so the ECO'd top's
LEF differed from release 1.0.1's in that pin's antenna figures. Proven base nets are now ranked
with output port nets last. The ECO's router still moved a 0.5 um piece of ``scan_in[1]``, whose
two antenna figures then differ by 0.1%; the LEF comparison now sets antenna figures aside and
lists them.

**CI.** Run four steps at a time, the stock flow's stages ran side by side and stopped at the
partition's floorplan, so the flows' makefiles are not parallel and call the stock flow with
``-j 1``. The reset-bypass netlist mutant of ``make dft`` followed a repair buffer on the reset
synchronizer's second stage while the bypass multiplexer took the stage directly, and matched
nothing; it now tries each. CI on a clean clone of ``39b9aff`` then gave
``ci: 22 passed, 0 failed in 777 s``, beside a sign-off run, and on ``2d1cf9d``, which adds
documents and records, 772 s.

**Scan chains.** The idle switch adds one flop to the top. Release 1.0.1's ``clk`` chains hold
353, 354 and 354 flops, and release 1.1's and both grades' 359 each. The scan flush tables and
release 1.2's chain lengths follow.

Results
-------

========================================== ================ ================ ================ ================
Figure                                     1.0.1            1.1              1.2              1.3
========================================== ================ ================ ================ ================
Partition setup, slow (tree report)        +1.178 ns        as 1.0.1         +0.364 ns        +0.080 ns
Partition hold, fast (tree report)         +0.079 ns        as 1.0.1         +0.090 ns        +0.113 ns
Partition skew, slow, in the partition     0.265 ns         as 1.0.1         0.525 ns         0.506 ns
Flat setup, slow, ``func``                 +1.217 ns        +0.115 ns        +0.189 ns        +0.214 ns
Flat hold, fast, ``func``                  +0.043 ns        +0.041 ns        +0.076 ns        +0.090 ns
Skew over both levels, slow                0.390 ns         0.437 ns         0.592 ns         0.572 ns
Insertion over both levels, slow           2.060 ns         2.118 ns         2.197 ns         2.160 ns
Hold buffers, partition / top              2.81% / 0.75%    2.81% / 0.73%    3.08% / 0.82%    2.47% / 1.64%
SRAM leads over both levels                                                  0.213-0.228 ns   0.213-0.227 ns
Global route overflow, partition / top     0 / 0            ECO              0 / 1 (allowed)  0 / 0
Top ``clk`` chains                         353, 354, 354    359 each         359 each         359 each
========================================== ================ ================ ================ ================

Before, at each release's own run: skew over both levels 0.367 ns (r15), 0.594 ns (r37) and
0.523 ns (r40); flat hold at the fast corner +0.073, +0.073 and +0.100 ns; partition hold
buffers 2.84%, 2.71% and 2.45%.

Release 1.1's top class of flat setup fell from +1.044 to +0.115 ns at the slow corner, on
the router's sample registers behind the flag mask (``u_router.smp_data``), and flat hold at
the fast corner from +0.073 to +0.041 ns, on top paths. Both meet.

Sign-off
--------

Each configuration was signed off on these layouts with ``signoff run NAME.toml --record``,
which writes ``runs/signoff.csv`` and leaves its own ``record`` check out::

    SIGNOFF PASS xpart: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS xeng: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS xeng_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS xpart_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS xeng_135: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS xpart_135lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS xeng_135lp: 30 passed; not applicable: frozen, rebuilt, faults, record

Power at the workload (typical corner): release 1.0.1 34.51 mW a partition and 144.84 mW in all,
release 1.1 145.09 mW, release 1.2 40.37 and 168.68 mW, release 1.3 30.73 mW on ``u_part3``
against 34.0 mW and 128.45 mW against 143.5 mW. Sign-off setup and hold at the tops:
+1.503/+0.055 ns, +0.115/+0.054 ns, +0.200/+0.075 ns and +0.227/+0.111 ns.

The project's own checks on the same layouts: equivalence of every final netlist with its
RTL, the floorplan and scan rules, early sign-off, release 1.0.1's and 1.2's DEF digests
(each with its failing copy), the ECO's H-tree and abstract checks, the scan flush, the scan
capture and the reset check at every top, the four-state runs with probes on every final
netlist (12 passed each, ``apply_cycles 2``), and the boundary antenna check of the four
tops.

The low-power partition's routed results were deleted once during these checks, when its
floorplan check re-synthesized from a regenerated copy of the sources, and were built again:
the routed DEF came out with the digest that sign-off had read
(``0454ba53...``), as the flow repeats exactly at four threads.

What was not run
----------------

* No ``signoff run --release`` of any configuration, no ``make views``, ``views-135`` or
  ``views-135lp``, and no ``make drc-full``; sign-off's own DRC ran in every run above.
* No ``make signoff`` on a fresh clone: the runs above are on the working build, whose
  layouts the flow repeats exactly (release 1.0.1's digests matched on CI's clean clone).
* The partition's unit bench with ``+idle_apply`` runs in no make target.
