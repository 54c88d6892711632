Run r38: power of release 1.2 at the workload, and the measures of the low-power grade
=======================================================================================

This record reads release 1.2's layouts (partition of run r35, top of run r37) at the
workload at 7.407 ns, before any change for power. All figures come from sign-off's power
check at the typical corner: its report of every instance and the activity that it computed
them with. ``scripts/clock_groups.tcl`` walks each layout's clock nets and puts every flop,
macro and clock cell into its clock domain (the nearest clock gate above it, or the clock
port). ``scripts/power_analysis.py`` joins the three and prints the tables below.
``scripts/power_instances.sh`` runs the partition's power check once for each of the four
instances of the top's bench. You can repeat the record with::

    scripts/power_instances.sh signoff/xpart_135.toml build/power_inst
    ODB_FILE=build/signoff/xpart_135/layout/final.odb CLOCK_PORTS=clk GROUPS_FILE=groups.tsv \
        openroad -exit -no_init scripts/clock_groups.tcl
    scripts/power_analysis.py --level partition --groups groups.tsv \
        --instances build/power_inst/u_part3/power/instances.tsv \
        --activity build/power_inst/u_part3/activity/activity.tcl

Partition by instance
---------------------

The power check takes the partition's activity from one instance of the top's bench. Release
1.2 names ``dut.u_part0``. The four instances differ by little today, because the readout
is clocked every cycle in all of them.

============= ========= ============
Instance      Power mW  Upstream frames forwarded
============= ========= ============
``u_part0``   40.341    0
``u_part1``   40.449    1
``u_part2``   40.476    2
``u_part3``   40.528    3
============= ========= ============

Once the readout is gated, the instance that forwards most works longest. The low-power grade
is therefore measured on ``u_part3``, and every partition figure below is from it.

Partition by group and domain
-----------------------------

============= ====== ====== =====
Group         Cells  mW     Share
============= ====== ====== =====
Flops         4,680  19.631 48.4%
Clock tree    1,350  7.027  17.3%
Macros        4      10.207 25.2%
Combinational 21,941 3.655  9.0%
Leakage              0.008
Total                40.528
============= ====== ====== =====

Flops draw 5.6 uW each on the free-running clock (10.57 mW for 1,875), most of it at the clock
pin, and a clock leaf about 6 uW. Behind a gate both scale with the gate's duty.

=============== =========== ===== ====== ====== ===== ====================== ======== =======
Domain          Enable duty Flops Macros Leaves Trunk SRAM read delay cells  Flops mW Tree mW
=============== =========== ===== ====== ====== ===== ====================== ======== =======
``clk``         1.000       1,875 4      451    78    214                    10.569   4.563
``u_cg_array``  0.898       861   0      150    32    0                      5.621    1.471
``u_cg_write``  0.271       1,772 0      319    60    0                      3.083    0.897
``u_cg_accum``  0.294       173   0      35     8     0                      0.361    0.095
=============== =========== ===== ====== ====== ===== ====================== ======== =======

The flops on the free-running clock, by unit: reader 249 (1.82 mW), readout 426 (2.30 mW, of
which queue 260, upstream FIFO 71 and output stage 68), input FIFO 280 (1.31 mW), writer 148
(0.82 mW), corner-turn write word and mask 256 (1.36 mW), accumulator write data 128
(0.66 mW), SRAM read registers 256 (1.60 mW), phase load registers 36 (0.18 mW) and 96
address, configuration and status registers. Behind the write side's gate stand the phase sets (1,024
entries, 1.49 mW at 27% duty), the ramp (396) and the rotators (352). Behind the array's gate
(90%) stand the array's 861 flops, 240 of them cell results.

Macros
------

=================== ======== ======= =====
Macro               Selected Writing mW
=================== ======== ======= =====
``u_ct_bank0``      0.449    0.090   4.068
``u_ct_bank1``      0.449    0.090   4.068
``u_acc_bank0``     0.126    0.070   1.229
``u_acc_bank1``     0.084    0.042   0.844
=================== ======== ======= =====

The columns are the fractions of cycles with ``A_MEN`` and ``A_WEN`` high. The macro's Liberty
gives its clock pin no power while ``A_MEN``, ``A_WEN`` and ``A_REN`` are low, so a
deselected macro draws nothing at its clock pin and a gate on its clock would save nothing.
Its power follows its accesses, which the function sets.

Top
---

The top's own logic draws 7.790 mW (169.153 mW in all, less four partitions of 40.341 mW).

============= ===== ===== =====
Group         Cells mW    Share
============= ===== ===== =====
Flops         1,245 4.532 58.2%
Clock tree    265   2.629 33.7%
Macros        1     0.121 1.6%
Combinational 6,957 0.506 6.5%
============= ===== ===== =====

By unit, flops only: router 303 (1.77 mW), coefficient port 143 (0.82 mW), control 114
(0.63 mW), evaluator 445 (0.43 mW, 388 of them behind its own gate at 1.4% duty), collector 69
(0.41 mW), AHB slave 94 and bridge 75 on ``hclk`` (0.45 mW). The ``clk`` tree has 137 leaves
and 41 trunk buffers (2.48 mW) and the ``hclk`` tree 22 and 6 (0.14 mW).

Measures
--------

Each measure gates a group of registers that holds its value for most of the workload, from
registers a cycle ahead. Its saving is the group's internal power and its share of clock
leaves, scaled from the duty that its clock has now to the duty that its gate would have,
both measured over the workload (``u_part3``'s activity for the partition). Data switching
stays as it is. The new gates, their enables and their own trunk buffers are not counted.

============================================= ===== ==== ======== ========== ======== =========
Partition measure                             Flops Kept Duty now Duty gated Clock mW  Saving mW
============================================= ===== ==== ======== ========== ======== =========
Readout queue entries, a gate each            260   260  1.000    0.0139     1.691    1.667
Readout upstream entries, a gate each         66    66   1.000    0.0841     0.466    0.427
Readout output stage, gated from its valid    66    66   1.000    0.2243     0.485    0.376
Input FIFO entries, a gate each               272   272  1.000    0.0224     1.656    1.619
Phase sets, a gate each                       1,024 1,024 0.271   0.0021     1.598    1.585
Phase load registers, gated by the load       36    36   1.000    0.0042     0.220    0.219
Cell result registers, a gate each            240   240  0.898    0.0140     1.194    1.175
Corner-turn write word and mask, one copy     256   66   1.000    0.0897     1.721    1.681
Accumulator write data, gated                 128   128  1.000    0.0561     0.845    0.798
Total                                                                                 9.547
============================================= ===== ==== ======== ========== ======== =========

============================================= ===== ==== ======== ========== ======== =========
Top measure                                   Flops Kept Duty now Duty gated Clock mW  Saving mW
============================================= ===== ==== ======== ========== ======== =========
Router port word, gated by the accept         70    70   1.000    0.3589     0.578    0.370
Router port skid, gated                       70    70   1.000    0.0004     0.499    0.499
Router sample registers, gated by the advance 68    68   1.000    0.3589     0.569    0.365
Router stage skid, gated                      70    70   1.000    0.0004     0.490    0.490
Collector output word, gated by the beat      32    32   1.000    0.2243     0.267    0.207
Collector skid, gated                         33    33   1.000    0.0000     0.270    0.270
Coefficient request copy, gated               40    40   1.000    0.0028     0.323    0.322
Coefficient read return, gated                32    32   1.000    0.0028     0.262    0.261
Total                                                                                 2.786
============================================= ===== ==== ======== ========== ======== =========

Against the goals
-----------------

The partition needs 6.53 mW off ``u_part3``'s 40.53 mW to reach 34.0 mW, and the list gives
9.55 mW, so about 31.0 mW is expected with 3 mW of margin for the new gates and for what the
model leaves out. The top's own logic needs 0.29 mW off 7.79 mW to reach 7.5 mW, and its list
gives 2.79 mW. With four partitions at 31.0 mW and the top at 5.0 mW, the total would be about
129 mW against 143.5 mW.

Not taken: the SRAM read registers and their leaves (a gate there would move the SRAM lead), the
macros' clocks, the reader's staging registers (about 0.2 mW at 45% duty) and the top's
configuration registers (about 0.3 mW). Leaf buffer sizes and the 214 delay cells that set the
SRAM lead (0.68 mW) are left to the layout.
