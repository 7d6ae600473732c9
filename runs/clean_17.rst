=====================================
Run clean_17: release 1.2.1
=====================================

1. Run
======

Run clean_17 is one ``make signoff`` on a fresh clone of commit
``f0b119d`` with an empty build folder, started at 19:15 and ended at
21:32 UTC on 2026-12-23 (137 minutes). Release 1.0's chain (8 threads, 12
in detailed routing) and the grade's chain (7 threads) ran side by side,
with a CI run of the same commit on the machine for the first 17 minutes.
It was run without ``--record``, so every sign-off compared its figures
with those of run clean_16 in ``runs/signoff.csv``. The run ended with::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc_command_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  faults       1 of 1 items passed, 64 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kmc_speed_950: 31 passed; not applicable: antenna, rebuilt, levels
   SWEEP PASS
   make signoff: every step passed
   make signoff exit 0

The commit differs from release 1.2 only in the testbench's ring probe,
the grade's fault, the period sweep, the patch check and documents. The
design, constraints, flow and layouts of the three configurations are
unchanged.

2. Bench, coverage, mutants and gate simulation
===============================================

The grade's resets run passes at 1.052 ns, so its four rows left
``signoff/pending``, which is now empty. The six ring probes of the run
took byte 5 at 526.0 ps from the nearest ``clk`` edge on the grade's copy,
and at 588.0 ps on release 1.0's RTL and release 1.1's copy at 1.176 ns.
The figures of the three configurations are listed below.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench runs
     - Lines, branches
     - Mutants, all and control
     - Gate simulation
   * - ``kmc`` (release 1.0)
     - 7 of 7
     - 540 of 540, 254 of 254
     - 28 of 30, 20 of 20
     - 14 of 14
   * - ``kmc_command_error`` (release 1.1)
     - 8 of 8
     - 549 of 549, 258 of 258
     - 28 of 30, 20 of 20
     - 16 of 16
   * - ``kmc_speed_950`` (grade)
     - 8 of 8
     - 549 of 549, 258 of 258
     - 28 of 30, 20 of 20
     - 16 of 16

The two survivors are the known ones of the KMC Specification, section
11.1, in all three. Gate simulation of every run, the resets run among
them, passed on the grade's synthesized and final netlists from seeds 1
to 3 and from all ones.

The grade's fault ``bench_no_stretch`` (``tests/cases/bench_no_stretch.patch``,
built with ``make -B speed_950-src``) failed the bench as required::

   caught by bench:run/test=resets: BENCH FAIL resets: 10 errors, first: cycle 9424: ring edge within 10 ps of a core edge

The period sweep and its fault case are recorded in
``clean_17_sweep.rst``.

3. Layouts
==========

All three came out as in run clean_16. The netlist views' digests are
``d92da99cf6634618`` (release 1.0), ``e2ab17da522d7da5`` (release 1.1)
and ``84f7fedcc2715500`` (grade). Release 1.0's final database has sha256
``ca1e872175c06bfe...``, the reference of run clean_15 byte for byte. Every
recorded figure equals run clean_16's to the digits of ``runs/signoff.csv``
(grade: setup +14.575 ps, hold +5.241 ps, power 62.31 mW, wire length
698,959 um), and each clock table by sink group equals its committed one
but for the database path in its first line. The frozen checks of the
ECO (against release 1.0's database) and of the grade (against release
1.1's) passed.

Every own check passed on all three databases: scan shift (9 chains, 800
cycles for releases 1.0 and the grade, 801 for release 1.1), the
four-state run, the clock report, the grade's latency within 10 ps of
release 1.1's, the pin table, 20 of 20 targets, the views, the grade's
stage check (11 stages at 1,052 ps) and the period sweep.

4. Release bars
===============

The release bars ran on the same clone after ``make signoff``::

   signoff run signoff/kmc.toml -D variant=eco --release --out build/signoff/release_kmc
   signoff run signoff/kmc_command_error.toml --release --out build/signoff/release_command_error
   signoff run signoff/kmc_speed_950.toml --release --out build/signoff/release_speed_950

The three were first started together, and three minutes in the
kernel's out-of-memory killer stopped release 1.1's and the grade's (exit
137). Release 1.0's ran on. Release 1.1's was started again beside it,
and the grade's after both had ended. Each of the three exited 0::

   SIGNOFF PASS kmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kmc_command_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  faults       1 of 1 items passed, 60 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kmc_speed_950: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.2.1 is therefore the one commit ``f0b119d`` from whose clean
checkout ``make signoff`` and the three release bars pass.

5. Not run
==========

Hold at FF of the grade (+5.2 ps) was not timed flat inside a top. CI ran
``.ci/run`` with an empty HOME on a clone of commit ``f0b119d`` and passed
in 1,042 s.
