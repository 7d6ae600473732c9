=====================================
Run clean_11: release 1.0 rebuilt
=====================================

1. Run
======

Run clean_11 rebuilt release 1.0 from an empty build folder with one
``make signoff`` at commit ``85faa02``, whose RTL, constraints and flow are
those of release 1.0 (8 threads, 12 in detailed routing). It was the start
database of the command error ECO, and it checks that the frozen design
still rebuilds byte for byte. While it ran, the sign-off configuration was
split into ``signoff/kmc.toml`` and ``signoff/kmc.common.toml`` with the
same content, and the own checks were given their file options, so its
sign-off and own checks read those. Other jobs shared the machine, and the
run took 155 minutes against 66 for run clean_9.

2. Results
==========

The final database of the repair chain equals the reference that a clean
``make signoff`` of commit ``85faa02`` gave before this run. The comparison
with run clean_9 is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Run clean_9
     - Run clean_11
   * - ``eco/6_final.odb`` sha256
     - not recorded
     - ``ca1e872175c06bfea4373da0321817c662c77c9d528ea09f4498b97c484d7bbc``,
       equal to the reference
   * - Netlist view ``kmc.v`` sha256
     - ``d92da99cf6634618``
     - ``d92da99cf6634618``
   * - Sign-off
     - PASS, 28 groups
     - PASS, 29 groups, record 17 of 17
   * - Clock table by sink group
     - ``runs/clean_9_clock_groups.csv``
     - equal, but for the database path in its header line
   * - Own checks
     - all PASS
     - all PASS (scan 9 chains and 800 cycles, four-state, clock, pin
       table 720 pins, targets 20 of 20, views)

The sign-off lines were these::

   PASS  slack        36 of 36 items passed, 261 s
   PASS  drc          3 of 3 items passed, 1595 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checksum above is the reference for later rebuilds of release 1.0.

Afterwards ``signoff run signoff/kmc.toml -D variant=eco --release`` on the
same database, with the recorded figures and an empty ``signoff/pending``,
gave ``SIGNOFF PASS kmc: 29 passed`` with ``record 17 of 17``.
