=====================================
Runs of the speed_950 grade
=====================================

1. Release 1.1 at 1,052 ps
==========================

Release 1.1's signed-off database was first timed at SS with the flow SDC
at 1,052 ps and its own sign-off parasitics, before any work on the grade.
It misses by 98.3 ps on 149 endpoints (TNS -6,790 ps), in four classes,
all of them through the command port or the scalar register file. Its
repairs had aimed at 1,176 ps, so these are the paths that the grade's
own repairs must close.

.. list-table::
   :header-rows: 1

   * - Class (start, end)
     - Endpoints
     - Worst (ps)
     - What sets the delay
   * - ``buffer_index`` to ``status_entry``
     - 102
     - -98.3
     - Fan-out of the port C read index through five buffers (480 ps) to
       the 80-entry read multiplexer, then the record select
   * - ``head_control`` to ``result_data``
     - 32
     - -81.9
     - Fan-out of the port A and B read index (350 ps), read multiplexer,
       bypass and ALU
   * - ``cmd_out_ready`` to ``status_entry``
     - 8
     - -22.9
     - 526 ps outside the block, port buffer and the queue's take logic
   * - ``cmd_in_data`` to ``buffer_value``
     - 7
     - -7.1
     - 526 ps outside the block, port buffer and the command decode

2. Trial at placement
=====================

The grade's copy was synthesized with the flow SDC at 1,052 ps and placed
on the frozen floorplan with scan flops, clock gates, derates and
uncertainty in (run speed_950, ``make speed_950-place``). Synthesis gave
the count of release 1.1's synthesis (39,346 cells, the sign-off figure).
Placed timing at SS on ideal clocks was -38.6 ps (TNS -375 ps), within
the gate of about -53 ps, so the tree was built. The classes within 60 ps
of failing are listed below (``scripts/path_classes.tcl``).

.. list-table::
   :header-rows: 1

   * - Class (start, end)
     - Endpoints
     - Worst, placed (ps)
     - Worst, global route (ps)
   * - ``buffer_index`` to ``status_entry``
     - 72
     - -38.6
     - +12.4
   * - ``head_control`` to ``result_data``
     - 32
     - +23.4
     - +14.9
   * - ``cmd_out_ready`` to ``status_entry``
     - 11
     - +40.2
     - +15.6
   * - ``cmd_in_valid`` to ``buffer_value``
     - 16
     - +51.3
     - +15.8
   * - ``cmd_in_valid`` to ``buffer_index``
     - 5
     - +53.8
     - +20.4

The worst placed path, with the read index's buffer tree that sets it::

   u_command/buffer_index[0][0]$_DFFE_PP_/QN   84.9   84.9
   u_command/_1536_/Y (INVx4)                  52.4  137.3
   place12577/Y (BUFx5)                        68.5  205.8
   place12566/Y (BUFx6f, 55 loads)             44.9  250.6
   u_scalar/place12563/Y (BUFx5, 35 loads)    165.2  415.8
   u_scalar/place12562/Y (BUFx2, 23 loads)    104.2  520.0
   ... read multiplexer, seven levels          368.9  888.9
   ... record select in u_command             143.4 1032.3
   slack (VIOLATED)                                    -38.6

The tree's repair (``flow/cts_post.tcl``) at 1,052 ps took the block to
-0.01 ps on the placement estimate, with 4,068 hold buffers, and global
route to +0.89 ps with no overflow. Every class then met on propagated
clocks and global-route parasitics (right column above), so each was
closed by sizing and buffering in the flow's own repairs and no RTL
change was needed. The far-bank read, the next-fetch choice and the issue
hold never came within 60 ps.

3. Clock latency
================

The tree built by the release's scripts put the flops' mean of ``clk``
29.4 ps later than release 1.0's at global route (354.0 against 324.6 ps
at SS), and insertion at 370.4 ps. The builder had padded the register
tree with four delay buffers at the root instead of two, to match a gate
tree that came out slower on the grade's placement. The balance then
aims every group at that later level. The fix takes out the root's
buffers a level at a time on every branch and drives the branches from
one BUFx12f at the pin (``kmc_latency_trim``). A level taken out without
that buffer gained 1 ps instead of 14, since the port's driver in the SDC
is a BUFx4.

.. list-table::
   :header-rows: 1

   * - Tree
     - Estimate after balance (ps)
     - Global route, SS / TT / FF (ps)
     - Sign-off, SS / TT / FF (ps)
   * - Release 1.0 (run clean_14)
     - 335.6
     - 324.6 / 238.3 / 189.1
     - 310.1 / 228.0 / 181.0
   * - Grade, untrimmed (run speed_950)
     - 366.6
     - 354.0 / 260.6 / 207.1
     - not signed off
   * - Grade, trimmed to 335.6 (run trim)
     - 339.6
     - 326.8 / 241.2 / 192.4
     - 323.4 / 238.7 / 190.5
   * - Grade, trimmed to 326.3 (run trim2)
     - 334.3
     - 321.0 / 236.7 / 189.3
     - not routed

The first trimmed tree missed the 10 ps window at SS and TT (+13.3 and
+10.7 ps) with insertion at 349.6 ps, because its estimate fell less to
sign-off than release 1.0's did (16.2 against 25.5 ps). The target was
then set from the grade's own offset, 310.1 + 16.2 = 326.3 ps. Run trim2
took out a third level, for 334.3 ps on the estimate, and read 321.0,
236.7 and 189.3 ps at global route (SS, TT, FF), 5.8, 4.5 and 3.1 ps
under run trim, with insertion at 346.6 ps and core skew at 55.4 ps at
SS.

4. Routed runs
==============

The runs of the grade's chain are listed below, each at 7 threads. Slack
is sign-off's at SS and FF in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - speed_950
     - routed, untrimmed tree
     - -35.0
     - -0.2
     - 71 endpoints, all ``buffer_index`` to ``status_entry``
   * - trim
     - routed
     - -27.6
     - -1.5
     - 56 endpoints, worst ``head_control`` to ``result_data``
   * - trim_vt, trim_eco
     - swap and repair round
     - +20.1
     - +5.2
     - 589 cells to SLVT, 17 buffers, 14 hold buffers, route clean

Run trim_eco passed every sign-off group but the bench, coverage, mutants
and gate simulation, which the resets run of the locked bench stops at
1.052 ns for the ratio of the two periods alone (``signoff/pending``). Its
own checks passed but the clock latency (section 3).
