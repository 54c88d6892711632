Nottoway-XENG verification
==========================

The design is tested at the top level by one self-checking testbench,
``tb/xeng_tb.sv``, written from the interface specification. It carries its
own reference model of the evaluation, rotation, correlation, integration and
frame order, and checks every beat of every frame, ``vis_last`` on beat
3,839 only, and the ``STATUS`` values that the specification gives. The
partition is tested where it stands, through the top. The Python reference
model in ``model/`` is a second, independent implementation of the same
arithmetic. It writes the cases in ``tests/cases/``, which one bench run
replays, so the two models are compared bit for bit.

You run the bench through sign-off (``make bench``), which builds it in
Verilator and runs every entry of the design description, and in the
four-state simulator (``make sim4``), which adds one run from a random
two-state start of the design.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - sustained traffic with ``vis_ready`` high, ``FIGURE sample_cycles``
       over four whole blocks and ``FIGURE array_cells``, every beat
   * - ``test=phase_step``
     - finding R1: a quarter-turn fringe step a block on one input of each
       group, input paced at 24, 30 and 31 cycles a sample, the strobe 0 to 6
       cycles before the first word
   * - ``test=first_frame``
     - finding R2 and case S1: first frame after enable (with the block
       number wrapping), after resume with new polynomials, a strobe while
       paused, a second strobe, evaluation off while running, ``INTLEN``
       below 3
   * - ``test=pause_sweep``
     - finding R3: pause and a rewrite of inputs 12 and 15 at every offset
       from 0 to 150 clk cycles after a strobe, under the software protocol
   * - ``test=stall``
     - finding R6 and case S2: ``vis_ready`` low for 2,000 and 10,000 cycles
       from the first beat, ``in_ready`` seen low, strobes given by the rule
   * - ``test=backpressure``
     - random ``vis_ready``, gaps between words, random strobe placement,
       ``INTLEN`` 4
   * - ``test=ahb``
     - every register, unmapped addresses, non-word sizes answered with the
       two-cycle ERROR, idle and busy transfers, pipelined bursts, both halves
       of the coefficient window
   * - ``test=reset_first``
     - finding R4: a write in the first address phase after ``hresetn``, a
       strobe and a word in the first cycle after ``rst_n``, both resets at
       their minimum length
   * - ``test=reset_traffic``
     - each reset alone in mid-traffic, both together, case S4
       (``hresetn`` alone near a block end with ``INTLEN`` 100), and a sweep
       of 55 minimum-length ``rst_n`` pulses: 1 to 12 cycles after each
       partition's last word of a block, and across the last accumulation of
       an integration, each followed by a strobe and a word in the first
       cycle and frames checked beat by beat
   * - ``test=coef_reset``
     - finding R7: ``hresetn`` in each ``hclk`` cycle of a coefficient write
       with the evaluator busy and all 64 words read back; ``rst_n`` in each
       ``clk`` cycle of a write; case S5
   * - ``test=model_case``
     - the ``poly`` and ``smoke`` cases of the Python model

Results
-------

The figures below name the run that made them. Each record in ``runs/``
gives the commands.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - bench, top level
     - 15 of 15 items, 11 runs in 31 s
     - ``make bench``, sign-off 1.6d
   * - bench, partition through the top
     - 14 of 14 items
     - ``make bench``
   * - coverage, RTL lines and branches
     - 99.3% of lines (915 of 921) and 98.5% of branches (406 of 412)
     - ``make bench``
   * - ``sample_cycles``
     - 59.977 with 8 array cells, against 480 / 8 = 60
     - ``test=workload``
   * - mutants, top level
     - 30 of 30 and 20 of 20 in control logic caught
     - ``make mutants``
   * - mutants, partition level
     - 30 of 30 and 19 of 20 in control logic caught, 1 survivor (below)
     - ``make mutants``
   * - four-state runs
     - 12 passed, 0 failed, one from a random start state
     - ``make sim4``
   * - reference model self-checks
     - 14 passed, 0 failed
     - ``make model``
   * - scan flush, final netlists
     - all 20 chains at their lengths (16 x 1,170, 353, 353, 354, 153), no
       reset during shift
     - ``make dft``
   * - reset from an unknown state, final netlists
     - 29 control outputs known after the minimum resets and 64 idle cycles
     - ``make dft``
   * - bad-input runs of those two checks
     - five broken netlists, each failing as it must
     - ``make dft``

Weaknesses
----------

* One mutant of the partition survives: accumulator bank 0's enable stuck
  at 1. The write enable still follows real requests, so the bank's contents
  never change, and the extra reads refresh an output register that both of
  its users sample only one cycle after a read of their own. No output
  differs in any cycle, so no port-level test can see it; sign-off's own
  analysis did not settle it either. The two lost-reset survivors of the
  first mutant run are now caught by the reset sweep of ``test=reset_traffic``.
* The assertions that the ramp stage changes sets only on a marked word, and
  that ``ph_apply`` arrives within its bound, are in the RTL and are not
  observable at the top's ports. The frames cover their effect.
* Sign-off's gate-level runs of the bench and its crossing check run on
  the final netlists of both levels (runs r06 and r10). The scan flush and
  the reset check run on the final netlists too, with the clock trees and
  the port buffers, in zero-delay cell models.
* Sign-off's crossing check proves the held words between ``hclk`` and
  ``clk`` only by structure (each is taken on a synchronized edge). That
  software holds ``INTLEN``, ``EPOCH`` and ``SKYCHAN`` while they are taken
  rests on the specification's rules and on the bench runs that keep them.
* The scan flush and the reset check run in zero-delay cell models, so they
  show the chains' order and the resets' reach, not their timing; shift
  timing is sign-off's ``shift`` mode and the flat timing script's.
* The reset check from an unknown state sees only registers whose unknown
  value lasts: a lost reset on a register that idle clocking makes known,
  such as the ``vis_valid`` flop, goes unseen.
