=====================================
Run route_2: detailed route and GDS
=====================================

1. Setup
========

Detailed routing restarts from the global-route database of run route_1
(``5_1_grt.odb``, tree of run cts_1), with the flow's defaults and 12
threads (``ROUTE_CORES`` in the Makefile). Signals route on M2 to M7,
clock nets on M5 to M7, and the notch is blocked on every layer.

2. Detailed route
=================

The router reached zero violations in its seventh pass (the sixth being a
pass over stubborn tiles). The passes are listed below; the first three
sweep the whole block, and the fourth was held up by one worker.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - 0
     - 17,339
     - 50 min
   * - 1
     - 2,572
     - 65 min
   * - 2
     - 1,627
     - 46 min
   * - 3
     - 29
     - 25 min
   * - 4, 5
     - 6, 6
     - 17 min, 0.5 min
   * - 6 (stubborn tiles)
     - 0
     - 11 min

::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 716491 um.
  Total number of vias = 575881.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
  Elapsed time: 3:40:35[h:]min:sec. ... Peak memory: 30558032KB.

Detailed routing took 3 h 41 min at up to 30.6 GB. Most of the first
pass's markers were end-of-line keep-outs, spacing and shorts on M2 to M4,
where the SRAM pins and the M2 rails meet the densest logic.

3. Finish
=========

The flow's final report stopped on the supply check:

::

  [WARNING PSM-0038] Unconnected shape on net VSS at (235.926um, 99.891um) - (243.864um, 99.909um), layer: M1.
  [WARNING PSM-0038] Unconnected shape on net VSS at (279.396um, 99.891um) - (287.334um, 99.909um), layer: M1.
  [WARNING PSM-0038] Unconnected shape on net VSS at (322.812um, 99.891um) - (330.750um, 99.909um), layer: M1.
  [ERROR PSM-0069] Check connectivity failed on VSS.

The three rows between the right-arm banks whose top edge is the notch's
bottom edge (y = 99.9 um) have their VSS rail on that edge, where the grid
has no M2 rail and no via, since the notch blockage cuts it. Only fill
and end cells (30 in all) stand in them; no logic cell is cut off. The
GDS was written from the final database (``make flow-do-gds``), and the
sign-off run on it (run signoff_1) failed ``grid``, ``ir`` and ``lvs`` on
the same 33 pins and shapes. ``flow/rail_fix.tcl``, sourced by
``flow/final_pre.tcl`` before the flow writes the final database, removes
those three rows with their 30 cells and fails if a logic cell stands in
one. With it the flow's supply check reads both nets connected, at 1.18%
(VDD) and 1.21% (VSS) of drop in the flow's own analysis, and the GDS was
written again:

::

  rail_fix: 3 rows, 30 fill and end cells, 0 rail pieces removed
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The cleaner fix, for the next full run, is in the floorplan: end the
right arm's rows one rail below the notch edge, or stop the notch
blockage short of the rail, so that no row needs removing.

4. Picture
==========

``runs/route_2.png`` (``make route-picture``) shows the signal layers M2
to M7 of the final GDS. The notch is empty.
