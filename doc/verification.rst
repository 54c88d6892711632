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

Release 1.2, the 135 MHz grade
------------------------------

The grade keeps release 1.1's function, so it keeps the patched bench, cases
and models unchanged. Its design descriptions run every entry of the bench
with ``+period_ns=7.407``, which the bench takes as the ``clk`` period, so
that sign-off's bench, gate-level runs and power workload run at 135 MHz.
``make sim4-135-netlist`` runs the same entries with the probes on both grade
netlists in the four-state simulator: 12 runs passed, with
``FIGURE apply_cycles 2`` (run r37). The scan flush through all 20 chains and
the reset check from an unknown state run on the grade's final netlists in
``make xeng-135-checks``; the scan flush bench holds release 1.1's chain
lengths, which the grade's top keeps.

Release 1.3, the low-power 135 MHz grade
----------------------------------------

Release 1.3 changes the RTL for power only, in ``eco/low_power.patch``, which
``make lp-src`` applies to a copy of release 1.1's patched sources in
``build/lp/src``. The bench, cases and models stay as locked for release 1.2,
and the grade's design descriptions run every entry at 7.407 ns. The
partition's description names ``dut.u_part3`` as its instance, so sign-off's
power workload reads the partition that forwards three upstream frames.

Three checks of the project's own stand beside the bench:

* ``make side-by-side`` compiles release 1.2's RTL and the patched RTL into one
  top, with every module renamed in each copy, and runs all twelve bench
  entries on it. The top's outputs come from the patched copy, and every output
  port of both copies is compared at each edge of its clock with four-state
  equality. ``vis_data`` and ``vis_last`` are compared only on beats, where
  ``vis_valid`` is high, because the gated output stage holds its last word
  while idle where release 1.2 keeps loading the idle queue head. A copy whose
  upstream FIFO is clocked from the partition's own drain state
  (``compare/bad_readout_gate.patch``) must fail, and does in 10 of the 12
  runs.
* ``make reset-reach`` lists every register without reset that reaches a
  control output of either level, and fails on a gated one that
  ``compare/reset_allow.txt`` does not list with its reason. A copy whose
  output skid has lost its reset (``compare/bad_output_reset.patch``) must
  fail on ``rdo_last``, and does.
* ``make lp-sim4`` runs the bench with its probes on the patched RTL in the
  four-state simulator, with one run from a random start state.

.. list-table::
   :header-rows: 1

   * - Check (release 1.3)
     - Result
     - Run
   * - side-by-side with release 1.2's RTL
     - 12 runs, 0 mismatches; the bad readout gate caught in 10 runs
     - ``make side-by-side``
   * - gated registers without reset at control outputs
     - partition 16 and top 58 registers without reset reach a control
       output; every gated one listed, the skid without reset caught
     - ``make reset-reach``
   * - bench and coverage, top
     - 16 of 16 items; 99.6% of lines and 98.7% of branches
     - sign-off 1.6d, ``xeng_135lp``
   * - bench and coverage, partition through the top
     - 15 of 15 items; 100% of lines and 98.9% of branches
     - sign-off 1.6d, ``xpart_135lp``
   * - mutants
     - partition and top each 29 of 30 and 20 of 20 in control logic
       caught; both survivors are in the new clock gates (see Weaknesses)
     - sign-off 1.6d
   * - four-state runs with probes, patched RTL
     - 13 passed, 0 failed, ``FIGURE apply_cycles 2``
     - ``make lp-sim4``

Release 1.1 bench
-----------------

Release 1.1 adds input flags to the routed top as an ECO, so the changes to
the bench, the models and the cases travel in ``eco/flags.patch`` together
with the RTL. ``make eco-src`` applies the patch to a copy of the frozen
sources, and ``make eco-bench`` and ``make eco-mutants`` run that copy through
sign-off. The bench's own model takes ``FLAG`` with ``INTLEN`` at the start of
each run and zeroes the samples of flagged inputs before the rotation, as the
Python model does. Beside the comparison with the model, the bench checks every
beat whose product involves a flagged input to be exactly zero.

Sign-off allows twelve runs, so the four new tests share one run. ``+test=``
takes a list separated by commas, and every test after the first starts from
both resets with the bench's usual stream. Every run starts in the repository
root, so the ``model_case`` run reads the patched cases through
``+cases=build/eco/src/tests/cases``.

Two cases of the running rules are tested with a FLAG write outside the
software rule. In case E4 (a) software clears ``ENABLE``, writes ``FLAG`` and
sets ``ENABLE`` again during the last block of an integration, so the rise
arrives while the run is stopping. In case E4 (b) software sets ``ENABLE`` and
writes ``FLAG`` in the very next access, while ``RUNNING`` still reads low.

.. list-table::
   :header-rows: 1

   * - Run (release 1.1)
     - What it covers
   * - ``test=ahb``
     - as in release 1.0.1, except that the sweep of unmapped addresses
       writes 0x01C in place of 0x014, which is now ``FLAG``
   * - ``test=model_case``
     - also the ``flagged`` case, with inputs 3, 4, 8 and 15 flagged, one in
       each group
   * - ``test=flag_register``
     - ``FLAG`` reset value, walking one and walking zero over all 32 bits
       with bits 31:16 reading zero, writes to ``FLAG`` and to the other
       registers that leave each other unchanged, eight unmapped addresses
       near 0x014, a pipelined burst, a refused byte write, and ``hresetn``
   * - ``test=flag_patterns``
     - one integration each with ``FLAG`` 0000, 2004 (one input in each
       half), A599 (several in each half), FFFF (all 16) and 0000 again, each
       written while stopped and taken at the start, every beat against the
       model and 7,608 beats of flagged inputs checked zero
   * - ``test=flag_restart``
     - case E4 (a) with ``FLAG`` 0001. The frame in flight must equal the
       model without flags and the two frames of the restarted run the model
       with ``FLAG`` 0001. The run fails if the last block has ended before
       the rise.
   * - ``test=flag_race``
     - case E4 (b), twice: pipelined (0000 to 8001) and one cycle later
       (8001 to 0660). Every frame of the run must match the model with the
       old ``FLAG`` or with the new one, the same for all its frames. A
       ``STATUS`` read right after the write must show ``RUNNING`` low. A
       further ``FLAG`` write during each run must change only the read-back.
   * - ``test=flag_register,flag_patterns,flag_restart,flag_race``
     - the four tests above in one sign-off run, in that order

In this bench's timing the pipelined race takes the new ``FLAG`` and the other
takes the old one, so both outcomes are seen.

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

Release 1.1 results
-------------------

The patched copy was checked on its own, and the frozen bench was run again
with ``make bench`` to show that release 1.0.1 is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - bench, patched top
     - 16 of 16 items, 12 runs, 21.9 s of simulation
     - ``make eco-bench``, sign-off 1.6d
   * - coverage, patched RTL
     - 99.6% of lines (924 of 928) and 98.8% of branches (412 of 417)
     - ``make eco-bench``
   * - mutants, patched top
     - 30 of 30, one more proved equivalent, and 20 of 20 in control logic
       caught. None of the draw fell in the flag register, its capture or
       the mask.
     - ``make eco-mutants``, sign-off 1.6d
   * - reference model self-checks, patched copy
     - 15 passed, 0 failed
     - ``python3 model/test_model.py`` in ``build/eco/src``
   * - four-state runs with the probes, patched RTL and ECO'd netlist
     - 13 runs on the RTL, a random start included, and 12 on the ECO'd
       netlist with the partition's, all passed; ``FIGURE apply_cycles 2``
     - ``make eco-sim4``, ``make eco-sim4-netlist``, on the build of run r15
   * - ECO'd top: floorplan check's chain rules, scan flush through all 20
       chains, reset from an unknown state
     - pass; chains 359, 359, 358 (``clk``) and 169 (``hclk``)
     - ``make eco-checks``, run r15
   * - ECO'd top: equivalence with the patched RTL, and sign-off's ``equiv``
       against the resynthesized patched netlist
     - proved
     - ``make eco-checks`` and ``make signoff``, run r15
   * - ECO'd top: H-tree against release 1.0.1's view, abstract against
       release 1.0.1's
     - 51 rows, 0 failed; LEF equal, comments aside
     - ``make eco-checks`` and ``make -f tools/eco.mk eco-lef``, run r15
   * - bad-input runs of the ECO's own checks
     - each fails: the base DEF digest on a DEF with one row moved
       (``eco-base-check``), the list of changed points on a report that
       the checker ended equivalent and on one that lists fewer points than
       it found (``eco_points.py``), the committed ``[frozen]`` table against
       one generated from a report short of one removed cell, the ECO'd
       abstract against release 1.0.1's on a layout whose ``hresetn`` net
       took a new load (``eco-lef``), and the new-flop report of flat timing
       on a pattern that matches no flop. The new-flop report's failure on a
       negative slack was not seen on a bad layout.
     - by hand, on the build of run r15 (the abstract on an earlier ECO
       layout of the working build)
   * - bad-input runs of the new checks
     - each fails: byte field 7 of both halves never masked (model
       comparison and zero check, ``flag_patterns`` and ``model_case``),
       ``FLAG`` reset to 1 and bits 31:16 reading ``FLAG`` again, 0x01C
       decoded as ``FLAG`` and a ``FLAG`` write also writing ``SKYCHAN``
       (``flag_register``), ``FLAG`` followed in every cycle
       (``flag_restart`` and ``flag_race``), ``FLAG`` taken on every rise of
       ``ENABLE`` (``flag_restart``), the bench's model without flags
       (``model_case`` against the ``flagged`` case), and the bench's setup
       checks with the writes after the last block and a changed pattern
     - RTL and bench copies outside the repository

Idle switch, scan capture and hold buffer checks
------------------------------------------------

These checks cover the idle switch of the phase sets, the clock gates in scan
capture and the partition's hold buffer share. Run r41 ran them on every
release's layouts. The tables above give each release's results at its own
release run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - bench test ``armed_wait``: a strobe taken while the design stops or
       is stopped, its first word held back, then a new evaluation by a
       ``PAUSE`` clear, by an ``EVAL_EN`` restart with a new ``EPOCH`` and
       ``SKYCHAN``, and by ``EVAL_EN`` after ``hresetn`` alone; ``SET_READY``
       within 216 ``clk`` and 17 ``hclk`` cycles, then the waiting block and
       the next two as one integration against the model
     - passes at releases 1.0.1, 1.1 and 1.3, ``SET_READY`` 560 ns (512 ns
       at 135 MHz) after the write; fails on the RTL before the fix at all
       three (``SET_READY`` still low after 32 us, ``STATUS`` 02), and on a
       first fix that re-armed the set (an assertion, or wrong frames
       without assertions)
     - ``make bench``, ``make eco-bench``; the patched copies run it within
       their flag run, since sign-off takes at most twelve runs
   * - apply probe with the idle switch: an extra ``ph_apply`` only on one
       edge in all four partitions, with a strobe's set armed and its first
       word not taken, every partition stopped the cycle before
     - 13 four-state runs passed at releases 1.0.1, 1.1 and 1.3,
       ``FIGURE apply_cycles 2``, with 3, 6 and 6 idle switches checked; an
       apply 4 cycles late, one partition's apply a cycle late, and an idle
       switch while stopping each fail
     - ``make sim4``, ``make eco-sim4``, ``make lp-sim4``
   * - partition unit bench, ``+idle_apply``: an apply while a set is armed
       changes the set at once, ``sts_set`` follows two cycles later, and
       the marked first word does not change it again
     - passes; six mutants of the new branch fail it, two of which pass
       without it
     - run by hand in Verilator and the four-state simulator
   * - scan capture, final netlists: 16 random patterns with ``test_mode``
       high, one capture clock each with ``scan_en`` low, in two good copies
       and one whose gate has its ``GATE`` pin tied to 0; a flush first
       measures every chain against the lengths traced from the netlist
     - the partition's ``u_cg_array`` stuck enable changes 16 of 16
       responses (4,974 bits), the top's evaluator gate 13 of 16; on the
       layouts before the fix 0 of 16 at both, and the check fails; a copy
       whose test enable is tied high fails as it must
     - ``make dft``, ``make eco-checks``, ``make xeng-135-checks``,
       ``make xeng-135lp-checks``
   * - hold buffer share in the partition's tree report
     - 2.81%, 3.08% and 2.47% of cell area at releases 1.0.1, 1.2 and 1.3,
       against 10%; a run at a 0.5% limit fails
     - ``make xpart-tree``, the grades' partition builds
   * - scan flush, final netlists
     - chains 16 x 1,170, 353, 354, 354 and 153 at release 1.0.1, and 359,
       359, 359 and 169 at release 1.1, with the idle switch's flop
     - ``make dft``, ``make eco-checks``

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
* Release 1.1 (input flags). Which ``FLAG`` a racing start takes depends on
  the phase of ``hclk`` against ``clk``. The bench tries two access timings
  at one phase and accepts either value, so it shows that a run keeps one
  value, not where the boundary lies.
* Release 1.1. No mutant of the draw fell in the flag logic, so the mutant
  figures say nothing about it. The bad-input runs above stand in for them.
  The four-state runs of the patched bench with its probes
  (``make eco-sim4``, ``make eco-sim4-netlist``) came after the release run
  r15, on its ECO'd netlist.
* The reset check from an unknown state sees only registers whose unknown
  value lasts: a lost reset on a register that idle clocking makes known,
  such as the ``vis_valid`` flop, goes unseen.
* Release 1.3. Two mutants in the new clock gates survive, because a gate that
  opens more often or earlier than it must changes power, not function.
  In the top's run, the test enable stuck at 1 at the phase load gate of
  ``u_part2`` keeps that gate open, and the load registers take each
  ``ph_data`` word whether valid or not. In the partition's run, the array
  clock inverted at one cell's result gate loads that result half a cycle
  early, and the result holds until the accumulator reads it. The bench reads
  ports only. A test of the gates' activity would catch both, and none is
  written.
* Release 1.3. The side-by-side run compares the visibility payload only on
  beats, so a change to ``vis_data`` or ``vis_last`` while ``vis_valid`` is
  low goes unseen, as the interface specification leaves them undefined
  there. It samples at clock edges only, and the bench holds ``test_mode``
  and ``scan_en`` low, so the gates' test inputs are exercised by the scan
  flush and the scan capture run alone.
* Scan test enable. ``scan_en`` stuck at 1 in the top's gate test enable
  (``test_mode && scan_en``) survives the top's mutant runs of releases
  1.0.1 (29 of 30) and 1.3 (28 of 30), since function holds ``test_mode``
  low. The scan capture run would see it on a
  netlist but is no part of the mutant run.
* Idle switch. Two mutants of ``idle_switch_sent``, its guard removed or the
  flag always clearing, give repeated idle switches whose end state comes
  out right, so only the apply probe sees them. The probes run in the
  four-state runs and in the partition's extra bench, and sign-off's own
  bench and the partition's sign-off runs do not run ``armed_wait``. The
  partition's unit bench with ``+idle_apply`` runs in no make target.
* Scan capture. The scan capture run covers one gate a run with random patterns
  in zero-delay models. A gate whose enable random state rarely raises needs
  more patterns: a low-power FIFO entry gate was seen in 1 of 64.
* Scan enable timing. Neither sign-off mode times ``scan_en`` into the gates' test
  enables or the scan flops' selects, since both hold it constant; the
  integration notes ask for it to change only at a falling clock edge.
