===============================================================
Run clean_14: both releases from one clean checkout
===============================================================

1. Run
======

Run clean_14 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit ``5917fc6`` with an empty build folder, from 06:38 to
08:25 UTC on 2026-12-23 (107 minutes, 8 threads, 12 in detailed routing,
no other job on the machine). It was not interrupted, resumed or mended.
In that one invocation the Makefile built release 1.0 (synthesis to the
repair round), signed it off, wrote its views and ran the own checks on
its database, then built the command error ECO on that database, signed
off the ECO configuration and ran the own checks on the ECO's database.
The shell did not keep the exit status of ``make``; the log holds no miss
after the timing-only sign-off of the routed database, which fails before
the repair round by design (``make: [...] Error 1 (ignored)``), and the
target fails on any other miss.

After it, in the same checkout and on the same databases, with the
figures that the run recorded and an empty ``signoff/pending``, the two
release bars were run side by side, each with its own output folder:

- ``signoff run signoff/kmc_command_error.toml --release --out
  build/signoff/release_command_error``
- ``signoff run signoff/kmc.toml -D variant=eco --release --out
  build/signoff/release_kmc``

Both exited 0.

2. Results
==========

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1 (command error ECO)
   * - Sign-off in ``make signoff``
     - SIGNOFF PASS kmc, 28 groups (record written)
     - SIGNOFF PASS kmc_command_error, 29 groups (record written)
   * - Release bar
     - SIGNOFF PASS kmc, 29 groups, record 17 of 17
     - SIGNOFF PASS kmc_command_error, 30 groups, record 17 of 17
   * - ``runs/signoff.csv``
     - rewritten with the committed content
     - rewritten with the committed content
   * - Netlist view sha256
     - ``d92da99cf6634618``, equal to run clean_9's
     - ``e2ab17da522d7da5``, equal to run command_error_3's
   * - Clock table by sink group
     - equal to ``runs/clean_9_clock_groups.csv`` but for its header line
     - equal to ``runs/command_error_3_clock_groups.csv`` but for its
       header line
   * - Frozen check
     - not applicable
     - cells added 17, removed 0, resized 0, moved 0, nets rerouted 40;
       ports, pins, pin order, outline, placement and clock tree 0
       changes (the two new sinks excepted)
   * - Own checks
     - SCAN PASS (9 chains, 800 shift cycles), FOUR-STATE PASS (``rst``
       1 and 3 cycles), CLOCK PASS, PIN TABLE PASS (720 pins),
       TARGETS PASS (20 of 20), VIEW PASS
     - SCAN PASS (9 chains, 801 shift cycles), FOUR-STATE PASS (``rst``
       1 and 3 cycles), CLOCK PASS, PIN TABLE PASS (720 pins),
       TARGETS PASS (20 of 20), VIEW PASS
   * - Final database sha256
     - ``97f379b49315ee21a28020817613513cd20801419dbac73221b510f0ce417710``,
       **not** the reference ``ca1e8721...7bbc``
     - ``98db3b9c0a0c7e9df0e2c9b4aff52dfd56eb3ec0815c960bf5a785fb4c158b3a``
       (not recorded before)

Every recorded figure is equal to those of runs clean_11 and
command_error_3: the record check compares 17 items and the rewritten
``runs/signoff.csv`` equals the committed one, so setup slack (+25.516 and
+25.677 ps), hold slack (+5.041 ps), wire length (707,490 and 707,706 um),
cell area and power are the same to the digits recorded. The figures of
the README therefore hold for this run as well.

The sign-off lines of the release bars were these::

   PASS  slack        36 of 36 items passed, 158 s
   PASS  frozen       7 of 7 items passed, 189 s
   PASS  drc          3 of 3 items passed, 942 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc_command_error: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 152 s
   PASS  drc          3 of 3 items passed, 903 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. The database checksum
========================

Release 1.0's final database did not equal the reference byte for byte
(sha256 ``97f379b4...7710`` against ``ca1e8721...7bbc``), although its
netlist, its 14,028 markers after the first routing iteration (run
clean_9's count) and every recorded figure are the same as before. Its
repair round routed from 162 markers to 0 in four iterations (162, 4, 1,
0). Reading the database and writing it again gives the same bytes, so
the writer is not the cause.

Run clean_15 (``clean_15.rst``), a clean checkout of ``5893b28`` built on
the same machine right after, whose flow inputs equal this run's, gave the
reference byte for byte. The two runs' stage databases are the same by
sha256 up to the tree and differ from global route on, as listed below,
while the global-route logs differ only in their paths and run times.
``make odb-compare`` (``scripts/odb_digest.py``, written for this
comparison) finds every stage database of the two runs equal in content:
the same instances, masters, places and orientations, the same nets and
pins, the same global-route guides, the same encoded wire of every routed
net and the same special nets. The flow's databases therefore repeat in
content but not always in bytes from global route on, run to run on one
machine at fixed thread counts; this run is one where the bytes did not
repeat.

.. list-table::
   :header-rows: 1

   * - Stage database
     - clean_14, sha256 (16 digits)
     - clean_15, sha256 (16 digits)
     - Content (``make odb-compare``)
   * - ``base/1_synth.odb``
     - ``291fa5baecd35871``
     - ``291fa5baecd35871``
     - not compared (bytes equal)
   * - ``base/2_floorplan.odb``
     - ``e0e36a7e32de8462``
     - ``e0e36a7e32de8462``
     - not compared (bytes equal)
   * - ``base/3_place.odb``
     - ``5aededda471b2ae6``
     - ``5aededda471b2ae6``
     - not compared (bytes equal)
   * - ``base/4_cts.odb``
     - ``31003e59ac0956f5``
     - ``31003e59ac0956f5``
     - not compared (bytes equal)
   * - ``base/5_1_grt.odb``
     - ``a07a8fc3677bd745``
     - ``d4cb00c422e3c437``
     - equal
   * - ``base/5_2_route.odb``
     - ``759797cca3b919b0``
     - ``717675b775ccffec``
     - equal
   * - ``base/5_route.odb``
     - ``4527064643024a93``
     - ``ae458efda3e2bf30``
     - equal
   * - ``vt/6_final.odb``
     - ``4e4f1fb907296a35``
     - ``3084ac324882f57e``
     - equal
   * - ``eco/6_final.odb`` (release 1.0)
     - ``97f379b49315ee21``
     - ``ca1e872175c06bfe`` (the reference)
     - equal
   * - ``command_error/6_final.odb`` (release 1.1)
     - ``98db3b9c0a0c7e9d``
     - not built (``5893b28`` has no ECO)
     - not compared

A rebuild is judged equal to release 1.0 by ``make odb-compare`` against
a database of the release, its netlist digest, its record check and its
clock table; a byte comparison with ``ca1e8721...7bbc`` is a further
check that a rebuild may miss without any change in its design.
``make odb-compare-faults`` made the comparison fail on each of its three
deliberate changes to this run's release 1.0 database (one cell moved by
one site, one input pin taken off its net, one net's wire destroyed), and
CI runs the first two on its placed database.
