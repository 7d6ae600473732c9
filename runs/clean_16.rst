=====================================
Run clean_16: release 1.2
=====================================

1. Run
======

Run clean_16 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit ``4de76e7`` with an empty build folder, started at 15:13
and ended at 17:11 (118 minutes). Release 1.0's chain (8 threads, 12 in
detailed routing) and the grade's chain (7 threads) ran side by side, then
release 1.0's sign-off, the command error ECO, and the sign-off and own
checks of all three configurations. The run ended with::

   SIGNOFF PASS kmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kmc_command_error: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kmc_speed_950 ... open: bench, coverage, mutants, gatesim
   make signoff: every step passed
   make signoff exit 0

The grade is open only on the rows of ``signoff/pending``: the locked
bench's resets run stops at 1.052 ns for the ratio of the two periods,
and coverage, mutants and gate simulation need that run. Every other
group passed, the frozen check against release 1.1's database and the
goals ``period_ns`` (1.052) and ``grade_rate_mhz`` (950.57) among them.

2. Releases 1.0 and 1.1
=======================

Both came out as in run clean_14. The netlist views' digests are
``d92da99cf6634618`` and ``e2ab17da522d7da5``, release 1.0's final
database has the bytes of run clean_14's (sha256 ``97f379b4...``) and
``make odb-compare`` finds it equal in content to the reference of run
clean_15 (``ca1e8721...``: instances, nets, guides, wires and special nets
EQUAL). The ECO's frozen check passed unchanged (17 cells added, 0 moved).
The recorded figures of both stayed as they were in ``runs/signoff.csv``.

3. Grade
========

The grade's figures beside release 1.1's are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Grade
   * - Setup SS / TT / FF (ps)
     - +25.7 / +172.1 / +245.9
     - +14.6 / +147.4 / +209.8
   * - Hold SS / TT / FF (ps)
     - +10.8 / +8.7 / +5.0
     - +12.6 / +10.7 / +5.2
   * - ``clk`` flops' mean SS / TT / FF (ps)
     - 310.1 / 228.0 / 181.0
     - 314.2 / 232.0 / 185.5
   * - ``ring_clk`` flops' mean SS / TT / FF (ps)
     - 133.0 / 99.9 / 81.3
     - 135.6 / 103.3 / 84.9
   * - Insertion SS (ps), core skew SS (ps)
     - 333.2, 49.7
     - 341.3, 63.4
   * - Placed cells, hold buffers, SLVT
     - 46,640, 4.79%, 17.0%
     - 46,470, 5.07%, 18.6%
   * - Power (mW, estimate), IR drop
     - 61.08 at 850 MHz, 1.56%
     - 62.31 at 950.6 MHz, 1.56%

The tree trim took out three root levels (334.3 ps on the estimate, from
366.0). The stage check found the 1,052 ps period and the copy's
constraints in all 11 stages. Every own check of the grade passed: scan
shift through 9 chains (8 of 704 flops and 253 on ``ring_clk``, 800
cycles), the four-state run, the clock report with the latency within
4.5 ps of release 1.1's, the pin table, 20 of 20 targets and the views
(netlist digest ``84f7fedcc2715500``).

The release bar on the same clone, ``signoff run
signoff/kmc_speed_950.toml --release``, gave ``SIGNOFF FAIL kmc_speed_950
(not signed off): 26 passed; failed: bench, coverage, mutants, gatesim``,
because a release bar allows no open row. The record check against the
figures of run clean_16 passed.

A dry listing of ``make -n signoff`` on a clean clone of the same commit
shows the two chains' folders apart: release 1.0 in ``build/kmc/flow``
and ``build/signoff/pre_eco``, the grade in ``build/speed_950/src``,
``build/speed_950/flow`` and ``build/signoff/speed_950_pre_eco``.

CI (``.ci/run`` with an empty HOME) passed on the clone of the next
commit, which changes only documents, in 33 minutes while this run was
using the machine.
