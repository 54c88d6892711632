Run r16: release 1.1 timed flat at 7.407 ns
============================================

Release 1.1's routed layout (the ECO'd top of run r15 over release 1.0.1's partition), timed flat
over both levels with ``clk`` at 7.407 ns (135 MHz) and every crossing bound at 7.4 ns, from
``constraints/xeng_135.sdc`` and ``constraints/xeng_135_shift.sdc``. Parasitics are sign-off's
extraction at each RC corner (``scripts/extract_rc.tcl``), read by ``scripts/flat_timing.tcl``,
which lists every path class with its worst slack, its failing endpoints and, for the classes
that cross the partition edge, the arrival at the edge after the launching clock.

You rerun it with ``make trial-135``; the logs land in ``build/trial_135``.

Classes, slow corner, function mode
-----------------------------------

============================  =========  =======  ========  =====================
Class                         Setup (ns)  Failing  Hold (ns)  Edge arrival (ns)
============================  =========  =======  ========  =====================
SRAM reads                      -0.156      680     6.098
Other partition paths            0.280        0     0.224
Top paths                       -0.244        3     0.277
``rst_n`` recovery               1.706        0     2.072    1.825
``smp_`` words                   2.420        0     0.911    0.940
``ph_apply``                     4.563        0     1.252    1.539
``ph_`` bus                      2.699        0     0.975    3.508
``cfg_``                         4.321        0     0.974    1.793
Readout hops                     3.242        0     1.517    1.618
Partition to top                -0.196        6     0.671    1.053
Test controls and chains         2.172        0     0.925
============================  =========  =======  ========  =====================

Whole design: setup WNS -0.244 ns, TNS -47.049 ns; hold WNS +0.224 ns.

At the fast corner in function mode every class meets: the least setup slack is 2.144 ns (top)
and the least hold slack 0.073 ns (top) and 0.081 ns (other partition paths). In shift mode every
class meets at both corners; the least hold slack is the same as in function mode.

Failing paths
-------------

SRAM reads (680 endpoints, 170 in each partition). The worst runs from ``u_ct_bank1``'s clock
pin to ``ct1_rdata_q[38]``: the macro's clock arrives at 1.94 ns against about 1.8 ns at the read
register, its clock-to-output is 6.76 ns with the derate, a ``sg13g2_buf_1`` that the flow's repair
put in front of the register adds 0.12 ns, and the register's setup is 0.32 ns. Cause: the macro
is clocked after its read registers, and the read nets carry a buffer. Fix in the grade
(review finding G1): read registers bare at the macro pins and the macro's clock at least 0.15 ns
ahead of them.

Top paths (3 endpoints). The worst is ``in_valid`` to ``u_router.in_ready``: 3.5 ns of input budget,
then 3.36 ns of logic through 15 cells laid out for 8.695 ns. Fix: the grade's top is synthesized
and repaired at 7.407 ns.

Partition to top (6 endpoints). The worst is ``u_part3/u_fifo/in_ready`` to
``u_router.stage_spare[5]``: the partition's ``smp_ready`` reaches the edge 1.053 ns after its clock,
and the top's path to the router is a chain of single-strength inverters. Fix: the grade's top
is repaired at 7.407 ns against the grade partition's timing views.

Port budgets for the grade
--------------------------

The edge arrivals above, with the top's clock about 0.26 ns behind the partition's registers
and the uncertainty of 0.26 ns, give the partition's input budgets for the grade. They stand
in the port budget document's table for the grade and in ``signoff/xpart_135_ports.toml``.
