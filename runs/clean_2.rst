=====================================
Run clean_2: full sign-off rebuilt from an empty build folder
=====================================

1. Setup
========

Run clean_1 had built every stage up to the clock tree from an empty
build folder on commit ``965e8da``, and its global route was run again
with ``flow/grt_pre.tcl``. Between that commit and ``24ca8df`` no file that
those stages read changed, apart from the hook that commit added (a
comment in ``flow/rail_fix.tcl`` aside). Run clean_2 went on from that
folder on a clone of ``24ca8df``: detailed routing (``make route``, 12
threads), fill and GDS (``make finish``) and ``make signoff
SIGNOFF_FLAGS=--record``.

To show that the folder holds what the committed flow rebuilds, a second
fresh clone of ``24ca8df`` ran ``make synth``, ``floorplan``, ``place``,
``cts`` and ``grt`` into an empty build folder at the same thread count (8)
on the same machine. Every stage database is the same as clean_1's, by the
flow's own checksum of each ``.odb`` (first 20 hex digits, from the stage
logs); the synthesized netlists differ only in the source paths of their
``src`` attributes.

.. list-table::
   :header-rows: 1

   * - Stage
     - clean_1 (965e8da, GR with the hook)
     - Rebuild (24ca8df)
   * - 1_synth
     - ``db7a1ec87658ed2cdd15``
     - ``db7a1ec87658ed2cdd15``
   * - 2_1_floorplan
     - ``33ae522df69840ff8f1e``
     - ``33ae522df69840ff8f1e``
   * - 2_2_floorplan_macro
     - ``23d05f27c456364d20ab``
     - ``23d05f27c456364d20ab``
   * - 2_3_floorplan_tapcell
     - ``96ac0ed8ba74491e70dc``
     - ``96ac0ed8ba74491e70dc``
   * - 2_4_floorplan_pdn
     - ``156d3942da81e09034c8``
     - ``156d3942da81e09034c8``
   * - 3_3_place_gp
     - ``1dcd18f31161de975e03``
     - ``1dcd18f31161de975e03``
   * - 3_4_place_resized
     - ``9ea051c97ae2c90cfa8a``
     - ``9ea051c97ae2c90cfa8a``
   * - 3_5_place_dp
     - ``a009eea57b1fc7f50cc6``
     - ``a009eea57b1fc7f50cc6``
   * - 4_1_cts
     - ``0fc6d5eea16ee2f4bc95``
     - ``0fc6d5eea16ee2f4bc95``
   * - 5_1_grt
     - ``b03270224d3c0c86e719``
     - ``b03270224d3c0c86e719``

The clone of ``24ca8df`` used for that check then stopped; the stages
after global routing ran only in clean_1's folder.

2. Detailed route, fill and GDS
===============================

Detailed routing reached zero violations in its seventh pass, 3 h 0 min
at 12 threads and up to 30.2 GB, against 3 h 41 min for the layout of
run route_2.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - 0
     - 18,181
     - 44 min
   * - 1
     - 2,345
     - 66 min
   * - 2
     - 1,465
     - 39 min
   * - 3
     - 18
     - 22 min
   * - 4, 5 (guide tiles)
     - 1, 1
     - 3 min, 1 min
   * - 6 (stubborn tiles)
     - 0
     - 1 min

::

  [INFO DRT-0199]   Number of violations = 0.
  Elapsed time: 3:00:36[h:]min:sec. CPU time: user 116300.63 sys 1493.49 (1087%). Peak memory: 30209212KB.

``make finish`` took 8 min. The notch-edge rows were removed by the
flow's hook and both supply nets read connected:

::

  rail_fix: 3 rows, 30 fill and end cells, 0 rail pieces removed
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The flow's own final report read a setup WNS of -21.97 ps and TNS of
-206.5 ps. ``runs/clean_2.png`` shows the routed GDS (signal layers M2 to
M7, ``make route-picture``).

3. Sign-off verdict
===================

``signoff run signoff/kmc.toml`` ran every group in both modes at SS, TT
and FF (``-j 14``), 25 min:

::

  SIGNOFF FAIL kmc (not signed off): 24 passed; failed: slack, clocks; open: electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: bench_broadcasts_per_cycle=1 synth_cells=44064 die_area_um2=69741 core_area_um2=69150
    cell_area_um2=6708.2 wire_length_um=7.4217e+05 power_mw=61.071 period_ns=1.176
    setup_slack_ns=-0.013488 hold_slack_ns=-0.003196 timed_endpoints=31386 exceptions=6
    excepted_endpoints=812 max_delays_ns=11.176 broadcast_rate_mhz=850.34

The verdict is FAIL, not OPEN, because the hold miss and the two clock
items had no row in ``signoff/pending`` when the run started: they did not
occur on the layout of run route_2. Every miss of this run now has a row
there, with its figure. ``lock`` was not applicable because the clone
stood in a folder with no locked limits beside it; the same commit's
limits are compared where the project is checked out for development.

::

  FAIL  slack        33 of 36 items passed
    fail hold/func/FF: -0.003196 ns (at least 0), cmd_in_data[32] to u_command/buffer_index[0][7]$_DFFE_PP_/D;
         1 of 15090 endpoints miss
    fail hold/shift/FF: the same endpoint
    fail setup/func/SS: -0.013488 ns (at least 0), rst to u_scalar/g_register[30].value[6]$_DFF_P_/D;
         8 of 15095 endpoints miss, by 0.04726 ns in all
  FAIL  clocks       11 of 16 items passed
    fail port_skew/func/SS/clk: 0.064723 ns (at most 0.0588), u_scalar/g_register[14].value[26]$_DFF_P_/CLK
         at 0.3775, mean 0.3127; 34 of 4501 port registers over
    fail slew/func/TT: 125.01 ps (at most 60), u_broadcast1/bcast_valid$_SDFF_PP0_/CLK; 6 of 6376 pins over
    (port_skew at TT and FF: 2 registers each; clock slew in shift at TT: the same 6 pins)
  OPEN  electrical   6 of 13 items passed
    fail slew/func/SS: 27 pins over; worst u_scalar/_32380_/B 0.3614 ns (at most 0.32)
    fail slew/func/FF: 28 pins over; worst u_scalar/_45422_/A 0.3812 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7]

Every other group passed: placement, design, size, structure, bench,
coverage, grid, macros, crossings, equiv, parasitics, corners, mutants,
gatesim, power, lvs, exceptions, constrained, sdc, ir, routing, drc (on 140
of the die's 700 windows, the check's own draw) and rtl.

4. The project's own checks
===========================

::

  SCAN PASS: 9 chains, 862 shift cycles
  FOUR-STATE PASS
  PIN TABLE PASS: 720 pins and the outline equal doc/kmc_pins.csv
  CLOCK FAIL
  TARGETS FAIL: 8 of 17 met

The clock report (sign-off's extraction, one SPEF a corner):

::

  item                      corner    measured  target            verdict
  placed cells              -            53771  42300 to 51700    FAIL
  utilization of L %        -             55.8  at most 70        pass
  hold buffer area %        -             7.33  under 10          pass
  SLVT cells %              -             16.3  at most 32        pass
  core flops                SS            6123  min 263.7  mean 319.8  max 390.2  skew 126.5 ps
  SRAM clk pins             SS              16  min 261.0  mean 267.0  max 274.4  skew 13.4 ps
  ring_clk flops            SS             253  min 127.9  mean 140.8  max 150.6  skew 22.7 ps
  core insertion ps         SS           390.2  at most 350       FAIL
  core skew ps              SS           129.2  at most 80        FAIL
  flop spread ps            SS            70.4  at most 15        FAIL
  SRAM lead ps              SS            52.8  20 to 40          FAIL
  core skew ps              TT           102.9  at most 80        FAIL
  flop spread ps            TT            62.4  at most 15        FAIL
  SRAM lead ps              TT            34.7  20 to 40          pass
  core skew ps              FF            92.8  at most 80        FAIL
  flop spread ps            FF            61.3  at most 15        FAIL
  SRAM lead ps              FF            24.8  20 to 40          pass

The report read the same figures from the flow's own SPEF of the final
database. The branch latency (6 cycles against 7) passed.

5. What the figures say
=======================

The rebuilt tree is much less even than the one of run route_2 (flop
spread 17.9 to 21.2 ps there). Listing the clock arrivals at SS, about
1,000 flops lie more than 15 ps from the mean and 249 more than 40 ps;
the latest are whole scalar registers (11 and 14, 385 to 390 ps, against a
mean of 320), so the lateness sits in those registers' gated branches.
Tracing the clock from those registers' flops up to the root, in the
final database:

::

  flop CLK    <- clknet_2_0_0_u_scalar/g_register[14].register_clk  (BUFx12f, 7 sinks)
              <- clknet_0_u_scalar/g_register[14].register_clk      (BUFx8, 4 sinks)
  clock gate  <- delaynet_27_clk   (delaybuf_27_clk, BUFx8, 25 sinks over 20 um in y)
              <- delaynet_28_clk   (delaybuf_28_clk, BUFx8, 3 sinks, spans 74 um in y)
              <- clknet_2_0_0_clk  (BUFx12f, 6 sinks)

The 25 sinks of ``delaynet_27_clk`` are the clock gates of scalar
registers 9 to 11, 14, 15 and 64 to 79 (20 gates, 640 flops) and five
leaf buffers. Registers 13 and 20, which are not among the late ones,
take their gate's clock from ``clknet_leaf_9_clk``, a sink of
``delaynet_28_clk`` beside ``delaybuf_27_clk``, through one balance buffer
of ``flow/cts_post.tcl``. The two delay buffers are the tree builder's own
latency balancing (CTS-0033; 14 such buffers in the block). The tree step's balance ended with
nothing left to move in its placement estimate (4 passes, "0 raised, 0
delayed"), so the routed wires of that chain are where the branches
drift. The clock report run on the tree stage's database (``4_cts.odb``) with
the platform's placement estimate already reads a flop spread of 53.1 ps
at SS (37.8 TT, 34.9 FF) and a core skew of 88.7 ps at SS, where the
balance step, which estimates clock wires as M5 (``flow/cts_pre.tcl``),
had nothing left to move. The balance step's wire model is therefore too
kind to this chain. A next tree run should keep the builder's delay
buffers to a small fanout or leave latency balancing to
``flow/cts_post.tcl``, and judge the balance with a clock wire model
checked against sign-off's extraction. The worst
clock-pin slew, on ``u_broadcast1/bcast_valid``, comes from a flop that
hangs directly on a trunk net (``clknet_4_10_0_clk_regs``, three sinks)
about 100 um from its BUFx12f driver. The port-skew misses are the same
late registers seen from the ports. The layouts of route_2 and clean_2
part at the placement repair (run clean_1), so the tree is not a fixed
property of the flow: the balance step needs a check on routed or
extracted wires, and a rule that keeps flops off trunk nets, before the
tree targets can be called met by the flow.

6. Sign-off again with every miss listed (run signoff_5)
=======================================================

``make signoff SIGNOFF_FLAGS='-j 12'`` ran on commit ``0398412``, which
lists every miss of clean_2 in ``signoff/pending``, on the same database,
in a checkout whose locked limits were beside it:

::

  PASS  lock         2 of 2 items passed, 0 s
  OPEN  slack        33 of 36 items passed
  OPEN  clocks       11 of 16 items passed
  OPEN  electrical   6 of 13 items passed
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN kmc (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled clean_2's (the record check compares them within
2%). The project's own checks gave the same results as in clean_2: scan,
four-state and pin table passed, the clock report and the targets failed
on the items listed above (8 of 17 targets met). The ``rtl`` check notes that one of its 22,780 compare points
(``u_command.buffer_code[0][7]``) rests on 20,000 random cycles rather
than a proof.

7. Threshold-voltage swap on this database (trial vt_3)
=======================================================

``make vt-swap`` with clean_2's sign-off parasitics swapped 4,006 cells
to SLVT (no cell moved, no wire changed). Sign-off's timing group alone
(``signoff run --only timing -D variant=vt``) then read:

::

  fail setup/func/SS: -0.000211 ns (at least 0), rst to u_scalar/g_register[4].value[6]$_DFF_P_/D;
       1 of 15095 endpoints miss
  fail hold/func/FF: -0.003196 ns, the same input path as before
  slew: 25 pins over at SS and TT, 28 at FF

The swap takes setup from -13.5 ps on 8 endpoints to -0.2 ps on one, and
leaves hold and the slews as they were. The swap's own session read
-47.4 ps after it (-60.6 before), since it times the ports with the flow
SDC; that gap is why its 20 ps target falls short at sign-off. Variant
vt is not the final database, and the other groups were not run on it.

8. What was not run
===================

No repair was made on the final database. The hand-off views were not
written from it. The held-wire repair round of run eco_2 was run only on
the layout of route_2.
