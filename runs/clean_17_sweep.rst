=====================================
Ring probe period sweep
=====================================

1. Runs
=======

The resets run places six resets on a ring write, and the bench predicts
the ``ring_clk`` edge that takes byte 5 of the write. Before the change of
commit ``3fa19f9`` the ring clock kept the phase it started with, so that
edge slid against the ``clk`` edges by 10 ns modulo the core period on
each ring cycle. Whether one of the six bytes fell inside the 10 ps guard
band depended on the period alone. The bench now stretches one ring high
phase when the write is committed and aims byte 5 at half a core period
from a ``clk`` edge (KMC Specification, section 11.2).

Both benches were run on the grade's copy with seed 1, as sign-off runs
them. The bench without the stretch is the fault case
``tests/cases/bench_no_stretch.patch``, which behaves as the old bench did,
since it leaves the random draws and the ring traffic unchanged.

2. Search at steps of 2 ps
==========================

Without the stretch, the resets run was run at every period from 1.000 to
1.300 ns in steps of 2 ps (151 periods). It passed at 129 and failed on
the guard at 22, all with ``ring edge within 10 ps of a core edge``::

   1.006 1.018 1.022 1.024 1.050 1.052 1.058 1.060 1.072 1.082 1.084
   1.088 1.094 1.104 1.116 1.130 1.150 1.182 1.186 1.218 1.240 1.276

The release period of 1.176 ns passes by chance (nearest probe byte
107 ps from a ``clk`` edge). At 1.000, 1.100 and 1.300 ns the phase steps
by tens of picoseconds, so the guard band is never reached.

3. Sweep
========

``make speed_950-sweep`` runs all eight runs of the grade's copy at 14
periods, 10 of which fail without the stretch. ``make
speed_950-sweep-faults`` runs the same sweep without it. Both are in
``make ci``. The resets run's results are listed below. The other seven
runs passed at every period in both sweeps. A distance is that of byte 5
from the nearest ``clk`` rising edge.

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Without the stretch
     - With the stretch, distance (ps)
   * - 1.000
     - pass, 283 ps at each probe
     - 500.0
   * - 1.006
     - fail, cycle 9397
     - 503.0
   * - 1.024
     - fail, cycle 9935
     - 512.0
   * - 1.052
     - fail, cycle 9424
     - 526.0
   * - 1.072
     - fail, cycle 9640
     - 536.0
   * - 1.100
     - pass, nearest 33 ps
     - 550.0
   * - 1.116
     - fail, cycle 10156
     - 558.0
   * - 1.150
     - fail, cycle 9264
     - 575.0
   * - 1.176
     - pass, nearest 107 ps
     - 588.0
   * - 1.186
     - fail, cycle 9953
     - 593.0
   * - 1.218
     - fail, cycle 9445
     - 609.0
   * - 1.240
     - fail, cycle 8947
     - 620.0
   * - 1.276
     - fail, cycle 10105
     - 638.0
   * - 1.300
     - pass, nearest 33 ps
     - 650.0

With the stretch every probe at every period lands at exactly half a core
period from a ``clk`` edge, and byte 5 is taken at the predicted time.
The stretches at 1.052 ns were 715, 908, 352, 896, 884 and 896 ps, and
at 1.176 ns 463, 464, 464, 1,056, 1,064 and 464 ps. The sweep also passed
with seeds 2 to 5, as gate simulation reseeds the random draws.

The fault sweep's summary line, as ``make ci`` prints it::

   sweep failed as expected without the stretch, on the guard in 10 runs: 1.006 1.024 1.052 1.072 1.116 1.150 1.186 1.218 1.240 1.276

4. Not run
==========

Periods with a fraction of a picosecond in their half period were not
swept. The simulator rounds such a half period to 1 ps, so the bench's
prediction of the ``clk`` edges drifts from the real ones by up to 1 ps a
cycle. Over the 55 ns from the commit of the write to byte 5 that is at
most about 55 ps, well inside the half period at which byte 5 is aimed.
The sweep ran on the RTL only, and the gate simulation of sign-off covers
the netlists at 1.052 ns.
