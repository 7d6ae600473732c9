=====================================
Run clean_19: one make signoff
=====================================

1. Run
======

Run clean_19 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit ``3d186ee`` with an empty build folder, started at 03:53
and ended at 07:35 UTC on 2026-12-25 (222 minutes). Release 1.0's chain
(8 threads, 12 in detailed routing) and the chains of the spare-cell base
and the grade (7 threads, one after the other) ran side by side. The
launch wait ECO's route runs lw_10 to lw_13 shared the machine with it
from 03:53 to 07:34, at a lower priority. The run ended with::

   make signoff: FAIL in
     launch_wait ECO
     launch_wait sign-off
     launch_wait own checks
   make signoff exit 2

The three launch wait steps were stopped by hand as each started its ECO
(07:34:51 to 07:35:21): the clone's ECO script is that of run lw_10, which
had failed on the same base database (section 3), and each later step
starts the ECO again, since it needs its layout. Every other step passed.

The clone stood outside the work tree, where the sign-off command finds
no locked files beside it, so each sign-off gave ``lock`` as not
applicable ("there is no ../shared/lock, so nothing was compared"). After
the run, the lock check passed for the five configurations in the work
tree (``signoff run ... --only lock``); CI runs it on every landing. A
clean clone for ``make signoff`` belongs beside the work tree.

2. Verdicts
===========

::

   SIGNOFF PASS kmc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kmc_command_error: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kmc_speed_950: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SWEEP PASS
   SIGNOFF PASS kmc_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SPARE PASS
   SPARE PASS

Each configuration's own checks passed, 20 of 20 targets in each (``make
own-checks``, ``command_error-checks``, ``speed_950-checks`` and
``spare-checks``): views, scan shift, four-state run, clock report, pin
check, targets and view check, and for the base its spare check on the
final database and at all seven saved stages.

With ``--record`` every sign-off wrote its figures to the clone's
``runs/signoff.csv``, and the file came out equal to the committed one
byte for byte, for all four configurations that were judged. Release 1.0's
final database has sha256 ``ca1e872175c06bfe...``, the reference of run
clean_15. The base's final database equals that of run spare_4 byte for
byte, and its clock table by sink group equals
``runs/spare_4_clock_groups.csv``: SRAM lead 21.3, 11.8 and 6.9 ps at SS,
TT and FF, SRAM spread 5.6 ps at SS, core skew 45.7 ps at SS.

3. Launch wait ECO
==================

The ECO was not made (``runs/launch_wait.rst``, section 5). Its rows in
``signoff/pending`` stand.
