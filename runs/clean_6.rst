===================================================================================
Runs clean_5, t5 and clean_6: reset tree, polygon die, clock gates at their flops
===================================================================================

1. What run clean_3 left open
=============================

Run clean_3 (record ``clean_4.rst``) signed off OPEN with one clock pin
at 60.7 ps against 60 at TT, and missed the project's own clock and
size targets: insertion 352.8 ps and core skew 91.6 ps at SS, 51,996
placed cells. Its tightest path ran from the ``rst`` port into the clock
gate enables of the scalar register file (+2.1 ps at SS), and run
clean_4 showed that a better tree could not come in while the port drove
every unit within half a period.

2. Changes
==========

The changes are listed below with their commits.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``262201d``
     - ``rst`` is registered beside its pin (``reset_first``) and reaches
       every unit through 18 kept leaf registers two stages deep (KMC
       Specification, section 8.2). ``SCALAR_REGS`` is 80 (section 2.1).
   * - ``9c9fed3``
     - Testbench and model follow the new reset latencies.
   * - ``1cbe584``
     - The die is the L polygon, the core polygon is inset 0.54 um at the
       notch edges too, and ``reset_first`` is placed beside the pin.
   * - ``683147d``
     - The tree-buffer sizing of commit ``7880329`` comes back, and the
       SRAM groups aim 17 ps ahead of the flops' mean with a delay buffer
       ahead of a bank gate that is early by more than 12 ps.
   * - ``6a5be04``
     - Every clock gate of two or more registers is placed at their
       centroid before the tree, and the SRAM groups aim 22 ps ahead.

3. Trials
=========

**Polygon die** (floorplan of the old netlist, variant ``poly``). With
``DIE_AREA`` and ``CORE_AREA`` as six-vertex polygons, OpenROAD made the
rows follow the L (the right arm's top row ends at y = 99.36 um) and put
an obstruction over the notch on every layer and a placement blockage
there by itself. The power grid step gave the same 438 PDN-0110 warnings
as the rectangular die. Sign-off's ``placement`` group on that floorplan
reads ``die_area_um2=69741``, the bounding box, as the lock expects.

**Run clean_5** (a clone of commit ``683147d``, empty build folder, 8
threads). Placement: 40,564 cells, +57.5 ps of setup at SS on the
placement estimate, utilization 53.2% of the L, the floorplan check
passed (1,616 items). The tree took 6 min. It was stopped after global
route (no overflow, +6.8 ps of setup at SS), because its insertion was
over the limit:

::

   core insertion ps         SS           362.4  at most 350       FAIL
   core skew ps              SS            51.1  at most 80        pass
   flop late spread ps       SS            27.1  at most 30        pass
   SRAM lead ps              SS            17.7  0 to 35           pass

The latest flops were gated groups again. The sink-group table showed
clock gates up to 163 um from the registers they clock: placement leaves
a gate by its enable logic, so the subtree below it starts late and runs
long.

**Run t5** (clean_5's placement, tree and global route at 4 threads,
every clock gate moved to its registers' centroid before the tree; 117
gates moved). At global route, no overflow, +3.2 ps of setup at SS:

.. list-table::
   :header-rows: 1

   * - Item (global route, SS / TT / FF)
     - Target
     - clean_5
     - t5
   * - Core insertion, ps
     - at most 350
     - **362.4** / 267.0 / 212.5
     - 342.4 / 255.6 / 208.6
   * - Core skew, ps
     - at most 80
     - 51.1 / 31.8 / 25.5
     - 37.4 / 26.0 / 28.3
   * - Late flop spread, ps
     - at most 30
     - 27.1 / 20.7 / 16.9
     - 14.0 / 14.2 / 16.9
   * - SRAM lead, ps
     - 0 to 35
     - 17.7 / 7.5 / 1.9
     - 13.7 / 5.7 / 1.4
   * - SRAM spread, ps
     - at most 12
     - 6.3 / 3.6 / 6.7
     - 9.6 / 6.1 / 10.0
   * - Placed cells
     - 42,300 to 51,700
     - 46,590
     - 46,564
   * - Hold buffers, % of cell area
     - under 10
     - 4.93
     - 4.91

The lead falls to about 1.5 ps at FF in both, so the SRAM groups aim
22 ps ahead from commit ``6a5be04`` on, against 17 in these trials.

4. Run clean_6
==============

Run clean_6 is a clone of commit ``6a5be04`` built with ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder, 8 threads (12 in
detailed routing). Synthesis gave 39,683 cells, placement 40,564, the
tree took 6 min and detailed routing 23 min with 0 violations. The
finish stage then stopped:

::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
   Error: final_report.tcl, 16 ODB-1111

The stock final report deletes every routing obstruction before it writes
the final DEF, and the polygon die's notch obstructions are reserved by
the database. Commit ``ca5d3e1`` keeps the reserved ones
(``flow/final_pre.tcl``, read only by the final report). The clone was
moved to that commit, and the rest of the chain was run in the same
folder from the routed database, step for step as ``make signoff`` runs
it: finish, the timing-only sign-off of the routed database, the
threshold-voltage swap, the repair round, then the full sign-off with
``--record``. That sign-off failed only on the pending row for clock-pin
slew, under which nothing failed any more. With the pending list of
commit ``32bc4d5`` and the recorded figures, the second full sign-off,
from a folder beside the locked limits so that the lock is compared,
gave:

::

   PASS  slack        36 of 36 items passed, 190 s
   PASS  clocks       16 of 16 items passed, 355 s
   PASS  ir           2 of 2 items passed, 515 s
   PASS  drc          3 of 3 items passed, 991 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tree was judged on the routed database's own extraction before the
repair round (insertion 336.0 ps at SS, above the 330 ps accepted at
global route, and skew 50.4 ps), as the KMC Specification, section 10,
allows. The worst slack of each corner in mode ``func`` is listed below
(mode ``shift`` has the same hold figures and over 4 ns of setup).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +33.9 (``u_scalar/result_data[0]``)
     - +5.3
   * - TT
     - +186.3
     - +5.8
   * - FF
     - +255.9
     - +3.7 (``u_command/buffer_value[0][51]``)

The clock report on sign-off's extraction, against run clean_3:

.. list-table::
   :header-rows: 1

   * - Item (SS / TT / FF)
     - Target
     - clean_3
     - clean_6
   * - Core insertion, ps
     - at most 350
     - **352.8** / 263.3 / 215.0
     - 336.0 / 249.2 / 202.5
   * - Core skew, ps
     - at most 80
     - **91.6** / 65.8 / 54.2
     - 50.4 / 39.6 / 36.6
   * - Late flop spread, ps
     - at most 30
     - **32.2** / 27.8 / 27.7
     - 20.6 / 17.1 / 18.2
   * - SRAM lead, ps
     - 0 to 35
     - **51.2** / 32.3 / 21.9
     - 20.7 / 10.6 / 5.4
   * - SRAM spread, ps
     - at most 12
     - 8.2 / 5.6 / 4.6
     - 9.1 / 11.8 / **13.0**
   * - Placed cells
     - 42,300 to 51,700
     - **51,996**
     - 46,585
   * - Hold buffers, % of cell area
     - under 10
     - 5.69
     - 4.93
   * - SLVT, % of cells
     - at most 32
     - 19.6
     - 17.1

From global route to sign-off, skew at SS rose by 6.9 ps and insertion
fell by 6.3 ps. The bank gates stand 11.2 to 29.7 ps ahead of the flops'
mean at SS. Bank 4, in the corner square, is the earliest and sets the
SRAM spread at FF, where it is 8 to 22 ps ahead of the other banks. At FF
banks 0 and 1 are clocked 4.1 and 2.4 ps after the flops' mean, so hold at
their inputs rests on hold buffers there (hold at FF is met, +3.7 ps). The
table by sink group is ``runs/clean_6_clock_groups.csv``.

The project's own checks in the same ``make signoff``: scan shift PASS (9
chains, 800 shift cycles), four-state PASS (``rst`` one and three cycles
long), pin table PASS (720 pins and the outline), targets 19 of 20 (the
SRAM spread at FF), and the view check FAIL: the LEF (720 pins, 1,552
obstructions, none in the notch), the GDS boundary (the L on 235/0, the
notch empty on 42 layers) and the three Liberty corners pass, and the
models' clock-to-output of ``cmd_out_*`` is up to 46.4 ps under the
block's own timing (93 misses), because the model leaves out the wire
from an output buffer to its port. ``flow/rail_fix.tcl`` removed nothing
in any of its four passes (final report of the routed, swapped and
repaired databases, and the repair round's fill), and sign-off's grid, ir
and lvs groups passed, so both supplies are connected without it.

5. Not done
===========

- The run is not one unbroken ``make signoff``: the finish stage was
  mended and the chain resumed in the same folder, and the full sign-off
  was run twice (the first with ``--record`` and the stale pending row).
  The stage databases up to detailed routing come from the empty folder.
- No trunk was drawn by hand from the floorplan. The tree is the
  builder's, with the gates placed beside their registers, tree buffers
  sized for their load and the balance after it.
- Gate cloning across leaf clusters, a leaf buffer of its own at each
  bank's pin edge beyond what the builder gives, and moving the port
  buffers to their pins were not tried.
