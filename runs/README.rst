Runs
====

One row a run that decided something. Slacks are at the slow corner
(1.08 V, 125 C) in mode ``func``, with 5% derates and 0.26 ns of setup
uncertainty, ideal clocks and placement parasitics up to run r05. From run
r06 on they are sign-off's, on extracted wires with the clock tree, and the
hold column gives the worst corner. Area is standard-cell area, macros and
partitions left out. Overflow is that of global routing after its repairs,
and DRC counts the router's checker.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - ``xpart``, 16 array cells
     - detailed placement
     - -0.140
     - -2.224
     - not read
     - not run
     - not run
     - 587,588 after scan swap
     - ``r01_first_synthesis.rst``
   * - r02
     - ``xpart``, 8 array cells
     - detailed placement
     - +0.083
     - 0
     - -0.68 (357 SRAM data inputs, repair comes with the clock tree)
     - not run
     - not run
     - 485,849
     - ``r02_partition_placed.rst``
   * - r03
     - ``xeng``
     - detailed placement
     - +0.02
     - 0
     - +0.10
     - not run
     - not run
     - 125,942
     - ``r03_top_placed.rst``
   * - r05
     - ``xpart``, square outline
     - detailed placement
     - +0.736
     - 0
     - -0.68 (324 SRAM data inputs, repair comes with the clock tree)
     - not run
     - not run
     - 484,512
     - ``r05_square_outline.rst``
   * - r05
     - ``xeng``, square outline
     - detailed placement
     - +0.54
     - 0
     - +0.24
     - not run
     - not run
     - 126,459
     - ``r05_square_outline.rst``
   * - r06
     - ``xpart``, routed
     - GDS
     - +0.866
     - 0
     - +0.090 (fast corner)
     - 4 gcells, 1 or 2 tracks
     - 0
     - 517,451
     - ``r06_partition_routed.rst``
   * - r07
     - ``xeng``, H-tree and clock tree
     - global route, overflowing
     - +0.599 (global-route estimate, not sign-off)
     - 0
     - +0.043 (fast corner, partition views)
     - 1,483 tracks on 319 gcell edges
     - not run
     - 137,889
     - ``r07_top_clock.rst``
   * - r08
     - ``xeng``, complete port-register fences
     - global route, overflowing by one track
     - +1.158 (global-route estimate, not sign-off)
     - 0
     - +0.048 (fast corner, partition views)
     - 1 track on 1 gcell edge
     - not run
     - not read
     - ``r08_channel.rst``
   * - r09
     - ``xeng``, routed
     - GDS with the four partitions
     - +1.290 (flat, extracted)
     - 0
     - +0.096 (flat, fast corner)
     - 2 tracks over the reserve on 1 gcell edge, free tracks left
     - 0
     - 138,092
     - ``r09_top_routed.rst``
   * - r10
     - ``xpart`` and ``xeng``, whole sign-off
     - SIGNOFF PASS at both levels
     - +0.866 / +1.331
     - 0
     - +0.090 / +0.068 (fast corner)
     - as r06 and r09
     - 0 / 0
     - 517,451 / 138,092
     - ``r10_signoff.rst``
   * - r11
     - ``xpart`` and ``xeng``, global-route causes
     - GDS with the four partitions
     - +1.124 (flat, extracted)
     - 0
     - +0.098 (flat, fast corner)
     - 0 at both levels
     - 0 / 0
     - not read
     - ``r11_global_route.rst``
   * - r12
     - ``xpart`` and ``xeng``, recorded sign-off
     - SIGNOFF PASS at both levels, figures recorded
     - +1.133 / +1.273
     - 0
     - +0.081 / +0.076 (fast corner)
     - 0 at both levels
     - 0 / 0
     - 511,385 / 138,337
     - ``r13_release.rst``
   * - r13
     - ``xpart`` and ``xeng``, release 1.0
     - SIGNOFF PASS at both levels, normal and ``--release``
     - +1.133 / +1.273
     - 0
     - +0.081 / +0.076 (fast corner)
     - 0 at both levels
     - 0 / 0
     - 511,385 / 138,337
     - ``r13_release.rst``
   * - r14
     - ``xpart`` and ``xeng``, release 1.0.1
     - SIGNOFF PASS at both levels, normal and ``--release``
     - +1.133 / +1.285
     - 0
     - +0.081 / +0.075 (fast corner)
     - 0 at both levels
     - 0 / 0
     - 511,385 / 138,845
     - ``r14_release_1_0_1.rst``
   * - r15
     - ``xpart``, ``xeng`` and the ECO'd ``xeng``, release 1.1
     - SIGNOFF PASS at all three, normal and ``--release``
     - +1.133 / +1.285 / +1.061
     - 0
     - +0.081 / +0.075 / +0.073 (fast corner)
     - 0 at all three
     - 0 / 0 / 0
     - 511,385 / 138,845 / 144,058
     - ``r15_release_1_1.rst``
   * - r16
     - release 1.1, flat, at 7.407 ns
     - timing of run r15's layout
     - -0.244
     - -47.049
     - +0.073
     - as run r15
     - as run r15
     - as run r15
     - ``r16_flat_trial_135.rst``
   * - r17 to r31
     - ``xpart``, 135 MHz grade
     - GDS
     - +0.264 (r31)
     - 0
     - +0.083 (r31)
     - 3 tracks, with free tracks (r31)
     - 0
     - 507,617 (r31)
     - ``r17_grade_partition.rst``
   * - r32 to r34
     - ``xeng``, 135 MHz grade, flat over both levels
     - GDS
     - +0.159 (r34, flat)
     - 0
     - +0.083 (r34, flat)
     - 4 tracks, with free tracks (r34)
     - 0
     - 140,380 (r34)
     - ``r32_grade_top.rst``
   * - r35 to r37
     - ``xpart`` and ``xeng``, 135 MHz grade, flat over both levels
     - GDS
     - +0.255 (r37, flat)
     - 0
     - +0.073 (r37, flat)
     - 3 tracks (r35) and 2 tracks (r37), with free tracks
     - 0
     - 507,622 and 142,320 (r35, r37)
     - ``r35_grade_skew.rst``
   * - r38
     - release 1.2's ``xpart_135`` and ``xeng_135``, power
     - analysis of runs r35 and r37
     - not changed
     - not changed
     - not changed
     - not changed
     - not changed
     - not changed
     - ``r38_power_analysis.rst``
   * - r39
     - ``xpart_135lp``, low-power grade
     - GDS, ``SIGNOFF PASS xpart_135lp``
     - +0.364
     - 0
     - +0.110
     - 0, no allowance
     - 0
     - 468,792
     - ``r39_lowpower_partition.rst``
   * - r40
     - ``xeng_135lp``, low-power grade
     - GDS, ``SIGNOFF PASS xeng_135lp``
     - +0.615 (flat +0.364)
     - 0
     - +0.118 (flat +0.100)
     - 0, no allowance
     - 0
     - 138,810
     - ``r40_lowpower_top.rst``
   * - r41
     - every level of every release, laid out again with the armed-set and
       scan-capture fixes
     - GDS, ``SIGNOFF PASS`` for all seven configurations
     - tops +1.503, +0.115, +0.200, +0.227 (flat +1.217, +0.115, +0.189,
       +0.214)
     - 0
     - tops +0.055, +0.054, +0.075, +0.111 (flat +0.043, +0.041, +0.076,
       +0.090)
     - 0 at both levels but release 1.2's top, 1 track within its allowance
     - 0
     - partition 511,310 (release 1.0.1), top 137,720 (release 1.3)
     - ``r41_fixes.rst``

The pictures are generated by the flow's picture scripts
(``flow/common/save_picture.tcl`` for the partition, ``flow/xeng/picture.tcl``
for the top, ``flow/xeng/clock_picture.tcl`` for the top's clock structure)
by ``make pictures``: ``xpart_placed.png`` and ``xeng_placed.png`` from the
placed DEFs, ``xpart_routed.png`` and ``xeng_routed.png`` from the final
DEFs, and ``xeng_clock.png`` (the H-tree in red, the top's own clock tree in
cyan) from the top's final DEF, all of the layouts of run r14.
``xeng_eco_routed.png`` shows the ECO'd top of run r15, and
``xeng_eco_cells.png`` (``flow/xeng/eco_picture.tcl``) its cells that the
base lacks, highlighted over the region that holds them. ``xpart_135_routed.png``
and ``xeng_135_routed.png`` show the 135 MHz grade's routed partition (run r35)
and top (run r37), and ``xpart_135lp_routed.png`` and ``xeng_135lp_routed.png``
the low-power grade's (runs r39 and r40). From run r41 every picture shows
the layouts of run r41.

Bench and mutant results are summarized in the verification document, and
``r04_reset_edge.rst`` records the fault that the bench's reset runs found.

``signoff.csv`` is written by ``signoff run NAME.toml -j 8 --record``, for
both levels in run r12, for the top again on the layout of run r14 and for
the ECO'd top (``xeng_eco``) on the layout of run r15, for the grade's
partition and top (``xpart_135``, ``xeng_135``) on the layouts of runs r31 and
r34 and again on those of runs r35 and r37, and for the low-power grade
(``xpart_135lp``, ``xeng_135lp``) on those of runs r39 and r40, for all seven
configurations on the layouts of run r41, and holds the figures that later whole runs are compared with. ``r06_signoff_xpart.txt``, ``r09_clock_and_flat.txt``,
``r10_signoff_xeng.txt`` and ``r13_signoff.txt`` are excerpts of the reports
of those runs; ``r15_signoff.txt``, ``r34_signoff.txt`` and ``r37_signoff.txt``
are those of the release runs of releases 1.1 and 1.2 on fresh clones.
