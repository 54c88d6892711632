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

![Top level routed, run r13](runs/xeng_routed.png)

Release 1.0 of the design is **signed off**. On a fresh clone of commit
`f46f290`, `make signoff` gives `SIGNOFF PASS xpart` (30 checks) and
`SIGNOFF PASS xeng` (31 checks) on the routed layouts and GDS of both levels,
and `signoff run --release` gives the same verdicts at both levels (run
r13). The project's own checks pass on the same layouts: the clock targets
and flat timing over both levels at both corners and modes, the boundary
antenna check, the scan flush through all 20 chains and the reset check from
an unknown state. The pending list `signoff/pending` is empty. The section
Release 1.0 below says what is listed and what was waived.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. The
figures of run r13 come from commit `f46f290`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles a time sample | max(480 / cells, 24) = 60 | 59.977 (`sample_cycles`, 8 cells) | r13, `test=workload` |
| Partition cells, first synthesis | estimate 17,000, ceiling 34,000 | 27,697 with 16 array cells | r01 |
| Partition cells, chosen size | nearest 17,000 | 22,553 with 8 array cells (20,818 without buffers and ties) | r13 |
| Top cells | estimate 13,000, ceiling 26,000 | 5,734 (5,366 without buffers and ties) | r13 |
| Partition utilization at the start | 52% | 51.9% at the floorplan after scan swap | r13 |
| Outlines | fixed at RTL freeze, in the locked limits | 1201.92 x 1296.96 um and 2608.32 x 2646.00 um, `goals` pass at both levels | r13 |
| Channel between rows | 50 um at most | 49.44 um | r05 |
| Partition setup at placement, slow corner | WNS no worse than -0.43 ns | +0.736 ns, TNS 0 | r05 |
| Top setup at placement, slow corner | WNS no worse than -0.43 ns | +1.49 ns, TNS 0 | r08 |
| Global routing | no overflow before detailed routing | 0 at both levels, with no spare allowed | r11, r13 |
| Partition setup and hold after extraction | slack not negative at slow and fast corners | setup +1.133 ns, hold +0.081 ns | r13 |
| Partition clock skew | 0.6 ns over both levels | 0.131 ns inside the partition | r13 |
| Partition hold buffers | under 10% of cell area | 2.84% | r13 |
| Partition IR drop | 1.5% | 0.07% | r13 |
| Top setup and hold after extraction | slack not negative at slow and fast corners | setup +1.273 ns, hold +0.076 ns with the partition views | r13 |
| Flat timing over both levels | setup and hold met in `func` and `shift`, both corners | setup +1.124 ns (slow, `func`), hold +0.098 ns (fast); partition to partition +0.550 ns, top to partition +0.302 ns, partition to top +0.258 ns at the fast corner | r13 |
| New phase parameters after the strobe | 5 cycles at most, same cycle in all four | 2 cycles after the strobe, on one edge in all four partitions (`FIGURE apply_cycles 2`, probes at the `ph_apply` ports, RTL and both final netlists) | r13, `make sim4`, `make sim4-netlist` |
| Phase broadcast into the partitions, flat | one cycle, OCV on the branches | `ph_apply` setup +6.067 ns (slow), hold +0.434 ns (fast); `ph_` bus setup +4.380 ns, hold +0.322 ns | r13 |
| Readout hops, flat | one cycle a hop | setup +4.662 ns (slow), hold +0.550 ns (fast), worst of the five hops | r13 |
| Tap arrivals | within 100 ps, slow and fast | spread 0 ps at both corners, extracted | r13 |
| Insertion delay, both levels | 5.1 ns at most | 2.007 ns slow, 0.841 ns fast, flat, extracted | r13 |
| Skew, both levels | 0.6 ns at most | 0.412 ns slow, 0.162 ns fast, flat, extracted | r13 |
| Top hold buffers | under 10% of cell area | 0.88% | r13 |
| Routing | no violation | 0 router violations and 0 antenna violations at both levels | r13 |
| DRC, the kit's full deck | no marker | 0 at both levels, extra rules included | r13, `make drc-full` |
| Boundary antennas | ratio 220 at most with the stricter deck | 0 violations | r13 |
| Top static IR drop | 1.5% | 0.59%, supplies ideal at the TopMetal2 pins | r13 |
| Power at the workload | none set | 143.1 mW at the typical corner (each partition 34.3 mW) | r13 |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30 and 20 of 20; partition 30 of 30 and 20 of 20 (19 of 20 at a release, which leaves the probed bench out) | r13 |
| Coverage | 90% of lines and branches | top 99.3% of lines, 98.5% of branches; partition 100% and 99.0% | r13 |
| Equivalence of final netlists | proved | both levels proved | `make equiv` |
| Early sign-off | constraints at both levels | lock, sdc, constrained, exceptions pass at both levels | `make early` |

The array size was set after the first synthesis: 16 cells gave 27,697
partition cells against the 17,000 estimate, so the partition is built with
8 cells (4 rows by 2 columns), the nearest of the allowed sizes. The
specification's section on sizes and the run record r01 give the figures.

## RTL freeze

The RTL is frozen at the commit that adds this section. Later RTL changes
need a reason from a report, a review or a failing test. The outlines that
the 52% starting utilization gives are these (run r05, unchanged since, and
held as goals in the locked limits):

| Level | Die width (um) | Die height (um) | Die area (mm2) |
|---|---|---|---|
| `xpart` | 1201.92 | 1296.96 | 1.5588 |
| `xeng` | 2608.32 | 2646.00 | 6.9016 |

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

**Rebuild.** On this machine, from a fresh clone:

| Command | What it does | Time |
|---|---|---|
| `make signoff` | both levels from the RTL to GDS, scan and reset checks, whole sign-off of both levels, boundary antennas | 50 minutes beside a CI run (run r13) |
| `signoff run signoff/NAME.toml --release` | release sign-off of one level, after `make signoff` | 20 minutes for both levels side by side at `-j 6` (run r13) |
| `make views` | hand-off views of both levels in `build/views`, read back and checked | 38 seconds after `make signoff` (run r13) |
| `make drc-full` | the kit's whole DRC deck on both final GDS | 28 minutes beside the release runs (run r13) |
| `make ci` | what CI runs | 15 minutes |

## Running it

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off, and the team's tools, which `tools/README.rst` lists with
their versions and the steps they run. The test command is

    make ci

which `.ci/run` calls. It runs the reference model's checks, the bench, coverage and
mutants at both levels through `signoff`, the bench with its probes in the
four-state simulator on the RTL and on both final netlists, both levels from
synthesis to GDS with the top's clock report and flat timing, equivalence of
both final netlists with the RTL, early sign-off on the placed databases, the
floorplan checks, and the scan flush and reset checks of the final netlists.
On a clean clone of commit 93ebfb2 it gave `ci: 10 passed, 0 failed` in 15
minutes (896 s) on this machine. `make help`
lists the single steps.
Every result goes under `build/`.

`make signoff` rebuilds both levels and runs the whole sign-off of each and
the boundary antenna check, outside CI, and `make drc-full` runs the kit's
whole DRC deck on both final GDS files. `make views` writes the hand-off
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
- `doc/integration.rst`: the guide for chip integration: pins, clock entry,
  supplies, power, test, waived checks and the hand-off views.
- `doc/design_review.rst`: the review table.
