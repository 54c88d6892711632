Port budgets and clock insertion
================================

Every partition port except ``rst_n`` and the test ports is registered on
the partition side, so a path across the partition's edge runs from a
register in the top or in a neighbouring partition to a register in the
partition, or back. The cycle of such a path is split into the part spent
inside the partition and the part spent outside it. The outside part is the
partition's port budget: the input or output delay in
``constraints/xpart.sdc``, held as a floor by ``signoff/xpart_ports.toml``.
Like every port budget in this design, it counts from the mean clock arrival
at the level's registers, so clock insertion does not consume it.

Figures used
------------

All delays are for the slow corner (1.08 V, 125 C).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Usable cycle
     - 8.695 ns less 0.26 ns of setup uncertainty
     - 8.435 ns
   * - Clock margin
     - 0.6 ns skew limit between the two registers, plus 5% early and late
       on the 3.0 ns of branch and partition tree that they do not share
     - 0.9 ns
   * - Register clock-to-output
     - sg13g2_dfrbpq_1 driving a buffer
     - 0.35 ns
   * - Register setup
     - sg13g2_dfrbpq_1
     - 0.25 ns
   * - Buffered wire
     - sg13g2_buf_8 every 300 to 400 um on Metal4, 0.42 to 0.55 ns/mm,
       plus the first buffer
     - 0.55 ns/mm + 0.15 ns

The wire figure comes from a repeater chain timed in OpenSTA at the slow
corner, with the platform's layer resistance and capacitance and one
distributed RC net between buffers. It is an estimate until the top is
routed.

The runs follow from the floorplan. The four partitions' pin corners face
the centre of the die across the 204 um spine and the 49 um channel (run r05), and
each partition's pins spread up to about 400 um from its corner along both
edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Length
     - Delay
   * - Spine register to one partition's pins
     - 0.6 mm
     - 0.5 ns
   * - Spine register to all four partitions (``ph_apply``)
     - 1.2 mm
     - 0.8 ns
   * - Partition to neighbour, across the channel or the spine
     - 0.85 to 1.1 mm
     - 0.8 ns
   * - South end of the spine (test ports) to a partition's pins
     - 1.5 mm
     - 1.0 ns

Partition port budgets
----------------------

An input from a top register is budgeted as the register's clock-to-output,
the run and the clock margin, rounded up so that the top keeps room for a
multiplexer or a fan-out stage. An output to top logic is budgeted as the
run, the logic, the capture register's setup and the clock margin.

A readout hop runs between two copies of the partition, so its input and
output budgets are set together. The hop closes when the partition's own
share on both sides, plus the run and the clock margin, fits the usable
cycle. The two budgets must therefore add up to at least
8.435 + 0.8 + 0.9 = 10.135 ns. The data direction takes 5.2 ns each way,
which leaves the partition 3.235 ns on either side. The ready direction is
split 6.2 ns out and 4.2 ns in, because ``rdi_ready`` comes straight from a
register while ``rdo_ready`` enables the 33-bit output stage through logic.
Both leave 0.265 ns of the cycle over.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Budget
     - Derivation
     - Partition share
   * - ``smp_valid``, ``smp_data``, ``smp_chan``, ``smp_half``, ``smp_first``
     - in
     - 3.0 ns
     - 0.35 register + 0.8 run + 0.9 margin = 2.05, with 0.95 for the
       router's selection
     - 5.435 ns
   * - ``ph_valid``, ``ph_addr``, ``ph_data``, ``ph_apply``
     - in
     - 3.0 ns
     - 0.35 register + 0.8 broadcast run + 0.9 margin = 2.05
     - 5.435 ns
   * - ``cfg_enable``, ``cfg_intlen``, ``part_id``
     - in
     - 3.0 ns
     - as ``ph_``. ``part_id`` is tied in the top and is timed like the rest
       rather than excepted
     - 5.435 ns
   * - ``rst_n``
     - in
     - 3.0 ns
     - 0.35 synchronizer register + 0.8 reset tree to four partitions +
       0.9 margin, timed as recovery and removal
     - 5.435 ns
   * - ``smp_ready``, ``sts_set``, ``sts_idle``
     - out
     - 4.0 ns
     - 0.5 run + 1.5 top logic + 0.25 setup + 0.9 margin = 3.15
     - 4.435 ns
   * - ``rdi_valid``, ``rdi_data``, ``rdi_last``
     - in
     - 5.2 ns
     - readout hop, from the neighbour's share of 3.235 + 0.8 run + 0.9
       margin = 4.935
     - 3.235 ns
   * - ``rdo_valid``, ``rdo_data``, ``rdo_last``
     - out
     - 5.2 ns
     - readout hop, as above. ``u_part3`` feeds the top's collector, which
       keeps 3.8 ns for its logic and setup after a 0.5 ns run
     - 3.235 ns
   * - ``rdo_ready``
     - in
     - 4.2 ns
     - ready hop, from the neighbour's share of 2.235 + 0.8 run + 0.9
       margin = 3.935. The collector drives it from a register
     - 4.235 ns
   * - ``rdi_ready``
     - out
     - 6.2 ns
     - ready hop, 0.8 run + 0.9 margin + the neighbour's share of 4.235
       = 5.935
     - 2.235 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4.0 ns
     - 2.0 at the top's port + 1.0 run + 0.9 margin = 3.9
     - 4.435 ns

In ``shift`` every clock runs at 40 ns and every port has 10 ns, as at the
top. The scan ports have 12 ns, since the top's 10 ns is followed by the run
of 1.0 ns and the clock margin. ``test_mode`` and ``scan_en`` are held by
case analysis in both sign-off modes and have no budget. The flow's SDC
leaves them free with 3.0 ns, so that the flow builds their trees and
repairs hold on the shift paths.

Every input is driven by sg13g2_buf_4, the top's repeater at the pin, and
every output sees 30 fF, a pin and up to about 150 um of wire to the top's
first repeater. Every minimum delay is 0. Hold across the edge, where the two
trees can differ by up to the skew limit, is closed on flat timing with
extracted parasitics at both corners.

Budgets of the 135 MHz grade
----------------------------

The grade keeps the top's port budgets in ns, since the neighbouring blocks'
delays do not shrink with the period, and derives the partition's again at
7.407 ns. The usable cycle is 7.407 - 0.26 = 7.147 ns. The partition's input
budget B leaves it 7.147 - B. Where release 1.0.1's derivation set the
budgets, the flat timing of release 1.1's layout at 7.407 ns (run r16) now
gives the measured figure: the arrival at the partition's edge after the
launching register's clock. A budget is that arrival, the skew across the
edge (the top's registers sit about 0.26 ns behind the partition's) and
room for the regrown top, rounded to 0.5 ns. ``rst_n`` and the ``smp_``
words come first, since they leave the partition least.

The grade's budgets stand in ``constraints/xpart_135.sdc`` and, per port, in
``signoff/xpart_135_ports.toml``. Release 1.0.1's column is unchanged.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Release 1.0.1 (8.695 ns)
     - Edge arrival, run r16 (ns)
     - Grade (7.407 ns)
     - Partition share
   * - ``rst_n``, recovery and removal
     - in
     - 3.0 ns
     - 1.825
     - 2.5 ns
     - 4.647 ns
   * - ``smp_valid``, ``smp_data``, ``smp_chan``, ``smp_half``, ``smp_first``
     - in
     - 3.0 ns
     - 0.940
     - 2.5 ns
     - 4.647 ns
   * - ``ph_apply``
     - in
     - 3.0 ns
     - 1.539
     - 3.0 ns
     - 4.147 ns
   * - ``ph_valid``, ``ph_addr``, ``ph_data``
     - in
     - 3.0 ns
     - 3.508
     - 4.0 ns
     - 3.147 ns
   * - ``cfg_enable``, ``cfg_intlen``, ``part_id``
     - in
     - 3.0 ns
     - 1.793
     - 3.0 ns
     - 4.147 ns
   * - ``smp_ready``, ``sts_set``, ``sts_idle``
     - out
     - 4.0 ns
     - 1.053 (partition to top)
     - 4.0 ns
     - 3.147 ns
   * - ``rdi_valid``, ``rdi_data``, ``rdi_last``
     - in
     - 5.2 ns
     - 1.618 (readout hop)
     - 4.0 ns
     - 3.147 ns
   * - ``rdo_valid``, ``rdo_data``, ``rdo_last``
     - out
     - 5.2 ns
     - 1.618 (readout hop)
     - 4.0 ns
     - 3.147 ns
   * - ``rdo_ready``
     - in
     - 4.2 ns
     - readout hop
     - 3.5 ns
     - 3.647 ns
   * - ``rdi_ready``
     - out
     - 6.2 ns
     - readout hop
     - 5.0 ns
     - 2.147 ns
   * - ``test_mode``, ``scan_en``, flow only
     - in
     - 3.0 ns
     - 
     - 3.0 ns
     - 4.147 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4.0 ns
     - 
     - 4.0 ns
     - 3.147 ns

The readout hop's two budgets now add up to 8.0 ns. The measured hop of run
r16 reaches the edge 1.618 ns after its launching clock, so each side's
3.147 ns share holds it with 1.5 ns to spare. The ``ph_`` bus arrives
latest (3.508 ns), since it is wide and reaches all four partitions; it gets
4.0 ns, and the partition's ``ph_`` registers keep 3.147 ns for the phase
load. In ``shift`` the budgets of release 1.0.1 stand.

Trial against the budgets
-------------------------

A first netlist of the partition was placed once in the planned outline,
with pins in no particular order, ideal clocks and estimated wires, and
timed in ``func`` against these budgets. The table gives the worst setup
slack of each port group after fan-out buffering and after timing repair.
The figures are estimates, since neither the pins nor the port registers
were placed by plan.

.. list-table::
   :header-rows: 1

   * - Ports
     - After buffering
     - After repair
   * - ``smp_``, inputs
     - 1.16 ns
     - 1.16 ns
   * - ``smp_ready``, ``sts_``
     - 2.78 ns
     - 2.78 ns
   * - ``ph_``, ``cfg_``, ``part_id``
     - 4.22 ns
     - 4.22 ns
   * - ``rst_n`` (recovery)
     - 0.04 ns
     - 0.04 ns
   * - ``rdi_`` data and valid
     - -0.53 ns
     - 0.31 ns
   * - ``rdo_`` data and valid
     - 1.30 ns
     - 1.30 ns
   * - ``rdo_ready``
     - -0.41 ns
     - 0.06 ns
   * - ``rdi_ready``
     - 1.65 ns
     - 1.65 ns

Every group meets its budget after repair. ``rdi_valid`` and ``rdo_ready``
are the ones to watch, since each enables a store of 33 bits or more
without a register at the pin.

Clock insertion
---------------

Because port budgets count from the mean clock arrival, an output such as
``vis_data`` must be valid 8.695 - 0.26 - 3.9 = 4.535 ns after the mean
arrival at the top's registers, not after the edge at the ``clk`` pin. Its
register stands next to the pin and needs about 0.5 ns (0.35 clock-to-output
and 0.15 for the output buffer). Sign-off keeps port registers within 500 ps
of the mean at a level with SRAMs, so the path has at least 4.0 ns whatever
the insertion, and about 3.5 ns of slack even at the 5.1 ns limit. Clocking
the port registers earlier than the rest of the tree gains nothing, and a
port register 0.6 ns ahead of the mean fails sign-off's clock check.

Insertion is still split between the parts of the tree, for two reasons.
The branch and the partition tree are the part that two partitions, or the
top and a partition, do not share, and their 5% derates make up 0.3 ns of
the clock margin above, so they must not grow. The top's own tree is matched
to them, so that the registers of both levels share one mean and the 0.6 ns
skew limit holds across levels.

.. list-table::
   :header-rows: 1

   * - Part
     - Span
     - Estimate
     - Budget
   * - Trunk
     - ``clk`` pin to the centre junction, 1.16 mm on TopMetal2 and 1.22 mm on
       TopMetal1, sg13g2_buf_16 every 600 to 800 um
     - 0.7 ns
     - 1.0 ns
   * - Branch
     - centre junction to a partition's clock pin, 0.67 mm on TopMetal2 and
       0.62 mm on TopMetal1
     - 0.5 ns
     - 0.8 ns
   * - Partition tree
     - clock pin to a flop or SRAM pin, five levels at a fan-out of 8 and a
       clock gate, over up to 1.1 mm
     - 1.8 ns
     - 2.2 ns
   * - Top tree
     - centre junction to a top flop or SRAM pin, delayed to match branch
       and partition tree
     - 2.3 ns
     - 3.0 ns
   * - Total
     - ``clk`` pin to any clock pin
     - 3.0 ns
     - 4.0 ns, against the 5.1 ns limit

The trunk and branch estimates come from the same repeater chain with
wide-wire resistance and capacitance of 0.005 ohm/um and 0.15 fF/um, and
0.2 ns for each junction buffer. The 1.1 ns between the budget and the limit
covers the error of these estimates, which rest on no built tree, and the
delay that aligns the four tap arrivals within 100 ps.
