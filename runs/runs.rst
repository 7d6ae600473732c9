=====================================
KMC Layout Runs
=====================================

1. Runs
=======

The KMC is laid out flat with OpenROAD-flow-scripts on ASAP7, at 850 MHz
(1.176 ns) in an L outline with sixteen ``fakeram_256x128`` macros. A run
restarts from the saved database of the stage before the one it changed.
Slack is the flow's own at the slow corner, from the placement estimate
up to the tree and from global-route parasitics at global route; after
detailed routing it is the sign-off run's, in mode ``func``, from its own
extraction. It is timed with the flow SDC,
which leaves ``scan_en`` free, and from the tree on the paths from
``scan_en`` into the ``ring_clk`` flops set the worst figure. The records
of runs cts_1 and route_1 give the functional figures. The SRAM macros
have a typical view only, so every figure on a path through them is an
estimate. Cell area is the standard-cell area without the macros and tap
cells. The runs are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Date, commit
   * - place_pass1
     - placement
     - -9.9
     - -163
     - 4.5
     - 2,741, not converged
     - not routed
     - 5,755
     - 2026-12-20, before 268a24b
   * - place_pass2
     - placement
     - -17.6
     - -670
     - not recorded
     - 0
     - not routed
     - 5,882
     - 2026-12-20, before 268a24b
   * - place_pass3
     - placement
     - -19.2
     - -304
     - not recorded
     - 0
     - not routed
     - 5,880
     - 2026-12-20, 268a24b
   * - cts_1
     - clock tree
     - -30.8
     - -3,790
     - 9.4
     - not routed
     - not routed
     - 6,518
     - 2026-12-20, 268a24b and the tree hooks
   * - route_1, global
     - global route
     - -55.9
     - -10,386
     - 10.0
     - 0, after 3 extra iterations
     - not routed
     - 6,548
     - 2026-12-20, 268a24b and the tree hooks
   * - route_1, detailed
     - detailed route, stopped in its second iteration
     - not timed
     - not timed
     - not timed
     - 0
     - 17,339 router markers after the first iteration
     - 6,548
     - 2026-12-20, 268a24b and the tree hooks
   * - route_2
     - detailed route, fill, GDS
     - -30.4 (sign-off, func, SS)
     - -1,982 (sign-off)
     - +2.2 (sign-off)
     - 0
     - 0 router markers, 0 antenna
     - 6,548
     - 2026-12-20, ebfbe14
   * - signoff_1
     - full sign-off of route_2
     - -30.4
     - -1,982
     - +2.2
     - 0
     - deck passed on its windows; grid, ir and lvs failed on the notch-edge rows
     - 6,548
     - 2026-12-21, a83b95d
   * - eco_1
     - repair round on route_2, detailed route stopped
     - +6.2 (own estimate, unrouted)
     - not timed
     - +5.1 (own estimate)
     - not run
     - not routed
     - not measured
     - 2026-12-21, ba773da
   * - signoff_2
     - full sign-off of route_2 with the rail fix
     - -30.4
     - -1,982
     - +2.2
     - 0
     - deck passed on its windows; LVS, grid and drop (1.57%) passed
     - 6,548
     - 2026-12-21, 89f77e8

   * - clean_1
     - rebuild from an empty build folder, stopped at global route
     - not timed
     - not timed
     - not timed
     - 76 after 30 rounds (74 on M6)
     - not routed
     - not measured
     - 2026-12-21, 965e8da
   * - signoff_3
     - full sign-off of the threshold-voltage swap vt_1 on route_2
     - -2.4 (one endpoint)
     - -2.4
     - +2.2
     - 0
     - deck passed on its windows; failed only the record of figures
     - 6,548
     - 2026-12-21, 965e8da with flow/vt_swap.tcl of that day (first form)
   * - eco_2, signoff_4
     - swap vt_2 and a held-wire repair round on route_2; sign-off
       stopped in its DRC deck
     - +4.8
     - 0
     - +2.2
     - 0
     - 0 router markers; 104 spacing markers in the sign-off routing check
     - not measured
     - 2026-12-21, 68fee41
   * - clean_2
     - full ``make signoff`` rebuilt from an empty build folder (global
       route of clean_1, every stage database equal to a fresh clone's)
     - -13.5 (8 endpoints)
     - -47.3
     - -3.2 at FF (one input)
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 6,708
     - 2026-12-21, 24ca8df
   * - signoff_5
     - sign-off of clean_2's database again, every miss listed: SIGNOFF
       OPEN
     - -13.5
     - -47.3
     - -3.2 at FF
     - 0
     - deck, LVS and routing check passed
     - 6,708
     - 2026-12-21, 0398412
   * - vt_3
     - threshold-voltage swap on clean_2 (4,006 cells to SLVT); sign-off
       timing group only
     - -0.2 (one endpoint)
     - -0.2
     - -3.2 at FF
     - 0
     - not run
     - not measured
     - 2026-12-21, 24ca8df
   * - tree_1
     - tree without the double-spacing rule, trunk registers moved,
       scan inputs buffered, on clean_2's placement; routed in 42 min,
       full sign-off: SIGNOFF FAIL
     - -26.0 (41 endpoints)
     - -359.3
     - -8.0 at FF (6 inputs)
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 6,554
     - 2026-12-21, 46b713f
   * - cts_nid
     - trial on clean_2's placement: tree without the builder's latency
       balancing (``-no_insertion_delay``); free flops about 100 ps
       early, not kept
     - not timed
     - not timed
     - not timed
     - probe only
     - not routed
     - not measured
     - 2026-12-21, f594c0b with CTS_ARGS set for the run
   * - tree_2
     - trial on clean_2's placement: gates sized before the balance, a
       second balance, late gated subtrees one level shallower; judged
       on global-route parasitics, not kept
     - not timed
     - not timed
     - not timed
     - probe only
     - not routed
     - not measured
     - 2026-12-21, uncommitted hook changes on 6249a0a
   * - eco_3
     - swap (1,430 cells to SLVT) and a repair round routed in the
       database, on tree_1; full sign-off with every miss listed
     - +4.5
     - 0
     - +4.3
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 6,558
     - 2026-12-21, 6249a0a
   * - tree_3
     - trial on clean_2's placement: tree buffers sized for their loads
       after the raise, a leaf buffer for a far trunk register; judged
       at global route, kept
     - -14.7 (flow SDC, global route)
     - not timed
     - not timed
     - 0
     - not routed
     - not measured
     - 2026-12-21, 7880329 (run before the commit, same hook text)
   * - eco_4
     - trial: repair round with the wire-slew split on tree_1's swap;
       sign-off timing group only, not kept
     - -1.4 (one reset path)
     - -1.4
     - +4.4
     - 0
     - 0 router markers
     - not measured
     - 2026-12-21, cdf46b6
   * - eco_5
     - trial: the split with its slack guard and a 10 ps setup margin;
       sign-off timing group only
     - +2.1
     - 0
     - +4.4
     - 0
     - 0 router markers
     - not measured
     - 2026-12-21, bcc0b44
   * - clean_3
     - full ``make signoff`` from an empty build folder (tree_1's flow,
       the repair round of bcc0b44): SIGNOFF OPEN, open: clocks
     - +2.1
     - 0
     - +4.4
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 6,559
     - 2026-12-21, 55a5de0 with flow/eco.tcl of bcc0b44
   * - clean_4
     - the tree of tree_3 on clean_3's placement, routed, swap and
       repair round; SIGNOFF FAIL (slack, record); tree change taken out of the flow
     - -53.1 (23 reset paths)
     - -549.9
     - +5.0
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 6,567
     - 2026-12-21, f3ec9fd (tree and routing at 7880329, same stage inputs)
   * - clean_5
     - reset tree, ``SCALAR_REGS`` = 80, polygon die, tree sizing back;
       stopped after global route (insertion 362.4 ps at SS)
     - +6.8 (global route)
     - 0
     - not measured
     - 0
     - not routed
     - not measured
     - 2026-12-22, 683147d
   * - t5
     - clean_5's placement, clock gates at their registers' centroid;
       tree and global route (insertion 342.4 ps, skew 37.4 ps at SS)
     - +3.2 (global route)
     - 0
     - not measured
     - 0
     - not routed
     - not measured
     - 2026-12-22, 683147d with the gate placement as a trial hook
   * - clean_6
     - full chain from an empty build folder, finish mended and resumed;
       SIGNOFF PASS, own checks: targets 19 of 20, view check FAIL
     - +33.9
     - 0
     - +3.7
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,931
     - 2026-12-22, 6a5be04 through routing, ca5d3e1 from finish
   * - clean_8
     - one unbroken ``make signoff`` from an empty build folder; SIGNOFF
       PASS, own checks: targets 20 of 20, view check FAIL (cmd_out_* up
       to 4.6 ps at SS); build folder lost before it was committed
     - +25.5
     - 0
     - +5.0
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,946
     - 2026-12-22, 3070a1c
   * - clean_9
     - release 1.0: one unbroken ``make signoff`` from an empty build
       folder, SIGNOFF PASS, every own check passes; ``--release`` PASS
     - +25.5
     - 0
     - +5.0
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,946
     - 2026-12-22, 5efc6e8
   * - clean_10
     - one ``make signoff`` from an empty build folder with the repair
       round's hold margin at 12 ps; stopped in the round's detailed
       route (DRT-1231), then 167 markers in its trials; change not kept
     - +25.8 (round's own timing)
     - 0
     - +12.0 (round's own timing)
     - 0
     - 167 router markers (trial eco_10a)
     - not measured
     - 2026-12-22, 159c7a7; trials at 03f132f, 0b796a7, fc2a1cc
   * - clean_11
     - release 1.0 rebuilt: one ``make signoff`` from an empty build
       folder, final database equal byte for byte to the reference,
       SIGNOFF PASS, every own check passes
     - +25.5
     - 0
     - +5.0
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,946
     - 2026-12-22, 85faa02
   * - command_error_1, command_error_2
     - command error ECO on clean_11's database with extraction in the
       session; the router reported 2.18 million markers against
       unchanged wires and crashed (1) or was stopped (2)
     - not timed
     - not timed
     - not timed
     - 0
     - 2,182,003 router markers after iteration 0
     - not measured
     - 2026-12-23, 10a4848 and 1bdcb26
   * - command_error_3
     - release 1.1: the ECO with release 1.0's sign-off parasitics read;
       SIGNOFF PASS of the ECO configuration, every own check passes
     - +25.7
     - 0
     - +5.0
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,948
     - 2026-12-23, d4b45c4
   * - clean_14
     - releases 1.0 and 1.1: one unbroken ``make signoff`` from an empty
       build folder; SIGNOFF PASS of both configurations, every own check
       on both databases; both ``--release`` bars PASS; release 1.0's
       database not equal byte for byte to the reference
     - +25.5 (1.0), +25.7 (1.1)
     - 0
     - +5.0
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,946 (1.0), 5,948 (1.1)
     - 2026-12-23, 5917fc6
   * - clean_15
     - release 1.0 from a clean checkout of its own commit: ``make
       signoff`` exit 0, SIGNOFF PASS with the record compared, every own
       check; ``--release`` PASS; final database equal byte for byte to
       the reference
     - +25.5
     - 0
     - +5.0
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,946
     - 2026-12-23, 5893b28
   * - speed_950, placed
     - grade trial at 1,052 ps: placement on ideal clocks
     - -38.6
     - -375
     - not recorded
     - not routed
     - not routed
     - not recorded
     - 2026-12-23, 327ec3d
   * - speed_950, routed
     - grade through detailed routing with the release's tree (flops'
       mean 29 ps late); sign-off timing of the routed database, then the
       swap and repair round
     - -35.0 routed
     - not recorded
     - -0.2
     - 0
     - 0 router markers
     - not recorded
     - 2026-12-23, 327ec3d
   * - trim, trim_eco
     - grade with the first root trim, through the repair round; full
       sign-off and own checks
     - +20.1
     - 0
     - +5.2
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,926
     - 2026-12-23, 0de97d5
   * - trim2
     - grade with the root trim at 326.3 ps, through global route at 12
       threads, to judge the flops' mean
     - +1.1 (flow, global route)
     - 0
     - not recorded
     - 0
     - not routed
     - not recorded
     - 2026-12-23, 4de76e7
   * - clean_16
     - release 1.2 from a clean checkout: ``make signoff`` exit 0 with
       release 1.0, the command error ECO and the grade; the grade OPEN on
       the locked bench's resets run only
     - +14.6 (grade)
     - 0
     - +5.2 (grade)
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,925 (grade)
     - 2026-12-23, 4de76e7
   * - clean_17
     - release 1.2.1 from a clean checkout: ``make signoff`` exit 0 with
       SIGNOFF PASS of release 1.0, the command error ECO and the grade,
       after the bench's ring probe change; figures as in clean_16
     - +14.6 (grade)
     - 0
     - +5.2 (grade)
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,925 (grade)
     - 2026-12-23, f0b119d
   * - spare_place_1 to spare_place_5
     - spare-cell base through placement, five times until the spare
       stage and its check passed (23 clusters, 604 cells)
     - +73.1 (placed, ideal clocks)
     - 0
     - not recorded
     - not routed
     - not routed
     - 5,396 (spares included)
     - 2026-12-24, d37f348 to badce77
   * - spare_1
     - base through the repair round; full sign-off PASS, own clock
       latency check missed (clk +10.3 ps, ring_clk +12.3 ps at SS)
     - +20.7
     - 0
     - +1.5 (FF)
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,977
     - 2026-12-24, badce77 and the final report's supply join
   * - spare_t2
     - base's tree and global route again with the trim aimed at 323 ps,
       to judge the flops' mean
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not routed
     - not recorded
     - 2026-12-24, cb32a5c
   * - lw_1, lw_2
     - launch wait ECO on spare_1: three nets on M6 (lw_1), then a port
       tapped without a buffer (lw_2)
     - not timed (lw_1)
     - not timed
     - not timed
     - not run
     - 0 router markers
     - 5,977
     - 2026-12-24, cb32a5c
   * - lw_3
     - launch wait ECO on spare_1 with spares only, routed on M2 to M5;
       full sign-off
     - +17.5
     - 0
     - +1.6 (FF)
     - not run
     - 0 router markers; deck, LVS and routing check passed
     - 5,977
     - 2026-12-24, 8461714
   * - spare_2
     - base with the ring write patch, from synthesis through the repair
       round; full sign-off PASS, own checks met but the SRAM lead at FF
       (-1.2 ps); both clocks' means within 1.1 ps of release 1.1's
     - +24.1
     - 0
     - +5.4 (FF)
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,933
     - 2026-12-24, 9a44eef to 6a98cd6
   * - lw_4
     - launch wait ECO on spare_2 with spares from a cluster in the macro
       halo; the detailed route stopped (DRT-0255)
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - 5,933
     - 2026-12-24, 9a44eef
   * - lw_5
     - launch wait ECO on spare_2, no spare from the macro halo; full
       sign-off PASS after the acknowledge's crossing was listed
     - +20.0
     - 0
     - +5.3 (FF)
     - not run
     - 0 router markers; deck, LVS and routing check passed
     - 5,933
     - 2026-12-24, 35e2e7e
   * - spare_3
     - spare_2's placement through the tree and global route with the
       anchored bank balance; stopped in detailed routing (run clean_18
       builds the same chain)
     - +20.6 (tree)
     - 0 (global route)
     - +9.3 (tree)
     - 0
     - not routed
     - not recorded
     - 2026-12-24, bd0264e
   * - trim_1
     - bank trim alone on spare_2's swapped database, in a scratch session
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - 5,933
     - 2026-12-24, bd0264e
   * - clean_18
     - ``make signoff`` on a clean clone; stopped after the base's repair
       round split banks 5 and 7 (SRAM spread 17.3 ps at SS), before any
       sign-off of its own
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers (base)
     - not recorded
     - 2026-12-24, bd0264e
   * - spare_4
     - clean_18's base through the swap, repair round again with the
       per-pin bank trim; full sign-off PASS and every own check met
       (SRAM lead 21.3, 11.8 and 6.9 ps)
     - +26.5
     - 0
     - +5.1 (FF)
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,931
     - 2026-12-25, 958a26b
   * - lw_6 to lw_9
     - launch wait ECO on spare_4: lw_6 stopped with DRT-0255 on a
       ``ring_clk`` trunk, lw_7 on a Tcl error in the marker loop, lw_8 and
       lw_9 with one M2 short left after three routes
     - not timed
     - not timed
     - not timed
     - not run
     - 1 router marker (lw_8, lw_9)
     - 5,931
     - 2026-12-25, 958a26b to 7fe4dc4
   * - clean_19
     - ``make signoff`` on a clean clone: SIGNOFF PASS and every own
       check for releases 1.0, 1.1, the grade and the spare-cell base,
       figures equal to ``runs/signoff.csv``; the launch wait steps
       stopped by hand (``clean_19.rst``)
     - +26.5 (base)
     - 0
     - +5.1 (base, FF)
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,931 (base)
     - 2026-12-25, 3d186ee
   * - lw_10 to lw_13
     - launch wait ECO on spare_4 with wider freeing, a spare swap and
       restored guides: the same phantom M2 short after four routes, and
       nets left without wire (``launch_wait.rst``, section 5)
     - not timed
     - not timed
     - not timed
     - not run
     - 1 router marker
     - 5,931
     - 2026-12-25, 76b3043 to ffe6278
   * - lw_14
     - lw_13's database routed again in a session of its own; SIGNOFF
       FAIL on setup through the swapped NOR3 and on one VIA56 of a
       clock leaf net
     - -97.1
     - not recorded
     - +4.9
     - not run
     - 0 router markers; LVS, routing and the deck passed
     - 5,931
     - 2026-12-25, 9923117
   * - lw_16
     - launch wait ECO on spare_4: one route in the ECO's session, the
       second in a session of its own, no swap; SIGNOFF PASS (30 groups)
       and every own check
     - +26.5
     - 0
     - +5.0 (FF)
     - not run
     - 0 router markers; deck, LVS and routing check passed
     - 5,931
     - 2026-12-25, 71c5673
   * - clean_20
     - ``make signoff`` on a clean clone beside the work tree: every step
       passed, SIGNOFF PASS and every own check for all five
       configurations, figures equal to ``runs/signoff.csv``; release
       bars of the base and the ECO PASS (``clean_20.rst``)
     - +26.5 (base and ECO)
     - 0
     - +5.0 (ECO, FF)
     - 0
     - 0 router markers; deck, LVS and routing check passed
     - 5,931 (base and ECO)
     - 2026-12-25, dc4d8e1

2. Records
==========

Each run that decided something has a record of its own, listed below.

.. list-table::
   :header-rows: 1

   * - Record
     - Decision
   * - ``place_pass1.rst``
     - Bank 4 moves to the corner square to clear the crossing beside the
       inside corner
   * - ``place_pass2.rst``
     - ``rst`` and ``scan_en`` move to the inner end of the top edge
   * - ``place_pass3.rst``
     - Placement kept, the ``rst`` misses left to repair after the tree
   * - ``cts_1.rst``
     - Sink groups balanced after the tree, gates and banks set against
       the flops' mean
   * - ``route_1.rst``
     - Clock nets on M5 to M7, detailed routing started at a functional
       WNS of -5.7 ps
   * - ``route_2.rst``
     - Detailed routing converged; the rows on the notch edge are removed
       before the final database is written
   * - ``eco_1.rst``
     - The repair round meets timing in its own estimate, but its router
       pass runs at full-route pace and was stopped
   * - ``signoff_2.rst``
     - The sign-off verdict of the first full pass and its open items
   * - ``clean_1.rst``
     - A rebuild from an empty build folder does not give the database of
       route_2; M6 keeps more capacity in global routing
   * - ``eco_2.rst``
     - Setup closed by a threshold-voltage swap without new wires; the
       slews and port buffers by a repair round routed with every other
       wire held
   * - ``clean_2.rst``
     - The committed flow rebuilds the same stage databases from an empty
       folder; the rebuilt tree misses its balance after routing, and its
       sign-off misses are listed with their figures
   * - ``tree_1.rst``
     - The clock nets lose the double-spacing rule, which had detoured the
       scalar registers' subtrees; a tree is judged on global-route
       parasitics before detailed routing; the repair chain (run eco_3)
       meets setup and hold, routed in the database itself
   * - ``clean_4.rst``
     - Tree buffers sized for the load that the raise gives them and a
       leaf buffer for a far trunk register clear the clock-pin slew;
       the repair round splits routed nets whose slew comes from the
       wire; the chain rebuilt from an empty folder (run clean_3) and
       with the new tree (run clean_4)
   * - ``clean_6.rst``
     - Reset tree, register-file depth 80 and polygon die; clock gates
       placed at their registers before the tree; the chain rebuilt from
       an empty folder signs off PASS (run clean_6)
   * - ``clean_9.rst``
     - Port buffers at their pins and the banks balanced against their own
       mean close the view check and the SRAM spread; the chain from an
       empty folder signs off PASS with every own check (runs clean_8
       and clean_9, release 1.0)
   * - ``clean_10.rst``
     - A 12 ps hold margin in the repair round is not kept: its 809 hold
       buffers leave 167 router markers at their neighbours' pins that
       the round's incremental route cannot clear
   * - ``clean_11.rst``
     - Release 1.0 rebuilds byte for byte from an empty folder; its
       checksum is the reference for later rebuilds
   * - ``command_error.rst``
     - The command error ECO routes clean only with the sign-off
       parasitics read into its session; release 1.1 signs off PASS (runs
       command_error_1 to 3)
   * - ``clean_14.rst``
     - Both releases build and sign off from one clean checkout in one
       ``make signoff``; release 1.0's database equals the reference in
       netlist, figures and clock table, and in content at every stage,
       but not in bytes (``make odb-compare``)
   * - ``clean_15.rst``
     - Release 1.0's own commit passes ``make signoff`` and the release
       bar from its clean checkout, and rebuilds the reference byte for
       byte
   * - ``speed_950.rst``
     - The 950 MHz grade: release 1.1 at 1,052 ps fails in the command
       port and register-file classes, which the grade's own repairs
       close at placement, the tree and the repair round; the builder's
       root padding puts the flops' mean 29 ps late, and a root trim aims
       it at release 1.1's (runs speed_950, trim, trim2)
   * - ``clean_16.rst``
     - Release 1.2: all three configurations built and judged from one
       clean checkout; the grade is open only on the locked bench's
       resets run
   * - ``clean_17_sweep.rst``
     - The ring probe without its stretch fails on the guard at 22 of 151
       periods from 1.000 to 1.300 ns, 1.052 among them, and at 10 of the
       sweep's 14; with it every probe lands half a core period from a
       ``clk`` edge
   * - ``clean_17.rst``
     - Release 1.2.1: all three configurations signed off from one clean
       checkout, the grade with coverage 100% and 28 of 30 and 20 of 20
       mutants; netlists and figures as in clean_16
   * - ``spare.rst``
     - The spare-cell base: the spare stage's five placements, the routed
       base signed off, and its clock latency over release 1.1's window,
       with a trim target tried at global route (runs spare_place_1 to 5,
       spare_1, spare_t2); the base again with the ring write patch, both
       means inside the window and the SRAM lead at FF open (run spare_2);
       the bank balance anchored on one goal and the bank trim on
       sign-off's extraction, which bring the lead inside its window
       (runs spare_3, trim_1, clean_18, spare_4)
   * - ``launch_wait.rst``
     - The launch wait ECO made from spares on M2 to M5: the detailed
       router is held to M5 by its own layer range, and a port is tapped
       through a spare buffer (runs lw_1 to lw_3); on the new base no
       spare comes from the macro halo, the status queue's names pair,
       and the ECO is signed off (runs lw_4, lw_5); on the base of run
       spare_4 the route is capped and the marker loop mended, and one
       short still stops it (runs lw_6 to lw_9); freed nets get no guides
       from incremental global routing, and after its first call the
       detailed router's markers no longer match the database (runs
       lw_10 to lw_13); a route in a session of its own ends clean, and
       sign-off fails on the swap's long net and one clock via (run
       lw_14); without the swap the ECO signs off (run lw_16)
   * - ``clean_19.rst``
     - Releases 1.0 to 1.2.1 and the spare-cell base signed off from one
       clean checkout with every own check, their figures and the base's
       database as recorded; the launch wait ECO not made
   * - ``clean_20.rst``
     - Releases 1.3 and 1.3.1: one ``make signoff`` from a clean checkout
       passes at every level with the launch wait ECO made, and both
       release bars pass; releases 1.0 to 1.2.1 and the base's clock
       table as recorded
