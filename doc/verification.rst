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

Probes
------

Two rules of the specification can only be seen inside the design, and
sign-off's design check refuses a bench that binds to or names anything below
the top's ports. They are therefore checked by probes in their own file,
``tb/xeng_tb_probes.sv``, which ``tb/xeng_tb.f`` adds to the bench. The
four-state runs read that list, so they carry the probes (``make sim4`` on
the RTL, ``make sim4-netlist`` on both final netlists). Sign-off's design
check refuses binds in the design's own bench, so its bench and gate-level
runs leave the probes out. The partition's sign-off configuration adds the
bench with its probes as an extra bench of two runs (``test=workload`` and
``test=first_frame``), which sign-off's coverage and mutant runs include,
except at a release. The bench notes in its log whether the probes were
bound, and with them bound it also requires every probe to have run.

The probes bind to module names, which stay the same in the RTL and in the
final netlists, so the same file serves a netlist run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Where it is probed
     - How it is checked
   * - New phase parameters at most 5 cycles after the strobe, on the same
       cycle in all four partitions
     - ``ph_apply`` at the port of each ``xpart``
     - The bench counts ``clk`` edges from the one that takes ``blk_strobe``
       at the top's port to the one at which each partition takes
       ``ph_apply``. A strobe that the interface specification applies must
       reach all four partitions on one edge, at most 5 edges later. After
       any other strobe (evaluation off, paused, no set ready, or a second
       strobe for one block) ``ph_apply`` must stay low. The run prints the
       largest count as ``FIGURE apply_cycles``.
   * - An accumulator bank's enable is high only when the bank is accessed
       (specification, section on memories and wrappers)
     - ``A_MEN``, ``A_WEN`` and ``A_ADDR`` of each
       RM_IHPSG13_1P_512x64_c2_bm_bist whose instance name holds
       ``acc_bank``
     - Every cycle with the enable high must be a write, a read whose word
       is written back within 16 cycles, or a read of the next word of a
       dump, in address order from 0 to 479. An enable that stays high in an
       idle bank fails at its first idle cycle.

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
     - top: 99.3% of lines (915 of 921) and 98.5% of branches (406 of
       412). Partition, with the probed bench: 100% of lines and 99.0% of
       branches (run r13)
     - ``make bench``
   * - ``sample_cycles``
     - 59.977 with 8 array cells, against 480 / 8 = 60
     - ``test=workload``
   * - mutants, top level
     - 30 of 30 and 20 of 20 in control logic caught
     - ``make mutants``
   * - mutants, partition level
     - 30 of 30 and 20 of 20 in control logic caught; accumulator bank 0's
       enable stuck at 1 is caught by the probed bench's workload run. A
       release run, which reads the design's own bench alone, catches 19
       of 20
     - ``make mutants``, sign-off 1.6d
   * - four-state runs
     - 12 passed, 0 failed, one from a random start state
     - ``make sim4``
   * - four-state runs on both final netlists
     - 11 passed, 0 failed, every probe run (2.5 minutes)
     - ``make sim4-netlist``
   * - strobe to ``ph_apply``, with the probes
     - ``FIGURE apply_cycles 2``: every applied strobe (273 in the 12 RTL
       runs) reaches all four partitions on the edge 2 cycles after the
       one that takes the strobe, against the limit of 5, and no other
       strobe is followed by ``ph_apply``
     - ``make sim4`` (RTL) and ``make sim4-netlist`` (both final
       netlists), and once by hand with the final partition netlist under
       the top's RTL
   * - accumulator bank enables, with the probes
     - no cycle against the rule in any run; the workload run checks 15,360
       writes and 13,440 reads (3,840 of them dump reads) over the eight
       banks
     - the same runs
   * - bad-input runs of the probes
     - ``ph_apply`` a cycle late into ``u_part2`` (2, 2, 3 and 2 cycles),
       4 cycles late into all four, applied without a ready set, and bank 0's
       enable tied high in the RTL and in the partition netlist: each run
       fails
     - RTL and netlist copies outside the repository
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

* Accumulator bank 0's enable stuck at 1 changes no output in any cycle:
  the write enable still follows real requests, so the bank's contents never
  change, and the extra reads refresh an output register that both of its
  users sample only one cycle after a read of their own. Only the bank probe
  sees it, at the first idle cycle, so a release run of sign-off, which
  leaves extra benches out, counts it as a survivor (19 of 20 in control
  logic). The two lost-reset survivors of the first mutant run are caught by
  the reset sweep of ``test=reset_traffic``.
* The strobe-to-``ph_apply`` count and the bank enable rule are checked only
  where the probes are bound: the four-state runs on the RTL and on both
  final netlists, and the partition's extra bench in sign-off's coverage and
  mutant runs. Sign-off's own bench and gate-level runs leave both rules
  out, and the ``FIGURE apply_cycles`` line is not a sign-off figure. The assertion that the ramp stage changes sets only on a marked word
  is in the RTL and is not observable at the top's ports. The frames cover
  its effect.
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
