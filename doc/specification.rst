Nottoway-XENG specification
===========================

Nottoway-XENG is the X-engine of a 16-input radio-array correlator chip. It
sits between the chip's input deframer and its visibility framer, takes 4+4-bit
complex samples for 12 channels, corrects each input's delay by a phase
rotation, and integrates the cross products of every input pair into
32+32-bit visibilities. It is built in IHP SG13G2 for 115 MHz at the slow
corner (1.08 V, 125 C).

The design has two levels. The top level ``xeng`` holds the control plane,
the router, the collector and the coefficient SRAM. Four instances of one
hardened partition ``xpart`` each correlate three channels. The ports,
registers and arithmetic are specified in the interface specification. This
document gives the structure behind them, the sizes and margins, the
floorplan, the clocking and the power plan.

Data flow
---------

A time sample arrives as 24 words of 64 bits, one channel and eight inputs a
word. The router counts words from reset, tags each with its local channel
and half, and sends words 6p to 6p+5 of every sample to partition p.

Each partition runs a write side and a read side around two corner-turn
banks.

* The write side takes words from a four-word input FIFO, forms the phase of
  each input and channel from the parameter set in use, looks up its sine and
  cosine, rotates four inputs a cycle and requantizes them to 4+4 bits. Each
  rotated group of four inputs is written as one masked half-word of a
  corner-turn bank, so a time sample takes 12 bank writes.
* A bank word holds one group at two consecutive time samples. The address
  is channel, group and time pair, so a block of 64 samples uses 384 of the
  512 words.
* The read side pairs a row group a with a column group b (a <= b), 10 tiles
  a channel. For a /= b the reader reads group a and group b of one time pair
  on alternate cycles and holds the first word in a staging register, so the
  array gets both groups every cycle from a single-port bank.
* The array has 8 complex multiply-accumulate cells as 4 rows by 2 columns,
  output-stationary, with a staggered feed and a valid and a last bit riding
  with each datum. A group tile takes two passes of 64 cycles, one for each
  half of its column group, and passes follow each other without a bubble.
* The 8 results of a pass are added into the integrating accumulator bank by
  read-modify-write, 16 bank cycles per 64-cycle pass. After the programmed
  number of blocks the banks swap, and the full bank drains through the
  readout chain.

The readout chain runs from ``u_part0`` through ``u_part1``, ``u_part2`` and
``u_part3`` to the top's collector. Each hop is a registered valid/ready
stage. A partition forwards its upstream's dump and then appends its own.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Passes a block
     - 3 channels x 10 tiles x 2 column halves
     - 60
   * - Cycles a block
     - 60 passes x 64 cycles
     - 3,840
   * - Cycles a time sample
     - 3,840 / 64, which is 480 / 8 cells, against 24 input words
     - 60
   * - Sample rate a channel
     - 115 MHz / 60
     - 1.92 Msample/s
   * - Corner-turn words a block
     - 3 channels x 4 groups x 32 time pairs
     - 384 of 512
   * - Corner-turn writes a sample
     - 6 words x 2 groups
     - 12 of 60 cycles
   * - Accumulator words
     - 3 channels x 10 tiles x 16 products
     - 480 of 512
   * - Accumulator bank cycles a pass
     - 8 reads + 8 writes
     - 16 of 64
   * - Largest product a sample
     - 2 x 7 x 7 (after saturation to +-7)
     - 98
   * - Largest sum a pass
     - 98 x 64
     - 6,272 (15 bits with sign)
   * - Largest visibility
     - 6,272 x 65,535 blocks
     - 4.1e8, below 2^31, so no wrap at any ``INTLEN``
   * - Frame length
     - 4 partitions x 480 words x 2 beats
     - 3,840 beats
   * - Dump time at ``INTLEN`` = 3
     - 3,840 beats against 3 x 3,840 cycles of integration
     - 33% of the integration time
   * - Phase parameter storage
     - 2 sets x 16 inputs x 32 bits
     - 1,024 bits a partition

The write side has slack of its own. It needs 12 cycles a sample for bank
writes and the input delivers a sample in 24 cycles, against the read side's
60. The six-word burst of each sample reaches a partition in six cycles and
is rotated at one word every two cycles, so at most three words wait, within
the four-word FIFO.

The array size is the design's sizing parameter ``ARRAY_COLUMNS`` of the
partition (2 or 4 columns of 4 rows). The plan allows 8, 16 or 32 cells. At
32 cells a tile needs three groups a cycle, more than a single-port bank gives
with one staging register, so 32 is ruled out without a new read schedule.
The first synthesis gave 27,697 partition cells with 16 array cells (run r01),
against the estimate of 17,000, so the partition is built with 8 cells, which
brings it nearest the estimate. The sizes that the runs support are these:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Without buffers and ties
     - Runs
   * - ``xpart``, 8 array cells
     - 17,000
     - 22,553
     - 20,818
     - r02, r13
   * - ``xeng``, its own logic
     - 13,000
     - 5,734
     - 5,366
     - r03, r13
   * - both levels, four partitions
     - about 81,000
     - 95,946
     - 88,638
     - r13

The last two columns count the synthesized netlists as sign-off does (figures
``synth_cells`` and ``logic_cells``), and the last row sums the top and four
partitions.

Timing margins
--------------

The 512x64 SRAM's read takes about 6.5 ns at the slow corner. With 0.26 ns of
uncertainty, 5% derates and the capture register's setup, no logic fits
between the read port and its capture register, so every read port is
captured by a register placed at the macro's pins. Addresses, write data and
masks also come straight from registers. The SRAM data inputs need about 1 ns
of hold at the slow corner, so hold buffers are planned at those pins.

``ph_apply`` is driven from one top register into the phase-set registers of
all four partitions, in one cycle. The five-cycle strobe latency leaves no
room for another stage, so this wire runs across half the spine and into each
partition's spine pins, a run of about 1.2 mm.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty (hold, setup)
   * - ``clk``
     - 8.695 ns
     - 40 ns
     - 0.05 ns, 0.26 ns
   * - ``hclk``
     - 16.0 ns
     - 40 ns
     - 0.05 ns, 0.26 ns

The clocks are asynchronous. Both modes are timed at the slow corner
(1.08 V, 125 C) with maximum RC and at the fast corner (1.32 V, -40 C) with
minimum RC, with 5% on-chip variation, early and late. In ``func``,
``scan_en`` and ``test_mode`` are held low. In ``shift`` both are high and
both resets are held inactive.

``rst_n`` is released through a two-stage synchronizer in the top and
distributed to the four partitions, which use it as is, so all four leave
reset on the same cycle. ``hresetn`` resets the ``hclk`` domain directly,
because AHB-Lite already releases it on an ``hclk`` edge and the master may
start a transfer in the first cycle after it. It is timed as recovery and
removal against the AHB budget.

Crossings between the clocks use two-stage synchronizers for single control
bits (``ENABLE``, ``EVAL_EN``, ``PAUSE``, the handshake request and
acknowledge, and each ``STATUS`` bit). Multi-bit values (``INTLEN``,
``EPOCH``, ``SKYCHAN``, the held coefficient address and data, and the
returned read data) are held stable while a synchronized control bit
qualifies them.

Control plane
-------------

The AHB-Lite slave and its register file run on ``hclk``. Accesses to the
coefficient window cross to ``clk`` by a four-phase request and acknowledge
and are answered with wait states. The held address and data registers have
no reset, the ``clk`` side copies them when it accepts a request and
completes every request that it accepts, and after ``hresetn`` the ``hclk``
side starts a new request only once the acknowledge reads low.

The evaluator has priority at the coefficient SRAM. After each taken block
strobe it evaluates the delay polynomial of each of the 16 inputs for the next
block with one shared, pipelined 64 x 16 multiplier, converts it into a phase
offset and a phase slope per channel, and loads them into the idle phase set
of all four partitions over the ``ph_`` bus, once all four report that they
have changed to the set just armed.

``blk_strobe`` is registered at the port and ``ph_apply`` is driven from a
register, so the idle set is armed on the same cycle in all four partitions.
The router marks the first word of every block and holds it until the
block's strobe has been taken. Each partition's ramp stage changes to the
armed set when the marked word reaches it, so every sample of block k uses
block k's set, however far apart the partitions' pipelines are. While the
design is stopped, no word is ahead of the ramp stages, so the top sends a
second ``ph_apply`` while a set is armed, and the partitions change to it at
once. The evaluator then has an idle set for the next block without waiting
for the block's first word.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_partN/u_ct_bank0``, ``u_ct_bank1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - corner-turn banks, ping-ponged
   * - ``u_partN/u_acc_bank0``, ``u_acc_bank1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - accumulator banks, integrating and draining
   * - ``u_coef_sram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - delay polynomials

Every SRAM sits behind a wrapper that ties the BIST port inactive and the
delay pin to 1. Clock gates (sg13g2_slgcp_1, test enable from ``test_mode``
and ``scan_en`` together) sit behind a wrapper and gate the write side, the
array and the accumulator logic of each partition and the evaluator in the
top. Synchronizers and the reset synchronizer have their own wrappers.

An accumulator bank's memory enable (``A_MEN``) is high only in cycles in
which the bank is read or written, so an idle bank is never selected and draws
no access power. The integrating bank is read once for each product of a
pass, except in the first block of an integration, and each word that is
read is written back within 16 cycles of its read. The draining bank is read
once for each of its 480 words, in address order from 0 to 479. In every
other cycle the enable is low.

Test
----

Scan is full. Flops are swapped for scan flops after the floorplan and
stitched by location after global placement. Each partition has four chains
on ``clk``. The top has three chains on ``clk`` and one on ``hclk``, so no
chain mixes clocks, and the top's ports carry 20 chains. No chain ends on a
synchronizer's first stage. In ``test_mode`` the reset synchronizer passes
``rst_n`` straight through, so no reset fires while patterns shift. The
clock gates are held open in shift and follow their enables in capture, so
a pattern sees each gate's enable.

Floorplan
---------

The outline holds the four partitions 2x2 around a vertical spine, with a
horizontal channel of 50 um at most between the rows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Channels
     - Quadrant
     - Orientation
   * - ``u_part0``
     - 0 to 2
     - north-west
     - R0
   * - ``u_part1``
     - 3 to 5
     - south-west
     - MX
   * - ``u_part2``
     - 6 to 8
     - south-east
     - R180
   * - ``u_part3``
     - 9 to 11
     - north-east
     - MY

In R0 a partition's pins lie on its east edge (the spine) and its south edge
(the channel), grouped near the south-east corner that faces the centre of
the die. The spine-side group starts 80 um from that corner. Facing
partitions' nearest pins then stand 209 um apart across the channel, more
than the spine is wide, so each net that the top broadcasts to all four
partitions crosses the junction on one wire anywhere across the spine rather
than along the partitions' corners (run r11). Its SRAMs stand in one column against the west edge, each pin edge
facing a logic band. From north to south: accumulator bank 1 (R0), band B,
accumulator bank 0 (MX), band C, corner-turn bank 1 (R0), band A, and
corner-turn bank 0 (MX) on the channel side. Bands A and B hold only what
must sit at the SRAM pins. Band C holds the array and the clock tap. A column
of logic on the spine side holds the write side, the accumulate adders, the
readout and the port logic, and carries every connection between bands. The
SRAMs block Metal1 and Metal3 fully and most of Metal4, so no signal
crosses an SRAM vertically below Metal5.

Utilization means standard-cell area over the core area not covered by
macros, taken on the netlist after scan replacement and before placement
buffering. It starts at 52% in the partition, and the outline follows from
the synthesized area. The SRAM column is one macro wide (784.8 um) and four
macros tall (765.4 um) plus the bands. Bands A and B are sized at 28% of
the area of what they hold, below the 52% of the whole, because every
signal of band A or B leaves it through its mouth onto the logic column on
Metal3 and Metal5, and the clock tree and the hold buffers into the SRAM data
inputs must fit beside their loads (runs r06 and r11). The core's west margin
is one global-routing cell (7.2 um), so that each SRAM's east end does not
split a routing cell at a band's mouth, and cells keep out of the column's
corners beside the mouths (run r11). The top is two partition widths plus the spine
wide and two partition heights plus the channel tall, so for a square top
the partition must stand (spine - channel) / 2 taller than wide, and band C
grows until it does. The logic column takes the rest of the area at 52%.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Derivation (run r05)
   * - ``xpart``
     - 1201.92 x 1296.96
     - 487,869 um2 of cells at 52% plus four SRAMs, 77 um taller than wide
   * - ``xeng``
     - 2608.32 x 2646.00
     - two partitions and a 204.48 um spine wide, two partitions and a
       49.44 um channel tall

The spine is held at its floor: the turned SRAM, two 10 um halos and a
120 um logic column. The top's own logic needs about 81 um of it. Cells keep
out of the spine's four corners at the junction, 60 um square, where the
broadcast wires to the partitions turn (run r11).

The spine holds the top's logic near the centre of the die and the 64x64 SRAM
turned R90 (64 x 784 um). Samples enter at the west end of the channel and
visibilities leave at its east end. AHB-Lite, the strobe and the test ports
leave the south end of the spine. ``clk`` enters on the south edge within
50 um of the south-west corner.

Clock tree
----------

A scripted H-tree of wide wires runs from the ``clk`` pin east on TopMetal2 to
the spine, north on TopMetal1 to the centre, then on TopMetal2 to each
partition's centre column and on TopMetal1 to one tap at the centre of each
partition, in band C between two SRAMs. Its buffers stand only in top-owned
area. The partition's clock pin is on Metal5 at its exact centre, under a
TopMetal1 corridor that the partition's grid leaves open, and each partition
builds its own tree from that pin. The top's own tree starts at the centre
junction and is delayed to match the partitions' insertion.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Tap arrivals
     - within 100 ps of each other, slow and fast corners
   * - Insertion delay
     - 5.1 ns from ``clk`` to any flop or SRAM clock pin
   * - Skew
     - 0.6 ns over every flop and SRAM clock pin of both levels
   * - Hold buffers
     - under 10% of cell area at each level

Partition-to-partition paths (the readout chain) and top-to-partition paths
(``ph_apply``, sample words, reset) have no common clock below the centre
junction, so their hold is closed on flat timing with extracted parasitics at
both corners. The division of the insertion delay between trunk, branches and
partition tree, and the partition port budgets, are derived in the port
budget document.

Power
-----

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1, with Metal5 straps crossing the SRAMs' Metal4 supply pins.
Their supply pins are the TopMetal1 straps. The top owns TopMetal2, whose
straps are the block's supply pins, and joins the partitions from TopMetal2
through a macro grid. The static IR drop limit of 3% a rail is shared as
1.5% in the partition and 1.5% in the top, since the drops of the two levels
add.

Input flags by ECO (release 1.1)
--------------------------------

Release 1.1 adds the ``FLAG`` register of the interface specification to the
top as a functional ECO on the routed top of release 1.0.1. The partition and
its layout are those of release 1.0.1. The RTL, bench, model and cases of
release 1.0.1 stay as they are, so that ``make`` still builds that release's
top, and the change lives in one patch (``eco/flags.patch``) that ``make
eco-src`` applies to a copy. The RTL change is small: ``FLAG`` and its read
path in the AHB slave, its ``clk``-domain copy ``cfg_flag``, taken with
``cfg_intlen`` on the start of a run, and a byte mask in front of the router's
``smp_data`` register.

The ECO runs in these steps, each a scripted stage:

#. The base top's routed DEF is compared with the digest recorded from the
   release 1.0.1 build (header lines left out), so the ECO is known to start
   from the released layout.
#. The patched copy is synthesized with the top's own synthesis script.
#. The equivalence checker compares the base netlist with the patched one,
   registers paired by name, and lists every point that differs. Points that
   rest on a new register are found from the netlist's structure.
#. The patch script copies the cones of the changed registers and outputs
   from the patched netlist into the base. It reuses a base net only where an
   exhaustive comparison over the cone's inputs proves it carries the same
   function, where it is no more than two cells deeper than its twin, and
   where it has a load to spare under the fanout limit of 8. Gates of the
   old cones that are left with no load are swept.
#. The ECO stage on the base's routed database removes the fill, holds the
   H-tree as special wires, locks every start cell, adds the copied cones and
   the new flops next to their logic, gives the new flops leaf buffers of
   their own on the parent nets of the ``clk`` and ``hclk`` trees (8 flops a
   leaf at most), stitches the ``hclk`` flops into the ``hclk`` chain and
   spreads the ``clk`` flops over the three ``clk`` chains, repairs the new
   nets' slew, capacitance and fanout, routes incrementally, fills, and
   rewrites the H-tree with the flow's own step.
#. One repair round times the routed ECO on its own extraction at the slow
   corner (sign-off's RC, with the technology LEF's cut resistances), sizes
   and buffers only the ECO's own cells and nets, and routes what changed.

Start cells are locked through every step, so none moves or changes size.

ECO targets
~~~~~~~~~~~

The targets follow from the size of the change, which is the cell count of
the patch (copied gates, leaf-of-copy buffers and new registers) as the patch
script reports it, called C below. The sign-off configuration of the ECO
holds them as goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - ``cells_moved``
     - 0
     - Every start cell is locked.
   * - ``cells_resized``
     - 0
     - Repairs size only the ECO's own cells.
   * - ``cells_added``
     - at most 1.5 C
     - The patch's cells, four leaf buffers, and buffers of the electrical and
       setup repairs of the new nets, which may take up to half of C again.
       Fill put back after routing takes the same places and names and does
       not count.
   * - ``cells_removed``
     - at most C
     - Only gates of replaced cones are swept, and the patch replaces each
       cone with its own copy.
   * - ``nets_rerouted``
     - at most 4 C
     - Each new cell drives one net and joins up to three nets of the base,
       and the router may move some neighbours.
   * - H-tree
     - the H-tree view of release 1.0.1, row by row
     - The tree is held as special wires while the ECO routes.
   * - Tap spread, insertion, skew
     - the targets of the clock tree above
     - New flops hang on new leaves, so the existing sinks keep their leaves.
   * - Scan chains
     - one clock a chain, ``clk`` chains within one flop of each other
     - The chain rules of the floorplan check.

Low-power grade (release 1.3)
-----------------------------

Release 1.3 runs release 1.1's function at 7.407 ns and draws at most release
1.1's power at 115 MHz: 34.0 mW a partition and 143.5 mW for the top with its
four partitions, at the workload at the typical corner. A flop clocked every
cycle draws about 5.6 uW at 135 MHz, most of it at its clock pin, and a flop
behind a gate draws in proportion to the gate's duty, so the grade gates every
register group that holds its value for most of the workload. Each gate is
enabled from registers a cycle ahead, so its enable settles well before the
gate's clock pin, which sits 0.3 to 0.6 ns ahead of its registers. Run r38
lists the groups with their duty and saving.

The clock rules of the grade follow from the SRAM lead and the skew:

* No gate stands on a 512x64 clock or on its read registers' leaves. Each
  macro's read registers hang on leaves of their own under a root on the
  macro's clock net, which gives the lead of at least 0.15 ns without delay
  cells. The four macros' leaves take their places up the tree together,
  bare on their own nets or behind a buffer beside a higher net's driver,
  for the narrowest skew against the other flops; the 135 MHz grade builds
  its SRAM clocks the same way.
* Each gated group forms its own subtree below its gate, with inverter leaves
  where the tree builder can use them.
* The top aims each gated group at the middle of the partition's pin range,
  and the skew over both levels is held to 0.575 ns, 25 ps inside the
  specification's 0.6 ns, since the SRAM clock trim rests on one measured
  offset between two extractions.
* The readout's receiving side (ready, count and pointers) stays on the
  free-running clock, because upstream beats arrive before the partition's
  own drain, and every gated register without reset that reaches a control
  output loads only with its word or has a reset.
