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

![Top level routed, run r09](runs/xeng_routed.png)

The design is **signed off**: the whole sign-off gives `SIGNOFF PASS xpart`
(29 checks) and `SIGNOFF PASS xeng` (30 checks) on the routed layouts and
GDS of both levels (run r10), and the project's own checks pass on the same
layouts: the clock targets and flat timing over both levels at both corners
and modes, the boundary antenna check, the scan flush through all 20 chains
and the reset check from an unknown state (runs r09 and r10). `make signoff`
on a fresh clone rebuilds both levels and gives the same verdicts in 29
minutes (run r10). The pending
list `signoff/pending` is empty. The known weaknesses of the tests are in
the verification document, and the one exception of the flow (global route
2 tracks over its reserve on one edge, clean after detailed routing) is in
run r09.

## Targets and results

Each figure names the run that made it; the records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles a time sample | max(480 / cells, 24) = 60 | 59.977 (`sample_cycles`, 8 cells) | bench `test=workload` |
| Partition cells, first synthesis | estimate 17,000, ceiling 34,000 | 27,697 with 16 array cells | r01 |
| Partition cells, chosen size | nearest 17,000 | 22,557 with 8 array cells | r02 |
| Top cells | estimate 13,000, ceiling 26,000 | 5,748 | r03 |
| Partition utilization at the start | 52% | 51.7% at the floorplan after scan swap | r05 |
| Partition outline | fixed at RTL freeze | 1201.92 x 1296.96 um | r05 |
| Top outline | near-square | 2608.32 x 2646.00 um, aspect 1.014 | r05 |
| Channel between rows | 50 um at most | 49.44 um | r05 |
| Partition setup at placement, slow corner | WNS no worse than -0.43 ns | +0.736 ns, TNS 0 | r05 |
| Top setup at placement, slow corner | WNS no worse than -0.43 ns | +1.49 ns, TNS 0 | r08 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | r06 |
| Partition setup and hold after extraction | slack not negative at slow and fast corners | setup +0.866 ns, hold +0.090 ns | r06 |
| Partition clock skew | 0.6 ns over both levels | 0.130 ns inside the partition | r06 |
| Partition insertion | part of the 5.1 ns from the top's `clk` pin | 1.267 ns mean from the partition pin (slow) | r06 |
| Partition hold buffers | under 10% of cell area | 2.8% | r06 |
| Partition IR drop | 1.5% | 0.07% | r06 |
| Top setup and hold after extraction | slack not negative at slow and fast corners | setup +1.331 ns, hold +0.068 ns with the partition views | r10 |
| Flat timing over both levels | setup and hold met in `func` and `shift`, both corners | setup +1.290 ns (slow, `func`), hold +0.096 ns (fast); partition to partition +0.559 ns, top to partition +0.291 ns, partition to top +0.278 ns at the fast corner | r09 |
| New phase parameters after the strobe | 5 cycles at most, same cycle in all four | `ph_apply` 2 cycles after the strobe, armed on the next edge (by the RTL, not observable at the ports) | — |
| Tap arrivals | within 100 ps, slow and fast | spread 0 ps at both corners, extracted | r09 |
| Insertion delay, both levels | 5.1 ns at most | 2.109 ns slow, 0.893 ns fast, flat, extracted | r09 |
| Skew, both levels | 0.6 ns at most | 0.453 ns slow, 0.191 ns fast, flat, extracted | r09 |
| Top hold buffers | under 10% of cell area | 1.16% | r09 |
| Top routing | no violation | 0 router violations, 0 antenna violations; global route 2 tracks over its reserve on one edge | r09 |
| Boundary antennas | ratio 220 at most with the stricter deck | 0 violations | r09 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | r10 |
| Top static IR drop | 1.5% | 0.87%, supplies ideal at the TopMetal2 pins | r10 |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30 and 20 of 20; partition 30 of 30 and 19 of 20 | `make mutants` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | `make bench` |
| Equivalence of final netlists | proved | both levels proved | `make equiv` |
| Early sign-off | constraints at both levels | lock, sdc, constrained, exceptions pass at both levels | `make early` |

The array size was set after the first synthesis: 16 cells gave 27,697
partition cells against the 17,000 estimate, so the partition is built with
8 cells (4 rows by 2 columns), the nearest of the allowed sizes. The
specification's section on sizes and the run record r01 give the figures.

## RTL freeze

The RTL is frozen at the commit that adds this section. Later RTL changes
need a reason from a report, a review or a failing test. The outlines that
the 52% starting utilization gives are these (run r05, unchanged by r06):

| Level | Die width (um) | Die height (um) | Die area (mm2) |
|---|---|---|---|
| `xpart` | 1201.92 | 1296.96 | 1.5588 |
| `xeng` | 2608.32 | 2646.00 | 6.9016 |

## Running it

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off, and the team's tools, which `tools/README.rst` lists with
their versions and the steps they run. The test command is

    make ci

which `.ci/run` calls. It runs the reference model's checks, the bench, coverage and
mutants at both levels through `signoff`, the bench in the four-state
simulator, both levels from synthesis to GDS with the top's clock report and
flat timing, equivalence of both final netlists with the RTL, early sign-off
on the placed databases, the floorplan checks, and the scan flush and reset
checks of the final netlists. It took 9 minutes 50 seconds on a clean clone
of this machine. `make help` lists the single steps.
Every result goes under `build/`.

`make signoff` rebuilds both levels and runs the whole sign-off of each and
the boundary antenna check, outside CI. `make views` writes the hand-off
views of both levels into `build/views`, as the integration document lists.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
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
- `doc/integration.rst`: how the block is brought up, and its hand-off views.
- `doc/design_review.rst`: the review table.
