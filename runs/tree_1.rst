=====================================
Run tree_1: clock tree without the double-spacing rule
=====================================

1. Why the tree of run clean_2 drifted
======================================

Run clean_2's tree met its balance in the tree step's own estimate and
missed it by far after routing (flop spread 70.4 ps at SS, insertion
390.2 ps). To find where, the tree database of clean_2 (stage checksum
``0fc6d5eea16ee2f4bc95``, rebuilt here from an empty folder on commit
``f594c0b``) was routed globally with the flow's layer settings and timed
on those parasitics (``scripts/clock_probe.tcl``, 2 threads), and each
group of register clock pins was set against the placement estimate that
the balance step uses (clock wires as M5).

.. list-table:: Flops at SS, ps
   :header-rows: 1

   * - Parasitics
     - Mean
     - Minimum
     - Maximum
   * - Placement estimate, clock wires as M5 (balance step)
     - 321.8
     - 270.9
     - 347.1
   * - Global route, tree as built (``PROBE_NDR=keep``)
     - 337.2
     - 279.2
     - 424.9
   * - Global route, no non-default rule (``PROBE_NDR=none``)
     - 328.6
     - 275.0
     - 359.7

Most groups read 7 to 10 ps later on global-route parasitics than in the
estimate. The exceptions are the scalar registers' gated subtrees, 65 to
89 ps later (94 of 803 groups more than 20 ps). A trace through one of
them (register 17) shows where, on a trial tree that the builder had
built without its latency-balancing buffers (trial cts_nid, ``-no_insertion_delay``,
not kept: the free flops then came about 100 ps early) and whose gated
subtrees have the same form: the net from the first buffer below the
gate to its four leaf buffers, which spans 70 um along one row, took 6 ps
in the estimate and 70 ps on global-route parasitics, with a 233 ps
transition at the leaf buffers. Its global route ran 175 um on M5 and
84 um on M6 for a horizontal extent of 67 um. Each of the 96 register subtrees
has such a net, all of them in the register file's rows, and every one
carried the tree builder's double-spacing rule, on the layers that also
hold the M5 and M6 straps. Without the rule the worst group fell from
424.9 to 359.7 ps. A probe that also let clock nets use M4 read 367.5 ps
with the rule kept; it was not kept, since the tree is planned on M5 and
M6.

The four earliest flop groups (270.9 to 294.5 ps) were registers that the
builder had hung on trunk nets, up to 100 um from their BUFx12f driver:
one of them gave sign-off's clock-pin slew miss in clean_2.

2. Changes (commit ``46b713f``)
===============================

- The tree is built with the stock arguments and ``-apply_ndr none``.
- Registers on trunk nets move to the nearest leaf net of their tree
  before the balance (``kmc_trunk_sinks``, 4 registers).
- Scan inputs meet a buffer at their pin before the tree (8 inserted;
  the ninth already had one from the placement repair). The flow had
  buffered the ports before the chains were stitched.
- The repair at global route keeps a 15% slew margin.
- The global-route stage writes its parasitics beside its database, so
  that the clock report judges a tree before detailed routing
  (``scripts/clock_report.sh --odb .../5_1_grt.odb``).

The placement of clean_2 (3_place checksum ``a009eea57b1fc7f50cc6``) was
kept. Stages ran at 8 threads: the tree 31 min, global route 19 min (0
overflow).

3. Figures before detailed routing
==================================

The project's clock report on the tree database (its placement
estimate, with the platform's clock wire value of 51 ohm/um) and on the
global-route database with that stage's parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Tree, estimate
     - Global route
     - clean_2 after sign-off
   * - Placed cells
     - 42,300 to 51,700
     - 51,638
     - **51,938**
     - **53,771**
   * - Hold buffers, % of cell area
     - under 10
     - 5.38
     - 5.66
     - 7.33
   * - Core insertion SS / TT / FF, ps
     - at most 350
     - **369.0** / 288.0 / 240.8
     - **356.7** / 265.0 / 215.2
     - **390.2** / 298.8 / 250.6
   * - Core skew SS / TT / FF, ps
     - at most 80
     - 60.3 / 57.5 / 55.7
     - 79.7 / 60.3 / 51.2
     - **129.2** / **102.9** / **92.8**
   * - Flop spread SS / TT / FF, ps
     - at most 15
     - **35.7** / **36.2** / **35.0**
     - **29.9** / **25.2** / **24.6**
     - **70.4** / **62.4** / **61.3**
   * - SRAM lead SS / TT / FF, ps
     - 20 to 40
     - **6.2** / **-6.8** / **-13.8**
     - **42.2** / 26.5 / **17.6**
     - **52.8** / 34.7 / 24.8

The report's placement estimate is no guide to the SRAM lead: with the
platform's clock wire value the bank gates' trees read 40 ps later than
on global-route parasitics, while the balance step, which estimates
clock wires as M5, set the lead at 40 ps. Global route gave a setup
WNS of -8.66 ps (TNS -8.71 ps, 2 endpoints) and no hold, slew or
capacitance violation in the flow's own timing, both corners.

What is left at global route: the late groups are gated subtrees that
the balance raised once and could not raise again (scalar registers 10,
14 and 15, broadcast copy 1 slot 0, issue slot 1, 350 to 358 ps at SS
against a flop mean of 327), and they also set the insertion at SS. The
SRAM lead falls from 42 ps at SS to 18 ps at FF, more than the 20 ps
window allows when it is balanced at SS alone.

4. Detailed route, fill and GDS
===============================

With the global route above (no overflow, WNS -8.7 ps), detailed routing
reached zero violations in its sixth pass: 42 min at 12 threads and
13.7 GB, against 3 h 0 min and 30.2 GB for the layout of run clean_2.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations after it
     - 14,641
     - 1,830
     - 1,085
     - 17
     - 7
     - 0

``make finish`` removed the notch-edge rows as before (3 rows, 30 fill and
end cells). The flow's final report read a setup WNS of -26.0 ps (TNS
-614 ps, flow SDC with ``scan_en`` free). ``runs/tree_1.png`` shows the
routed GDS (``make route-picture ROUTE_PNG=runs/tree_1.png``).

5. Sign-off of the routed database
==================================

``make signoff SIGNOFF_FLAGS="--record -j 12"``, every group in both
modes, 31 min:

::

  SIGNOFF FAIL kmc (not signed off): 25 passed; failed: clocks, electrical; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_broadcasts_per_cycle=1 synth_cells=44064 die_area_um2=69741 core_area_um2=69150
    cell_area_um2=6553.7 wire_length_um=7.0944e+05 power_mw=61.021 period_ns=1.176
    setup_slack_ns=-0.026024 hold_slack_ns=-0.007959 timed_endpoints=31386 exceptions=6
    excepted_endpoints=812 max_delays_ns=11.176 broadcast_rate_mhz=850.34

::

  FAIL  electrical   5 of 14 items passed
    fail capacitance/*/SS, TT, FF (both modes): 1 pin over; worst u_scalar/_40630_/Y 23.52 fF at SS,
         24.37 at FF (at most 23.04)
    fail pending/port_buffers: nothing fails under the pending row: remove the row
    fail slew/func/FF, slew/shift/FF: 17 pins over; worst u_scalar/_50341_/A 0.3294 ns (at most 0.32)
  OPEN  slack        33 of 36 items passed
    fail setup/func/SS: -0.026024 ns, u_issue/head_control[5]$_DFF_P_/QN to u_scalar/result_data[11]$_DFF_P_/D;
         41 of 15095 endpoints miss, by 0.3593 ns in all
    fail hold/func/FF, hold/shift/FF: -0.007959 ns, cmd_in_data[34] to u_command/buffer_index[0][9]$_DFFE_PP_/D;
         6 of 15090 endpoints miss, by 0.02139 ns in all
  FAIL  clocks       14 of 17 items passed
    fail pending/port_skew/*: nothing fails under the pending row: remove the row
    fail slew/func/TT, slew/shift/TT: 60.746 ps (at most 60), u_broadcast1/bcast_valid$_SDFF_PP0_/CLK;
         1 of 6376 pins over

The verdict is FAIL because two rows of ``signoff/pending`` no longer
matched a miss (port buffers and port-register skew now pass) and the
capacitance miss had none. Every other group passed, the DRC deck on 140
of the 700 windows (its own draw), LVS (metal traced to pins), routing,
IR drop (1.55% VDD, 1.57% VSS) and power (61.0 mW, an estimate on the
SRAMs' stated power).

The project's own checks in the same run:

::

  SCAN PASS: 9 chains, 862 shift cycles
  FOUR-STATE PASS
  PIN TABLE PASS: 720 pins and the outline equal doc/kmc_pins.csv
  CLOCK FAIL
  TARGETS FAIL: 10 of 17 met

  item                      corner    measured  target            verdict
  placed cells              -            51938  42300 to 51700    FAIL
  utilization of L %        -             55.5  at most 70        pass
  hold buffer area %        -             5.66  under 10          pass
  SLVT cells %              -             16.8  at most 32        pass
  core flops                SS            6123  min 300.1  mean 320.4  max 352.7  skew 52.6 ps
  SRAM clk pins             SS              16  min 262.6  mean 270.0  max 277.9  skew 15.3 ps
  core insertion ps         SS           352.7  at most 350       FAIL
  core skew ps              SS            90.0  at most 80        FAIL
  flop spread ps            SS            32.3  at most 15        FAIL
  SRAM lead ps              SS            50.3  20 to 40          FAIL
  core skew ps              TT            64.3  at most 80        pass
  flop spread ps            TT            27.9  at most 15        FAIL
  SRAM lead ps              TT            31.5  20 to 40          pass
  core insertion ps         FF           214.9  at most 350       pass
  core skew ps              FF            52.9  at most 80        pass
  flop spread ps            FF            27.8  at most 15        FAIL
  SRAM lead ps              FF            21.2  20 to 40          pass

Against clean_2 the flop spread fell from 70.4 to 32.3 ps at SS, the
core skew from 129.2 to 90.0 ps, the insertion from 390.2 to 352.7 ps,
and the clock-pin slew misses from 6 pins to one; the port-register skew
and the two scan-input port buffers now pass. Setup is worse (-26.0 ps
on 41 endpoints against -13.5 on 8), and so is hold at FF (-8.0 ps on 6
input endpoints against -3.2 on one).

6. Repair chain on the routed database
======================================

The chain that ``make signoff FINAL_VARIANT=eco`` builds, run step by
step on tree_1's database with the parasitics of the sign-off run above:

- ``make vt-swap`` (variant ``vt``, no wire changed): 1,430 cells to
  their SLVT flavour over four setup rounds and one slew round; the swap
  session then read setup -9.87 ps and hold -5.20 ps, with 22 endpoints
  under its 20 ps setup target and no swap left to make.
- ``make eco FLOW_VARIANT=vt ECO_ROUTE=incremental ECO_STEPS="design
  setup hold"`` (variant ``eco``): 8 buffers on 9 nets for slew and
  capacitance, 3 cells cloned for setup, 41 hold buffers; the session
  read setup +5.69 ps and hold +5.02 ps. The 101 nets on added or resized
  cells lost their wires and the router took them in the database itself:
  561, 12, 8 and 0 violations after its passes. The flow's final report
  read a setup WNS of +0.19 ps.

The sign-off of the repaired database (variant ``eco``, run ``eco_3``)
met setup (+4.5 ps) and hold (+4.3 ps) at every corner in both modes,
and the capacitance miss is gone:

::

  figures: bench_broadcasts_per_cycle=1 synth_cells=44064 die_area_um2=69741 core_area_um2=69150
    cell_area_um2=6558.3 wire_length_um=7.0982e+05 power_mw=61.057 period_ns=1.176
    setup_slack_ns=0.004516 hold_slack_ns=0.004343 timed_endpoints=31386 exceptions=6
    excepted_endpoints=812 max_delays_ns=11.176 broadcast_rate_mhz=850.34
  fail slew/func/FF, slew/shift/FF: 9 pins over; worst u_scalar/_50341_/A 0.3271 ns (at most 0.32)
  fail slew/func/TT, slew/shift/TT (clocks): 60.746 ps (at most 60), u_broadcast1/bcast_valid$_SDFF_PP0_/CLK

That run still read FAIL, since four rows of ``signoff/pending`` (setup,
hold, port buffers, port-register skew) no longer had a miss under them.
With the rows rewritten to this run's misses, the same database was
signed off again (section 8). Its own checks: scan, four-state and pin
table passed; clock report and targets failed (10 of 17 met):

::

  placed cells              -            51990  42300 to 51700    FAIL
  hold buffer area %        -             5.69  under 10          pass
  SLVT cells %              -             19.6  at most 32        pass
  core insertion ps         SS           352.6  at most 350       FAIL
  core skew ps              SS            88.7  at most 80        FAIL
  flop spread ps            SS            32.2  at most 15        FAIL
  SRAM lead ps              SS            49.7  20 to 40          FAIL
  core skew ps              TT            62.9  at most 80        pass
  flop spread ps            TT            27.8  at most 15        FAIL
  SRAM lead ps              TT            30.8  20 to 40          pass
  core skew ps              FF            51.4  at most 80        pass
  flop spread ps            FF            27.7  at most 15        FAIL
  SRAM lead ps              FF            20.5  20 to 40          pass

7. Trial tree_2, not kept
=========================

On the same placement, at 3 threads, a trial changed the tree step's
hook: gates sized before the balance, a second flop balance after the
legalization, and for gated groups still late after their raise, the
first buffer level below the gate taken off (56 subtrees). In the
placement estimate it balanced; on global-route parasitics
(``scripts/clock_probe.tcl``) its flops read mean 330.6, minimum 312.0
and maximum 393.6 ps at SS, against 328.6, 312.7 and 358.5 for tree_1:
the collapsed subtrees (scalar registers 64 to 68 among them) came 61 ps
late, since the gate then drives the 70 um net itself. The trial's hook
changes are not in the repository.

8. Sign-off with every miss listed
==================================

With ``signoff/pending`` rewritten to run eco_3's misses, ``make signoff
FINAL_VARIANT=eco SIGNOFF_FLAGS="-j 14"`` on the same database, 36 min:

::

  SIGNOFF OPEN kmc (not signed off): 27 passed; open: clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults
  OPEN  electrical   11 of 13 items passed
    fail slew/func/FF, slew/shift/FF: 9 pins over; worst u_scalar/_50341_/A 0.3271 ns (at most 0.32)
  OPEN  clocks       14 of 16 items passed
    fail slew/func/TT, slew/shift/TT: 60.746 ps (at most 60), u_broadcast1/bcast_valid$_SDFF_PP0_/CLK
  PASS  slack        36 of 36 items passed
  PASS  record       17 of 17 items passed
  PASS  drc          3 of 3 items passed (the deck on 140 of the die's 700 windows)
  PASS  rtl          7 of 7 items passed (1 of 22780 compare points on 20000 random cycles)

Every other group passed, IR drop at 1.55% (VDD) and 1.57% (VSS), and
the mutants caught 28 of 30 and 20 of 20 in control (the two known
survivors). The project's own checks gave the figures of section 6.
