r09: top routed to GDS
======================

Command: ``make layout`` (4 threads), which takes the partition from run r06
to its final views and the top from synthesis to its final GDS, then the
clock report on the final database (``XENG_CLOCK_STAGE=6_final
XENG_CLOCK_PARASITICS=extracted``), ``xeng-flat-timing`` and ``xeng-views``.
The top flow runs in about a minute; detailed routing takes two seconds.

Routing
-------

Run r08 left one track over the adjusted capacity. Each change below was
judged at global route and then carried to the final GDS.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Effect
   * - a fresh global route of every net after the repairs
       (``flow/xeng/post_global_route.tcl``)
     - the repairs at global route added 174 buffers, and the incremental
       routes of their nets put one net back on the edge beside ``u_part1``
     - 0 overflow on r08's placement
   * - a diode beside the trunk buffer's input, wired by the H-tree script
     - 1.29 mm of TopMetal2 from the ``clk`` pin into one gate; the router's
       antenna repair put a diode on ``clk``, which is special wiring, so the
       net was left open
     - 0 antenna violations, ``clk`` closed
   * - a Metal5 window of 1.2 um round the clock pin in the partition's
       abstract (``flow/xpart/abstract.tcl``)
     - the tap's TopVia1 has 0.62 um of Metal5 and the pin is 0.5 um, so it
       shorted the abstract's Metal5 obstruction (4 shorts). In the
       partition's GDS only the clock's own Metal5 wire lies within 3 um of
       the pin
     - 0 shorts
   * - H-tree nets renamed (``clk_trunk``, ``clk_junction``,
       ``clk_tap_west``, ``clk_tap_east``)
     - each shared its name with its driving buffer, which stopped the
       netlist reader of sign-off's logic checks
     - ``rtl``, ``equiv``, ``structure``, ``gatesim`` run
   * - the H-tree rewritten as ordinary wires after detailed routing
       (``flow/xeng/htree_wires.tcl``)
     - extraction reads no special wiring, so sign-off's ``parasitics``
       found five clock nets without parasitics
     - every net extracted; the script compares old and new shapes and
       stops on any difference (seen to stop on a stray box)
   * - a buffer at every port, inserted at global route, the buffers of
       fenced port registers joining their fence at the pin
     - sign-off's ``electrical`` wants a buffer at each switching port
       (146 missed). Buffers placed before global placement moved the whole
       placement and overflowed the channel (up to 1,030 tracks); left out
       of the fence, legalizing put the ``in_data`` buffers beyond the
       fence's far edge
     - 214 port buffers, 98 of them in the fences
   * - the boundary diodes added after the repairs at global route, not
       before
     - the diodes took the sample nets over the fanout limit of 8, so the
       repair at global route buffered them; sign-off counts no antenna
       diode into fanout
     - buffers added at global route 174 to 42

With the port buffers, the fresh global route ends 2 tracks over the
adjusted capacity on one edge, (1202.4, 1288.8) to (1209.6, 1296.0) um, the
same corner as in run r08; the router reports free tracks on it. Metal2 at
0.4, Metal4 at 0 and 300 congestion rounds each left 1 to 2 tracks. The
flow now lets up to 5 such tracks stand (``XENG_GRT_SPARE``), and detailed
routing decides: it ends with 0 violations after six rounds (190 in the
first), and 0 antenna violations.

Results
-------

Clock report and flat timing on the final database, with the top's own
extraction and the partition's final netlist and SPEF by ``-path``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - tap spread
     - 0 ps
     - 0 ps
     - 100 ps
   * - insertion over both levels (19,797 pins)
     - 2.109 ns
     - 0.893 ns
     - 5.1 ns
   * - skew over both levels, derates included
     - 0.453 ns
     - 0.191 ns
     - 0.6 ns
   * - flat setup WNS, ``func`` / ``shift``
     - +1.290 / +6.156 ns
     - +3.520 / +7.254 ns
     - 0
   * - flat hold WNS, ``func`` / ``shift``
     - +0.217 / +0.216 ns
     - +0.096 / +0.096 ns
     - 0
   * - worst hold, partition to partition (readout chain)
     - +1.496 ns
     - +0.559 ns
     - 0
   * - worst hold, top to partition
     - +0.763 ns
     - +0.291 ns
     - 0
   * - worst hold, partition to top
     - +0.785 ns
     - +0.278 ns
     - 0
   * - top hold buffers, share of cell area
     - 1.16%
     -
     - 10%

The worst top-to-partition hold is ``u_control.cfg_intlen[12]`` into
``u_part1/intlen_q[12]``; ``ph_apply`` has +0.430 ns or more at the fast
corner. In ``shift`` mode the reset inputs are held, so they have no timed
path. 16 tie-cell outputs inside the partitions carry no parasitics, which
the flat report lists. The flat hold miss of run r08 (-0.031 ns) is gone:
the H-tree is now extracted, and the port buffers add delay to the
``in_data`` paths.

Other checks of this layout:

* ``scripts/boundary_antenna.sh``: the stricter antenna deck finds 0
  violations in the top's GDS (7 minutes). A copy with its 756 diodes
  removed (``scripts/strip_diodes.py``) gives 310, 164 of them over a ratio
  of 220, so the check fails as it must.
* The flat timing script fails on a clock of 3 ns (setup -4.405 ns) and on
  a missing SPEF.
* Equivalence of both final netlists with the RTL, the scan flush through
  all 20 chains, the reset check from X and its five bad netlists pass on
  the final netlists (``make equiv``, ``make dft``).
* The top's views (``xeng-views``) differ by corner as they must: the
  ``vis_valid`` clock-to-output is 2.23 ns in the slow view and 0.97 ns in
  the fast one.

Not reached
-----------

The global route is not free of overflow against its reserve; detailed
routing is clean. The whole sign-off of this layout is run r10.
