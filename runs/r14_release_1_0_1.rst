r14: release 1.0.1, views at sign-off's RC corners and the top inside its abstract
==================================================================================

Run r14 rebuilt both levels on a fresh clone at commit ``6da69d0`` and ran
``make signoff``, ``signoff run NAME.toml --release`` at both levels,
``make views`` and ``make drc-full``. The figures before the release run
come from the same flow in the working build, whose layouts are the same. The partition's layout is the one of
release 1.0; its extraction and timing views are new. The top was laid out
again with its edge rows trimmed and the new partition views.

Top GDS beyond its abstract
---------------------------

The top's GDS of run r13 reached from (-0.24, -0.63) to (2608.56, 2646.63) um
against the LEF outline (0, 0) to (2608.32, 2646.00). The core was the whole
die, so the rows of the spine started on the south edge and ended on the
north edge, and the channel rows ran from the west edge to the east edge. A
cell's Metal1 rails are centred on its row boundary, so every cell in the
two edge rows put half a rail (0.22 um) and its contacts outside the die,
and the grid's via stacks on those rails took two TopMetal1 ``VSS`` stripes
0.63 um past the edges. On the west and east edges the N-well of the cells
at the channel ends reached 0.24 um out.

The fix is in the row cut (``flow/xeng/tapcell.tcl``): the rows on the south
and north edges are dropped and each row that ends on the west or east edge
loses one site there. The outline, the core area and the grid's offsets are
unchanged::

    tapcell: dropped 2 rows on the south and north edges, trimmed 12 rows on the west and east edges

The views check now fails when a GDS shape lies outside its LEF outline. On
the GDS of run r13::

    xeng.gds: top cell xeng, 2608.80 x 2647.26 um, box (-0.240, -0.630) to (2608.560, 2646.630), LEF (2608.32, 2646.0)
    FAIL  .../xeng/xeng.gds: the cell's box (-0.240, -0.630) to (2608.560, 2646.630) reaches beyond the abstract's outline (0, 0) to (2608.320, 2646.000)

On the GDS of run r14::

    xeng.gds: top cell xeng, 2608.32 x 2646.00 um, box (0.000, 0.000) to (2608.320, 2646.000), LEF (2608.32, 2646.0)

Extraction at sign-off's RC corners
-----------------------------------

Sign-off times the slow corner at maximum RC and the fast corner at minimum
RC. Its SPEF files carry the nominal capacitance times 1.12 and 0.88 in
their ``C_UNIT`` line, with nominal resistance and the technology LEF's cut
resistances. The flow's own extraction differed in both: its SPEF was
nominal and was read at both corners, and its database carries the
platform's via resistances, a tenth of the LEF's (2 ohm a Via1 cut against
20). On the partition's ``clk`` net the flow's SPEF had 298 ohm in all,
sign-off's 624 ohm.

``scripts/extract_rc.tcl`` now extracts each final layout in OpenROAD from
its LEF and DEF, which keep the LEF's cut resistances, writes the nominal
SPEF and the slow and fast ones with the capacitance unit scaled, and
writes the netlist that goes with them, antenna diodes included (the flow's
final netlist leaves them out, so their pin load was missing from flat
timing). The partition's slow SPEF is identical to sign-off's but for the
date in its header. The partition's timing views, the top's clock report,
flat timing, the top's timing views and the SPEF views read the extraction
of their own corner. Flat timing and the views check refuse a SPEF whose
capacitance unit is not the corner's; on the partition's nominal SPEF named
as slow::

    FAIL  xpart_slow.spef is not at the slow corner's RC corner (capacitance unit 1.12 pF)

The table gives the flat figures at nominal RC (run r13's method), at
sign-off's RC corners on the layout of run r13, and on the layout of run
r14, whose top was built with the new partition views. Hold is at the fast
corner and setup at the slow one unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 layout, nominal RC
     - r13 layout, RC corners
     - r14 layout, RC corners
   * - setup, slow, ``func``
     - +1.124 ns
     - +1.132 ns
     - +1.132 ns
   * - setup, slow, ``shift``
     - +6.219 ns
     - +6.123 ns
     - +6.126 ns
   * - hold, fast, ``func`` and ``shift``
     - +0.098 ns
     - +0.075 ns
     - +0.075 ns
   * - hold, partition to partition (readout chain)
     - +0.550 ns
     - +0.515 ns
     - +0.512 ns
   * - hold, top to partition
     - +0.302 ns
     - +0.267 ns
     - +0.318 ns
   * - hold, partition to top
     - +0.258 ns
     - +0.272 ns
     - +0.236 ns
   * - ``ph_apply`` setup / hold
     - +6.067 / +0.434 ns
     - +5.943 / +0.391 ns
     - +5.862 / +0.423 ns
   * - ``ph_`` bus setup / hold
     - +4.380 / +0.322 ns
     - +3.913 / +0.297 ns
     - +3.998 / +0.354 ns
   * - readout hops setup / hold, worst of five
     - +4.662 / +0.550 ns
     - +4.500 / +0.515 ns
     - +4.538 / +0.512 ns
   * - insertion over both levels, slow / fast
     - 2.007 / 0.841 ns
     - 2.037 / 0.841 ns
     - 2.036 / 0.853 ns
   * - skew over both levels, slow / fast
     - 0.412 / 0.162 ns
     - 0.428 / 0.175 ns
     - 0.374 / 0.155 ns
   * - tap spread, slow and fast
     - 0 ps
     - 0 ps
     - 0 ps

At the RC corners the partition's clock-to-output grows by 0.12 ns at the
slow corner (``clk`` to ``rdo_valid``, 1.820 ns to 1.942 ns). Flat hold lost
23 ps on the layout of run r13 and is +0.075 ns on the new layout, so no
figure misses and no timing fix was needed.

Two faults of the first attempt were found on the way. The extraction ran
first in the router, whose SPEF of the same DEF gave the partition's clock
net 64.8 fF against sign-off's 65.2 fF, and on the layout of run r13 a flat
insertion of 2.179 ns against 2.037 ns with OpenROAD's SPEF; the view
read-back then missed sign-off's port slacks by up to 65 ps. OpenROAD's
SPEF is identical to sign-off's below its header, so the extraction runs
there. Second, the SPEF declared ``/`` as its divider, though the flat
layout's names hold ``/`` as a plain character. A timer reading the DEF then
found no net for most names, and the reference registers it picked were
13 ps off sign-off's. The SPEF views now declare ``|``, as sign-off's do;
read with a netlist, they need nothing else.

With the new partition views the top's fresh global route after repair was
4 tracks over, one on each of four gcell edges at the channel's mouth beside
the spine (x 1173 to 1195 um), on the horizontal layers that carry every
wire from the spine to the partitions' channel-side pins. Keeping 0.05 of
Metal5 instead of 0.15 left one edge; keeping 0.25 of Metal3 instead of 0.3
as well left none, and the detailed route ended with 0 violations.

Resolved SDC views
------------------

Every hand-off SDC sourced sign-off's procedures and took each budget's
reference from ``at_mean_arrival``, which a chip timing run can't read.
``scripts/resolve_sdc.tcl`` reads each level's layout with both corners and
their extractions loaded, reads the project's constraints of one mode as
sign-off does, and writes each file again with every ``{*}$main`` replaced
by ``-clock clk -reference_pin [get_pins {...}]`` for the register that the
procedure picked, the port lists written out and ``set_propagated_clock``
added. ``scripts/sdc_readback.tcl`` reads every SDC view, ``func`` and
``shift`` at both levels, in ``sta`` with nothing else sourced, and compares
the worst setup and hold slacks of paths from inputs and to outputs with
sign-off's timing facts of the same mode and corner.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Reference registers, view against sign-off
     - Largest difference of a worst port slack
   * - ``xpart``, ``func`` and ``shift``
     - ``clk`` 0.0 ps (slow), 0.1 ps (fast)
     - 0.1 ps
   * - ``xeng``, ``func`` and ``shift``
     - ``clk`` 0.8 ps (slow), 1.0 ps (fast); ``hclk`` 0.0 ps
     - 1.1 ps

The worst slacks compared are setup and hold from inputs and to outputs at
both corners, 16 figures a level.

Sign-off picks the reference register at each corner alone, and the views
pick one register for both, so the figures may differ by the two registers'
arrival difference, which the read-back measures and allows; the rest must
be within 5 ps. On the unresolved partition constraints the read-back
stops at once::

    FAIL  xpart.sdc:19 is not plain SDC: source /opt/signoff/sdc.tcl

H-tree view and port budgets
----------------------------

``scripts/htree_check.tcl`` reads the top's DEF view and checks every row of
the H-tree view against it, and the DEF's wide tree shapes against the rows.
The partition's port budgets (``xpart_ports.toml``) are compared port by
port with the resolved partition SDC as the timer writes it back.

.. list-table::
   :header-rows: 1

   * - Check
     - Good views
     - Bad input
   * - H-tree view against the DEF
     - 51 rows, 5 nets, 12 wide shapes, 7 cells, 4 taps, 0 failed
     - the diode's orientation changed in one row:
       ``FAIL xeng_htree.csv:44 buffer clk_htree_diode: DEF has sg13g2_antennanp MX``
   * - port budgets against the resolved SDC
     - 0 failed; ``clk`` and the ports held by case analysis carry no budget
     - ``rdo_ready`` budget changed to 4.0 ns:
       ``FAIL readback_xpart_func.sdc: input rdo_ready budget [0.0, 4.0] ns, constraint -max rise [4.2]``
   * - SPEF headers
     - design, capacitance unit of the corner, divider ``|``
     - the partition's nominal SPEF as the slow one:
       ``capacitance unit 1 pF, not 1.12 pF of the slow RC corner``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``xpart``
     - ``xeng``
     - Time
   * - ``make signoff``
     - SIGNOFF PASS, 30 checks (record compared)
     - SIGNOFF PASS, 31 checks (record compared)
     - 39 minutes 42 s with the layout, scan checks and boundary antennas
   * - ``--release``
     - SIGNOFF PASS, 30 checks; extra DRC rules left out; control mutants
       19 of 20
     - SIGNOFF PASS, 31 checks
     - 22 and 18 minutes, side by side at ``-j 4``
   * - ``make drc-full``
     - drc PASS, 0 markers, extra rules on
     - drc PASS, 0 markers, extra rules on
     - 21 minutes beside the release runs
   * - ``make views``
     - every view read back, 0 failed
     - every view read back, 0 failed
     - 2 minutes 55 s

The top's figures were recorded again (``--record``) on the same layout
before the fresh clone, since its wire length had moved beyond the record's
tolerance (779,320 um on an intermediate layout against 797,410 um). The
partition's figures are unchanged. The project's own checks pass: clock
targets (tap spread 0 ps, insertion 2.036 / 0.853 ns, skew 0.374 / 0.155 ns,
top hold buffers 0.57% of cell area), flat timing in all four runs,
boundary antennas (31 rules, 0 violations), the scan flush of all 20 chains
and the reset check from an unknown state with its five bad netlists. The
four-state bench with its probes on both final netlists gives
``FIGURE apply_cycles 2`` and 11 passed. CI (``.ci/run`` on a clean clone of
the same commit) gave ``ci: 10 passed, 0 failed`` in 15 minutes 37 s beside
the release run. ``runs/r14_signoff.txt`` holds excerpts of the logs.

Not checked
-----------

- The resolved SDC views pick one reference register for both corners;
  sign-off picks one for each.
- ``xpart_abstract.sdc`` and ``xeng_views.sdc`` are checked only as plain
  SDC; sign-off has no run of its own to compare them with.
- The flow's own timing repair and reports still use the platform's via
  resistances; only the views, the clock report and flat timing use the
  extraction above.
