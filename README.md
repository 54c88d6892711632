# Nottoway-XENG

Nottoway-XENG is the delay-corrected X-engine of a 16-input radio-array
correlator chip in IHP SG13G2 at 115 MHz. It takes 4+4-bit complex samples
for 12 channels, rotates each sample by a phase that corrects its input's
delay, and integrates the cross products of every input pair into
32+32-bit visibilities. The top level `xeng` holds an AHB-Lite slave, the
coefficient SRAM, the delay evaluator, the router and the collector, around
four instances of one hardened partition `xpart`, each of which correlates
three channels with an 8-cell multiply-accumulate array and four 512x64
SRAMs.

![Top level of release 1.1 routed, run r41](runs/xeng_eco_routed.png)

All seven configurations of the four releases reach SIGNOFF PASS on the
layouts of run r41, power goals included, and the project's own checks pass
on the same layouts. The section Targets and results gives the figures
against their targets and the items that stand.

The releases share one function and differ in build:

| Release | What it is | Configurations |
|---|---|---|
| 1.0.1 | the design at 115 MHz, with hand-off views at sign-off's RC corners | `xpart`, `xeng` |
| 1.1 | input flags (the `FLAG` register) as a functional ECO on release 1.0.1's routed top | `xpart`, `xeng_eco` |
| 1.2 | release 1.1's function laid out afresh at 135 MHz in the same outlines | `xpart_135`, `xeng_135` |
| 1.3 | release 1.2 with clock gates on every register group that holds its value most of the time, at release 1.1's power | `xpart_135lp`, `xeng_135lp` |

The sections Release 1.3 to Release 1.0 say what each release brings and
give the figures of its own release run.

## Targets and results

Every level of every release is built from the RTL and scripts of this
checkout, and run r41 built them all (run record `runs/r41_fixes.rst`).
The figures come from sign-off's runs of each configuration with `--record`,
from the partitions' tree reports, and from the tops' clock reports and flat
timing on sign-off's RC extraction at each corner, all on run r41's layouts.

| Target | Limit | 1.0.1 | 1.1 | 1.2 | 1.3 |
|---|---|---|---|---|---|
| Sign-off, each run with `--record` | SIGNOFF PASS | `xpart` (29 checks), `xeng` (30) | `xeng_eco` (31) | `xpart_135` (29), `xeng_135` (30) | `xpart_135lp` (29), `xeng_135lp` (30) |
| `clk` period | the release's clock | 8.695 ns | 8.695 ns | 7.407 ns | 7.407 ns |
| Throughput, cycles a time sample | max(480 / cells, 24) = 60 | 59.977 (8 array cells) | 59.977 | 59.977 | 59.977 |
| Partition cells, synthesis | nearest 17,000, ceiling 34,000 | 22,540 | as 1.0.1 | 22,552 | 19,204 |
| Top cells, synthesis | estimate 13,000, ceiling 26,000 | 5,749 | 5,882 | 5,936 | 5,192 |
| Outlines | locked die areas, 1.5588 and 6.9016 mm2 | 1201.92 x 1296.96 um and 2608.32 x 2646.00 um, `goals` pass at both levels | as 1.0.1 | as 1.0.1 | as 1.0.1 |
| Partition setup, hold (sign-off) | not negative | +1.150, +0.079 ns | as 1.0.1 | +0.364, +0.090 ns | +0.091, +0.106 ns |
| Partition setup, hold (tree report, sign-off extraction) | not negative | +1.178, +0.079 ns | as 1.0.1 | +0.364, +0.090 ns | +0.080, +0.113 ns |
| Top setup, hold with the partition's views (sign-off) | not negative | +1.503, +0.055 ns | +0.115, +0.054 ns | +0.200, +0.075 ns | +0.227, +0.111 ns |
| Flat setup (slow, `func`), hold (fast) | not negative | +1.217, +0.043 ns | +0.115, +0.041 ns | +0.189, +0.076 ns | +0.214, +0.090 ns |
| Skew over both levels, slow corner | 0.6 ns (1.3: 0.575 ns) | 0.390 ns | 0.437 ns | 0.592 ns | 0.572 ns |
| Insertion over both levels, slow corner | 5.1 ns | 2.060 ns | 2.118 ns | 2.197 ns | 2.160 ns |
| Hold buffers, partition and top | under 10% of cell area | 2.81%, 0.75% | 2.81%, 0.73% | 3.08%, 0.82% | 2.47%, 1.64% |
| SRAM leads over both levels | 0.15 ns at least | | | 0.213 to 0.228 ns | 0.213 to 0.227 ns |
| Global route overflow, partition and top | none | 0, 0 | top from the ECO | 0, 1 track (within the grade's allowance of 10) | 0, 0 |
| Router and DRC violations (sign-off) | none | 0 at both levels | 0 | 0 at both levels | 0 at both levels |
| Boundary antennas, stricter deck | ratio 220 at most | 0 on the top's GDS | 0 | 0 | 0 |
| Static IR drop, partition and top | 1.5% | 0.07%, 0.46% | as 1.0.1, 0.47% | 0.08%, 0.75% | 0.07%, 0.31% |
| Power at the workload, typical corner | 1.3: 34.0 mW a partition, 143.5 mW in all | 34.51 mW a partition, 144.84 mW in all | 145.09 mW in all | 40.37 mW a partition, 168.68 mW in all | 30.73 mW a partition, 128.45 mW in all, both goals met |
| Coverage, lines and branches | 90% each | partition 100%, 98.99%; top 99.35%, 98.56% | top 99.57%, 98.82% | partition 100%, 98.99%; top 99.57%, 98.82% | partition 100%, 98.92%; top 99.57%, 98.73% |
| Mutants caught, all and control | 85% of 30, 70% of 20 | partition 30 and 20; top 29 and 20 | top 30 and 20 | 30 and 20 at both levels | partition 29 and 20; top 28 and 20 |
| ECO: cells moved, resized, added, removed; nets rerouted | 0, 0, 1.5 C = 544, C = 363, 4 C = 1,452 (C = 363 cells of the patch) | | 0, 0, 386, 196, 1,203 | | |
| New phase parameters after the strobe | 5 cycles at most, one edge in all four | 2 cycles, one edge (`FIGURE apply_cycles 2`), 12 four-state runs passed on each final netlist | as 1.0.1 | as 1.0.1 | as 1.0.1 |
| Top `clk` scan chains | one clock a chain, within one flop | 353, 354, 354 | 359 each | 359 each | 359 each |
| CI | 20 minutes | `ci: 22 passed, 0 failed in 679 s` (11 minutes) on a clean clone of `469abe7` | | | |

Each sign-off run above ran on the working build with `--record`, which writes
`runs/signoff.csv` and leaves its own `record` check out, hence one check fewer
than a plain run. The project's own checks passed on the same layouts: flat
timing in every class at both corners and modes, the clock reports,
equivalence of every final netlist with its RTL, the floorplan and scan
rules, early sign-off, release 1.0.1's and 1.2's DEF digests with their
failing copies, the ECO's H-tree, abstract and `frozen` checks, the scan
flush, scan capture and reset checks at every top, the four-state runs with
probes on every final netlist and the boundary antennas of the four tops.
Not run on these layouts: `signoff run --release`, `make views` and its grade
variants, `make drc-full`, and `make signoff` on a fresh clone. The sections
on each release give those runs on the layouts of its release run.

The array size was set after the first synthesis: 16 cells gave 27,697
partition cells against the 17,000 estimate, so the partition is built with
8 cells (4 rows by 2 columns), the nearest of the allowed sizes. The
specification's section on sizes and the run record r01 give the figures.

**Listed.** These stand, beside the items of each release:

| Item | What | Reason |
|---|---|---|
| Skew margins at 135 MHz | 0.592 ns against 0.6 ns (release 1.2) and 0.572 ns against the grade's aim of 0.575 ns (release 1.3) | the partitions' own flops spread about 0.49 ns with derates once routed, and the SRAM groups are placed within that spread |
| Flat hold at the fast corner | +0.041 and +0.043 ns at releases 1.1 and 1.0.1 | top paths; met, with little in hand |
| Release 1.1's flat setup | +0.115 ns at the slow corner | the router's sample registers behind the flag mask; met, with little in hand |
| ECO'd top's abstract | equal to release 1.0.1's but for two antenna figures of `scan_in[1]` (0.1%) | the ECO's router moved a 0.5 um piece of that net; the check compares with antenna figures aside and lists them |
| Release 1.2's top global route | 1 track over the adjusted capacity on an edge with free tracks, within the grade's allowance of 10 | detailed routing ends with no violation |
| Mutants | `scan_en` stuck at 1 in the top's gate test enable survives at releases 1.0.1 (29 of 30) and 1.3 (28 of 30, with a phase load gate's test enable stuck at 1); two mutants of the idle switch's guard are caught by the apply probe alone | function holds `test_mode` low, and a gate that opens more often changes power, not function; the probes run in the four-state runs, not in sign-off's bench |
| Idle switch unit run | the partition's unit bench with `+idle_apply` runs in no make target | the top's bench test `armed_wait` and the apply probe cover the idle switch at the top's ports |
| Scan capture | one gate a run, 16 random patterns, zero-delay models | a rarely enabled gate needs more patterns (a low-power FIFO entry gate was seen in 1 of 64) |

## RTL freeze

The RTL is frozen at the commit that adds this section. Later RTL changes
need a reason from a report, a review or a failing test. The outlines that
the 52% starting utilization gives are these (run r05, unchanged since, and
held as goals in the locked limits):

| Level | Die width (um) | Die height (um) | Die area (mm2) |
|---|---|---|---|
| `xpart` | 1201.92 | 1296.96 | 1.5588 |
| `xeng` | 2608.32 | 2646.00 | 6.9016 |

## Release 1.3 (low-power 135 MHz grade)

Release 1.3 is a third implementation of release 1.1's function, `FLAG`
included, at release 1.2's clock (`clk` 7.407 ns) in release 1.0.1's outlines,
pins and H-tree, and it draws less than release 1.1 did at 115 MHz. The RTL
changes for power alone, in `eco/low_power.patch`, which `make lp-src`
applies to a copy of release 1.1's patched sources after `eco/flags.patch`, so
that `rtl/` still builds releases 1.0.1 and 1.2. Each partition gains 27 clock
gates and the top 8, all through the clock gate wrapper, whose test enable
(`test_mode` and `scan_en` together) opens them in shift:

| Group | Gate | Enable |
|---|---|---|
| Input FIFO entries, readout queue entries, upstream FIFO entries | one an entry | the entry's own write |
| Readout output stage | word and spare | a word moving in, from its own valid state and the valid in front of it |
| Phase sets | one a set | a load into the idle set |
| Phase load registers | one | `ph_valid` |
| Cell result registers | one a cell | the last product of a pass |
| Corner-turn write word and half, one copy a bank (33 flops where 128 stood) | one a bank | a write to the bank |
| Accumulator write data | one a bank | a write to the integrating bank |
| Router port word and skid, sample registers and stage skid | four | a word moving in |
| Collector output word and skid | two | a beat moving in |
| Coefficient request copy and read return | two | the request taken, the second read |

The receiving side's ready, count and pointer registers stay on the
free-running clock, and no gate stands on a 512x64 clock or on the SRAM read
registers' leaves. The output skid's word and the router's port word have
resets, since both loaded every idle cycle before (review finding L2).

| Power at the workload, typical corner | Release 1.1 (115 MHz) | Release 1.2 (135 MHz) | Release 1.3 (135 MHz) |
|---|---|---|---|
| Partition | 34.26 mW | 40.34 mW (`u_part0`), 40.53 mW (`u_part3`) | 30.49 mW (`u_part3`) |
| Top's own logic | 6.44 mW | 7.79 mW | 5.51 mW |
| Top with four partitions | 143.48 mW | 169.15 mW | 127.46 mW |

Sign-off measures the partition on `u_part3`, which forwards three upstream
frames and works longest (finding L4); `u_part0` to `u_part3` draw 30.17,
30.35, 30.41 and 30.49 mW (run r39). Run r38 lists release 1.2's power by
group, domain, unit and instance and the measures with their savings at
measured duty, 9.5 mW a partition and 2.8 mW in the top, before any change.

You build the grade with `make xpart-135lp` and `make xeng-135lp`, check it
with `make xeng-135lp-checks` and `make sim4-135lp-netlist`, and write its
hand-off views with `make views-135lp`. `make side-by-side` runs release 1.2's
RTL and the patched RTL under the top's bench with every output compared each
cycle, `make reset-reach` lists the gated registers without reset that reach
a control output, and `make lp-sim4` runs the bench with its probes on the
patched RTL in the four-state simulator.

| Low-power grade figure | Target | Measured | Run, commit |
|---|---|---|---|
| Power at the workload, partition on `u_part3` | 34.0 mW at most | 30.486 mW (`SIGNOFF PASS xpart_135lp`, goals) | r39, `2af51c1` |
| Power at the workload, top with four partitions | 143.5 mW at most | 127.456 mW (`SIGNOFF PASS xeng_135lp`, goals) | r40, `15787f9` |
| Function against release 1.2 | every output equal each cycle | 12 bench runs side by side, 0 mismatches; the payload compared on beats | `make side-by-side`, `b61db5e` |
| Partition setup and hold, sign-off extraction | not negative, slow and fast | setup +0.364 ns, hold +0.110 ns | r39 |
| Top setup and hold with the partition's views | not negative, slow and fast | setup +0.615 ns, hold +0.118 ns | r40 |
| Flat timing over both levels | met in `func` and `shift`, both corners, every class | setup +0.364 ns (slow, `func`), hold +0.100 ns (fast); every class meets, the clock gate enables included (+0.608 ns, +0.449 ns) | r40 |
| Clock gates | each group its own subtree, its enable timed to the gate's clock pin | 30 partition gates (worst setup +1.27 ns, hold +0.577 ns) and 9 top gates | r39, r40 |
| Readout hops' edge arrival | found in flat timing | 1.815 ns after the launch clock (slow), 0.637 ns (fast) | r40 |
| SRAM read registers | bare at the macro pins | 256 of 256 read nets bare | r39 |
| SRAM clock lead | 0.15 ns at least, slow corner with derates | 0.201 to 0.209 ns in the partition, 0.216 to 0.224 ns over both levels | r39, r40 |
| SRAM clock slew | under 0.1 ns | 0.046 to 0.051 ns | r39 |
| Tap arrivals | within 100 ps | 0 ps at both corners | r40 |
| Insertion, both levels | 5.1 ns at most | 2.078 ns slow, 0.897 ns fast | r40 |
| Skew, both levels, SRAM lead included | 0.575 ns at most (the specification's 0.6 ns less 25 ps) | 0.523 ns slow, 0.252 ns fast | r40 |
| Hold buffers | under 10% of cell area | partition 2.45%, top 1.72% | r39, r40 |
| Global route overflow | none before detailed routing, no allowance | 0 tracks at both levels | r39, r40 |
| New phase parameters after the strobe | 5 cycles at most, one edge in all four | 2 cycles on the patched RTL (`make lp-sim4`, 13 runs passed) and on both low-power netlists at 7.407 ns (`make sim4-135lp-netlist`, 12 runs passed) | r40, release run |
| Throughput | 60 cycles a time sample at most | 59.977 cycles | r39, r40 |
| Outlines | release 1.0.1's | as release 1.2's; the partition's abstract equals release 1.0.1's but for antenna figures | r39, r40 |
| Static IR drop | 1.5% at each level | partition 0.07%, top 0.23% | r39, r40 |
| Mutants, coverage, DRC, LVS, antennas | as released | both configurations pass sign-off's checks; two survivors in the new gates, listed below | r39, r40 |
| Release 1.2's routed DEFs | unchanged | both digests match, and a changed DEF fails (`make base-check-135`) | `6663a29` |
| CI | 20 minutes (the requirements' aim) | `ci: 22 passed, 0 failed` in 30 minutes (1,813 s) on a clean clone of `dd8bb36`, beside the release run: a miss by 10 minutes | |

**Release run.** On a fresh clone of `dd8bb36`, `make signoff` gives
`SIGNOFF PASS` for all seven configurations (`xpart` 30 checks, `xeng` 31,
`xeng_eco` 32, `xpart_135` 30, `xeng_135` 31, `xpart_135lp` 30, `xeng_135lp`
31) with every one of the grades' own checks passing, both release digests
matching and the boundary antennas of the four tops clean, in 160 minutes;
`signoff run --release` passes for `xpart_135lp` and `xeng_135lp`;
`make views-135lp` reads every view back with 0 failed; and the kit's full
deck finds 0 markers on all seven GDS files. The clone rebuilt both
low-power layouts with the same routed DEF digests as runs r39 and r40.
`runs/r40_signoff.txt` gives the excerpts and says how the runs went. The
later commits change documents only.

**Review.** Findings L1 to L4 of the design review stand in its table with
their tests: the readout's receiving side on the free-running clock (L1,
`make side-by-side` and its bad-input run), registers without reset behind
gates (L2, `make reset-reach`), the power analysis before the RTL (L3, run
r38) and the partition measured on `u_part3` (L4).

**Listed.** These stand for release 1.3, beside the items of earlier
releases:

| Item | What | Reason |
|---|---|---|
| Surviving mutants in the new gates | one a level: the test enable stuck at 1 at a phase load gate (top), and the array clock inverted at one cell's result gate (partition) | a gate that opens more often or earlier changes power, not function, and the bench reads ports only; no test of the gates' activity is written |
| Side-by-side payload | `vis_data` and `vis_last` compared on beats only | the gated output stage holds its last word while idle where release 1.2 loads the idle queue head; the interface specification defines the payload on beats |
| Scan flush bench | the grade's flush runs a copy of the bench with its chain table rewritten | the bench holds release 1.1's partition chain length of 1,170 flops, and this partition's chains hold 1,122 and 1,123 (`scripts/scan_flush_bench.py`) |
| SRAM leads | 0.05 ns above the least of 0.15 ns | the read root alone gives no less; the skew stands within its target all the same |
| Global route at the top | zero overflow, not robust | other layouts over earlier partition views ended 1 to 4 tracks over, each at one hot spot; a change to the partition needs it checked again |
| Leaf sizes | the tree builder's on the free-running clock | smaller leaves cost skew, and both power goals hold with margin |

## Release 1.2 (135 MHz grade)

Release 1.2 is a faster grade of release 1.1: the same function, `FLAG`
included, synthesized and laid out afresh with `clk` at 7.407 ns (135 MHz)
in the outlines of release 1.0.1. The partition comes from `rtl/`, the top
from the copy that the release 1.1 patch makes. Releases 1.0.1 and 1.1 stay
as they are and build from the same checkout; the grade's settings are files
and variables of its own (`XPART_GRADE=135`, `XENG_GRADE=135`), and the
routed DEFs of both levels of release 1.0.1 are held to recorded digests
(`make base-check`).

Sign-off of the grade's partition (`signoff/xpart_135.toml`) and top
(`signoff/xeng_135.toml`) includes the grade's locked limits, and the top's
configuration reads the grade partition's views. Flat timing meets setup and
hold at both corners in both modes in every path class, and every clock
target holds: the skew over both levels is 0.594 ns at the slow corner
against 0.6 ns (run r37). Run r34 had missed it by 1 ps; runs r35 to r37
closed it with a clock trim on the routed partition and a new aim for the
top's tree.

On a fresh clone, `make signoff` gives `SIGNOFF PASS` for all five
configurations (`xpart` 30 checks, `xeng` 31, `xeng_eco` 32, `xpart_135` 30,
`xeng_135` 31) with every one of the grade's own checks passing;
`signoff run --release` gives the same five verdicts; `make views-135` reads
every grade view back with 0 failed; and `make drc-full` finds 0 markers on
all five GDS files with the kit's extra rules (fresh clone of `059dd65`, runs
r35 and r37). The run record `runs/r37_signoff.txt` gives the excerpts and
says how the runs went; `runs/r34_signoff.txt` holds those of run r34.

You build it with `make xpart-135` and `make xeng-135`, check it with
`make xeng-135-checks` and `make sim4-135-netlist`, and write its hand-off
views with `make views-135`. `make trial-135` times release 1.1's layout
flat at 7.407 ns, the run that the grade's budgets come from.

| Grade figure | Target | Measured | Run, commit |
|---|---|---|---|
| Clock | `clk` 7.407 ns, `hclk` 16 ns, `shift` 40 ns | as targeted, in the grade's constraints and limits | r35, r37 |
| Partition setup and hold, sign-off extraction | not negative, slow and fast | setup +0.255 ns, hold +0.073 ns | r35, `059dd65` |
| Top setup and hold with the partition's views | not negative, slow and fast | setup +0.277 ns, hold +0.085 ns (sign-off, `xeng_135`) | r37, `059dd65` |
| Flat timing over both levels | met in `func` and `shift`, both corners, every class | setup +0.255 ns (slow, `func`), hold +0.073 ns (fast); every class meets, see run r37's table | r37, `059dd65` |
| SRAM read registers | bare at the macro pins | 256 of 256 read nets bare | r35, `059dd65` |
| SRAM clock lead | 0.15 ns at least, slow corner with derates | 0.155 to 0.166 ns for all 16 macros, over both levels and in the partition | r35, r37 |
| SRAM clock slew | under 0.1 ns | 0.045 to 0.051 ns | r35, `059dd65` |
| SRAM read paths | reported | worst setup slack +0.255 ns | r35, `059dd65` |
| `rst_n` recovery | fits the derived budget of 2.5 ns | +2.380 ns flat, edge 1.007 ns after the launching clock | r37, `059dd65` |
| Tap arrivals | within 100 ps | 0 ps at both corners | r37, `059dd65` |
| Insertion, both levels | 5.1 ns at most | 2.100 ns slow, 0.877 ns fast | r37, `059dd65` |
| Skew, both levels, SRAM lead included | 0.6 ns at most | 0.594 ns slow, 0.241 ns fast | r37, `059dd65` |
| Hold buffers | under 10% of cell area | partition 2.71%, top 0.72% | r35, r37 |
| New phase parameters after the strobe | 5 cycles at most, one edge in all four | 2 cycles, one edge (`FIGURE apply_cycles 2`, probes on both grade netlists at 7.407 ns, 12 runs passed) | r37, `make sim4-135-netlist` |
| Throughput | 60 cycles a time sample at most | 59.977 cycles, 2.25 million time samples a second at 135 MHz | r35, sign-off's bench |
| Outlines | release 1.0.1's | 1201.92 x 1296.96 um and 2608.32 x 2646.00 um; partition pins and abstract equal to release 1.0.1's, antenna figures aside | r35, r37 |
| Static IR drop | 1.5% at each level | partition 0.12%, top 1.25%, supplies ideal at the TopMetal2 pins | r35, r37 |
| Power at the workload | reported beside release 1.1 | 169.2 mW in all at the typical corner, each partition 40.3 mW, at 135 MHz; release 1.1: 143.5 mW and 34.3 mW at 115 MHz | r35, r37 |
| Mutants, coverage, DRC, LVS, antennas | as released | `SIGNOFF PASS xpart_135` (30 checks) and `SIGNOFF PASS xeng_135` (31 checks), also with `--release`; the kit's full deck 0 markers at both levels; boundary antennas 0 on the grade top's GDS | r35, r37, `059dd65` |
| Release 1.0.1's routed DEFs | unchanged | both digests match on a fresh clone, and a changed DEF fails (`make base-check`) | CI, `make signoff` |
| CI | 20 minutes (the requirements' aim) | `ci: 18 passed, 0 failed` in 27 minutes (1,607 s) on a clean clone of `9a8d627`, beside the release runs: a miss by 7 minutes | |

Figures of runs r35 and r37 belong to the grade; release 1.1's stand in the
table above and in the section below. Runs r16, r17, r32 and r35 hold the
records: the trial, the grade partition's layouts r17 to r31, the grade top's
r32 to r34, and runs r35 to r37, which closed the skew, each with its failing
paths, cause and fix, and the before-and-after table against the trial by
class.

**What the grade changes.** Read nets of the four 512x64 banks stay bare wires
from the macro to its read register. Each macro's read registers sit on leaves
of their own under a read root on the macro's clock net, as in release 1.3. On
the routed layout the four macro clock drivers take the buffer sizes, chosen
together, that keep each lead at 0.15 ns and 12 ps more with the narrowest
skew. The release run r37 built the leads with delay buffers in front of the
read registers' leaves instead, a step that runs at commit `00f3232`. The
top's tree is aimed at the partition's insertion by the middle of its sinks'
range rather than their mean. The partition's budgets come from the edge
arrivals measured in run r16, in a table of the port budget document beside
release 1.0.1's. The flow's estimates use sign-off's RC corners with the
technology LEF's cut resistances, and the routed repair extracts with the
platform's rules scaled to sign-off's slow corner. Releases 1.0.1 and 1.1
repair on the router's nominal RC and lean on their slack against sign-off's
slow corner, a listed weakness of theirs; the grade closes it for the grade
only.

**Review.** Findings G1 to G4 of the design review stand in its table with
their tests: the SRAM lead (G1), flat timing across the partition edge (G2),
the digests of release 1.0.1 (G3) and the byte mask in front of `smp_data`
(G4).

**Listed.** These stand for release 1.2, beside the items of earlier
releases:

| Item | What | Reason |
|---|---|---|
| Skew over both levels | 0.594 ns at the slow corner against 0.6 ns (run r37), 6 ps in hand | the top's earliest flop stands 2 ps after the partition's earliest pin; the trim's 12 ps margin rests on the offset between the router's extraction and sign-off RC extraction measured on one layout (run r31), and the tree report on sign-off RC extraction judges the leads after it |
| Global route gate | up to 10 tracks over the adjusted capacity pass where every such gcell edge has free tracks | the grade's partition leaves 3 to 6 at the mouth of band B and the top 1 to 4 at the router's corner; detailed routing ends with no violation at both levels |
| Partition abstract | equal to release 1.0.1's but for the pins' antenna figures | those come from the grade's own routing inside the partition; pins, sizes and blockages are equal (`scripts/compare_lef.sh`) |
| Readout hops' edge arrival | not found in the flat timing of the grade at its release | flat timing counts a path from one partition into the next as crossing the edge, and finds it on release 1.2's layout at 1.530 ns (slow) and 0.556 ns (fast) after the launch clock, in the release run of release 1.3 |

## Release 1.1

Release 1.1 adds the `FLAG` register of the interface specification: bit i
flags input i, the router sends a flagged input's samples as 0+0j, and every
visibility that involves a flagged input integrates to exactly zero. `FLAG`
is taken with `INTLEN` when a run starts, and software now writes both only
while `CTRL.ENABLE` is low and `STATUS.RUNNING` reads low. Nothing else
changes at the block's ports.

The change lands as a functional ECO on the routed top of release 1.0.1, as
a late change after hand-off does. `make layout` still builds release
1.0.1's top from the unchanged RTL and scripts, and the ECO checks the
base's routed DEF against the digest recorded from the build of `6da69d0`
before it starts. The RTL, bench, model and cases of the change are the
patch `eco/flags.patch`, which `make eco-src` applies to a copy. The
specification's section on the ECO gives its steps and targets, and the
record `runs/r15_release_1_1.rst` its change list, the faults found on the
way and the before-and-after tables against run r14.

| ECO figure | Target | Run r15 |
|---|---|---|
| Start cells moved or resized | 0 | 0 and 0 (`frozen`: ports, pins, pin order, outline, placement and clock tree kept) |
| Cells added | 1.5 C = 537, C = 358 cells of the patch | 501: 358 of the patch, 4 leaf buffers, 20 of the electrical repair, 119 of the setup repair round |
| Cells removed | C = 358 | 180 gates of the old cones |
| Nets rerouted | 4 C = 1,432 | 1,342 |
| H-tree | release 1.0.1's view, row by row | 51 rows, 0 failed |
| Abstract | release 1.0.1's LEF | equal, comments aside |
| Scan chains | one clock a chain, `clk` chains within one flop | 359, 359, 358 (`clk`) and 169 (`hclk`), flushed through all 20 |
| New flops, every path in and out | setup and hold met | setup +4.425 ns (slow), hold +0.166 ns (fast) |
| New leaves | at most 8 flops each | 4 leaves of 8 flops; the clock reaches their flops 9 to 17 ps (slow) and 4 to 9 ps (fast) after the latest arrival at the other leaves of the same parent net |

**Listed.** These stand for release 1.1, beside the items of releases 1.0.1
and 1.0:

| Item | What | Reason |
|---|---|---|
| Four-state runs of the patched bench | not part of the release run | run afterwards on its ECO'd netlist (`make eco-sim4`, `make eco-sim4-netlist`, from commit `9fac93f`): 13 and 12 runs passed, `apply_cycles 2` |
| Mutants in the flag logic | none of the draw fell in the flag register, its capture or the mask | bad-input runs of the bench stand in (verification document) |
| A `FLAG` write racing a start | the bench tries two access timings at one phase of `hclk` against `clk` | it shows that a run keeps one value, not where the boundary lies |
| Setup repair of the ECO | times the slow corner only | hold at the fast corner was read in flat timing (+0.166 ns on every path into and out of the new flops) and needed none |
| Abstract comparison | left out of `make eco-checks` at `64514ec` | run on the release build by hand (equal), and part of `make eco-checks` from the next commit |
| Repair at nominal RC | the flow's own repair of releases 1.0.1 and 1.1 times the router's nominal estimates and extraction | sign-off then times the slow corner at 1.12 times that capacitance; both releases pass on their slack, and the 135 MHz grade repairs at sign-off's corners instead |

**Rebuild.** On this machine, from a fresh clone:

| Command | What it does | Time (run r15; release 1.2 below) |
|---|---|---|
| `make signoff` | both levels of release 1.0.1 from the RTL to GDS, the ECO and its checks, scan and reset checks, whole sign-off of the partition, the base top and the ECO'd top, boundary antennas | 68 minutes (4,064 s), beside a CI run for its last quarter |
| `signoff run signoff/NAME.toml --release` | release sign-off of one configuration, after `make signoff` | 24 minutes (1,438 s) for the three side by side at `-j 4` |
| `make views` | hand-off views of the partition and the ECO'd top in `build/views`, read back against the sign-off runs of `make signoff` | 3 minutes (164 s) after `make signoff` |
| `make drc-full` | the kit's whole DRC deck on the partition's and both tops' GDS | 34 minutes (2,012 s), 0 markers on all three |
| `make ci` | what CI runs | 25 minutes (1,505 s), beside the release runs; 26 minutes (1,568 s) with the four-state runs of the patched bench, from commit `9fac93f` |
| `make signoff`, release 1.2 | all five configurations, the grade's checks and four-state runs | 125 minutes at `SIGNOFF_CORES=6` (run record `r37_signoff.txt`), beside CI and later the first release runs |
| `signoff run --release`, release 1.2 | five configurations, two or three side by side at `-j 2` and `-j 3` | 20 to 42 minutes each, beside `make drc-full` |
| `make drc-full`, release 1.2 | five GDS files | 53 minutes (3,193 s) |
| `make views-135` | the grade's hand-off views, read back | 3 minutes (150 s) |

## Release 1.1 at its release run

This table gives release 1.1's targets as its release run measured them.
Each figure names the run that made it; the records are in `runs/`. The
figures of run r15 come from commit `64514ec` and are those of the ECO'd top
of release 1.1, those of run r14 from commit `6da69d0`, those of run r13
from commit `f46f290`. The partition is the same in runs r14 and r15. Flat
timing and the clock figures of runs r14 and r15 are taken at sign-off's RC
corners, maximum RC at the slow corner and minimum RC at the fast one.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles a time sample | max(480 / cells, 24) = 60 | 59.977 (`sample_cycles`, 8 cells) | r15, `test=workload` |
| Partition cells, first synthesis | estimate 17,000, ceiling 34,000 | 27,697 with 16 array cells | r01 |
| Partition cells, chosen size | nearest 17,000 | 22,553 with 8 array cells (20,818 without buffers and ties) | r14 |
| Top cells | estimate 13,000, ceiling 26,000 | 5,881 (5,544 without buffers and ties) from the patched RTL; 5,734 for release 1.0.1 | r15 |
| Partition utilization at the start | 52% | 51.9% at the floorplan after scan swap | r14 |
| Outlines | fixed at RTL freeze, in the locked limits | 1201.92 x 1296.96 um and 2608.32 x 2646.00 um, `goals` pass at both levels; every GDS shape inside its outline | r14 |
| Channel between rows | 50 um at most | 49.44 um | r05 |
| Partition setup at placement, slow corner | WNS no worse than -0.43 ns | +0.736 ns, TNS 0 | r05 |
| Top setup at placement, slow corner | WNS no worse than -0.43 ns | +1.49 ns, TNS 0 | r08 |
| Global routing | no overflow before detailed routing | 0 at both levels, with no spare allowed | r11, r14 |
| Partition setup and hold after extraction | slack not negative at slow and fast corners | setup +1.133 ns, hold +0.081 ns | r14 |
| Partition clock skew | 0.6 ns over both levels | 0.131 ns inside the partition | r14 |
| Partition hold buffers | under 10% of cell area | 2.84%, from the tree report | r14 |
| Partition IR drop | 1.5% | 0.07% | r14 |
| Top setup and hold after extraction | slack not negative at slow and fast corners | setup +1.061 ns, hold +0.073 ns with the partition views (release 1.0.1: +1.285 ns, +0.075 ns) | r15 |
| Flat timing over both levels | setup and hold met in `func` and `shift`, both corners | setup +1.044 ns (slow, `func`), hold +0.073 ns (fast); partition to partition +0.512 ns, top to partition +0.324 ns, partition to top +0.224 ns at the fast corner | r15 |
| New phase parameters after the strobe | 5 cycles at most, same cycle in all four | 2 cycles after the strobe, on one edge in all four partitions (`FIGURE apply_cycles 2`, probes at the `ph_apply` ports, RTL and both final netlists, release 1.0.1's and the patched ones) | r14, r15, `make sim4`, `make eco-sim4`, and their `-netlist` targets |
| Phase broadcast into the partitions, flat | one cycle, OCV on the branches | `ph_apply` setup +5.851 ns (slow), hold +0.427 ns (fast); `ph_` bus setup +3.987 ns, hold +0.355 ns | r15 |
| Readout hops, flat | one cycle a hop | setup +4.530 ns (slow), hold +0.512 ns (fast), worst of the five hops | r15 |
| Tap arrivals | within 100 ps, slow and fast | spread 0 ps at both corners, extracted | r15 |
| Insertion delay, both levels | 5.1 ns at most | 2.038 ns slow, 0.857 ns fast, flat, extracted | r15 |
| Skew, both levels | 0.6 ns at most | 0.367 ns slow, 0.157 ns fast, flat, extracted | r15 |
| Top hold buffers | under 10% of cell area | 0.54% | r15 |
| Routing | no violation | 0 router violations and 0 antenna violations at both levels, the ECO'd top included | r15 |
| DRC, the kit's full deck | no marker | 0 at both levels, extra rules included | r14, `make drc-full` |
| Boundary antennas | ratio 220 at most with the stricter deck | 0 violations on both tops' GDS | r15 |
| Top static IR drop | 1.5% | 0.62%, supplies ideal at the TopMetal2 pins | r15 |
| Power at the workload | none set | 143.5 mW at the typical corner (each partition 34.3 mW); 143.2 mW for release 1.0.1 | r15 |
| Mutants | 85% of 30, 70% of 20 | patched top 30 of 30 and 20 of 20; partition 30 of 30 and 20 of 20 (19 of 20 at a release, which leaves the probed bench out) | r15 |
| Coverage | 90% of lines and branches | patched top 99.6% of lines, 98.8% of branches; partition 100% and 99.0% | r15 |
| Equivalence of final netlists | proved | both levels proved, and the ECO'd top against the patched RTL | `make equiv`, `make eco-checks` |
| Early sign-off | constraints at both levels | lock, sdc, constrained, exceptions pass at both levels | `make early` |

## Release 1.0.1

Release 1.0.1 makes the hand-off views stand on their own, at sign-off's RC
corners, with the top's layout inside its abstract. The RTL, the outlines,
the pins and the partition's layout are those of release 1.0; the top was
laid out again. The release run r14 on a fresh clone of commit `6da69d0`
gives SIGNOFF PASS at both levels in `make signoff` and in
`signoff run --release`, `make views` passes and `make drc-full` finds no
marker. The record `runs/r14_release_1_0_1.rst` gives each fault, its
failing case and its fix.

| Change | Reason |
|---|---|
| The top's rows on the south and north edges of the die are dropped, and the channel rows end one site short of the west and east edges | the cells' Metal1 rails and the grid's via stacks on them reached 0.63 um beyond the LEF outline, and the N-wells of the channel's end cells 0.24 um; the GDS now lies exactly on the outline, and the views check fails on any shape outside it |
| Each level's final layout is extracted by OpenROAD from LEF and DEF, at nominal, maximum and minimum RC, with the technology LEF's cut resistances and a netlist that holds the antenna diodes | flat timing, the clock targets, the Liberty views and the SPEF view had used one nominal extraction with a tenth of the cut resistance at both corners, kinder than sign-off's RC corners; OpenROAD's SPEF equals sign-off's, the router's did not |
| Flat timing, the clock report, the Liberty views and the SPEF views use the extraction of their own corner, and refuse one at another corner | the slow Liberty views were optimistic for the top and the chip |
| The SDC views are written resolved, as plain SDC with the reference registers named | a chip timing run can't read sign-off's procedures |
| The views read-back times every SDC view in OpenSTA against sign-off's port slacks, compares the H-tree view with the DEF and the port budgets with the SDC | these were read in function mode only, compared by hand or not checked |
| The top's global route keeps 0.25 of Metal3 and 0.05 of Metal5, from 0.3 and 0.15 | with the partition's views at their RC corners, the channel's mouth beside the spine was 4 tracks short |

Flat hold lost 23 ps at the RC corners on the layout of release 1.0 and is
+0.075 ns on the new layout, so no timing fix was needed. Every port slack of
the resolved SDC views reads back within 1.1 ps of sign-off's. The items
listed and waived under Release 1.0 stand. The integration notes no longer
list the top's GDS beyond its outline or the SDC views that sourced
sign-off's procedures, since this release removes both.

**Rebuild.** On this machine, from a fresh clone:

| Command | What it does | Time (run r14) |
|---|---|---|
| `make signoff` | both levels from the RTL to GDS, scan and reset checks, whole sign-off of both levels, boundary antennas | 40 minutes, beside a CI run |
| `signoff run signoff/NAME.toml --release` | release sign-off of one level, after `make signoff` | 22 minutes for both levels side by side at `-j 4` |
| `make views` | hand-off views of both levels in `build/views`, resolved and read back against the sign-off runs of `make signoff` | 3 minutes after `make signoff` |
| `make drc-full` | the kit's whole DRC deck on both final GDS | 21 minutes beside the release runs |
| `make ci` | what CI runs | 16 minutes |

## Release 1.0

Release 1.0 hands both levels to chip integration. The integration notes
(`doc/integration.rst`) are the guide for placing, timing and powering the
block, and list every hand-off view.

**Signed off.** Both levels give SIGNOFF PASS in the normal and the
`--release` runs on a fresh clone of commit `f46f290`, with the outline
goals of the locked limits, and the project's own checks pass on the same
layouts (run r13). Global routing has no overflow at either level, the kit's
full DRC deck has no marker on either final GDS, and `signoff/pending` is
empty.

**Listed and waived.** These stand, each with its reason in the
verification document or the integration notes:

| Item | What | Reason |
|---|---|---|
| Scan, `[[inserted]]` at both levels | equivalence and the RTL comparison hold `scan_en` at 0 and leave `scan_out` unchecked | scan flops are swapped in and stitched by the layout flow; the scan flush checks the chains |
| Unread AHB-Lite inputs, `[[allow]]` at the top | `hburst`, `hprot`, `hmastlock`, `htrans[0]` | the interface specification ignores them |
| Extra DRC rules at a release | a `--release` run leaves them out at the partition (over 10,000 cells) | `make signoff` and `make drc-full` run them, 0 markers |
| Probed bench at a release | a `--release` run leaves extra benches out, so accumulator bank 0's enable stuck at 1 counts as a survivor (19 of 20 control mutants, against 14 needed) | the mutant changes no output; only the probes at the SRAM pins see it |
| DRC density | not checked at either level | sign-off's DRC leaves density out |
| IR drop | static, with ideal supplies at the TopMetal2 straps | sign-off's IR check; the drop along the straps belongs to the chip's grid |
| Power | typical corner, activity without cell delays | sign-off's power check |
| Capture mode | not timed as a mode of its own | only `func` and `shift` are constrained; give capture cycles the shift period |
| Test weaknesses | crossing check proves held words by structure; scan flush and reset check in zero-delay models; reset check blind to a lost reset that idle clocking makes known; 184 of 15,220 partition RTL compare points on random cycles | verification document, Weaknesses |

## Running it

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off, and the team's tools, which `tools/README.rst` lists with
their versions and the steps they run. The test command is

    make ci

which `.ci/run` calls. It runs the steps below four at a time (`CI_JOBS`),
each sign-off run on four cores, so that the RTL checks run beside the
layout, and prints its time. On a clean clone of `469abe7` it gave
`ci: 22 passed, 0 failed in 679 s` on this machine. `make help` lists the
single steps. Every result goes under `build/`.

| Release | Steps of `make ci` |
|---|---|
| 1.0.1 | the reference model's checks; the bench, coverage and mutants at both levels through `signoff`; the bench with its probes in the four-state simulator on the RTL and on both final netlists; both levels from synthesis to GDS with the top's clock report and flat timing; the routed DEFs of both levels against their recorded digests; equivalence of both final netlists with the RTL; early sign-off on the placed databases; the floorplan checks; the scan flush, scan capture and reset checks of the final netlists |
| 1.1 | the patched copy's bench, coverage and mutants; the patched bench with its probes in the four-state simulator on the patched RTL and the ECO'd netlist; the ECO on the routed top with its clock report and flat timing; the ECO'd top's floorplan and scan rules, equivalence with the patched RTL, H-tree and abstract against release 1.0.1's, sign-off's `frozen` and `equiv` checks, scan flush, scan capture and reset check |
| 1.2 | the grade partition's flow through placement with its floorplan check, early sign-off and equivalence with the RTL |
| 1.3 | the side-by-side comparison of release 1.2's RTL with the power-patched RTL and its bad-input run; the reset check of the gated registers; the bench with its probes on the patched RTL; the low-power partition's flow through placement with its floorplan check, early sign-off and equivalence |

`make signoff` rebuilds both levels, runs the ECO, builds and checks both
grades at both levels, checks the routed DEFs of releases 1.0.1 and 1.2
against their digests, runs release 1.0.1's partition tree reports with
their hold buffer judgement (`make xpart-tree`), and runs the whole sign-off
of all seven configurations and the boundary antenna checks of the four
tops, outside CI. `make drc-full` runs the kit's whole DRC deck on the seven
final GDS files. `make views` writes the hand-off views of the partition and
the ECO'd top into `build/views`, `make views-135` those of release 1.2 into
`build/views_135`, and `make views-135lp` those of release 1.3 into
`build/views_135lp`, as the integration notes list.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file (release 1.0.1) |
| `eco/` | the release 1.1 patch of the RTL, bench, model and cases, and the base DEF's digest |
| `tb/` | top-level testbench and the clock-gate cell model for simulation |
| `model/` | Python reference model, its self-checks and the case generator |
| `tests/cases/` | cases written by the model's generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock, routing, view and check scripts, flat timing |
| `tools/` | tool commands, synthesis scripts and tool versions |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, port budgets, verification, design review |
| `runs/` | runs table, run records and layout pictures |

## Documents

- `doc/specification.rst`: the design, its sizes and margins, floorplan,
  clocking and power plan.
- `doc/interface.rst`: ports, registers, arithmetic and the outcome wherever
  requests meet.
- `doc/port_budgets.rst`: partition port budgets and the insertion split.
- `doc/verification.rst`: bench runs, results and known weaknesses.
- `doc/integration.rst`: the guide for chip integration: pins, clock entry,
  supplies, power, test, waived checks and the hand-off views.
- `doc/design_review.rst`: the review tables, with the input-flag change's
  rows E1 to E7.
