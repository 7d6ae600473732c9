==================================================
Run clean_15: release 1.0 from its own checkout
==================================================

1. Run
======

Release 1.0 is commit ``5893b28``. Run clean_9 had made ``make signoff``
pass at ``5efc6e8``, whose RTL, constraints and flow are the same, and
the release bar at ``5893b28``, whose records and empty
``signoff/pending`` differ. Run clean_15 makes both pass on a clean
checkout of ``5893b28`` itself. On a fresh clone checked out at that
commit, with an empty build folder, on the machine of run clean_14 and
right after it (8 threads, 12 in detailed routing), one shell ran::

   make signoff
   signoff run signoff/kmc.toml -D variant=eco --release --out build/signoff/release_kmc

``make signoff`` ran from 08:49 to 10:01 UTC on 2026-12-23 (72 minutes)
and exited 0. It was run without ``--record``, so its sign-off compared
the figures that ``5893b28`` records. The release bar ran from 10:01 to
10:13 and exited 0. Both were started once and not interrupted.

2. Results
==========

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 122 s
   PASS  drc          3 of 3 items passed, 627 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS: 9 chains, 800 shift cycles
   FOUR-STATE PASS: rst high for 1 cycles
   FOUR-STATE PASS: rst high for 3 cycles
   CLOCK PASS
   PIN TABLE PASS: 720 pins and the outline equal doc/kmc_pins.csv
   TARGETS PASS: 20 of 20 met
   netlist: kmc.v is the netlist sign-off read (sha256 d92da99cf6634618)
   VIEW PASS: /work/clean_15/build/kmc/views (lef,gds,liberty,timing,netlist,sdc at SS,TT,FF)
   make signoff exit 0

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release exit 0

The final database ``eco/6_final.odb`` has sha256
``ca1e872175c06bfea4373da0321817c662c77c9d528ea09f4498b97c484d7bbc``, the
reference of release 1.0, byte for byte. Its stage databases differ in
bytes from run clean_14's from global route on and equal them in content
(``clean_14.rst``, section 3).

Release 1.0 is therefore the one commit ``5893b28`` from whose clean
checkout both ``make signoff`` and the release bar pass.
