=====================================
Runs command_error_1 to 3: the ECO
=====================================

1. Runs
=======

The command error ECO (KMC Command Error ECO) was run on the final
database of run clean_11, which is release 1.0 byte for byte. A first
trial on the database of run clean_10, with that run's sign-off
parasitics read into the session, placed the 17 cells 0.1 to 1.5 um from
their logic, freed 30 fill cells, rerouted 32 nets and routed to zero
markers. Its equivalence with the patched synthesis passed (5,893
registers, 589 outputs), and its frozen check found 17 cells added, none
moved and 40 nets rerouted.

2. Router markers after extraction in the session
=================================================

Runs command_error_1 (12 threads) and command_error_2 (8 threads) gave the
script no parasitics, so the session extracted the routed database with
the platform's rules before the edits. Both routes then reported the same
markers against unchanged wires far from the new cells, on scan enable
and read data nets, and run command_error_1 crashed::

   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: net12765
       bbox = ( 51.696, 67.986 ) - ( 51.732, 68.004 ) on Layer M2
       Completing 30% with 853798 violations.
       Completing 100% with 2182003 violations.
   make: *** [...command_error.mk:62: .../command_error/6_final.gds] Error 139

Thread count, the names of the new cells, the clock leaf check and the
choice of ``6_final.odb`` or ``6_1_fill.odb`` did not change the count. A
route of the unchanged database in a session without extraction found no
marker. The script with extraction in the session gave 857,323 markers at
30% on run clean_10's database as well, where the first trial, which read
that run's parasitics, had routed clean. Extraction in the session is
therefore the cause, and the ECO now reads the parasitics of release 1.0's
sign-off run, as the repair round does. The thread count was set to the
repair round's 8 before the cause was found, and it stays there.

3. Run command_error_3
======================

With release 1.0's sign-off parasitics read, the detailed route of the
whole block took 11 minutes at 8 threads and cleared its markers in four
iterations (82, 12, 8, 0). The figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - command_error_1 and 2
     - command_error_3
   * - Markers after iteration 0
     - 2,182,003
     - 82
   * - Markers at the end
     - crashed, or stopped
     - 0
   * - Cells added, fill cells freed, nets rerouted by the script
     - 17, 30, 32
     - 17, 30, 32
   * - Fill cells placed again
     - none
     - 47
   * - Scan chain 0
     - none
     - 705 flops (703 in release 1.0)

4. Sign-off of release 1.1
==========================

``make command_error-signoff SIGNOFF_FLAGS=--record`` on run
command_error_3's database gave the lines below, and wrote the ECO
configuration's figures into ``runs/signoff.csv``::

   PASS  equiv        6 of 6 items passed, 239 s
   PASS  slack        36 of 36 items passed, 351 s
   PASS  frozen       7 of 7 items passed, 385 s
   PASS  drc          3 of 3 items passed, 1373 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS kmc_command_error: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 17 cells added, none removed, resized or moved, 40
nets rerouted and no change to ports, pins, pin order, outline, placement
or clock tree beyond the two new sinks. The rtl check rests one of 21,361
compare points (``u_command.buffer_code[0][7]``) on 20,000 random cycles,
as it did for release 1.0. ``make command_error-checks`` then gave SCAN
PASS (9 chains, 801 cycles, chain 0 with 705 flops as the ECO's report
says), FOUR-STATE PASS on the patched RTL, CLOCK PASS with the figures of
release 1.0 at every corner (5,632 core flops), PIN TABLE PASS and
TARGETS PASS (20 of 20). The clock table by sink group is
``runs/command_error_3_clock_groups.csv``.

The release bar, ``signoff run signoff/kmc_command_error.toml --release``
on the same database with the recorded figures and an empty
``signoff/pending``, gave::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc_command_error: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make command_error-checks`` ended with the view check on the ECO's views
(VIEW PASS, models within 0.04 ps of the block at every corner, netlist
sha256 ``e2ab17da522d7da5``), and ``make view-check-faults`` on those views
failed all nine bad views for the reason each one names.

5. Run clean_12
===============

Run clean_12 is one ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder, on a clone of commit ``1bdcb26``. Because runs
command_error_1 and 2 showed that the ECO's route fails without the
sign-off parasitics, commit ``d4b45c4``, which changes only
``eco/command_error/command_error.mk``, was pulled into its checkout before
its ECO stage began. Its release 1.0 part gave the reference database
(sha256 ``ca1e8721...7bbc``) and netlist digest (``d92da99cf6634618``)
again, SIGNOFF PASS (28 groups, record written) and every own check. Its ECO had routed as run command_error_3 did (71 markers at the end of
iteration 0) and was in sign-off when the records above were committed, so it is not yet the single unbroken run
of both releases that the release asks for.

6. Run clean_14
===============

Run clean_14 (``clean_14.rst``) is that single run: one ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of ``5917fc6`` with an empty
build folder built release 1.0 and this ECO, signed off both
configurations and ran the own checks on both databases, all passing, and
the release bar then passed on both. The ECO gave the figures of run
command_error_3: the same frozen figures (17, 0, 0, 0, 40), netlist view
digest, clock table and recorded figures.
