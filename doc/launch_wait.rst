=====================================
KMC Launch Wait ECO
=====================================

1. Change
=========

Release 1.3.1 of the KMC adds the launch wait flag to the spare-cell base
(release 1.3, KMC Specification, section 13) as a change of metal alone.
At each edge that accepts a LAUNCH at the port, bit 19 of the status word
(ring address 0x80) is loaded with the running flag (bit 16) as it stood
before that edge, so it tells whether the last accepted LAUNCH found a
kernel running. A core reset clears it. It reaches the ring through the
shadow copy of the status word as bit 18 does, with the same refresh
bound. Releases up to 1.3 read bit 19 as 0. The exact rule and its
conflicts are given in the KMC Interface, section 7.3.

The flag is one register of ``kmc_command``, listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Register
     - Loaded
     - Cleared
   * - ``launch_wait``
     - From ``running`` at an edge that accepts a LAUNCH
     - By the unit's reset leaf

2. Patch and reference netlist
==============================

The RTL, model and bench changes are one patch
(``eco/launch_wait/launch_wait.patch``). ``make launch_wait-src`` copies
the repository's sources into ``build/launch_wait/src``, applies release
1.1's patch and then this one, both without fuzz, generates the cases and
rewrites every path to the copy. The bench gains the run ``launch_wait``
(KMC Specification, section 11). ``make launch_wait-synth`` synthesizes
the copy with the base's flow settings, and that netlist is the ECO
configuration's ``files.synth``.
