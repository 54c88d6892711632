Nottoway-XENG interface
=======================

Nottoway-XENG is the delay-corrected X-engine of a 16-input correlator. It
takes 4+4-bit complex samples for 12 channels, rotates each sample by a phase
that corrects its input's delay, and integrates the cross products of every
input pair into 32+32-bit visibilities. This document specifies what you see
at the ports and registers of the top level ``xeng`` and of the partition
``xpart``, fully enough to verify the design from it. The reference model in
``model/`` follows it bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 8.695 ns (115 MHz)
     - sample path, router, evaluator, coefficient SRAM, partitions, readout
   * - ``hclk``
     - 16.0 ns (62.5 MHz)
     - AHB-Lite slave and its register file

The two clocks are asynchronous. Every signal that crosses between them goes
through a two-stage synchronizer, or is held stable while a synchronized
signal qualifies it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Active
     - Minimum length
     - What it clears
   * - ``rst_n``
     - low, asserted asynchronously, released through a two-stage synchronizer
     - 3 ``clk`` cycles
     - every ``clk`` register of the top and of the four partitions
   * - ``hresetn``
     - low, asserted asynchronously, released on an ``hclk`` edge
     - 2 ``hclk`` cycles
     - every ``hclk`` register except the held handshake registers

A reset of one domain alone has these outcomes.

* ``rst_n`` alone empties the sample path, the corner-turn and accumulator
  control and the readout chain. Partial frames are lost. ``in_ready`` and
  ``vis_valid`` are low from the first cycle of reset until two ``clk``
  cycles after release. A strobe in that time is lost, so give the first
  strobe after ``rst_n`` no earlier than the fourth ``clk`` cycle after its
  release. The coefficient SRAM keeps no defined content: a write in flight
  may corrupt one word. The ``clk`` domain then acts on ``CTRL.ENABLE`` and
  ``CTRL.EVAL_EN`` only after it has seen each of them low, so software must
  clear and set them again after reloading the polynomials. An AHB access to
  the coefficient window that is waiting for the ``clk`` domain holds
  ``hreadyout`` low until the ``clk`` domain has left reset and completed
  it.
* ``hresetn`` alone clears the register file. ``CTRL.ENABLE`` and
  ``CTRL.EVAL_EN`` fall, so the ``clk`` domain stops as described under
  Stopping. The configuration that the ``clk`` domain captured at enable is
  kept until then, so no partition sees a changed integration length. A
  coefficient access that the ``clk`` domain has accepted is completed with
  the held address and data. After release the slave starts no new
  coefficient access until the acknowledge from the ``clk`` domain reads
  low. ``hreadyout`` is high during reset and an access in the first
  address phase after release completes normally.
* With both resets the block starts clean, with the same limit on the first
  strobe. The first word of the input stream after ``rst_n`` is word 0 of
  time sample 0 of a block.

In ``test_mode`` the reset synchronizer passes ``rst_n`` straight through,
and in scan shift both resets are held inactive.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - sample word valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - sample word accepted when high with ``in_valid``
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - one time sample of eight inputs for one channel
   * - ``blk_strobe``
     - in
     - 1
     - ``clk``
     - one-cycle pulse announcing the next block
   * - ``vis_valid``
     - out
     - 1
     - ``clk``
     - visibility beat valid
   * - ``vis_ready``
     - in
     - 1
     - ``clk``
     - beat accepted when high with ``vis_valid``
   * - ``vis_data``
     - out
     - 32
     - ``clk``
     - real or imaginary part of one visibility
   * - ``vis_last``
     - out
     - 1
     - ``clk``
     - last beat of a dump frame
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB-Lite reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``, ``hwdata[31:0]``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - low in function, high in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable. While it and ``test_mode`` are high, every clock
       gate is held open, and otherwise each gate follows its own enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - ``clk``, ``hclk``
     - scan chains: 0 to 15 in the partitions (four each, partition p on 4p
       to 4p+3), 16 to 18 on ``clk`` in the top, 19 on ``hclk``

Sample input
------------

A word is transferred on a rising ``clk`` edge with ``in_valid`` and
``in_ready`` high. ``in_valid`` must not fall, and ``in_data`` must not
change, until the word is transferred. ``in_ready`` comes from a register.

Byte j of ``in_data`` (bits 8j+7 to 8j) is input 8h+j, where h is the half of
the word. Within a byte, bits 3:0 are the real part and bits 7:4 the
imaginary part, each in two's complement (-8 to 7).

Words arrive in a fixed order from reset on. Word k of a time sample
(k = 0 to 23) carries channel k/2 (integer division) and half h = k mod 2,
so inputs 8h to 8h+7. A block is 64 time samples, 1,536 words. The block
count starts at the first word after reset, and continues across stops and
starts, since words are only held back, never dropped.

Input flags
-----------

From release 1.1 you can flag inputs that carry no useful signal. Bit i of
the ``FLAG`` register flags input i. The top replaces the 4+4-bit sample of
every flagged input with 0+0j in every word that it sends to a partition, in
byte field i mod 8 of the words of half i/8. Every visibility that involves a
flagged input, its autocorrelation included, then integrates to exactly zero.
Every other visibility is bit for bit the one that the same run gives with
``FLAG`` at 0.

``FLAG`` is taken together with ``INTLEN`` when a run starts and holds for the
whole run, as described under Running and stopping. Flagging changes nothing
else: the ports, the throughput and latency, the order and framing of the
frames, the partitions and the coefficient path are those of release 1.0.1.

Block strobe and phase sets
---------------------------

``blk_strobe`` is a one-cycle pulse. The strobe for block k must arrive after
the last word of block k-1 has been accepted. Strobes must be at least 1,024
``clk`` cycles apart. The first word of every block waits at ``in_ready``
until that block's strobe has been taken, so you may offer it early.

When a strobe is taken, one of three things happens.

.. list-table::
   :header-rows: 1

   * - Condition at the strobe
     - Outcome
   * - evaluation on, not paused, a set ready
     - ``ph_apply`` arms the ready set in all four partitions on the same
       cycle, at most 4 cycles after ``blk_strobe``. The block uses it from
       its first sample on.
   * - evaluation off
     - The block is released and keeps the set in use. No error.
   * - evaluation on, but paused or no set ready
     - The block is released and keeps the set in use. ``STATUS.STROBE_ERR``
       is set.

A strobe is taken in the same way whether or not the design is running.
Every strobe taken while evaluation is on advances the block number by one.
A second strobe before the first word of its block has been accepted is
ignored, does not advance the block number, and sets ``STATUS.STROBE_ERR``.

Each partition holds two phase sets, one in use and one idle. ``rst_n``
clears both to zero phase. While the design runs, a set armed by a strobe
comes into use when its block's first word reaches every partition's ramp
stage, or when a stop completes if that comes first, and the next evaluation
starts then, also one that ``EVAL_EN`` or a ``PAUSE`` clear asks for
meanwhile. The router marks each block's first word, and each partition
changes sets as the marked word passes its ramp stage, so every sample of
block k is rotated with block k's set, however far apart the partitions'
pipelines are.

While the design is stopped, no word is ahead of the partitions' ramp
stages, because the next block's first word waits at ``in_ready``. The
partitions then change to an armed set at once, and the next evaluation
starts without waiting for the block. The block whose strobe armed the set
keeps that set, also after ``EVAL_EN`` is restarted with a new ``EPOCH`` and
after ``PAUSE`` is cleared, and the set evaluated then serves the next
strobe.

When evaluation is switched off, the set in use stays in use. A set armed
before evaluation is switched off still serves its block.

Delay evaluation
----------------

The coefficient SRAM holds 64 words of 64 bits. Words 3i, 3i+1 and 3i+2 hold
c0, c1 and c2 of input i (i = 0 to 15), each a two's complement number in
units of 2^-32 channel-sample periods. Words 48 to 63 are free for software.

For block number m (16 bits, unsigned), the evaluator computes for every
input, in 64-bit two's complement arithmetic that wraps:

.. code-block:: text

   tau    = c0 + m * (c1 + m * c2)             (Horner form, each product's low 64 bits)
   d      = tau mod 2^32                        (fractional-sample delay, turns per channel)
   f      = (SKYCHAN * d) mod 2^32              (fringe term, turns)
   offset = f >> 16                             (16 bits)
   slope  = d >> 16                             (16 bits)

The phase of input i in global channel g (0 to 11) is then, in turns of
2^-16,

.. code-block:: text

   phi = (offset + g * slope) mod 2^16

which equals frac((SKYCHAN + g) * tau) to within the truncation of offset
and slope. Since SKYCHAN + g is a whole number, only the fractional delay
matters: bits 63:32 of tau, the whole-sample delay that the chip applies
ahead of the X-engine, reach no output. The block number wraps from 65,535
to 0. One shared, pipelined multiplier serves the three products.

Evaluation is switched on by a rising ``CTRL.EVAL_EN`` (as the ``clk``
domain sees it). The block number is then loaded from ``EPOCH`` and
``SKYCHAN`` is captured, and the evaluator computes the set for that block
at once, or, while a set armed by a strobe waits to come into use, once it
has (section Block strobe and phase sets). After each taken strobe it
computes the set for the next block number, once all four partitions have
changed to the set just armed, and loads it into their idle sets over the
``ph_`` bus. ``STATUS.SET_READY`` then rises. An evaluation takes at most
200 ``clk`` cycles when no AHB access competes for the SRAM. While the
design runs with evaluation on and ``PAUSE`` low, the set for block k+1 is
ready before the last word of block k has been accepted. Clearing
``EVAL_EN`` discards the ready set, and ``SET_READY`` falls.

Pause. ``CTRL.PAUSE`` takes effect between evaluations. An evaluation in
progress completes. ``STATUS.PAUSED_IDLE`` reads high once the evaluator is
paused and idle, and only then may you rewrite coefficients. Clearing
``PAUSE`` discards the ready set, if any, and evaluates the set for the next
block at once, or once an armed set has come into use as above, so the next
strobe uses the new polynomials. A strobe taken while ``PAUSE`` is high is
an error, as above, and discards the ready set.

Sample rotation
---------------

Each sample x of input i in global channel g is rotated by phi and
requantized:

.. code-block:: text

   p  = ((phi + 32) >> 6) mod 1024               (10-bit phase)
   T(k) = round(128 * sin(pi * k / 512)),  k = 0 .. 256
   q = p >> 8, r = p mod 256
   q = 0:  S =  T(r),       C =  T(256 - r)
   q = 1:  S =  T(256 - r), C = -T(r)
   q = 2:  S = -T(r),       C = -T(256 - r)
   q = 3:  S = -T(256 - r), C =  T(r)
   v_re = x_re * C + x_im * S
   v_im = x_im * C - x_re * S
   y    = sat7((v + 64 - [v < 0]) >> 7)          (for each part; >> is arithmetic)

This multiplies x by exp(-j 2 pi phi), rounds half away from zero and
saturates each part to -7 to 7. No tie occurs in T except at k = 0 and 256,
where T is exact. With phi = 0 a sample passes unchanged, except that -8
becomes -7.

Correlation
-----------

Inputs form four groups of four (group a holds inputs 4a to 4a+3). For each
channel the partition forms 10 tiles, the pairs (a, b) with a <= b, in the
order (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3), (2,2), (2,3), (3,3),
numbered t = 0 to 9. Product (t, r, c) of channel l is the sum over the 64
time samples s of the block:

.. code-block:: text

   V(l, t, r, c) = sum_s y(4a+r, s) * conj(y(4b+c, s))

with re = ar*br + ai*bi and im = ai*br - ar*bi. Diagonal tiles include the
autocorrelations and both orders of each pair of their group.

A partition integrates ``INTLEN`` blocks (3 at least; a smaller value acts as
3) into one bank, in 32-bit two's complement that wraps, and then dumps it.
Integration starts at the first block after the design starts running.

Dump frame
----------

A frame holds one integration of every partition, 3,840 beats. Partition 0
sends first, then partitions 1, 2 and 3. Each partition sends its three
channels in order, and within a channel the products in the order t, r, c
(index 16t + 4r + c, 160 per channel). Each product takes two beats, the
real part and then the imaginary part. ``vis_last`` is high on beat 3,839
only.

.. code-block:: text

   beat = 960 * p + 320 * l + 2 * (16 t + 4 r + c) + part      (part 0: real, 1: imaginary)

Global channel g = 3p + l. ``vis_valid`` may fall between any two beats.
Once ``vis_valid`` is high, it stays high, and ``vis_data`` and ``vis_last``
hold, until the beat is taken. With ``vis_ready`` held high, the first beat
of a frame comes at most 6,200 ``clk`` cycles after the last word of the
integration's last block has been accepted. While ``vis_ready`` is low the
frame waits, and once both the draining and the integrating bank of a
partition are full, that partition stops reading its corner-turn banks, so
back-pressure reaches ``in_ready``. No beat is lost or overwritten.

Throughput
----------

The array has 8 complex multiply-accumulate cells, as 4 rows by 2 columns,
so a group tile takes two passes of 64 cycles, one for each half of its
column group. A block takes 60 passes in each partition, 3,840 cycles, and
the input is accepted at one time sample every 60 cycles in steady state
with ``vis_ready`` high, which is 480 / 8. The testbench reports this as
``sample_cycles`` and the array size as ``array_cells``.

Running and stopping
--------------------

The ``clk`` domain runs once it sees ``CTRL.ENABLE`` rise. It then captures
``INTLEN`` and, from release 1.1, ``FLAG``, clears ``STATUS.STROBE_ERR`` and
accepts words. Both captured values hold until the run ends. When it sees
``ENABLE`` fall it accepts words to the end of the current block, waits until
all four partitions have no block in flight, and then discards the partial
integration. A frame already complete still drains, including one that the
last block of the run completed. ``STATUS.RUNNING`` is
high from the start until the stop completes. With no block in flight, it
falls within 40 ``hclk`` cycles of the write that clears ``ENABLE``. With
blocks in flight and ``vis_ready`` held high, it reads low at most 7,750
``clk`` cycles after the last word of the run has been accepted.

If ``ENABLE`` rises again before the stop completes, the next run starts as
soon as the stop completes and captures ``INTLEN`` and ``FLAG`` at that
moment. ``RUNNING`` may then read low for one ``hclk`` cycle between the two
runs. Every frame of the run that is stopping is integrated with the values
that it captured at its own start (stated from release 1.1).

From release 1.1, write ``INTLEN`` and ``FLAG`` only while ``ENABLE`` is low
and ``RUNNING`` reads low. Release 1.0.1 asked only for ``RUNNING`` low, which
allowed a write to race the start of a run. A write at another time changes
what the register reads back at once. Which run it acts on is then not
specified, but it never changes a run already in progress, so every frame of
one run is integrated with one value of each.

AHB-Lite slave
--------------

The slave decodes ``haddr[11:0]`` when ``hsel`` and ``hready`` are high and
``htrans`` is NONSEQ or SEQ. Only word accesses are supported. Any other
``hsize`` answers ERROR in two cycles at every address and has no effect.
``hburst``, ``hprot`` and ``hmastlock`` are ignored, so bursts act as runs of
single accesses. Unmapped addresses read zero, ignore writes and answer OKAY.
Register accesses take no wait state. A coefficient access crosses to the
``clk`` domain by a four-phase request and acknowledge, and holds
``hreadyout`` low until it completes. At 115 MHz (``clk`` 8.695 ns, ``hclk``
16 ns) a single write takes 5 or 6 wait states and a single read 6 or 7
while the evaluator is idle, and an access that follows another coefficient
access at once takes up to 9. An access that meets an evaluation waits for
its 48 SRAM reads, which adds up to 27 wait states.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] EVAL_EN, [2] PAUSE
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] RUNNING, [1] EVAL_ON, [2] PAUSED_IDLE, [3] SET_READY,
       [4] STROBE_ERR
   * - 0x008
     - INTLEN
     - RW
     - 3
     - [15:0] blocks per integration
   * - 0x00C
     - EPOCH
     - RW
     - 0
     - [15:0] block number at which evaluation starts
   * - 0x010
     - SKYCHAN
     - RW
     - 0
     - [15:0] sky channel number of global channel 0
   * - 0x014
     - FLAG
     - RW
     - 0
     - [15:0] bit i flags input i (from release 1.1)
   * - 0x400 to 0x5FC
     - COEF
     - RW
     - undefined
     - word w at 0x400 + 8w holds bits 31:0, at 0x404 + 8w bits 63:32

Bits outside the listed fields read zero and ignore writes. A write to
``STATUS`` answers OKAY and has no effect.

STATUS bits are taken from the ``clk`` domain through synchronizers, so they
follow events there by up to three ``hclk`` cycles, and a control bit written
to CTRL reaches the ``clk`` domain two ``clk`` cycles after the write. After
you clear ``PAUSE`` or set ``EVAL_EN``, wait 8 ``hclk`` cycles before you poll
``SET_READY``, or you may read the value from before the write. ``STROBE_ERR`` is sticky
and clears when the design starts running and on ``rst_n``.

Write ``EPOCH`` and ``SKYCHAN`` only while ``EVAL_EN`` is low.

At the coefficient SRAM the evaluator has priority. A coefficient access waits
for a cycle in which the evaluator does not use the SRAM, and the order of an
AHB access and an evaluator read of the same word is free, which is why
software pauses the evaluator before it rewrites a polynomial.

Partition ports
---------------

Every partition port is registered on the partition side, except ``rst_n``
and the test ports. ``part_id`` is tied in the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronized reset
   * - ``part_id``
     - in
     - 2
     - partition number p, serving global channels 3p to 3p+2
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1
     - sample word handshake, as at ``in_``
   * - ``smp_data``
     - in
     - 64
     - sample word, as ``in_data``
   * - ``smp_chan``
     - in
     - 2
     - local channel l (0 to 2)
   * - ``smp_half``
     - in
     - 1
     - half h of the word
   * - ``smp_first``
     - in
     - 1
     - first word of a block for this partition
   * - ``ph_valid``
     - in
     - 1
     - write one input's phase parameters into the idle set
   * - ``ph_addr``
     - in
     - 4
     - input i
   * - ``ph_data``
     - in
     - 32
     - [15:0] offset, [31:16] slope
   * - ``ph_apply``
     - in
     - 1
     - arm the idle set, or, while a set is armed, change to it at once
   * - ``cfg_enable``
     - in
     - 1
     - running; low discards a partial integration
   * - ``cfg_intlen``
     - in
     - 16
     - blocks per integration, 3 or more, static while ``cfg_enable``
   * - ``sts_set``
     - out
     - 1
     - index of the set in use
   * - ``sts_idle``
     - out
     - 1
     - no word or block in flight, a pending dump aside
   * - ``rdi_valid``, ``rdi_ready``, ``rdi_data``, ``rdi_last``
     - in, out, in, in
     - 1, 1, 32, 1
     - readout chain from upstream
   * - ``rdo_valid``, ``rdo_ready``, ``rdo_data``, ``rdo_last``
     - out, in, out, out
     - 1, 1, 32, 1
     - readout chain to downstream
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls, as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains on ``clk``

The top sends the words of channels 3p to 3p+2 to partition p, tagged with
``smp_chan`` = (k/2) - 3p and ``smp_half`` = k mod 2. ``smp_first`` is high
on word 6p of time sample 0 of each block. Partition p forwards every beat
that it receives on ``rdi_`` with ``rdo_last`` low, until the beat that
carries ``rdi_last``. It then sends its own 960 beats, the last with
``rdo_last`` high. Partition 0 has no upstream and sends its own beats when
they are ready.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB coefficient access and evaluator read at the SRAM
     - The evaluator goes first. The AHB access waits for a free cycle.
   * - Strobe during an evaluation
     - If the strobe finds no ready set, the block keeps the set in use and
       ``STROBE_ERR`` is set. The evaluation in progress is discarded at its
       end, and the set for the new next block is evaluated.
   * - Strobe while paused
     - The block keeps the set in use and ``STROBE_ERR`` is set.
   * - Accumulator swap while the previous frame is still draining
     - The partition waits with the integrated bank. Its reader holds the
       next block until the draining bank is empty.
   * - ``hresetn`` during a coefficient handshake
     - An access that the ``clk`` domain accepted is completed with the held
       address and data. One not yet accepted is dropped. No other word
       changes.
   * - ``rst_n`` during a coefficient handshake
     - The ``clk`` side restarts empty, then performs the request that is
       still held. A write that was already done is done again with the
       same address and data, so the outcome is the same.
   * - ``rst_n`` alone while running
     - Stops at once, frames in flight are lost, evaluation and running stay
       off until software enables them again.
   * - ``hresetn`` alone while running
     - Stops at the end of the current block in every partition.
   * - ``ENABLE`` rise and a write to ``INTLEN`` or ``FLAG`` within a few
       cycles of each other (from release 1.1)
     - The run takes either the old or the new value, and keeps it for all
       its frames.
