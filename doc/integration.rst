Nottoway-XENG integration notes
===============================

Nottoway-XENG is the X-engine of a 16-input correlator in IHP SG13G2 at
115 MHz. Its top level ``xeng`` is a hard block of 2608.32 x 2646.00 um that
sits between the chip's input deframer and its visibility framer, and holds
four instances of the hardened partition ``xpart`` (1201.92 x 1296.96 um).
You place it as one macro, time it with its views, feed it from the chip's
grid on TopMetal2 and bring it up by software over AHB-Lite. The interface
specification is the reference for every port and register. Every figure
below names the run that made it, and the runs table lists the run records.

Placement in the chip
---------------------

The block is a macro of class BLOCK with its origin at the south-west
corner, and the edges below are those of R0. Its abstract obstructs every
layer from Metal1 to TopMetal2 over the whole outline, so no chip wire may
cross it. Signals meet it at pins on the west, east and south edges, the
clock at one TopMetal2 pin on the south edge, and the supplies at TopMetal2
straps that end on the west and east edges. The positions are those of the
final DEF of run r14, and they are the same as in the abstract of run r09.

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
read-back, run r14).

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
the chip's tree with 108.6 fF in the slow view (views of run r14). A diode
stands beside the trunk buffer's input, and the abstract gives the pin's
antenna figures on TopMetal2 (gate area 1.45 um2, diode area 2.02 um2) for
your antenna check. ``hclk`` is an ordinary Metal2 pin of 22.3 fF in the same
view, buffered by the top's own tree.

The figures below run from the ``clk`` pin to every flop and SRAM clock pin
of both levels, timed flat with the extracted parasitics of both levels at
sign-off's RC corners, maximum RC at the slow corner and minimum RC at the
fast one (run r14, clock report on the final database).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
     - Limit
   * - insertion, worst of 19,797 clock pins
     - 2.036 ns
     - 0.853 ns
     - 5.1 ns
   * - top's 1,061 clock pins
     - 1.663 to 2.010 ns, mean 1.829 ns
     - 0.699 to 0.853 ns, mean 0.769 ns
     -
   * - partitions' 18,736 clock pins
     - 1.718 to 2.036 ns, mean 1.877 ns
     - 0.699 to 0.841 ns, mean 0.781 ns
     -
   * - skew over both levels, derates included
     - 0.374 ns
     - 0.155 ns
     - 0.6 ns
   * - arrival at the four partition clock pins, with the partition's
       timing view (estimate)
     - 0.738 to 0.816 ns
     - 0.289 to 0.320 ns
     - spread 0.1 ns
   * - partition's own tree, from its ``clk`` pin to its 4,684 clock pins,
       on the partition's layout alone (tree report, run r14)
     - 1.087 to 1.339 ns, skew 0.252 ns
     - 0.438 to 0.552 ns, skew 0.115 ns
     -
   * - mean ``clk`` arrival at the top's registers, the reference of the
       port budgets (sign-off, run r14)
     - 1.830 ns
     - 0.769 ns
     -
   * - mean ``hclk`` arrival at the top's registers, the reference of the
       port budgets (sign-off, run r14)
     - 0.497 ns
     - 0.241 ns
     -

Hold repair added buffers of 2.84% of the cell area in the partition and
0.565% in the top (run r14). At the typical corner the mean arrivals at the
registers are 1.149 ns for ``clk`` and 0.331 ns for ``hclk`` (run r14).
Plan the chip's tree with the block as one sink whose latency is the mean
arrival at its port registers, so that the chip's flops next to the block
share its clock edge and the port budgets hold. The Liberty views carry this latency inside, so a
chip timing run with them needs no latency of its own for the block.

The picture shows the H-tree with its buffers and taps, and the top's own
tree, over the outline and the four partitions.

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

The static IR drop was measured by sign-off's IR check (run r14) with the
currents of the workload run at the typical corner (see Power) and with
ideal supplies. At the top the ideal sources are the 33 straps of each net
over their whole length. The partitions enter the top's analysis by their
abstracts, each drawing the 34.26 mW of its own run, so the top's figure is
an estimate where it concerns them. Each partition was measured on its own
layout with ideal supplies at its 16 TopMetal1 straps of each net.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - ``VDD``
     - ``VSS``
     - Worst place
   * - ``xeng``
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
the block drawing 119 mA (143.2 mW at 1.20 V). ``VDD`` has more room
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
``test=workload`` run on the final netlists of both levels: 296.6 us of
sustained traffic with ``vis_ready`` high, 8 blocks and 2 frames. The
activity comes from a run without cell delays, so glitch power is left out.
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
     - r14
   * - ``xeng``, its own logic and the coefficient SRAM
     - 4.38 mW
     - 1.79 mW
     - 0.002 mW
     - 6.18 mW, of which 1.88 mW clock and 0.10 mW the SRAM
     - r14
   * - ``xeng`` with the four partitions
     -
     -
     -
     - 143.2 mW, 119 mA at 1.20 V, 42.5 uJ over the workload
     - r14

The top's total counts each partition with the figure of the partition's own
run.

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
       removal slack +0.103 ns at the fast corner (run r14)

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
   and 0x404 + 8w for bits 63:32), then ``INTLEN``, ``EPOCH`` and
   ``SKYCHAN``.
2. Set ``CTRL.EVAL_EN``, wait 8 ``hclk`` cycles, then poll
   ``STATUS.SET_READY``.
3. Set ``CTRL.ENABLE``. The block accepts words once it sees the strobe of
   the first block.
4. To rewrite a polynomial while running, set ``CTRL.PAUSE``, wait for
   ``STATUS.PAUSED_IDLE``, write, clear ``PAUSE``, wait 8 ``hclk`` cycles and
   poll ``SET_READY`` before the next strobe.
5. To stop, clear ``ENABLE``. The block finishes the current block and
   ``STATUS.RUNNING`` falls, within 40 ``hclk`` cycles when no block is in
   flight. Write ``INTLEN`` only while ``RUNNING`` reads low, and ``EPOCH``
   and ``SKYCHAN`` only while ``EVAL_EN`` is low.
6. After ``rst_n`` alone, reload the polynomials and clear and set
   ``EVAL_EN`` and ``ENABLE`` again.
7. After ``hresetn`` alone, the register file is back at its reset values
   and the block stops at the end of the current block. Write ``INTLEN``,
   ``EPOCH`` and ``SKYCHAN`` again, repeat a coefficient write that the reset
   cut short, and go on from step 2.

The chip must give the strobe for block k after the last word of block k-1
has been accepted and no later than the first word of block k, at least
1,024 ``clk`` cycles after the previous strobe. ``STATUS.STROBE_ERR`` flags
a strobe that broke these rules or found no set ready.

Test
----

Scan is full, with 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. No
chain mixes clocks. The lengths are those that the scan flush of the final
netlists found (``make dft`` on the layout of run r14).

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
     - 353 each
   * - 18
     - top
     - ``clk``
     - 354
   * - 19
     - top
     - ``hclk``
     - 153

The longest chain, 1,170 flops, sets the shift cycles of a pattern.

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

In ``test_mode`` every clock gate is held open by its test enable, and the
reset synchronizer passes ``rst_n`` straight through, so no reset fires while
patterns shift with both resets held high. Shift was timed flat over both levels at both corners
(run r14, setup +6.126 ns slow, hold +0.075 ns fast). Sign-off times only
function (both controls low) and shift (both high). Capture, with
``test_mode`` high and ``scan_en`` low, is not a mode of its own, so give
capture cycles the shift period unless you time that mode in the chip.

Known weaknesses and waived checks
----------------------------------

The block passes the whole sign-off at both levels (run r14). These are the
checks that were waived, skipped or limited, and the weaknesses of the
tests, with their reasons.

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
     - run at both levels in every normal sign-off (run r14). A release run
       of sign-off leaves them out at the partition, which has over 10,000
       cells. ``make drc-full`` ran them on both final GDS files, with
       0 markers (run r14)
     - they run on one core and add most of an hour at the partition's size.
       After a release run, ``make drc-full`` covers the partition's GDS
   * - DRC density
     - not checked at either level
     - sign-off's DRC leaves density out, so your chip's density check is
       the first over the block
   * - DRC and LVS of the top
     - the partitions and the coefficient SRAM are black boxes
     - each partition passed on its own GDS (run r14). The SRAMs are the
       kit's and were checked at neither level
   * - top sign-off timing
     - timed with the partition's Liberty views (setup +1.285 ns, hold
       +0.075 ns, run r14), so these are estimates
     - flat timing over both netlists is the figure to judge by (setup
       +1.132 ns slow, hold +0.075 ns fast, run r14)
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
       AHB-Lite inputs carry no parasitics (run r14)
     - they drive constants
   * - SRAM fast model
     - characterized at -55 C, against -40 C for the standard cells
     - the kit ships it so
   * - router's checker
     - skips some LEF58_ENCLOSURE rules, and holds nets with a non-default
       rule to the LEF's spacing
     - sign-off's routing check. The KLayout deck found 0 violations at both
       levels (run r14)
   * - sign-off's RTL comparison of the partition
     - 184 of 15,220 compare points rest on 20,000 random cycles, not a
       proof (run r14)
     - the final netlists of both levels are proved equivalent to the RTL
       by ``make equiv``
   * - clock crossings
     - the held words between ``hclk`` and ``clk`` are proved by structure
       only
     - software must keep ``INTLEN``, ``EPOCH`` and ``SKYCHAN`` steady as
       Software bring-up says
   * - partition mutants at a release
     - a release run leaves extra benches out, so accumulator bank 0's
       enable stuck at 1 survives and 19 of 20 control mutants are caught,
       against a bar of 14 (run r14, by the design's own bench alone)
     - no output differs in any cycle, so no port-level test can see it.
       A normal sign-off catches it with the partition's extra bench, whose
       probes check the bank enables (``tb/xeng_tb_probes.sv``), and catches
       20 of 20 (run r14)
   * - phase-set rules
     - the bound on ``ph_apply`` is checked by the probes alone. They bind
       in the four-state runs on the RTL (``make sim4``) and on both final
       netlists (``make sim4-netlist``), and in the partition's extra bench
       in sign-off, except at a release. The change of sets on a marked word
       is asserted in the RTL only
     - neither is observable at the top's ports. Every applied strobe
       reaches all four partitions on the same edge, 2 cycles after the
       strobe against the limit of 5 (``FIGURE apply_cycles 2``). The frames
       cover the change of sets
   * - scan flush and reset check
     - run in zero-delay cell models. The reset check sees only registers
       whose unknown value lasts
     - they show the chains' order and the resets' reach, not their timing,
       which the ``shift`` mode and flat timing cover
   * - resolved SDC views
     - each port budget counts from one named register, the one nearest the
       mean clock arrival at both the slow and the fast corner. Sign-off
       picks the nearest at each corner alone, so its reference differs by
       up to 1.0 ps (run r14)
     - the views read back within 1.1 ps of sign-off's worst port slacks.
       ``xpart_abstract.sdc`` and ``xeng_views.sdc`` are checked as plain
       SDC only, since sign-off times no mode from them

The verification document's section on weaknesses gives the test
weaknesses in full.

Views
-----

``make views`` copies the hand-off views of both levels from the built
layout into ``build/views``, writes the top's abstract, timing views and
H-tree view, runs the flat timing, writes the resolved SDC views, then reads
every view back. It does not rebuild the layout, it needs the sign-off runs
of the same layouts (``make signoff``), whose port slacks it compares, and
it stops on a missing view or a failed check. Paths are under
``build/views``.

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
     - r14
   * - Partition DEF
     - ``xpart/xpart.def``
     - read back by OpenROAD, 213 ports as in the abstract
     - r14
   * - Partition LEF abstract, with a TopMetal1 corridor and a Metal5 window
       over the clock pin
     - ``xpart/xpart.lef``
     - read back by OpenROAD, 1201.92 x 1296.96 um
     - r14
   * - Partition Liberty, one a corner
     - ``xpart/xpart_slow.lib``, ``xpart_typ.lib``, ``xpart_fast.lib``
     - read back by OpenROAD, header corner checked, ``clk`` to ``rdo_valid``
       falls from 1.942 ns (slow) to 1.205 ns (typ) and 0.789 ns (fast)
     - r14
   * - Partition netlist, with the antenna diodes and without fill
     - ``xpart/xpart.v``
     - linked by OpenROAD and OpenSTA with the kit's libraries
     - r14
   * - Partition SPEF, one a corner
     - ``xpart/xpart_slow.spef``, ``xpart_typ.spef``, ``xpart_fast.spef``
     - header checked for design, corner and divider, read by OpenSTA onto
       ``xpart.v`` with every net but four tie outputs annotated
     - r14
   * - Partition SDC by mode, resolved
     - ``xpart/xpart.sdc``, ``xpart_func.sdc``, ``xpart_shift.sdc``, and
       ``xpart_abstract.sdc``, from which the Liberty views were written
     - refused unless plain SDC; ``func`` and ``shift`` read by OpenSTA with
       nothing else sourced, worst port slacks at both corners within 0.1 ps
       of sign-off's
     - r14
   * - Partition port budgets
     - ``xpart/xpart_ports.toml``
     - each budget compared with the delays of the resolved SDC as OpenSTA
       writes them back, in both modes
     - r14
   * - Top GDS, with the four partitions and the coefficient SRAM
     - ``xeng/xeng.gds``
     - streamed by KLayout, four ``xpart`` instances, the ``xpart`` cell
       compared with ``xpart.gds`` by shape and cell count, no shape outside
       the abstract's outline
     - r14
   * - Top DEF
     - ``xeng/xeng.def``
     - read back by OpenROAD, four partitions, 244 ports as in the abstract
     - r14
   * - Top LEF abstract
     - ``xeng/xeng.lef``
     - read back by OpenROAD, 2608.32 x 2646.00 um
     - r14
   * - Top Liberty, one a corner
     - ``xeng/xeng_slow.lib``, ``xeng_typ.lib``, ``xeng_fast.lib``
     - read back by OpenROAD, header corner checked, ``clk`` to ``vis_valid``
       falls from 2.208 ns (slow) to 1.394 ns (typ) and 0.942 ns (fast)
     - r14
   * - Top netlist, with the partitions as instances, the antenna diodes and
       without fill
     - ``xeng/xeng.v``
     - linked by OpenROAD and OpenSTA with ``xpart_slow.lib``
     - r14
   * - Top SPEF, the top alone, one a corner
     - ``xeng/xeng_slow.spef``, ``xeng_typ.spef``, ``xeng_fast.spef``
     - header checked for design, corner and divider, read by OpenSTA onto
       ``xeng.v``
     - r14
   * - Top SDC by mode, resolved
     - ``xeng/xeng.sdc``, ``xeng_func.sdc``, ``xeng_shift.sdc``, and
       ``xeng_views.sdc``, from which the Liberty views were written
     - refused unless plain SDC; ``func`` and ``shift`` read by OpenSTA with
       nothing else sourced, worst port slacks at both corners within 1.1 ps
       of sign-off's
     - r14
   * - H-tree scripts
     - ``xeng/htree/htree.tcl``, ``htree_wires.tcl``, ``clock_common.tcl``
     - not checked; they are the layout flow's own scripts, for reference
     - r14
   * - H-tree geometry: layers, widths, buffer sites, taps and the TopMetal1
       and TopMetal2 corridors to keep free
     - ``xeng/htree/xeng_htree.csv``
     - every row compared with ``xeng.def`` by OpenROAD, and every wide shape
       of the tree in the DEF with the rows; no other net or strap enters a
       corridor
     - r14
   * - Partition port budgets and the division of the clock insertion. The
       top's budgets are in ``xeng.sdc`` and under Placement in the chip.
     - ``port_budgets.rst``
     - not checked; the budgets it derives are those of ``xpart_ports.toml``
     - r14
   * - Flat timing over both levels at sign-off's RC corners, slow and fast
       corners, function and shift modes
     - ``xeng/flat_timing/flat_slow_func.log`` and the three other runs,
       ``summary.txt``
     - each run ends with no failure and holds the broadcast and readout rows
     - r14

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
