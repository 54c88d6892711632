Nottoway-XENG design review
===========================

The plan was reviewed before design work against the requirements, by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second reading of the plan added cases S1 to S5.
Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A strobe given with the first word of block n+1 arms new parameters
       four cycles later, while partition 3 still rotates channels 10 and 11
       of the last sample of block n. At a paced input no fixed strobe
       offset is right every block.
     - high
     - Two parameter sets per partition. ``ph_apply`` arms the idle set in all
       four partitions on one cycle. The router marks and holds the first
       word of each block until its strobe has been taken, and each ramp
       stage changes sets when the marked word reaches it, or at once on a
       second ``ph_apply`` while the design is stopped.
     - bench ``test=phase_step``: quarter-turn fringe step a block on one
       input of each partition, input paced at 24, 30 and 31 cycles a sample,
       every beat checked. RTL assertions in the partition: the set in use
       changes only on a marked word.
   * - R2
     - After reset and enable the first strobe applies the reset-value set,
       so the first block is rotated by zero phase.
     - medium
     - Enabling or resuming evaluation evaluates the set for the next block
       at once, or once a set armed by a strobe has come into use, and
       ``STATUS.SET_READY`` shows that it is loaded.
     - bench ``test=first_frame``: first frame after enable, and after pause
       and resume with a new polynomial, against the model.
   * - R3
     - Pause set after an evaluation has started lets AHB halves land between
       the evaluator's reads, so one block uses a mixed polynomial.
     - medium
     - Pause takes effect between evaluations. Software waits for
       ``STATUS.PAUSED_IDLE`` before it rewrites coefficients.
     - bench ``test=pause_sweep``: pause and rewrite at offsets 0 to 150
       cycles after a strobe, every applied set checked.
   * - R4
     - A resynchronized ``hresetn`` holds the slave in reset for the first
       address phase after release, so that write is acknowledged and lost.
     - high
     - The ``hclk`` domain is reset directly by ``hresetn``, timed as
       recovery and removal against the AHB budget. ``rst_n`` keeps its
       synchronizer.
     - bench ``test=reset_first``: a write in the first address phase after
       ``hresetn`` rises, read back, and a strobe and a word in the first
       cycle after the ``clk`` domain leaves reset. Sign-off recovery and
       removal slack of the routed top at every corner, worst removal
       +0.154 ns from ``hresetn`` at the fast corner (run r10).
   * - R5
     - The second stage of the reset synchronizer is a scan cell, so a flush
       pattern resets the whole design during shift.
     - high
     - In ``test_mode`` the synchronizer wrapper passes ``rst_n`` through,
       and the ``shift`` constraints hold both resets inactive.
     - ``make dft``: scan flush of the final netlists through all 20 chains,
       watching every partition's reset during shift. A copy with the
       synchronizer's bypass held off shows the failing case (every ``clk``
       chain returns zeros).
   * - R6
     - An accumulator swap without interlock overwrites a dump that is still
       draining while ``vis_ready`` is low.
     - high
     - A partition swaps only when its draining bank is empty. Until then its
       reader holds the next block, and back-pressure reaches ``in_ready``.
     - bench ``test=stall``: ``INTLEN`` 3 with ``vis_ready`` low for
       2,000 and 10,000 cycles, every beat checked, ``in_ready`` seen to fall.
   * - R7
     - ``hresetn`` alone during a pending coefficient write clears the held
       address and data, and the ``clk`` side writes a wrong word.
     - medium
     - The held registers have no reset. The ``clk`` side copies them on
       accept and completes every accepted request. After ``hresetn`` a new
       request starts only once the acknowledge reads low.
     - bench ``test=coef_reset``: ``hresetn`` at each ``hclk`` cycle of a
       coefficient write with the evaluator busy, then all 64 words read back.
   * - R8
     - The logic bands cannot hold their units and push the clock tap onto an
       SRAM.
     - medium
     - Bands A and B hold only what must sit at the SRAM pins. Band C holds
       the array. The write side, adders, readout and port logic go in the
       spine-side column. Band heights come from the first synthesis.
     - cell area per unit against each region (run record r05), and the
       floorplan check after placement (utilization per region and the
       centre inside band C).
   * - R9
     - Output budgets counted from the ``clk`` pin would cap insertion at
       about 3.4 to 3.8 ns.
     - none
     - Not a fault: port budgets count from the mean clock arrival at the
       port registers, and sign-off holds those registers near their mean.
       The ``in_`` and ``vis_`` port registers stand at the ends of the
       channel, next to their pins.
     - sign-off port budget and clock checks in ``func`` at both corners.
   * - S1
     - A strobe during a polynomial rewrite, between pause and the ready set
       that follows resume, would apply a stale or half-loaded set, or hold
       the block forever.
     - high
     - A strobe taken while paused or with no set ready releases the block
       with the set in use and sets the sticky ``STATUS.STROBE_ERR``. The
       interface specification states the rule.
     - bench ``test=first_frame``: a strobe during pause, after resume before
       the set is ready, and a second strobe.
   * - S2
     - Strobes have no back-pressure, so during a long output stall a
       strobe could arrive before the next set exists.
     - medium
     - The strobe for block k must come after the last word of block k-1 has
       been accepted. By then every partition has changed sets and the next
       set is loaded. A strobe that breaks the rule is an error, as in S1.
     - bench ``test=stall`` with strobes given by the rule during a long
       ``vis_ready`` stall.
   * - S3
     - At the 5.1 ns insertion limit the ``vis_`` output budget would leave
       no time after the port register's clock.
     - none
     - Not a fault: port budgets count from the mean arrival at the port
       registers, so insertion does not consume them. Clocking the port
       registers 0.6 ns earlier than the rest, as the case suggests, would
       fail sign-off's check that port registers sit near the mean. The insertion split between trunk,
       branches and partition tree is still budgeted in the port budget
       document.
     - sign-off port budget checks; flat timing at both corners.
   * - S4
     - ``hresetn`` alone clears the integration length while partitions
       compare against it, so the partitions swap at different blocks.
     - high
     - The ``clk`` domain captures the configuration at enable and holds it.
       ``hresetn`` reaches the datapath only as a synchronized disable,
       which stops all four partitions at the same block boundary.
     - bench ``test=reset_traffic``: ``hresetn`` alone near a block end with
       ``INTLEN`` 100.
   * - S5
     - ``rst_n`` asserted during a coefficient write can corrupt a word, and
       evaluation would then resume from the damaged memory.
     - medium
     - ``rst_n`` leaves the coefficient memory undefined, and the ``clk``
       domain acts on ``EVAL_EN`` and ``ENABLE`` only after it has seen them
       low, so software reloads the polynomials and enables again.
     - bench ``test=coef_reset``: ``rst_n`` during a coefficient write with
       evaluation on. The run found that the ``clk`` domain restarted from a
       ``CTRL`` value left high, which was fixed (run record r04).

Input flags (release 1.1)
-------------------------

The plan for input flags, added to the top as a functional ECO on the routed
top of release 1.0.1, was reviewed the same way. Rows E1 to E7 give its cases.
The runs named are those of release 1.1's record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The routed database has fill in every empty site, so with every start
       cell locked the new flops and gates find no site. Removing the fill
       makes sign-off count each filler as a removed start cell.
     - high
     - The ECO stage removes the fill before it places anything and fills
       again after routing.
     - the ECO log (every new cell placed, start cells checked in place after
       each legalisation); sign-off's ``frozen`` passes with the removed cone
       gates, the new flops and the new leaves as its only exceptions.
       Sign-off's comparison finds no change among the fill cells and refuses
       an exception that matches no change, so the fill is not listed.
   * - E2
     - An incremental route of the saved database is free to reroute the
       H-tree on TopMetal1 and TopMetal2 and move the tap arrivals.
     - high
     - The ECO holds the five H-tree nets as special wires while it routes,
       and rewrites them afterwards with the flow's own step, which compares
       the shapes.
     - ``make eco-checks``: the ECO'd DEF against release 1.0.1's H-tree
       view, row by row; tap spread at both corners in the clock report.
   * - E3
     - The 16 ``hclk`` flops stitched into a nearby ``clk`` chain mix clocks,
       and 16 ``clk`` flops in one chain unbalance the chains.
     - high
     - ``hclk`` flops go on the ``hclk`` chain alone, and the ``clk`` flops
       are shared out so that the three ``clk`` chains stay within one flop.
     - the floorplan check's chain rules on the ECO'd DEF; the scan flush
       through all 20 chains on the ECO'd netlist (359, 359, 358 and 169
       flops on the top's chains).
   * - E4
     - FLAG taken on the ENABLE rise during a stop zeroes input 0 in the rest
       of a frame that still drains; and a write in the access after the
       ENABLE write can be taken half old, half new. ``INTLEN`` of 1.0.1 has
       the second case too.
     - high
     - FLAG is taken with ``INTLEN`` when the run starts, a restart after a
       stop included, and software writes both only while ``ENABLE`` is low
       and ``RUNNING`` reads low.
     - bench ``test=flag_restart`` (the frame in flight against the
       unflagged model, the restarted run against the flagged one) and
       ``test=flag_race`` (every frame of the run against the old or the new
       FLAG, one of them for the whole run).
   * - E5
     - Sixteen new ``clk`` flops joined to the nearest leaves give them 9 to
       24 loads, over the fanout limit, and shift every sink on them.
     - high
     - The new flops get leaf buffers of their own on the parent nets, 8
       flops a leaf at most, listed under ``frozen``'s exceptions.
     - sign-off's electrical checks; the new leaves' arrivals beside the
       other leaves of their parent nets, and hold on every path into and
       out of the new flops at the fast corner, in flat timing.
   * - E6
     - CI grows by the ECO's incremental routing and antenna rounds.
     - low
     - None to the plan. CI runs the base, the ECO and its checks, with a
       bound of about 30 minutes.
     - the CI time in the README.
   * - E7
     - With ``files.synth`` the ECO stage's own netlist, ``equiv`` compares
       the layout with itself.
     - low
     - ``files.synth`` is the resynthesized patched RTL that the cones were
       copied from.
     - sign-off's ``equiv`` in the ECO's configuration.

The 135 MHz grade
-----------------

The plan for release 1.2, a 135 MHz grade of release 1.1's function in the
same outlines, was reviewed with its budgets worked again at 7.407 ns. Rows
G1 to G4 give its cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - With the read register's buffer gone and the macro clocked with its
       read register, a read path keeps +0.067 ns before any wire; the
       macro's own branch with 5% derates and a slow clock edge at the macro
       take more than that.
     - high
     - Read nets stay bare, and the partition's tree brings each 512x64 clock
       pin at least 0.15 ns ahead of its read registers at the slow corner,
       derates included, with a clock slew under 0.1 ns at the macro.
     - the grade's sign-off timing; the tree report's lead, slew and bare
       read nets of every 512x64 and the read paths' worst slack; the flat
       skew in the clock report (runs r35 and r37).
   * - G2
     - The figures that justify the grade time the partition alone, with
       budgets at its ports; ``rst_n`` recovery and the ``smp_`` words miss
       across the edge by the budgets of release 1.0.1.
     - high
     - Release 1.1's layout is timed flat at 7.407 ns first, every failing
       path listed by class, and the partition's budgets are derived from the
       measured edge arrivals.
     - run r16 (``make trial-135``); flat timing of the grade at both corners
       in both modes with every edge class listed (run r33).
   * - G3
     - A change for the grade in the partition's shared scripts would change
       release 1.0.1's partition with no check failing.
     - high
     - The grade's settings are files and variables of its own, with release
       1.0.1's defaults unchanged; the routed DEFs of both levels of release
       1.0.1 are held to recorded digests.
     - ``make base-check`` in CI and in ``make signoff``, and its run on a
       changed DEF, which fails.
   * - G4
     - Release 1.1's flat worst, the byte mask in front of ``smp_data`` at
       +1.044 ns, would miss by about 0.24 ns at 7.407 ns.
     - low
     - The grade synthesizes and lays out the patched top afresh, so the mask
       is placed and repaired with the rest.
     - run r16's top and edge classes; the grade's flat timing (run r33).

The low-power 135 MHz grade
---------------------------

The plan for release 1.3, a third implementation of release 1.1's function at
7.407 ns that draws at most release 1.1's power, was reviewed with the power
figures worked again at 135 MHz. Rows L1 to L4 give its cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - With the whole readout gated from the partition's own drain state,
       ``rdi_ready`` holds its last value with the gate off, so ``u_part2``
       and ``u_part3`` take upstream beats that are never queued, about four
       a frame, and the first frame's beats come out later than in release
       1.2.
     - high
     - The receiving side's ready, count and pointer registers stay on the
       free-running clock. Queue entries load only on their own write, and
       the output stage is gated from its own valid state and the valid
       word in front of it.
     - ``make side-by-side``: release 1.2's RTL and the power-patched RTL
       under the top's bench, every output compared each cycle, in CI, and
       its run on a readout gated from its drain state, which fails; the
       locked bench on the patched RTL and the grade's netlists.
   * - L2
     - ``rdo_last`` comes from the output skid, which has no reset and is
       known after reset only because it loads every idle cycle. Gated, it
       stays unknown until the first drain, and the collector copies it into
       ``vis_last`` while ``vis_valid`` is low.
     - medium
     - The output skid's word register has a reset, and so has the router's
       port word, which loaded every idle cycle too. Every other gated
       register without reset that reaches a control output loads only with
       its word, as in release 1.2, and is listed with its reason.
     - ``make reset-reach`` and its run on a skid without reset, which
       fails; the four-state reset check and the four-state runs with probes
       on the patched RTL and on the grade's netlists.
   * - L3
     - At the plan's figure of 1.2 to 2 uW for a gated flop, the listed
       measures save 3.0 to 4.1 mW a partition against 6.3 mW needed, and the
       top has no measure for its 0.5 mW.
     - medium
     - A flop draws about 5.6 uW on the free-running clock at 135 MHz and in
       proportion to its gate's duty behind one. The measures are listed
       with their savings at measured duty before any RTL change: 9.5 mW a
       partition and 2.8 mW in the top (run r38).
     - run r38's record; the power goals of both locked limits at sign-off.
   * - L4
     - Sign-off measures one partition instance, ``dut.u_part0``, and counts
       it four times. Once the readout is gated, ``u_part3`` works about four
       times as long as ``u_part0``, so a partition passed at 34.0 mW would
       draw more in the chip.
     - medium
     - The low-power grade's partition is measured on ``u_part3``, which
       forwards three upstream frames, and the record gives the other three
       instances' figures beside it.
     - the partition's power at sign-off on ``u_part3``;
       ``scripts/power_instances.sh`` for all four instances.
