r12 and r13: recorded sign-off and release 1.0
===============================================

Run r12 rebuilt both levels on a clean clone at commit ``a3d492e``, after the
global-route closure of run r11, and recorded the sign-off figures with
``signoff run NAME.toml --record`` (``runs/signoff.csv``). Run r13 is the
release run. On a fresh clone at commit ``f46f290``, which holds those
records, it ran ``make signoff`` and then ``signoff run NAME.toml --release``
at both levels. Both runs built the same layouts: every sign-off figure
agrees, and the GDS files differ only in the dates of their cell records.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``xpart``
     - ``xeng``
     - Time
   * - r12, ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - 45 minutes with the layout, scan checks and boundary antennas
   * - r13, ``make signoff``
     - SIGNOFF PASS, 30 checks (record compared)
     - SIGNOFF PASS, 31 checks (record compared)
     - 50 minutes, beside a CI run
   * - r13, ``--release``
     - SIGNOFF PASS, 30 checks; extra DRC rules left out; control mutants 19 of 20
     - SIGNOFF PASS, 31 checks
     - 20 minutes, both levels side by side at ``-j 6``
   * - r13, ``make drc-full``
     - drc PASS, 0 markers, extra rules on
     - drc PASS, 0 markers, extra rules on
     - 28 minutes beside the release runs, on r12's GDS

The kit's extra DRC rules now run in every normal sign-off at both levels.
A release run leaves them out at the partition, which has over 10,000 cells,
and ``make drc-full`` runs them there explicitly. In ``make drc-full`` the
partition's deck took 936 s at ``-j 4``; in run r10, without the extra rules,
it took 513 s at ``-j 8``.

The partition's coverage and mutant checks include the bench with its probes
as an extra bench, so its control mutants are 20 of 20. A release run leaves
extra benches out and counts 19 of 20, above the bar of 14.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock targets, flat and extracted
     - tap spread 0 ps; insertion 2.007 ns slow, 0.841 ns fast; skew 0.412 ns
       slow, 0.162 ns fast; top hold buffers 0.88% of cell area
   * - flat timing, ``func`` and ``shift`` at both corners
     - setup +1.124 ns (slow, ``func``), hold +0.098 ns (fast), 0 failed in
       all four runs
   * - phase broadcast and readout hops, flat
     - ``ph_apply`` setup +6.067 ns, hold +0.434 ns; ``ph_`` bus setup
       +4.380 ns, hold +0.322 ns; readout hops setup +4.662 ns, hold
       +0.550 ns
   * - boundary antennas, stricter deck
     - 31 rules, 0 violations, 0 within the allowance of 220
   * - scan flush, final netlists
     - all 20 chains at their lengths
   * - reset from an unknown state, final netlists
     - no control output unknown; the five bad netlists fail
   * - global route gate
     - 0 overflow at both levels
   * - partition tree
     - skew 0.097 ns fast, 0.253 ns slow; hold buffers 2.84% of cell area

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r13
   * - partition setup / hold
     - +0.866 / +0.090 ns
     - +1.133 / +0.081 ns
   * - top setup / hold, partition views
     - +1.331 / +0.068 ns
     - +1.273 / +0.076 ns
   * - partition cell area
     - 517,451 um2
     - 511,385 um2
   * - top IR drop
     - 0.87%
     - 0.59%
   * - power at the workload
     - 145.5 mW
     - 143.1 mW
   * - global route overflow, partition / top
     - 5 / 2 tracks
     - 0 / 0

``r13_signoff.txt`` holds the verdict lines of the r13 ``make signoff``.
Not run here: DRC density (sign-off leaves it out), dynamic IR drop and power
at the slow and fast corners (sign-off's power check computes the typical
corner only).
