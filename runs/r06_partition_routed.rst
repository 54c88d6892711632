r06: partition routed
=====================

Command: ``make -f flow/xpart/Makefile all tree_reports`` (4 threads), then
``signoff run signoff/xpart.toml -j 8``. The flow now goes on from
placement through the clock tree, global and detailed routing and fill to
the final DEF and GDS in ``build/xpart/final/``, and writes the abstract
and the three timing views from the routed database.

Band mouths
-----------

Global routing of the r05 placement stopped with GRT-0116. Band A lies
between two SRAMs, so its signals can leave it only on Metal3 and Metal5,
across its 83 um mouth at the logic column:

.. code-block:: text

   [WARNING GRT-1285] 1143 nets must cross the edge of the area from (0.0, 187.2)
   to (777.6, 280.8) um, but at these settings the router counts 290 tracks across it

Two things filled the band. Every port register with an enable had its
multiplexer in the column, so that both its input and its output crossed
the mouth (812 crossings of band A in the netlist). And the fences pushed
the clock buffers and hold buffers out of the bands, which were 86% full
after the tree: the hold buffers into the SRAM data inputs stood at the
column's edge, up to 650 um from their pins.

The floorplan now pulls every gate that feeds one band alone into that
band. The fences are released before the clock tree, so that the tree and
the hold repair place their cells next to their loads. Bands A and B are
sized at 32% of their own units' area, taken from band C, so the die is
unchanged. Each register on an SRAM pin is also held beside that pin, with
the gate that drives its data input, through global placement. That is not
needed to route, but without it the registers stood a median of 28 to
74 um from their pins, and the tree's skew (165 against 128 ps) and the
hold buffers (1,115 against 956) grew.

.. code-block:: text

   band_a: y 195.12 to 331.20 (136.08 um), cells 33646 um2, 31.5%
   band_c: y 523.98 to 822.60 (298.62 um), cells 99222 um2, 42.3%
   band_b: y 1015.38 to 1098.54 (83.16 um), cells 20205 um2, 31.0%
   Pinned 1105 registers and their data gates beside their SRAM pins
   Floorplan check: all passed

Tracks follow the cell grid (0.48 um across, 0.42 um along the rows on
Metal1 to Metal5). Global routing reserves 0.65 of Metal2, 0.3 of Metal3
and 0.15 above. With 0.5 on Metal3, 70 gcells still overflowed at the band
mouths after repair, against 4 with 0.3.

Clock tree and hold
-------------------

The tree is built from the Metal5 clock pin at the centre with leaves of 8
sinks at most and a skew bound of 0.15 ns. The hook after the tree reads
the constraints again with the tree built, so that the port budgets count
from the mean arrival, repairs setup under the function-mode case analysis
and then hold with the scan enable free, with a margin of 0.1 ns. The SRAM
data and mask inputs take most of the hold buffers, since the SRAM's hold
time is 1.0 ns at the slow corner. After detailed routing the router
repairs hold once more on extracted wires.

.. code-block:: text

   [INFO CTS-0901]  Latency 1180.2 - 1308.3 ps, skew 128.1 ps, largest slew at a register 83.6 ps
   0 |  0 |   0 | 0 | +0.0% | -0.671 | -225.586 | u_ct_bank0/u_macro/A_BM[63]
   [INFO RSZ-0032] Inserted 956 hold buffers.
   [INFO RCX-0910] Routed: setup slack -0.058, total -0.306, hold slack 0.089, pins at or over limits 256.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The routed slack of -0.058 ns is the scan enable timed at the function
clock in the flow's own constraints, which leave it free for hold repair.
It is not a path of either sign-off mode. Before global routing, a diode
stands beside each of the 169 input pins, because the abstract states no
antenna areas for the top.

Insertion and skew come from the tree report on the final report's
extraction (``build/xpart/final/tree_*.rpt``), with derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flop clock pins (ns)
     - SRAM clock pins (ns)
     - Skew over both (ns)
   * - slow
     - 1.086 to 1.334, mean 1.206
     - 1.078 to 1.228, mean 1.147
     - 0.256
   * - fast
     - 0.463 to 0.567, mean 0.515
     - 0.456 to 0.519, mean 0.489
     - 0.111

At the slow corner the three gated branches arrive within 0.03 ns of the
ungated flops on average (1.188 ns behind ``u_cg_write``, 1.230 behind
``u_cg_accum`` and 1.228 behind ``u_cg_array``, against 1.209), and the
SRAM clock pins 0.06 ns before them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - stage reached
     - detailed placement
     - GDS
   * - band heights A / C / B (um)
     - 83.16 / 381.78 / 52.92
     - 136.08 / 298.62 / 83.16
   * - WNS at placement, slow (ns)
     - +0.736
     - +0.547
   * - global route overflow after repair
     - GRT-0116, 1,143 nets on 290 tracks
     - 4 gcells, 1 or 2 tracks over, with free tracks beside
   * - router violations, antenna violations
     - not run
     - 0, 0
   * - setup WNS slow / fast (ns), sign-off
     - not run
     - +0.866 / +1.844
   * - hold WNS slow / fast (ns), sign-off
     - -0.68 with ideal clocks
     - +0.222 / +0.090
   * - mean clock arrival slow / fast (ns), sign-off
     - no tree
     - 1.267 / 0.531
   * - clock skew, port skew (ns), sign-off
     - no tree
     - 0.130, 0.055
   * - hold buffers
     - none
     - 1,022, 14,488 um2, 2.8% of cell area
   * - cell area (um2)
     - 484,512
     - 517,451
   * - logic column utilization
     - 63.5%
     - 64.0%
   * - power, IR drop
     - not run
     - 34.7 mW, 0.07% (0.88 mV)

Sign-off ran every check on this layout in 12 minutes, with the kit's extra
DRC rules left out as over 10,000 cells allows. Timing, clocks, electrical,
routing, antenna, DRC, LVS, grid, IR drop, power and the gate-level runs
passed. The equivalence checks with the synthesized netlist and with the
RTL failed, because the scan that the layout adds was not declared. It is
now listed under ``[[inserted]]`` in ``signoff/xpart.toml``, and a run of
``--only equiv,rtl`` then passed both with the scan enable held at 0. Of
the RTL comparison, 184 of 15,220 points (rotator registers) rest on
20,000 random cycles rather than a proof. The figures are not yet in ``runs/signoff.csv``,
which takes a run with ``--record``.

A second run of the flow after the sign-off wrote the same DEF and
database byte for byte, and a GDS that differs only in its time stamps.

Not checked: the kit's extra DRC rules, metal density, the stricter
antenna deck of the closing notes on the top's GDS, and the top level,
whose floorplan and timing still read the placed partition's views until
it is run again on these.

Whole sign-off
--------------

With the scan declared and the stale pending rows removed, the whole run
with ``--record`` gave ``SIGNOFF PASS xpart: 28 passed`` in 10 minutes 47
seconds, and wrote the figures to ``runs/signoff.csv``. The verdict lines
are in ``r06_signoff_xpart.txt``. The kit's extra DRC rules and the density
rules were not run (``extra_rules = false``, as at a release over 10,000
cells), and 184 of 15,220 RTL compare points rest on 20,000 random cycles.
