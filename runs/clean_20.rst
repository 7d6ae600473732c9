=====================================
Run clean_20: releases 1.3 and 1.3.1
=====================================

1. Run
======

Run clean_20 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit ``dc4d8e1`` beside the work tree, with an empty build
folder, started at 17:56 and ended at 22:13 UTC on 2026-12-25 (257
minutes). Release 1.0's chain (8 threads, 12 in detailed routing) and the
chains of the spare-cell base and the grade (7 threads, one after the
other) ran side by side; nothing else ran on the machine until the base's
release bar (section 4). The run ended with::

   make signoff: every step passed
   make signoff exit 0

The three lines ``SIGNOFF FAIL kmc``, ``kmc_spare`` and ``kmc_speed_950``
with ``--only timing`` in the log are the chains' pre-repair timing
(``build/signoff/pre_eco``, ``spare_pre_eco`` and ``speed_950_pre_eco``),
which the swap and the repair round of each chain read; their misses are
what the repair round mends, and no step counts them.

2. Verdicts
===========

::

   SIGNOFF PASS kmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kmc_command_error: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kmc_speed_950: 30 passed; not applicable: antenna, rebuilt, levels, record
   SWEEP PASS
   SIGNOFF PASS kmc_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
   SPARE PASS
   SPARE PASS
   SIGNOFF PASS kmc_launch_wait: 30 passed; not applicable: antenna, rebuilt, levels, record

The clone stood beside the work tree, so the lock check ran and passed in
every configuration. With ``--record`` each sign-off writes its figures to
``runs/signoff.csv`` in place of comparing them, so ``record`` was not
applicable; the clone's ``runs/signoff.csv`` came out equal to the
committed one byte for byte for all five configurations, so every recorded
figure of runs clean_17, spare_4 and lw_16 was made again.

Each configuration's own checks passed (``make own-checks``,
``command_error-checks``, ``speed_950-checks``, ``spare-checks`` and
``launch_wait-checks``): views, scan shift, four-state run, clock report
with the latency within 10 ps of release 1.1's, pin table, 20 of 20
targets and the view check; for the grade its stage check and period
sweep; for the base its spare check on the final database and at all
seven saved stages. The shifts took 800 (release 1.0 and the grade), 801
(release 1.1) and 805 cycles (the base and the ECO).

3. Databases and clock tables
=============================

The final databases have these sha256 prefixes::

   ca1e872175c06bfe  build/kmc/flow/results/asap7/kmc/eco/6_final.odb                  release 1.0
   acaa7447a3fe38ef  build/spare/flow/results/asap7/kmc/spare_eco/6_final.odb          base (release 1.3)
   74b2f57995c17bdc  build/launch_wait/flow/results/asap7/kmc/launch_wait/6_final.odb  ECO (release 1.3.1)

Release 1.0's equals the reference of run clean_15. The base's clock table
by sink group equals ``runs/spare_4_clock_groups.csv`` in every row (the
header names another folder): SRAM lead 21.3, 11.8 and 6.9 ps at SS, TT
and FF, SRAM spread 5.6 ps at SS, core skew 45.7 ps at SS. The ECO's table
differs from it by 0.1 ps at most in a group's mean; its clock report
gives the same SRAM lead, spread and core skew, and flops' means of 309.9,
227.8 and 181.1 ps for ``clk`` and 130.3, 97.6 and 79.3 ps for
``ring_clk``, as in run lw_16.

The launch wait ECO (``eco/launch_wait/launch_wait.tcl``, then
``launch_wait_route.tcl`` in a session of its own) took the same 14 gates
and flop ``spare_8_flop_1`` as run lw_16, touched 31 nets and destroyed
18 wires. Its first route left the one marker at (106.159, 109.422)
between ``u_store/bank_data[1686]`` and
``u_command/launch_wait_upper_zero``; the 113 nets within 1 um of it were
freed, and the second session routed them with no marker, no open net
and every shape from V5 up of the base's nets unchanged.

4. Release bars
===============

The release bars ran on the same clone, one at a time::

   signoff run signoff/kmc_spare.toml --release --out build/signoff/release_spare
   signoff run signoff/kmc_launch_wait.toml --release --out build/signoff/release_launch_wait

The base's bar ran from 21:26 to 21:41, once the base's sign-off and own
checks had ended, beside the ECO's synthesis and first route; the ECO's
from 22:17 to 22:28, after ``make signoff`` had ended. Each exited 0::

   PASS  faults       1 of 1 items passed, 64 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc_spare: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  faults       1 of 1 items passed, 56 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc_launch_wait: 31 passed; not applicable: antenna, rebuilt, levels

The base's fault case ``ring_write_old_node`` is the one ``faults`` item
of its bar. The notes of the ECO's bar are those of its sign-off: the
deck ran on 140 of the die's 700 windows; one of 21,396 compare points of
``rtl`` (``u_command.buffer_code[0][7]``) rests on 20,000 random cycles,
not a proof; mutants 1 and 27 survive in both bars, the known survivors of the KMC
Specification, section 11.1;
paths through the SRAMs, power and IR drop are estimates on the SRAM's
typical-only view.

Releases 1.3 (the base) and 1.3.1 (the launch wait ECO) are therefore the
commit ``dc4d8e1``, from whose clean checkout ``make signoff`` passed at
every level and both release bars passed.

5. Picture
==========

``runs/launch_wait.png`` is the ECO's final GDS, signal layers M2 to M7,
drawn by ``make launch_wait-picture`` on this run's build: the 17 spare
clusters in cyan, the 15 spares used in red, and the boxes of the nets
that the ECO touched in white.

6. Not run
==========

The DRC deck ran on the sign-off command's sample of windows, not on the
whole die. Hold at FF of the base (+5.1 ps) and of the ECO (+5.0 ps) was
not timed flat inside a top. ``make odb-compare`` was not run; no earlier
database of the base or the ECO was on the machine to compare with.
