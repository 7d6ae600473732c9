=====================================
Runs of the launch wait ECO
=====================================

1. Runs
=======

The ECO script ran three times on the final database of the base of run
spare_1, each time from that database. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Result
     - Fix
   * - lw_1
     - The route left no marker, but three rerouted nets reached M6
       (``spare_1_tie_1_low``, ``u_ring/net9014``,
       ``u_ring/launch_wait_copy_n``), and the script stopped. A layer
       adjustment of 1.0 on M6 and M7 keeps the global router's guides
       below them, but the detailed router follows its own layer range.
     - The detailed router's range is cut to M2 to M5, after the guides
       of every net that is not routed again are dropped, since the
       router stops on a guide above its top layer (DRT-0155).
   * - lw_2
     - Routed clean on M2 to M5 in three iterations (302, then 0
       markers). Sign-off failed ``electrical`` only:
       ``fail port_buffers: 1 ports meet logic with no buffer or pad
       between: cmd_in_data[60]``. The port's one buffer drives a net
       with M6 wire, so the search fell back to the port's own net.
     - A port is tapped through the spare ``BUFx4`` when no copy behind
       its buffer may be used.
   * - lw_3
     - Routed clean on M2 to M5; 15 gates and one flop from four
       clusters, 33 nets rerouted (section 2).
     -

An earlier start of run lw_1 stopped in the script itself, which read a
wire's layers with an end test that never held. It had read the base's
parasitics for about ten minutes first, which the change does not need,
so the script now reads the database alone.

2. Run lw_3
===========

Run lw_3 connected 15 gates and one flop from clusters ``spare_0``,
``spare_1``, ``spare_9`` and ``spare_17`` (KMC Launch Wait ECO, section
3) and routed 33 nets again: the 14 new nets, the 12 nets of the tapped
signals, the old D net of ``copy_data[19]``, the flop's scan output and
the five tie nets whose pins were taken. The detailed route ended with no
marker, and every rerouted net stayed below V5. Its sign-off (run with
``--record``) gave::

   PASS  frozen       14 of 14 items passed
   FAIL  equiv        5 of 6 items passed
         fail registers: 95 of 5907 registers' next states differ from the synthesised netlist
   PASS  rtl          7 of 7 items passed
   SIGNOFF FAIL kmc_launch_wait (not signed off): 29 passed; failed: equiv

The frozen check found no change in the base's cells, fill, clock tree,
ports, pins, pin order or outline, and none on V5, M6, V6, M7, V7, M8, V8
or M9. The figures of the ECO's frozen check and its timing are listed
below beside the base's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (spare_1)
     - ECO (lw_3)
   * - Cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - Nets rerouted
     - -
     - 33
   * - Setup SS / TT / FF (ps)
     - +20.7 / +167.2 / +234.3
     - +17.5 / +163.8 / +234.4
   * - Hold SS / TT / FF (ps)
     - +5.7 / +5.8 / +1.5
     - +5.7 / +5.8 / +1.6
   * - Power, workload (mW, estimate)
     - 61.17
     - 61.17
   * - Bench, coverage, mutants
     - 12 runs; 100%, 100%; 28 of 30, 20 of 20
     - 13 runs; 100%, 100%; 28 of 30, 20 of 20

The worst setup path at SS is now ``cmd_in_valid`` into the command
buffer, whose copy of the port signal gained the ECO's load. The bench's
fault ``launch_wait_no_bit19`` failed the bench as required.

The one failure is the equivalence with the ECO's synthesis. That
synthesis maps the status queue, ``u_command.status_entry``, four entries
of 32 bits, as two rows of 64 bits, while the base's netlist has four rows
of 32, so the register names of the two netlists pair the wrong registers
(``31 registers of the synthesised netlist have no partner:
u_command.status_entry[0][32] ...``). The RTL of the queue is release
1.1's in both. The final netlist was proved against the ECO's RTL by the
``rtl`` check (21,408 points, one resting on 20,000 random cycles), and
every bench run passed on both netlists. The failure stands in
``signoff/pending`` until the reference netlist pairs, and the ECO is not
signed off.

Every own check on the ECO's database passed (scan shift of 9 chains and
806 cycles, pin table, 20 of 20 targets, views) but the clock latency,
which is the base's: ``clk`` +10.4 ps at SS and ``ring_clk`` +12.4,
+11.0 and +10.1 ps at SS, TT and FF against release 1.1's.

3. Runs lw_4 and lw_5 on the base of run spare_2
================================================

The base was built again with the ring write patch (``runs/spare.rst``,
section 5), so the ECO ran on its new final database, with the copy made
from the base's two patches and its own. Synthesis of the copy still
writes the status queue as two rows of 64 bits. The netlist that
equivalence reads now carries the base's names for it
(``eco/launch_wait/register_names.py``), after which the register names
of the two netlists differ only by the flag::

   NAMES PASS: 128 status queue registers renamed to four rows of 32

Run lw_4 took the command side's gates from ``spare_15``, the cluster of
its own below the channel of bank 1, and the detailed route stopped::

   [ERROR DRT-0255] Maze Route cannot find path of net u_store/bank_data\[1620\]
   in worker of routeBox ( 62130 110010 ) ( 66120 114000 ).

The SRAM nets there run on M2 to M5 and the router may not leave them, so
no spare is now taken from a cluster with a cell in the 4 um macro halo
(``spare_14`` to ``spare_16``). A first try tested each cell alone, and
the middle of ``spare_15`` lies outside both macros' halos, so the test
is made by cluster. Run lw_5 took 14 gates from ``spare_0`` and
``spare_9`` and the flop from ``spare_8``, 15.6 to 38.7 um from their
logic, routed 31 nets again with no marker after the first route, and
needed no spare buffer. Its sign-off (run with ``--record``) failed
``crossings`` first, on the acknowledge's new source::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.write_done (clk)
   to u_ring.u_write_ack_sync.stage1 (ring_clk)

The acknowledge is now listed for each ring node in a file of its own
(``signoff/kmc.ring_node.toml`` for releases 1.0 to 1.2.1,
``signoff/kmc.ring_write.toml`` for the base and the ECO), and the run
again gave::

   PASS  equiv        7 of 7 items passed
         registers: 5926 of 5926 registers' next states proved equal to the synthesised netlist
   PASS  frozen       14 of 14 items passed
   SIGNOFF PASS kmc_launch_wait: 30 passed; not applicable: antenna, rebuilt, levels, record

The figures are listed below against run lw_3.

.. list-table::
   :header-rows: 1

   * - Figure
     - lw_3 (base spare_1)
     - lw_5 (base spare_2)
   * - Spares used
     - 15 gates, 1 flop, 4 clusters, within 17.1 um
     - 14 gates, 1 flop, 3 clusters, within 38.7 um
   * - Nets routed again
     - 33
     - 31
   * - Setup SS / TT / FF (ps)
     - +17.5 / +163.8 / +234.4
     - +20.0 / +166.4 / +237.2
   * - Hold SS / TT / FF (ps)
     - +5.7 / +5.8 / +1.6
     - +12.4 / +11.4 / +5.3
   * - Equivalence
     - FAIL, 95 registers
     - PASS
   * - Power, workload (mW, estimate)
     - 61.17
     - 61.01

The own checks passed (scan shift of 9 chains and 805 cycles, four-state,
pin table, views, the latency within 1.1 ps of release 1.1's) but for
the SRAM lead at FF, -1.2 ps, which is the base's tree (``signoff/pending``).

4. Runs lw_6 to lw_9 on the base of run spare_4
===============================================

The ECO was made again on the base of run spare_4, whose clock tree and
routing differ from run spare_2's while its cells, clusters and chains are
the same. The script chose the same 14 gates and one flop from clusters
0, 8 and 9.

Run lw_6 stopped in the detailed route's 17th iteration::

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_2_1_0_ring_clk in worker
   of routeBox ( 102030 106020 ) ( 106020 110010 ).

One M2 short had stood from the third iteration on, beside the pin of the
``ring_clk`` leaf buffer ``clkbuf_leaf_18_ring_clk`` at (104.1, 106.9) um,
and from its 17th iteration the router rips up every net of such a tile,
that trunk too, whose wires reach M6 and which it cannot route again
within M2 to M5. Each detailed route of the script now stops after 16
iterations, so that a marker left by it goes to the script's own loop,
which frees the nets beside the marker and routes again.

Run lw_7 stopped in that loop on a Tcl error: the loop's marker box was
built with ``odb::Rect``, which this OpenROAD does not construct from
Tcl, and the loop had never run before. It now compares the instances'
boxes with the marker's coordinates. The first route had left one short::

   violation type: Short
     srcs: net:u_store/bank_data\[1686\] net:u_command/launch_wait_upper_zero
     bbox = (106.1590, 109.4220) - (106.2230, 109.4400) on Layer M2

Run lw_8 repeated the ECO with the loop fixed. The loop freed 61 nets beside the marker in its first
round and 12 in its second, and the short stood after the third route.
``u_store/bank_data[1686]`` has no wire above M5, but it only passes over
the output of ``spare_0_nor3_0`` with an M2 stub, and its pins are far
away, so no instance beside the marker frees it. The loop now frees the
nets that the marker names as well. The script also leaves out any spare
with a signal pin under an M2 wire of a net that has wire from V5 up,
since such a pin cannot be reached; on this base that excludes 35 spares
of clusters 4, 5, 7, 12 and 15, none of which the change had chosen.

Run lw_9 took the same spares. The loop freed 62 nets in its first round,
``u_store/bank_data[1686]`` among them, and 12 in its second, and the
third route left the same short at the same place::

   violation type: Short
     srcs: net:u_store/bank_data\[1686\] net:u_command/launch_wait_upper_zero
     bbox = (106.1590, 109.4220) - (106.2230, 109.4400) on Layer M2

so the ECO stopped. The short lies over the output pin of
``spare_0_nor3_0`` (105.826 to 106.200 um in x), which the new net
``launch_wait_upper_zero`` drives, and routing the SRAM data net again did
not move it. The cause was not found in this session. The ECO is
therefore not made on the base of run spare_4, and release 1.3.1 has no
layout on it; its figures stand from run lw_5 on run spare_2's base.

Until the ECO is made and signed off on the base of run spare_4, two
rows of ``signoff/pending`` list it: ``launch_wait_eco`` (the short that
runs lw_9 to lw_13 left) and ``launch_wait_sram_lead`` (run lw_5's lead of
7.3, 1.6 and -1.2 ps at SS, TT and FF, on run spare_2's tree, which fails
its own target check at FF).

5. Runs lw_10 to lw_13 on the base of run spare_4
=================================================

Each of these runs read the base database of run spare_4, which run
clean_19 rebuilt byte for byte, with the script of the commit named
below, at 7 threads and at a lower priority beside run clean_19. Each
took the same 14 gates and one flop as run lw_9, and each of its routes
left the same one marker::

   violation type: Short
     srcs: net:u_store/bank_data\[1686\] net:u_command/launch_wait_upper_zero
     bbox = (106.1590, 109.4220) - (106.2230, 109.4400) on Layer M2

.. list-table::
   :header-rows: 1

   * - Run
     - Script
     - What changed between routes
     - Result
   * - lw_10
     - ``76b3043``
     - nets of cells within 1 um and the marker's nets freed; after the
       second route ``spare_0_nor3_0`` gave its connections to
       ``spare_3_nor3_0``, 42.6 um from the command logic
     - the marker after four routes
   * - lw_11
     - ``f46850f``
     - every net with a cell pin or wire within 1, 3 and 6 um freed (113,
       255 and 530 nets), clock nets aside; the swap after the third
       route
     - the marker after four routes; 877 nets without wire in the stopped
       database
   * - lw_12
     - ``f46850f`` and one pin of each freed net taken off and put back
     - stopped by hand in its second route, which had read only 634
       guides, as in lw_11
     - not finished
   * - lw_13
     - ``ffe6278``
     - each freed net given back its base guides (2,473 and 6,170 guides
       in the second and third routes, against 634)
     - the marker after four routes; 52 nets without wire in the stopped
       database
   * - lw_14
     - ``launch_wait_route.tcl`` of ``9923117`` on lw_13's stopped
       database
     - a session of its own: the 52 nets without wire given their base
       guides, every other net's guides dropped
     - no marker, no net without wire, no net newly from V5 up; SIGNOFF
       FAIL on setup and the frozen layers

The stopped databases show what the markers did not. In run lw_11, after
the fourth route, ``u_store/bank_data[1686]`` had no wire at all, and
``launch_wait_upper_zero`` ran from ``spare_3_nor3_0`` on M4 at y = 109.16
um, nowhere near the marker; 877 nets with two pins or more had no wire,
against none in the base. Incremental global routing had given the freed
nets no guides: it reroutes only nets whose pins changed, and the
detailed router routes only nets with guides. Run lw_13 gives each freed
net the guides that it had on the base. Its freed nets were then routed
but for 52 (among them spare tie and scan nets of clusters 2, 3, 7 and 15,
and nets of the command and broadcast units), and the data net was routed away from
the marker's place, yet the router reported the same short again. The
marker no longer matches the database after the second route: the
detailed router's later calls in one session appear to keep state of
their own.

Run lw_14 therefore finished the route in a fresh session, which reads
the layout from the database alone (``launch_wait_route.tcl``). On run
lw_13's stopped database, which is the database that ``launch_wait.tcl``
now writes as ``6_eco_unrouted.odb`` when its four rounds leave markers,
it gave the 52 nets without wire their base guides, routed them in 16
iterations and left no marker (178 violations after the first iteration,
none at the end). The phantom short was gone: in that database
``u_store/bank_data[1686]`` runs on M3 at x = 106.39 um past the row, and
``launch_wait_upper_zero`` runs from ``spare_3_nor3_0`` on M4. Run lw_14's
change record holds only the 52 nets of the second session, since
lw_13's script stopped before writing its records.

Sign-off of run lw_14 (``signoff run signoff/kmc_launch_wait.toml``)
failed in two groups, and the other 28 passed, LVS, routing and the
deck among them::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.097068 ns (at least 0), cmd_in_data[63] to spare_8_flop_1/D; 1 of 14136 endpoints miss
   FAIL  frozen       12 of 14 items passed
           fail layer/V5: 1 changes: clknet_leaf_0_clk_regs (VIA56 gone from 73.02 72.912)
           fail layer/M6: 1 changes: clknet_leaf_0_clk_regs (VIA56 gone from 73.02 72.912)
   SIGNOFF FAIL kmc_launch_wait (not signed off): 28 passed; failed: frozen, slack

Both come from the swap of the third round. ``spare_3_nor3_0`` stands at
(74.3, 72.9) um, so the new net ``launch_wait_upper_zero`` runs about 75
um to ``spare_0_nand2_1``, and the code bits reach the flag's flop 97 ps
late at SS. The removed via lies 1.3 um from that spare, where its new
nets were routed; the route script's own check looks only for nets newly
on the frozen layers, not for a frozen net that lost a shape, which the
sign-off frozen check found. The swap answered a marker that the layout
no longer held, so it is not needed once each route after the first runs
in a session of its own. The clock report on lw_14's extraction reads an
SRAM lead of 21.4, 11.9 and 7.0 ps at SS, TT and FF, both clocks' means
within 10 ps of release 1.1's, hold +4.9 ps; its other own checks were
not run.

6. Run lw_16 on the base of run spare_4
=======================================

Run lw_16 made the ECO with the scripts of commit ``71c5673``: one
detailed route in the ECO's session, then, since that route left the
known marker, the marker's nets and every net with a cell pin or wire
within 1 um freed (113 nets) with their base guides, and the route
finished by ``launch_wait_route.tcl`` in a session of its own. It took
the same 14 gates and one flop as run lw_9, ``spare_0_nor3_0`` among
them, with no swap. The second session's route went from 826
violations after its first iteration to none, and its checks found no
net without wire and no shape changed on the frozen layers. That shape
check, run alone on run lw_14's routed database, failed on
``clknet_leaf_0_clk_regs`` as sign-off had.

Sign-off passed (``signoff run signoff/kmc_launch_wait.toml --record``)::

   PASS  slack        36 of 36 items passed
   PASS  frozen       14 of 14 items passed
   SIGNOFF PASS kmc_launch_wait: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup is +26.5, +179.1 and +238.9 ps at SS, TT and FF, hold +13.7, +9.2
and +5.0 ps, power 61.00 mW at the workload (estimate). Every own check
passed, each run as its own target with the ECO's files (views, scan
shift of 9 chains in 805 cycles, four-state run, clock report with the
latency against release 1.1's table, pin table, 20 of 20 targets, view
check): ``make launch_wait-checks`` would have laid the base out again,
since its order-only base layout counts its sources' copy by date. The
clock report gives the base's figures (SRAM lead 21.3, 11.8 and 6.9 ps at
SS, TT and FF, core skew 45.7 ps at SS, ``clk`` means within 0.2 ps and
``ring_clk`` means within 2.7 ps of release 1.1's). The run was made and
judged in the work folder, not from one clean checkout.


With this run the rows ``launch_wait_eco`` and ``launch_wait_sram_lead``
left ``signoff/pending``. The row ``make_signoff`` lists what stays open:
no ``make signoff`` from one clean checkout has yet passed with this ECO.
Sign-off's ``--record`` wrote the run's figures to ``runs/signoff.csv``
(setup +26.5 ps, hold +5.0 ps, wire length 701,331 um).

Run clean_20 made the same ECO from one clean checkout of commit
``dc4d8e1`` (the same 15 spares, the same marker after the first route,
none after the second) and signed it off with every own check and the
release bar, with the figures that this run recorded
(``runs/clean_20.rst``). The row ``make_signoff`` then left
``signoff/pending``.
