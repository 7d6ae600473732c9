===============================================================================================
Runs clean_3 and clean_4: the repair chain rebuilt, a heavier tree driver and a wire-slew split
===============================================================================================

1. What run eco_3 left open
===========================

Run eco_3 (the repair chain on tree_1, record ``tree_1.rst``) met setup
and hold at every corner and left three sign-off misses and the clock
targets. Each was traced on eco_3's database with sign-off's own
extraction (one openroad session a corner pair, 4 threads):

- **Slew at FF, 9 pins at up to 327.1 ps.** All nine are loads of one
  net, ``u_scalar/net11073`` (a BUFx10 driving 57 gates, 89 um of
  routed wire). The driver's own slew is 13 ps; the wire takes 108 ps
  to the far loads at FF and gives them 326 ps, 299 ps at SS.
  ``repair_design -slew_margin 10`` on that database reported 2 slew
  violations and changed nothing: it does not split a routed net whose
  slew comes from the wire.
- **Clock-pin slew at TT, 60.7 ps on u_broadcast1/bcast_valid.** The
  register sits at (249, 6) among the broadcast slots' gated groups and
  was one of the four registers that ``kmc_trunk_sinks`` moved from a
  trunk net to the nearest leaf net of its tree; that leaf
  (``clkbuf_leaf_95_clk_regs``, at (179, 1)) was 70 um away, with its
  other nine loads beside it.
- **Late gated subtrees.** The clock pins with the highest slew at SS
  (107 to 120 ps) are the clock gates of the scalar registers. After the
  balance raised 34 late groups one level, 20 gates and 5 leaf buffers
  hung on one BUFx8 (``delaybuf_27_clk``, 58 fF), so those groups stayed
  up to 32 ps late.

2. Changes
==========

- ``55a5de0``: ``make signoff`` builds the repair chain by default
  (``FINAL_VARIANT=eco``), so that a clean checkout signs off the
  database that the README reports.
- ``cdf46b6``, ``bcc0b44``, ``f3ec9fd`` (repair round, ``flow/eco.tcl``):
  after ``repair_design``, each signal net with a load over 90% of the
  320 ps limit gives the loads over 80% of it a BUFx6f of their own at
  their centre, unless the net is under the limit and those loads have
  under 50 ps of setup slack; the setup margin is 10 ps; resized cells
  may move in the round's legalization.
- ``7880329`` (tree, ``flow/cts_balance.tcl``): after the raise, every
  tree buffer whose loads see more than 70 ps at SS (placement estimate)
  moves up a size, a step a round (BUFx4, x8, x12f, x16f, x24; 15 steps);
  a trunk register with no leaf of its tree within 30 um gets a BUFx4
  leaf buffer of its own at the register (one: bcast_valid).

3. Trials before the rebuild
============================

**tree_3** (the tree change on clean_2's placement, 6 threads; the
tree took 30 min, global route 19 min, no overflow). Clock report on the
global-route database and its parasitics, against tree_1's at the same
stage:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - tree_1 at global route
     - tree_3 at global route
   * - Placed cells
     - 42,300 to 51,700
     - **51,938**
     - **52,036**
   * - Hold buffers, % of cell area
     - under 10
     - 5.66
     - 5.77
   * - Core insertion SS / TT / FF, ps
     - at most 350
     - **356.7** / 265.0 / 215.2
     - **354.1** / 257.7 / 212.2
   * - Core skew SS / TT / FF, ps
     - at most 80
     - 79.7 / 60.3 / 51.2
     - 79.6 / 48.9 / 41.4
   * - Flop spread SS / TT / FF, ps
     - at most 15
     - **29.9** / **25.2** / **24.6**
     - **28.4** / **17.5** / **20.5**
   * - SRAM lead SS / TT / FF, ps
     - 20 to 40
     - **42.2** / 26.5 / **17.6**
     - **43.4** / 25.5 / **15.4**

The tree's own placement estimate read it slightly worse (flop spread
40.0 against 35.7 ps at SS), but that estimate has misjudged every tree
so far (``tree_1.rst``, section 3); global route is the judge. The change
was kept. Its stage database is the same at 6 and at 8 threads (tree
checksum ``24ebeff8985f5b1571b1``, global route ``540bb8493807bb317278``
in tree_3 and in clean_4).

**eco_4, eco_5** (the repair round on tree_1's swapped database, with the
parasitics of a timing-only sign-off of that database, 6 threads, 43 min
each; sign-off timing group only):

- eco_4 (split without the slack guard, setup margin 5 ps) split six
  nets and cleared every slew (worst 281.6 ps at SS, 279.1 at FF), but
  one of them was a reset branch into the scalar register file, and a
  reset path missed setup by 1.4 ps at SS: the round's own estimate had
  read +5.7 ps.
- eco_5 (the slack guard and a 10 ps setup margin) split the same six
  nets (the reset branch's far loads had over 50 ps of slack there) and
  passed: setup +2.1 ps at SS, hold +4.4 ps at FF, every slew.

4. Run clean_3: the chain from an empty build folder
====================================================

``make signoff`` on a clone of commit ``55a5de0`` with an empty build
folder, 8 threads (12 in detailed routing), with ``flow/eco.tcl`` of
commit ``bcc0b44`` put in place before its repair round and the slew row
taken out of ``signoff/pending``; 3 h 51 min in all, beside other runs.
Its stage databases equal tree_1's through the tree (placement
``a009eea57b1fc7f50cc6``, tree ``8aa5087604fda86b7fbc``); global route
gave another checksum, and the routed database signed off with the same
figures as tree_1 (setup -26.0 ps, hold -8.0 ps). Detailed routing took
44.7 min and reached zero violations. Its repair round equals eco_5, and
so do its figures:

::

  SIGNOFF OPEN kmc (not signed off): 27 passed; open: clocks; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
  figures: bench_broadcasts_per_cycle=1 synth_cells=44064 die_area_um2=69741 core_area_um2=69150
    cell_area_um2=6559.3 wire_length_um=7.0991e+05 power_mw=61.054 period_ns=1.176
    setup_slack_ns=0.002071 hold_slack_ns=0.004406 timed_endpoints=31386 exceptions=6
    excepted_endpoints=812 max_delays_ns=11.176 broadcast_rate_mhz=850.34
  OPEN  clocks  14 of 16 items passed
    fail slew/func/TT, slew/shift/TT: 60.746 ps (at most 60), u_broadcast1/bcast_valid$_SDFF_PP0_/CLK;
         1 of 6376 pins over [open]

Every other group passed, the record of figures among them. The lock
check is not applicable in a clone outside the project's folder. Own
checks: SCAN PASS, FOUR-STATE PASS, PIN TABLE PASS, CLOCK FAIL,
TARGETS 10 of 17 (placed cells 51,996; insertion 352.8 / 263.3 / 215.0
ps; core skew 91.6 / 65.8 / 54.2; flop spread 32.2 / 27.8 / 27.7; SRAM
lead 51.2 / 32.3 / 21.9; hold buffers 5.69%; SLVT 19.6%).

The repair round was run once more on clean_3's swapped database with the
script of commit ``f3ec9fd`` (resized cells free in the legalization),
same command, 8 threads: it wrote the same database, byte for byte
(``6_final.odb`` checksum ``9e61727b290f817d8ef9`` in both), so the
committed flow gives clean_3's final database.

5. Run clean_4: the new tree, routed and repaired
=================================================

A clone of commit ``7880329`` took clean_3's synthesis, floorplan and
placement databases (the same inputs; ``make place`` had nothing to do)
and ran ``make signoff`` from the tree on, at 8 threads (12 in detailed
routing). The clone moved to commit ``bcc0b44`` before its repair round,
which changed only ``flow/eco.tcl``. Tree 35 min, global route 23 min (no
overflow), detailed routing 36 min (13,979 violations after the first
pass, 0 after the seventh), finish 8 min.

The timing-only sign-off of the routed database (``build/signoff/pre_eco``)
passed every clock check: no clock pin over 60 ps at TT. It missed setup
by 12.6 ps at SS (18 endpoints, ``rst`` into the broadcast gates), hold
by 9.2 ps at FF (10 inputs), one capacitance and six slews at FF; the
swap and the repair round take those.

**First repair round** (commit ``bcc0b44``). It split five nets, resized
one buffer up and inserted 42 hold buffers, and its legalization kept the
upsized buffer locked where it stood: sign-off then failed placement
(``place13536``, a BUFx16f on the reset tree, over ``u_scalar/_33108_``),
LVS (one short there) and setup (-70.8 ps at SS on 239 reset paths
through that short). Clocks, electrical and every other group that ran
passed; the run was stopped in its DRC deck. Commit ``f3ec9fd`` frees
resized cells in the legalization.

**Second repair round** (commit ``f3ec9fd``, ``make eco FLOW_VARIANT=vt
ECO_STEPS='design setup hold' ECO_ROUTE=incremental
ECO_SIGNOFF=build/signoff/pre_eco`` and ``make signoff`` in the clone):

The round split the same five nets, resized the same buffer (now free to
move) and inserted 42 hold buffers; its own estimate ended at -2.4 ps of
setup (it could not reach its 10 ps margin on the reset tree, RSZ-0062).
Sign-off, every group in both modes, 25 min:

::

  SIGNOFF FAIL kmc (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
  figures: bench_broadcasts_per_cycle=1 synth_cells=44064 die_area_um2=69741 core_area_um2=69150
    cell_area_um2=6566.7 wire_length_um=7.1004e+05 power_mw=61.071 period_ns=1.176
    setup_slack_ns=-0.053113 hold_slack_ns=0.005024 timed_endpoints=31386 exceptions=6
    excepted_endpoints=812 max_delays_ns=11.176 broadcast_rate_mhz=850.34
  FAIL  slack   35 of 36 items passed
    fail setup/func/SS: -0.053113 ns, rst to u_scalar/g_register[17].value[6]$_DFF_P_/D;
         23 of 15095 endpoints miss, by 0.5499 ns in all
  PASS  clocks  16 of 16 items passed
  PASS  electrical  13 of 13 items passed

The record failed only on that setup slack. The worst path runs from
``rst`` through the reset branch of the scalar register file, where two
buffers of the round stand in series: ``load_slew19074`` (BUFx16f, from
``repair_design``, 67 ps) and ``eco_split_319081`` (the wire-slew split
of a net at 321.3 ps, over the limit, so the slack guard did not hold it
back, 74 ps); the round's estimate of those new nets was about 50 ps
optimistic. The reset reaches the scalar register file at +2.1 ps in run
clean_3, so that branch has no room for a repair round's buffers: the
tree change is taken out of the flow (commit ``270d830``) until the reset
distribution is reworked.

Own checks: FOUR-STATE PASS, PIN TABLE PASS, CLOCK FAIL, TARGETS 11 of
17; SCAN FAIL, because the placement stage's chain report had not been
copied into the clone with the placement databases (the script refuses
to run without it; the chains are those of clean_3, which passed). The
clock report, against clean_3:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - clean_3
     - clean_4
   * - Placed cells
     - 42,300 to 51,700
     - **51,996**
     - **52,094**
   * - Core insertion SS / TT / FF, ps
     - at most 350
     - **352.8** / 263.3 / 215.0
     - 345.8 / 251.2 / 207.2
   * - Core skew SS / TT / FF, ps
     - at most 80
     - **91.6** / 65.8 / 54.2
     - **92.8** / 56.9 / 47.4
   * - Flop spread SS / TT / FF, ps
     - at most 15
     - **32.2** / **27.8** / **27.7**
     - **28.9** / **17.6** / **20.8**
   * - SRAM lead SS / TT / FF, ps
     - 20 to 40
     - **51.2** / 32.3 / 21.9
     - **53.1** / 33.0 / 21.8
   * - Hold buffers, % of cell area
     - under 10
     - 5.69
     - 5.79
   * - SLVT, % of cells
     - at most 32
     - 19.6
     - 19.1

``runs/clean_3.png`` and ``runs/clean_4.png`` show the two routed GDS
(``make route-picture``).

6. What the runs leave
======================

- The final database is clean_3's: SIGNOFF OPEN, one clock pin at
  60.7 ps at TT open; setup, hold, slew and capacitance met.
- The tree change is worth keeping once the reset branch into the scalar
  register file has slack for a repair round: it cleared the clock-pin
  slew, met the insertion target and narrowed the spread at TT and FF.
- The SRAM lead shrinks by about 30 ps from SS to FF in both trees,
  more than its window.
