r15: release 1.1, input flags by ECO on the routed top of release 1.0.1
=======================================================================

Run r15 rebuilt both levels of release 1.0.1 on a fresh clone at commit
``64514ec``, ran the input-flag ECO on the top's routed database, and ran
``make signoff`` (the partition, the base top and the ECO'd top),
``signoff run NAME.toml --release`` for all three, ``make views`` and
``make drc-full``. The partition and its layout are release 1.0.1's. The
figures of the ECO stage below come from the same scripts in the working
build, whose ECO'd DEF is the same as the release run's (digest
``3bf656452fc4fd26``, header lines left out).

The change
----------

The RTL change is in ``eco/flags.patch``: the ``FLAG`` register at 0x014 in
the AHB slave, its copy ``cfg_flag`` taken with ``cfg_intlen`` when a run
starts, and a byte mask in front of the router's ``smp_data`` register. The
patched copy was synthesized with the top's own script (5,881 cells against
5,734, as sign-off counts them). The synthesis is flat, so the netlist changed well beyond the patch:
a cell-by-cell comparison is of no use, and the changed points come from the
equivalence checker and the cone copy instead.

The checker, with the base and patched netlists' registers paired by name,
listed three points that differ (the data inputs of ``u_ahb.select[2:0]``,
where the new address decodes) and 80 that rest on registers without a
partner. The patch script found the same 80 from the netlist's structure
(``smp_data[63:0]`` and ``hrdata[15:0]``, which read the new registers), so
83 targets changed and 32 registers are new. Random simulation of 8,192
biased vectors alone had missed the three ``select`` points, since the new
decode needs one address out of 4,096.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - changed targets (register data pins and outputs)
     - 83
   * - new registers (``u_ahb.flag[15:0]``, ``u_control.cfg_flag[15:0]``)
     - 32
   * - copied gates, with three buffers off full nets
     - 326
   * - base nets reused, each proved by exhaustive comparison over its cone's
       inputs, no more than two cells deeper than its twin, and with a load
       to spare
     - 326
   * - base gates swept with the old cones
     - 180
   * - leaf buffers of the new flops
     - 4
   * - buffers of the electrical repair of the new nets
     - 20
   * - buffers and sizes of the setup repair round
     - 119 added, 22 of the ECO's own cells resized

The size of the change C, the patch's gates and registers, is 358 cells. The
specification's targets follow from it, and sign-off's ``frozen`` check gave
these figures with every goal met:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run r15
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_added``
     - 1.5 C = 537
     - 501
   * - ``cells_removed``
     - C = 358
     - 180
   * - ``nets_rerouted``
     - 4 C = 1,432
     - 1,342

Faults found on the way
-----------------------

The first ECO layout missed flat setup by 5.05 ns on ``smp_data``. Each
later layout changed what the paths showed, and the table gives the worst
flat setup slack (slow corner, ``func``) after each step.

.. list-table::
   :header-rows: 1

   * - Step
     - Cause read from the paths
     - Flat setup
   * - first layout: new cells at the centre of their neighbours, no repair
     - copied gates drove 0.1 to 0.2 pF of wire with 1x cells, since the
       patched netlist comes unbuffered from synthesis
     - -5.048 ns
   * - electrical repair of the new nets, the base's cells and nets held
     - the new nets' fanout and slew; the path still ran through a base net
       at the end of a chain of eleven repair buffers, 6.6 ns after the clock
       edge, where the patched netlist had the signal one gate from a
       register
     - -1.409 ns
   * - reuse refuses a base net more than two cells deeper than its twin
     - the copied gates now start from the register; wires between new cells
       were still long
     - -1.247 ns
   * - the technology LEF's wire capacitance in the estimates, setup repair at
       placement
     - the estimate read +1.2 ns, since the LEF's area and edge capacitance
       (1.0e-4 pF/um) leave out the coupling that sign-off extracts
     - -2.369 ns
   * - new flops placed beside their loads alone
     - ``cfg_flag`` had been pulled towards the AHB slave, whose ``FLAG`` it
       copies across the clocks with no timed path, and the mask gates with
       it, 300 to 400 um from the router
     - -1.818 ns
   * - capacitance a micron from the base's slow-corner extraction
       (1.7e-4 pF/um over the base's wires)
     - the estimate still read +0.5 ns: placement estimates miss the detours
       of the crowded channel
     - -1.209 ns
   * - a repair round on the routed ECO's own extraction, which is sign-off's
       at the slow corner, sizing and buffering the ECO's cells alone
     - none left
     - +1.044 ns

Sign-off then found three faults that the flow's own checks had not:

* 103 nets had partial parasitics. The new registers were created with bare
  brackets in their names, where the base's hold them escaped, so DEF
  readers took ``cfg_flag[5]`` for a bus bit and lost the pins. The
  registers now get the base's escaped names.
* Fanout of 9 to 18 on base nets, where reused nets took new loads after
  gates on them were kept alive by later reuse. The patch is now built in two
  passes: the first finds the gates that die, the second gives their loads
  back and reuses none of them.
* 23 ports met new logic with no buffer, where the port's own net had been
  reused. Port nets are no longer candidates. A register or port whose
  copies are full gets a buffer of its own off a copy, and off the port's
  net only as a last resort, since a load there changed the ``hresetn`` pin's
  antenna figures in the LEF.

The incremental global route is started before the first edit, so that it
follows every change; started after them, it left new nets without guides.

Before and after
----------------

Run r14 is release 1.0.1, the ECO's base. The figures are flat over both
levels at sign-off's RC corners (maximum RC slow, minimum RC fast) in
function mode unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - flat setup, slow
     - +1.132 ns
     - +1.044 ns
   * - flat hold, fast
     - +0.075 ns
     - +0.073 ns
   * - partition to partition, hold fast
     - +0.512 ns
     - +0.512 ns
   * - top to partition, hold fast
     - +0.318 ns
     - +0.324 ns
   * - partition to top, hold fast
     - +0.236 ns
     - +0.224 ns
   * - ``ph_apply``, setup slow / hold fast
     - +5.862 / +0.423 ns
     - +5.851 / +0.427 ns
   * - ``ph_`` bus, setup slow / hold fast
     - +3.998 / +0.354 ns
     - +3.987 / +0.355 ns
   * - readout hops, setup slow / hold fast
     - +4.538 / +0.512 ns
     - +4.530 / +0.512 ns
   * - new flops, every path in and out, setup slow / hold fast
     - none
     - +4.425 / +0.166 ns (``shift``: +6.560 / +0.166 ns), no path untimed
   * - tap spread, slow and fast
     - 0 ps
     - 0 ps
   * - insertion, slow / fast
     - 2.036 / 0.853 ns
     - 2.038 / 0.857 ns
   * - skew, slow / fast
     - 0.374 / 0.155 ns
     - 0.367 / 0.157 ns
   * - top's clock pins
     - 1,061
     - 1,077 (``clk`` sinks, 16 of them new)
   * - top setup / hold, sign-off with the partition views
     - +1.285 / +0.075 ns
     - +1.061 / +0.073 ns
   * - top hold buffers, share of cell area
     - 0.57%
     - 0.54%
   * - top static IR drop
     - 0.62%
     - 0.62%
   * - power at the workload, typical
     - 143.2 mW
     - 143.5 mW
   * - top cell area
     - 138,845 um2
     - 144,058 um2

The clock reaches the new leaves' flops 9 to 17 ps after the latest arrival at
the other leaves of the same parent net at the slow corner, and 4 to 9 ps
after it at the fast corner (flat timing, ``new leaves`` lines).

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Before
     - After
   * - 16
     - ``clk``
     - 353
     - 359
   * - 17
     - ``clk``
     - 353
     - 359
   * - 18
     - ``clk``
     - 354
     - 358
   * - 19
     - ``hclk``
     - 153
     - 169

The 16 ``hclk`` flops sit on chain 19 alone, and the ``clk`` chains stay
within one flop. The floorplan check's chain rules pass on the ECO'd DEF and
the scan flush passes through all 20 chains on the ECO'd netlist.

Release runs
------------

On the fresh clone of ``64514ec`` (excerpts in ``r15_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff``
     - ``SIGNOFF PASS xpart`` (30 checks), ``SIGNOFF PASS xeng`` (31) and
       ``SIGNOFF PASS xeng_eco`` (32, ``frozen`` and the ECO's goals
       included, records compared); boundary antennas 0 violations on both
       tops' GDS; the base DEF's digest equal to release 1.0.1's, and the
       ECO'd DEF's equal to the working build's
     - 68 minutes (4,064 s)
   * - ``signoff run NAME.toml --release -j 4``, three side by side
     - SIGNOFF PASS for ``xpart``, ``xeng`` and ``xeng_eco``
     - 24 minutes (1,438 s)
   * - ``make views``
     - 0 failed; the ECO'd top's SDC views read back within 0.5 ps of
       sign-off's port slacks; its GDS box (0, 0) to (2608.32, 2646.00) um,
       exactly the LEF outline
     - 164 s
   * - ``make drc-full``
     - 0 markers at all three (``xpart``, ``xeng``, ``xeng_eco``), the kit's extra rules included
     - 34 minutes (2,012 s)
   * - CI (``.ci/run``) on a clean clone of ``64514ec``
     - ``ci: 14 passed, 0 failed``
     - 25 minutes (1,505 s), beside the release runs

``make signoff`` also ran the ECO's own checks (``make eco-checks``): the
floorplan check's chain rules, the equivalence of the ECO'd netlist with the
patched RTL, the H-tree against release 1.0.1's view (51 rows, 0 failed),
the scan flush through all 20 chains and the reset check from an unknown
state. The comparison of the ECO'd abstract with release 1.0.1's was left
out of ``make eco-checks`` at ``64514ec`` by a slip in the Makefile; it was
run on the release build by hand (``make -f tools/eco.mk eco-lef``: equal,
comments aside, 3,704 lines) and is part of ``make eco-checks`` from the
next commit on.


What was not checked
--------------------

* The four-state runs of the patched bench with its probes were not part of
  the release run. They were run afterwards on its ECO'd netlist by the
  targets that commit ``9fac93f`` adds (``make eco-sim4``,
  ``make eco-sim4-netlist``): 13 runs passed on the patched RTL, a random
  start included, and 12 on the ECO'd netlist with the partition's, with
  ``FIGURE apply_cycles 2`` in both.
* No mutant of the draw fell in the flag logic; the bad-input runs of the
  verification document stand in for them.
* The setup repair round times at the slow corner only. Hold at the fast
  corner was read in flat timing and needed no repair.
* Everything listed under release 1.0.1 and 1.0 stands.
