Nottoway-XENG integration notes
===============================

Nottoway-XENG is the X-engine of a 16-input correlator in IHP SG13G2 at
115 MHz. Its top level ``xeng`` is a hard block of 2608.32 x 2646.00 um that
sits between the chip's input deframer and its visibility framer, and holds
four instances of the hardened partition ``xpart`` (1201.92 x 1296.96 um).
You place it as one macro, time it with its views, feed it from the chip's
grid on TopMetal2 and bring it up by software over AHB-Lite. The interface
specification is the reference for every port and register.

These notes are for release 1.1. Its top is the top of release 1.0.1 with
the input-flag register ``FLAG`` added by a functional ECO on the routed
layout, and the partition and its layout are those of release 1.0.1. The
ports, pins, pin order and outline are those of release 1.0.1, so the block
takes the same place in your floorplan. Every figure below names the run
that made it: run r15 is the release run of release 1.1, and a figure that
the ECO leaves as it was keeps the name of its earlier run. The runs table
lists the run records.

Placement in the chip
---------------------

The block is a macro of class BLOCK with its origin at the south-west
corner, and the edges below are those of R0. Its abstract obstructs every
layer from Metal1 to TopMetal2 over the whole outline, so no chip wire may
cross it. Signals meet it at pins on the west, east and south edges, the
clock at one TopMetal2 pin on the south edge, and the supplies at TopMetal2
straps that end on the west and east edges. The positions are those of the
final DEF of run r14, and they are the same as in the abstract of run r09.
The ECO moved no pin: sign-off's ``frozen`` check of the ECO'd top held its
ports, pins, pin order and outline to those of release 1.0.1, and the ECO'd
top's abstract equals release 1.0.1's, comments aside (run r15, the second
by ``make -f tools/eco.mk eco-lef`` on the release build).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Budget at the pins
   * - ``clk``
     - south
     - TopMetal2
     - 4 x 4 square, x 24 to 28, y 0 to 4
     - see Clock entry and insertion delay
   * - ``in_valid``, ``in_data[63:0]``, ``in_ready``
     - west, at the end of the channel
     - Metal3 and Metal5
     - y 1307.88 to 1334.76
     - 3.5 ns input and output delay
   * - ``vis_ready``, ``vis_valid``, ``vis_data[31:0]``, ``vis_last``
     - east, at the end of the channel
     - Metal3 and Metal5
     - y 1314.60 to 1328.88
     - 3.9 ns input and output delay
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - south, at the spine
     - Metal2
     - x 1237.44 to 1239.36
     - ``rst_n`` asynchronous, ``test_mode`` and ``scan_en`` static
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - south, at the spine
     - Metal2
     - x 1240.32 to 1277.76
     - 2.0 ns in function, 10 ns in shift
   * - ``blk_strobe``, ``hclk``, ``hresetn``
     - south, at the spine
     - Metal2
     - x 1278.72 to 1280.64
     - 4.3 ns input delay for ``blk_strobe``, 8.0 ns for ``hresetn``
   * - AHB-Lite, ``haddr[11:0]`` to ``hwrite``
     - south, at the spine
     - Metal2
     - x 1281.60 to 1370.88
     - 8.0 ns input and output delay

The south pins stand every 0.96 um in the order of the table, the AHB-Lite
pins in alphabetical order. On the west and east edges two pins share each
position, one on Metal3 and one on Metal5, every 0.84 um. The abstract gives
every pin's shape. Every shape of the GDS lies inside the outline (views
read-back, run r15).

Budgets count from the mean clock arrival at the block's port registers, as
for a block in a balanced chip tree. Every input is timed as driven by
sg13g2_buf_4 and every output as loaded with 20 fF, and every minimum delay
is 0, so keep a repeater of about that strength near each pin.

Clock entry and insertion delay
-------------------------------

``clk`` enters at its TopMetal2 pin, 26 um from the south-west corner. An
H-tree of wide wires carries it east on TopMetal2 along the south edge to the
spine, north on TopMetal1 to the centre of the die, and on to one tap at the
centre of each partition. The top's own tree starts at the centre junction
and is delayed to match the partitions' trees.

Bring the chip's clock to the pin on TopMetal2 from the south. The lowest
``VSS`` strap lies 17 um above the pin, at y 20.96 to 24.96 um. The pin loads
the chip's tree with 108.6 fF in the slow view (views of run r15). A diode
stands beside the trunk buffer's input, and the abstract gives the pin's
antenna figures on TopMetal2 (gate area 1.45 um2, diode area 2.02 um2, run
r15) for your antenna check. ``hclk`` is an ordinary Metal2 pin of 22.3 fF
in the same view, buffered by the top's own tree.

The figures below run from the ``clk`` pin to every flop and SRAM clock pin
of both levels, timed flat with the extracted parasitics of both levels at
sign-off's RC corners, maximum RC at the slow corner and minimum RC at the
fast one (run r15, clock report on the ECO'd top's final database).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
     - Limit
   * - insertion, worst of 19,813 clock pins
     - 2.038 ns
     - 0.857 ns
     - 5.1 ns
   * - top's 1,077 clock pins
     - 1.671 to 2.022 ns, mean 1.841 ns
     - 0.702 to 0.857 ns, mean 0.773 ns
     -
   * - partitions' 18,736 clock pins
     - 1.719 to 2.038 ns, mean 1.879 ns
     - 0.699 to 0.842 ns, mean 0.782 ns
     -
   * - skew over both levels, derates included
     - 0.367 ns
     - 0.157 ns
     - 0.6 ns
   * - arrival at the four partition clock pins, with the partition's
       timing view (estimate)
     - 0.740 to 0.818 ns
     - 0.290 to 0.320 ns
     - spread 0.1 ns
   * - partition's own tree, from its ``clk`` pin to its 4,684 clock pins,
       on the partition's layout alone (tree report, run r14)
     - 1.087 to 1.339 ns, skew 0.252 ns
     - 0.438 to 0.552 ns, skew 0.115 ns
     -
   * - mean ``clk`` arrival at the top's registers, the reference of the
       port budgets (sign-off, run r15)
     - 1.842 ns
     - 0.773 ns
     -
   * - mean ``hclk`` arrival at the top's registers, the reference of the
       port budgets (sign-off, run r15)
     - 0.503 ns
     - 0.242 ns
     -

Hold repair added buffers of 2.84% of the cell area in the partition (run
r14) and 0.544% in the ECO'd top (run r15). At the typical corner the mean
arrivals at the registers are 1.157 ns for ``clk`` and 0.334 ns for ``hclk``
(run r15). Plan the chip's tree with the block as one sink whose latency is
the mean arrival at its port registers, so that the chip's flops next to the
block share its clock edge and the port budgets hold. The Liberty views carry
this latency inside, so a chip timing run with them needs no latency of its
own for the block.

The ECO added 16 flops on ``clk`` (``u_control.cfg_flag``) and 16 on
``hclk`` (``u_ahb.flag``), and left every existing sink on its leaf. The new
flops hang on four leaf buffers of their own, 8 flops a leaf, which the ECO
placed on existing parent nets of the two trees: ``eco_leaf_clk_0`` on
``clknet_4_5__f_clk_top``, ``eco_leaf_clk_1`` on ``clknet_4_10__f_clk_top``,
and ``eco_leaf_hclk_0`` and ``eco_leaf_hclk_1`` on ``clknet_4_3__f_hclk``.
The clock reaches the new flops 9 to 17 ps after the latest arrival at the
other leaves of the same parent net at the slow corner, and 4 to 9 ps after
it at the fast corner (run r15, flat timing of the new leaves). These
picoseconds are inside the skew above. Flat timing also times every path
into and out of the new flops, whose worst slacks are +4.425 ns for setup at
the slow corner and +0.166 ns for hold at the fast corner (run r15).

The picture shows the H-tree with its buffers and taps, and the top's own
tree, over the outline and the four partitions. It was drawn from the top of
release 1.0.1. The ECO left the H-tree as it was: the ECO'd DEF matches
all 51 rows of release 1.0.1's H-tree view, with 0 failed (run r15).

.. image:: ../runs/xeng_clock.png

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal
(1.08 V at the slow corner and 1.32 V at the fast). Their pins are the top's
TopMetal2 straps, 4.0 um wide, which run east to west across the whole
block, from x 0 to 2608.32 um (run r14).

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centre lines (um)
   * - ``VDD``
     - 33, every 80 um
     - y 56.40 to 2616.40
   * - ``VSS``
     - 33, every 80 um
     - y 22.96 to 2582.96

TopMetal2 is the kit's top metal and the abstract obstructs it over the
block, so join the straps at their ends on the west and east edges, where
the abstract has a 2 um pin shape at each end. Feed both ends of every strap.
Inside, the top joins the partitions' TopMetal1 straps from TopMetal2, and
each partition carries its own grid on Metal5 and TopMetal1.

The static IR drop was measured by sign-off's IR check (run r15) with the
currents of the workload run at the typical corner (see Power) and with
ideal supplies. At the top the ideal sources are the 33 straps of each net
over their whole length. The partitions enter the top's analysis by their
abstracts, each drawing the 34.26 mW of its own run, so the top's figure is
an estimate where it concerns them. Each partition was measured on its own
layout with ideal supplies at its 16 TopMetal1 straps of each net. Both
levels give the figures of release 1.0.1 (run r14) to the digits shown.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - ``VDD``
     - ``VSS``
     - Worst place
   * - ``xeng``, the ECO'd top
     - 1.5%
     - 0.098% (1.18 mV)
     - 0.62% (7.44 mV)
     - ``VSS`` at (2601.09, 1345.47) um, an output buffer at the east end of
       the channel
   * - ``xpart``
     - 1.5%
     - 0.068% (0.81 mV)
     - 0.060% (0.73 mV)
     - inside the partition

The specification shares the limit of 3% a rail as 1.5% in the partition and
1.5% in the top, and gives the chip's grid no share of its own. The chip's
grid must therefore fit in what the top leaves of its 1.5%, which is
1.5 - 0.62 = 0.88% (10.6 mV at 1.20 V) at the block's TopMetal2 straps, with
the block drawing 120 mA (143.5 mW at 1.20 V). ``VDD`` has more room
(1.5 - 0.10 = 1.40%), but hold both rails to 0.88% unless your analysis
treats them apart.

Note that the 0.62% takes the straps themselves as ideal, so the drop along
them belongs to the chip's 0.88%. A hand estimate, not a run, from
TopMetal2's 0.0145 ohm a square in the kit's LEF gives about 4.3 mV (0.36%)
at the middle of a strap fed at both ends and loaded evenly with its 3.6 mA,
and four times that for a strap fed at one end, which would break the
budget. Analyse the chip's grid with the block's straps in it.

Power
-----

Power was computed by sign-off's power check at the typical corner alone
(1.20 V, 25 C, nominal RC), with the switching activity of the bench's
``test=workload`` run on the final netlists of the partition and the ECO'd
top: 296.6 us of sustained traffic with ``vis_ready`` high, 8 blocks and
2 frames. The activity comes from a run without cell delays, so glitch power
is left out.
No slow or fast corner was computed, so leakage at 125 C is not known from
these runs. The kit's SRAM models cover the slow, typical and fast corners,
so no figure here rests on a typical-only SRAM model.

.. list-table::
   :header-rows: 1

   * - Part
     - Internal
     - Switching
     - Leakage
     - Total
     - Run
   * - ``xpart``, each of four
     - 28.16 mW
     - 6.09 mW
     - 0.008 mW
     - 34.26 mW, of which 5.82 mW clock and 8.72 mW the four SRAMs
     - r15, the same as r14
   * - ``xeng``, the ECO'd top's own logic and the coefficient SRAM
     - 4.53 mW
     - 1.91 mW
     - 0.002 mW
     - 6.44 mW, of which 1.94 mW clock and 0.10 mW the SRAM
     - r15
   * - ``xeng`` with the four partitions
     -
     -
     -
     - 143.5 mW, 120 mA at 1.20 V, 42.6 uJ over the workload
     - r15

The top's total counts each partition with the figure of the partition's own
run. The ECO'd top draws 0.26 mW more than the top of release 1.0.1 (run
r14).

Resets and clocks
-----------------

``clk`` runs at 8.695 ns (115 MHz) and ``hclk`` at 16.0 ns (62.5 MHz). The
two are asynchronous to each other, and the block synchronizes every signal
that crosses between them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum length
     - Timing at the pin
   * - ``rst_n``
     - low, at any time, asynchronous
     - at any time, retimed by a two-stage synchronizer on ``clk``
     - 3 ``clk`` cycles
     - bounded to 8.0 ns from the pin to the synchronizer, no hold check
   * - ``hresetn``
     - low, asynchronous
     - on an ``hclk`` edge, as AHB-Lite releases it
     - 2 ``hclk`` cycles
     - recovery and removal against the 8.0 ns AHB-Lite budget, worst
       removal slack +0.172 ns at the fast corner (run r15)

Bring the block up in this order.

1. Hold ``test_mode`` and ``scan_en`` low. Both are static in function.
2. Start ``clk`` and ``hclk`` with ``rst_n`` and ``hresetn`` low. Both
   clocks must run while the resets are low, for the minimum lengths above.
3. Release ``hresetn`` on an ``hclk`` edge and ``rst_n`` at any time, in
   either order. An access in the first address phase after ``hresetn``
   completes normally, and an access to the coefficient window holds
   ``hreadyout`` low until the ``clk`` domain has left reset. ``in_ready`` and
   ``vis_valid`` stay low until two ``clk`` cycles after ``rst_n`` is
   released.
4. Bring the block up by software as below.

The first word of the input stream after ``rst_n`` is word 0 of time sample
0 of a block, and the block counts words from there.

Software bring-up
-----------------

1. Write the polynomials of the 16 inputs to the coefficient window (c0, c1
   and c2 of input i in words 3i to 3i+2, word w at 0x400 + 8w for bits 31:0
   and 0x404 + 8w for bits 63:32), then ``INTLEN``, ``FLAG``, ``EPOCH`` and
   ``SKYCHAN``. Set bit i of ``FLAG`` for each input i that carries no useful
   signal, and leave ``FLAG`` at 0 to use all 16.
2. Set ``CTRL.EVAL_EN``, wait 8 ``hclk`` cycles, then poll
   ``STATUS.SET_READY``.
3. Set ``CTRL.ENABLE``. The block takes ``INTLEN`` and ``FLAG`` as the run
   starts and holds both until it ends, and accepts words once it sees the
   strobe of the first block.
4. To rewrite a polynomial while running, set ``CTRL.PAUSE``, wait for
   ``STATUS.PAUSED_IDLE``, write, clear ``PAUSE``, wait 8 ``hclk`` cycles and
   poll ``SET_READY`` before the next strobe.
5. To stop, clear ``ENABLE``. The block finishes the current block and
   ``STATUS.RUNNING`` falls, within 40 ``hclk`` cycles when no block is in
   flight. Write ``INTLEN`` and ``FLAG`` only while ``ENABLE`` is low and
   ``RUNNING`` reads low, and ``EPOCH`` and ``SKYCHAN`` only while ``EVAL_EN``
   is low.
6. To change the flags or the integration length, stop as in step 5, write
   ``FLAG`` or ``INTLEN``, and set ``ENABLE`` again. The next run takes the
   new values.
7. After ``rst_n`` alone, reload the polynomials and clear and set
   ``EVAL_EN`` and ``ENABLE`` again.
8. After ``hresetn`` alone, the register file is back at its reset values
   (``FLAG`` at 0) and the block stops at the end of the current block. Write
   ``INTLEN``, ``FLAG``, ``EPOCH`` and ``SKYCHAN`` again, repeat a coefficient
   write that the reset cut short, and go on from step 2.

A flagged input's samples are replaced by 0+0j before they reach the
partitions, so every visibility that involves a flagged input, its
autocorrelation included, integrates to exactly zero. Every other visibility
is bit for bit the one that the same run gives with ``FLAG`` at 0, and the
frames keep their length and order. Release 1.0.1 asked only for ``RUNNING``
low before an ``INTLEN`` write. That rule let a write race the start of a
run, because ``RUNNING`` still reads low for a few cycles after ``ENABLE``
is set, so keep to the rule of step 5 for both registers. A write at another
time changes the read-back at once and never changes a run in progress, but
which run it acts on is not specified.

The chip must give the strobe for block k after the last word of block k-1
has been accepted and at least 1,024 ``clk`` cycles after the previous
strobe. It may offer the first word of block k early, since that word waits
at ``in_ready`` until the strobe has been taken. ``STATUS.STROBE_ERR`` flags
a second strobe before the first word of its block and, while evaluation is
on, a strobe while ``PAUSE`` is high and one that finds no set ready. Other
breaks of these rules are not detected.

Test
----

Scan is full, with 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. No
chain mixes clocks. The lengths are those that the scan flush found on the
final netlists of the partition and the ECO'd top (run r15). The ECO put its
16 ``clk`` flops on chains 16 to 18, 6, 6 and 4 of them, and its 16 ``hclk``
flops on chain 19.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Length (flops)
   * - 0 to 15
     - partition p holds chains 4p to 4p+3
     - ``clk``
     - 1,170 each
   * - 16 and 17
     - top
     - ``clk``
     - 359 each
   * - 18
     - top
     - ``clk``
     - 358
   * - 19
     - top
     - ``hclk``
     - 169

The longest chain is still a partition's, with 1,170 flops, and it sets the
shift cycles of a pattern. The longer top chains of release 1.1 change
nothing in your pattern length.

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
     - Shift
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``rst_n``, ``hresetn``
     - as in Resets and clocks
     - 1, held inactive
   * - ``clk``, ``hclk``
     - 8.695 ns, 16.0 ns
     - 40 ns each
   * - port budgets
     - as in Placement in the chip
     - 10 ns input and output delay at every port

Every clock gate's test enable is ``test_mode`` and ``scan_en`` together.
In shift every gate is held open, and in capture each gate follows its
functional enable, so a pattern sees every gate's enable. In ``test_mode``
the reset synchronizer passes ``rst_n`` straight through, so no reset fires
while patterns shift with both resets held high. Shift was timed flat over
both levels at both corners (run r15, setup +6.126 ns slow, hold +0.073 ns
fast). Sign-off times only function (both controls low) and shift (both
high). Capture, with ``test_mode`` high and ``scan_en`` low, is not timed as
a mode of its own, so give capture cycles the shift period unless you time
that mode in the chip. The gates' enables, which act in capture, are timed
in function on the same clock tree. Neither mode times ``scan_en`` itself,
which reaches every gate's test enable and every scan flop's select, so
change it only at a falling clock edge, half a shift period from the next
rising edge.

Known weaknesses and waived checks
----------------------------------

The block passes the whole sign-off of the partition (30 checks) and of the
ECO'd top (32 checks, the ECO's ``frozen`` check and its seven goals
included) in run r15. These are the checks that were waived, skipped or
limited, and the weaknesses of the tests, with their reasons. The rows marked
release 1.1 are new with the ECO. The others stand as in release 1.0.1.

.. list-table::
   :header-rows: 1

   * - Item
     - What was waived, skipped or limited
     - Reason, and what it means for you
   * - IR drop
     - static only, with ideal supplies over the whole TopMetal2 straps and
       the partitions by their abstracts. No dynamic drop was computed
     - sign-off's IR check is static. The drop along the straps is the
       chip's (Supplies and IR drop)
   * - power
     - typical corner only, activity without cell delays, one workload run
     - sign-off's power check. Glitch power and leakage at 125 C are not in
       the figures
   * - scan as inserted (``[[inserted]]``, both levels)
     - equivalence and the RTL comparison hold ``scan_en`` at 0 and leave
       ``scan_out`` unchecked
     - scan flops are swapped in after the floorplan and stitched after
       global placement, and the RTL ties the scan outputs low. The chains
       are shown by the scan flush instead (Test)
   * - unread inputs (``[[allow]]``, top)
     - ``hburst``, ``hprot``, ``hmastlock`` and ``htrans[0]`` are read by
       nothing
     - the interface specification's AHB-Lite section ignores them, so
       bursts act as single accesses and NONSEQ and SEQ act alike. Connect
       them as your bus requires
   * - the kit's extra DRC rules
     - run at both levels in every normal sign-off (run r15). A release run
       of sign-off leaves them out at the partition, which has over 10,000
       cells. ``make drc-full`` ran them on the final GDS files of the
       partition and the ECO'd top, with 0 markers (run r15)
     - they run on one core and add most of an hour at the partition's size.
       After a release run, ``make drc-full`` covers the partition's GDS
   * - DRC density
     - not checked at either level
     - sign-off's DRC leaves density out, so your chip's density check is
       the first over the block
   * - DRC and LVS of the top
     - the partitions and the coefficient SRAM are black boxes
     - each partition passed on its own GDS (run r15). The SRAMs are the
       kit's and were checked at neither level
   * - top sign-off timing
     - timed with the partition's Liberty views (setup +1.061 ns, hold
       +0.073 ns, run r15), so these are estimates
     - flat timing over both netlists is the figure to judge by (setup
       +1.044 ns slow, hold +0.073 ns fast, run r15)
   * - RC corners
     - the kit's extraction rules are nominal only. Maximum and minimum RC
       are the nominal capacitance times 1.12 and 0.88, with nominal
       resistance, as sign-off takes them. Every flat figure, Liberty view
       and SPEF view here is at those corners
     - sign-off's corner check. The layout flow's own timing repair used
       the platform's via resistances, a tenth of the LEF's, and nominal
       RC, so its own slack figures are kinder than sign-off's
   * - flat parasitics
     - 16 tie-cell outputs inside the partitions and the top's nine unread
       AHB-Lite inputs carry no parasitics (run r15)
     - they drive constants
   * - SRAM fast model
     - characterized at -55 C, against -40 C for the standard cells
     - the kit ships it so
   * - router's checker
     - skips some LEF58_ENCLOSURE rules, and holds nets with a non-default
       rule to the LEF's spacing
     - sign-off's routing check. The KLayout deck found 0 violations at both
       levels (run r15)
   * - sign-off's RTL comparison of the partition
     - 184 of 15,220 compare points rest on 20,000 random cycles, not a
       proof (run r15)
     - the partition's final netlist is proved equivalent to the RTL by
       ``make equiv`` (run r14, and the partition is unchanged), and the
       ECO'd top's to the patched RTL by the ECO's own equivalence check
       (run r15). Sign-off's comparison of the ECO'd top proves every point
   * - clock crossings
     - the held words between ``hclk`` and ``clk`` are proved by structure
       only
     - software must keep ``INTLEN``, ``FLAG``, ``EPOCH`` and ``SKYCHAN``
       steady as Software bring-up says
   * - partition mutants at a release
     - a release run leaves extra benches out, so accumulator bank 0's
       enable stuck at 1 survives and 19 of 20 control mutants are caught,
       against a bar of 14 (run r15, by the design's own bench alone)
     - no output differs in any cycle, so no port-level test can see it.
       A normal sign-off catches it with the partition's extra bench, whose
       probes check the bank enables (``tb/xeng_tb_probes.sv``), and catches
       20 of 20 (run r15)
   * - phase-set rules
     - the bound on ``ph_apply`` is checked by the probes alone. They bind
       in the four-state runs on the RTL and the final netlists, release
       1.0.1's (``make sim4``, ``make sim4-netlist``) and the patched ones
       (``make eco-sim4``, ``make eco-sim4-netlist``), and in the
       partition's extra bench in sign-off, except at a release. The change
       of sets on a marked word, or at once on a second ``ph_apply`` while
       the design is stopped, is asserted in the RTL only
     - neither is observable at the top's ports. Every applied strobe
       reaches all four partitions on the same edge, 2 cycles after the
       strobe against the limit of 5 (``FIGURE apply_cycles 2``, run r14,
       and on the ECO'd netlist of run r15).
       The frames cover the change of sets
   * - scan flush and reset check
     - run in zero-delay cell models. The reset check sees only registers
       whose unknown value lasts
     - they show the chains' order and the resets' reach, not their timing,
       which the ``shift`` mode and flat timing cover
   * - ``FLAG`` against a start (release 1.1)
     - which value a run takes when a ``FLAG`` write and the rise of
       ``ENABLE`` meet depends on the phase of ``hclk`` against ``clk``. The
       bench tries two access timings at one phase and accepts either value
     - it shows that a run keeps one value for all its frames, not where
       the boundary lies. Write ``FLAG`` only while ``ENABLE`` is low and
       ``RUNNING`` reads low
   * - tests of the flag logic (release 1.1)
     - no mutant of the draw fell in the flag register, its capture or the
       mask
     - the bad-input runs of the new checks stand in for mutants. The
       patched bench, with its four flag tests, passes on the ECO'd
       netlist in sign-off's gate-level check and in the four-state runs
       with the probes (run r15)
   * - the ECO's timing repair (release 1.1)
     - the repair round after the ECO's route timed the slow corner only
     - hold at the fast corner was read in flat timing and needed no
       repair. Flat hold is +0.073 ns over the whole design and +0.166 ns
       on the new flops (run r15)
   * - resolved SDC views
     - each port budget counts from one named register, the one nearest the
       mean clock arrival at both the slow and the fast corner. Sign-off
       picks the nearest at each corner alone, so its reference differs by
       up to 0.5 ps (run r15)
     - the views read back within 0.5 ps of sign-off's worst port slacks.
       ``xpart_abstract.sdc`` and ``xeng_views.sdc`` are checked as plain
       SDC only, since sign-off times no mode from them

The verification document's section on weaknesses gives the test
weaknesses in full.

Views
-----

The views of release 1.1 are those of the partition and of the ECO'd top.
``make views`` copies the partition's hand-off views from its built layout
into ``build/views``, writes the ECO'd top's abstract, timing views and
H-tree view from the ECO's final database, runs the flat timing of the ECO'd
top, writes the resolved SDC views, then reads every view back. It reads
the layouts already built and runs the flow only when one of its inputs is
missing. It needs the sign-off runs of the same layouts (``make signoff``),
whose port slacks it compares for the partition and the ECO'd top, and it
stops on a missing view or a failed check. Paths are under ``build/views``.

The 135 MHz grade of release 1.2 has the same views under
``build/views_135``, written by ``make views-135`` from the grade's layouts
and read back against the grade's sign-off runs. Its constraint views carry
the released names (``xpart.sdc``, ``xeng.sdc``, ``xeng_shift.sdc``) with the
grade's period, crossing bounds and partition budgets. The partition's
abstract has release 1.0.1's pins, size and blockages, so the top's
floorplan and the chip's placement of the block carry over; only the pins'
antenna figures differ. The grade's clock pin takes 135 MHz, and its pins'
budgets in ns are those of release 1.1 at the top.

The low-power grade of release 1.3 has the same views under
``build/views_135lp``, written by ``make views-135lp`` from its layouts and
read back against its sign-off runs, with the same constraint views and
budgets as release 1.2. Its ports, pins, abstract and clock entry are release
1.2's, so you can swap it in without a change to the chip's floorplan or
constraints. The chip's power figure at the workload is 127.5 mW in all,
each partition counted at its longest-working instance.

.. list-table::
   :header-rows: 1

   * - View
     - Path
     - Checked with
     - Run
   * - Partition GDS, with its SRAMs
     - ``xpart/xpart.gds``
     - streamed by KLayout, top cell ``xpart`` exactly on the abstract's
       outline, no shape outside it
     - r15
   * - Partition DEF
     - ``xpart/xpart.def``
     - read back by OpenROAD, 213 ports as in the abstract
     - r15
   * - Partition LEF abstract, with a TopMetal1 corridor and a Metal5 window
       over the clock pin
     - ``xpart/xpart.lef``
     - read back by OpenROAD, 1201.92 x 1296.96 um
     - r15
   * - Partition Liberty, one a corner
     - ``xpart/xpart_slow.lib``, ``xpart_typ.lib``, ``xpart_fast.lib``
     - read back by OpenROAD, header corner checked, ``clk`` to ``rdo_valid``
       falls from 1.942 ns (slow) to 1.205 ns (typ) and 0.789 ns (fast)
     - r15
   * - Partition netlist, with the antenna diodes and without fill
     - ``xpart/xpart.v``
     - linked by OpenROAD and OpenSTA with the kit's libraries
     - r15
   * - Partition SPEF, one a corner
     - ``xpart/xpart_slow.spef``, ``xpart_typ.spef``, ``xpart_fast.spef``
     - header checked for design, corner and divider, read by OpenSTA onto
       ``xpart.v`` with every net but four tie outputs annotated
     - r15
   * - Partition SDC by mode, resolved
     - ``xpart/xpart.sdc``, ``xpart_func.sdc``, ``xpart_shift.sdc``, and
       ``xpart_abstract.sdc``, from which the Liberty views were written
     - refused unless plain SDC; ``func`` and ``shift`` read by OpenSTA with
       nothing else sourced, worst port slacks at both corners within 0.1 ps
       of sign-off's
     - r15
   * - Partition port budgets
     - ``xpart/xpart_ports.toml``
     - each budget compared with the delays of the resolved SDC as OpenSTA
       writes them back, in both modes
     - r15
   * - Top GDS, the ECO'd top with the four partitions and the coefficient
       SRAM
     - ``xeng/xeng.gds``
     - streamed by KLayout, four ``xpart`` instances, the ``xpart`` cell
       compared with ``xpart.gds`` by shape and cell count, no shape outside
       the abstract's outline
     - r15
   * - Top DEF, the ECO'd top
     - ``xeng/xeng.def``
     - read back by OpenROAD, four partitions, 244 ports as in the abstract
     - r15
   * - Top LEF abstract
     - ``xeng/xeng.lef``
     - read back by OpenROAD, 2608.32 x 2646.00 um
     - r15
   * - Top Liberty, one a corner
     - ``xeng/xeng_slow.lib``, ``xeng_typ.lib``, ``xeng_fast.lib``
     - read back by OpenROAD, header corner checked, ``clk`` to ``vis_valid``
       falls from 2.217 ns (slow) to 1.399 ns (typ) and 0.945 ns (fast)
     - r15
   * - Top netlist, the ECO'd top with the partitions as instances, the
       antenna diodes and without fill
     - ``xeng/xeng.v``
     - linked by OpenROAD and OpenSTA with ``xpart_slow.lib``
     - r15
   * - Top SPEF, the top alone, one a corner
     - ``xeng/xeng_slow.spef``, ``xeng_typ.spef``, ``xeng_fast.spef``
     - header checked for design, corner and divider, read by OpenSTA onto
       ``xeng.v``
     - r15
   * - Top SDC by mode, resolved
     - ``xeng/xeng.sdc``, ``xeng_func.sdc``, ``xeng_shift.sdc``, and
       ``xeng_views.sdc``, from which the Liberty views were written
     - refused unless plain SDC; ``func`` and ``shift`` read by OpenSTA with
       nothing else sourced, worst port slacks at both corners within 0.5 ps
       of the ECO'd top's sign-off
     - r15
   * - H-tree scripts
     - ``xeng/htree/htree.tcl``, ``htree_wires.tcl``, ``clock_common.tcl``
     - not checked; they are the layout flow's own scripts, for reference
     - r15
   * - H-tree geometry: layers, widths, buffer sites, taps and the TopMetal1
       and TopMetal2 corridors to keep free
     - ``xeng/htree/xeng_htree.csv``
     - every row compared with ``xeng.def`` by OpenROAD, and every wide shape
       of the tree in the DEF with the rows; no other net or strap enters a
       corridor
     - r15
   * - Partition port budgets and the division of the clock insertion. The
       top's budgets are in ``xeng.sdc`` and under Placement in the chip.
     - ``port_budgets.rst``
     - not checked; the budgets it derives are those of ``xpart_ports.toml``
     - r15
   * - Flat timing over the partition and the ECO'd top at sign-off's RC
       corners, slow and fast corners, function and shift modes, with the
       rows of the new flops and their leaves
     - ``xeng/flat_timing/flat_slow_func.log`` and the three other runs,
       ``summary.txt``
     - each run ends with no failure and holds the broadcast and readout rows
     - r15

Each level's final layout is extracted by OpenROAD from its LEF and DEF,
with the kit's rules and the technology LEF's cut resistances. The kit has
one set of rules, at nominal RC, which ``LEVEL_typ.spef`` holds. The slow and
fast SPEF views are the same extraction at sign-off's RC corners: their
capacitance unit scales every capacitance by 1.12 (maximum RC) and by 0.88
(minimum RC), and resistance is nominal. Read ``LEVEL_slow.spef`` with the
slow libraries, ``LEVEL_typ.spef`` with the typical ones and
``LEVEL_fast.spef`` with the fast ones. The SPEF views declare ``|`` as the
hierarchy divider, since the flat names of each level hold ``/`` as a plain
character. Read onto the netlist views they need nothing more. Each netlist
view holds the antenna diodes that its SPEF names.

Each Liberty view is written in a session with that corner's libraries and
that corner's SPEF alone, from the function-mode constraints without
``set_driving_cell``, with the clock tree's latency inside the view. To time
the chip flat, read both netlists, link ``xeng``, read the corner's
``xeng_CORNER.spef`` and ``xpart_CORNER.spef`` once for each partition with
``-path u_partN``, as ``scripts/flat_timing.tcl`` does.

The SDC views are plain SDC with nothing sourced. Every port budget counts
from a named register (``-reference_pin``), the one nearest the mean clock
arrival of the level's registers at both the slow and the fast corner, which
stands for that mean. Each file that creates clocks ends with
``set_propagated_clock [all_clocks]``, since the references count from the
built tree.
