=====================================
KMC Integration Notes
=====================================

1. Block
========

The KMC is delivered as one hardened block, ``kmc``, placed eight times on
the die, one for each stream core. Its outline is an L whose notch, the
top-right quadrant of the bounding box, holds the stream buffer block of
the same core. The outline and every pin position are given in the KMC
Specification, section 9.

The releases of the block at 850 MHz are listed below; a 950 MHz speed
grade of release 1.1 is described in section 6, and the spare-cell base
(release 1.3) and its metal-only ECO (release 1.3.1) in section 7.
Release 1.1 is an ECO on
the routed database of release 1.0 (KMC Command Error ECO), so its
outline, pins, pin order, placement and clock tree are those of release
1.0, with two registers and 15 gates added in fill sites.

.. list-table::
   :header-rows: 1

   * - Release
     - Difference at the ports
     - Views
   * - 1.0
     - Bit 18 of the status word (ring address 0x80) reads 0
     - ``make own-checks`` (``build/kmc/views``)
   * - 1.1
     - Bit 18 is the command error flag (KMC Interface, section 7.3)
     - ``make command_error-checks`` (``build/command_error/views``)
   * - 1.3
     - As 1.1, except that a ring write whose request reaches the core
       during a core reset is refused or written once after the reset;
       the first signed-off release with this ring node
     - ``make spare-checks`` (``build/spare/views``)
   * - 1.3.1
     - As 1.3, with bit 19 of the status word the launch wait flag
     - ``make launch_wait-checks`` (``build/launch_wait/views``)

Apart from the differences listed, the command port, its records and
latencies, the broadcast, the ring packets and the status word are the
same in all four releases. Releases
1.0, 1.1 and 1.2.1 answer a ring write whose request reaches the core
during a core reset as taken, and lose it. From release 1.3 such a write
is refused or written once after the reset (KMC Interface, section 9). Scan
chain 0 holds two more flops in release 1.1 (705), so a shift takes 801
cycles (805 in releases 1.3 and 1.3.1, section 7). The clock latencies,
skews and power of sections 3 and 5 hold for releases 1.0 and 1.1: run
command_error_3 measured the same clock figures at every corner
and 61.08 mW against 61.07 mW.

2. Views
========

The hand-off views are built by ``make views`` from the routed database
and listed below.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Layout, with the notch empty on every layer
   * - LEF abstract
     - Placement and routing at the top level: the L as an overlap
       polygon, obstructions and pins inside the L only, signal pins on M4
       and M5, supply pins on M9
   * - Liberty, SS, TT and FF
     - Timing model at each corner, each written in a session of its own,
       without the ports' driving cell or the outputs' SDC load in its arcs
   * - Netlist
     - Gate-level Verilog with the scan chains stitched, without fill,
       decap and tap cells: the netlist that sign-off reads
   * - SPEF
     - Parasitics at each corner
   * - SDC
     - Constraints by mode (``func`` and ``shift``) at TT, written from the
       files that sign-off reads for the mode, whose hashes head the file

``make view-check`` compares the views with the frozen pin table, the L,
the routed block's own timing at each corner (the models' setup and hold
of ``cmd_in_*`` and clock-to-output of ``cmd_out_*``, within 3 ps), the
netlist that the sign-off run read and that run's effective constraints
of each mode at TT. ``make view-check-faults`` feeds it nine bad views (a
moved pin, an obstruction and a shape in the notch, a model of the wrong
corner, a forged model, a changed netlist, an SDC from other files, from
changed files and with a changed value), each of which must fail.

3. Clocks and timing
====================

The core clock ``clk`` enters on the notch's vertical edge next to the
inside corner, and its insertion delay inside the block is at most 350 ps,
to match the cluster array. The top level balances its own tree to the
block's latency, listed below from run clean_9 (sign-off's extraction of
the final database, ``scripts/clock_report.sh``). The full table by sink
group is ``runs/clean_9_clock_groups.csv``. ``ring_clk`` is asynchronous
to ``clk``, and every path between them is bounded in the block.

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops' mean (ps)
     - Insertion, latest sink (ps)
     - Core skew (ps)
     - SRAM lead (ps)
     - ``ring_clk`` flops' mean (ps)
   * - SS
     - 310.1
     - 333.2
     - 49.7
     - 14.7
     - 133.0
   * - TT
     - 228.0
     - 244.1
     - 30.9
     - 5.2
     - 99.9
   * - FF
     - 181.0
     - 197.6
     - 27.4
     - 0.2
     - 81.3

Hold buffers take 4.79% of the standard-cell area and SLVT cells are
17.0% of the cells. The Liberty models agree with the block's own timing
within 0.04 ps at every corner on the setup and hold of ``cmd_in_*`` and
the clock-to-output of ``cmd_out_*`` (view check, run clean_9).
The block's own worst hold is +5.0 ps at FF (+8.7 TT, +10.8 SS, run
clean_9). The block has not been timed flat inside a top level; there the
top's wires and coupling around the block's edge can take a few
picoseconds of that, so the top should check hold at the block's ports
and registers near its edge with both netlists loaded.

The port budgets are fractions of the period of each port's clock, counted
from the mean clock arrival at the block's registers. They are listed
below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
   * - ``cmd_*``, ``rst``
     - 50%
   * - ``bcast0_*``, ``bcast1_*``
     - 40% (output)
   * - ``cond_*``
     - 55% (input)
   * - ``stream_*``
     - 45% (input)
   * - ``ring_*``
     - 50% of the ring period

Every output comes from a register. Every input is registered beside its
pin except ``cmd_in_valid``, ``cmd_in_data`` and ``cmd_out_ready``, which
reach their registers through the command port's decode. The top level
has the rest of each period.

4. Resets and scan
==================

``rst`` and ``ring_rst`` are synchronous and active high, each on its own
clock, and either may be asserted alone. ``rst`` is registered beside its
pin and reaches the units two edges later, so the ports follow the edges
listed below, with ``rst`` sampled high at edges k to m (KMC Interface,
section 9).

.. list-table::
   :header-rows: 1

   * - Edge
     - At the ports
   * - k
     - ``cmd_in_ready``, ``cmd_out_valid`` and both ``bcastN_valid`` go low.
       A command transferred at this edge is lost.
   * - k+2 to m+2
     - Every unit holds its reset values. Broadcast bits are zero.
   * - m+2
     - ``cmd_in_ready`` rises. The first command is transferred at m+3.

One edge of ``rst`` is a complete reset. After power-up the valid and ready
outputs are defined from the first edge of ``rst`` and every ``clk`` output
from the third. After scan shift, ``rst`` must be held for at least three
``clk`` edges after ``scan_en`` falls. After power-up and after scan shift,
``ring_rst`` must be sampled high at a ``ring_clk`` edge before the last
``clk`` edge at which ``rst`` is sampled high, and ``ring_out_valid`` is
defined from that edge. Reads of 0x80 to 0x84 return defined values from
one refresh bound (KMC Interface, section 7.4) after both resets. Scan has
nine chains: chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``. In shift
mode ``scan_en`` is 1 and both clocks run at 100 MHz.

5. Power
========

The block draws 61.1 mW at 850 MHz on the workload run (run clean_9, an
estimate, since each SRAM is charged the 3 mW its view states). The supply
pins are the M9 straps of the block's M8/M9 mesh. The block's
static IR drop is judged with feed points on the M9 straps on a 40 um grid,
which stand for the die's bumps over the block, so the block's 3% covers
the drop from the bumps to the cells. A die whose bumps are sparser than
40 um must share out the drop between the levels. In run clean_9 the
block's drop was 1.55% on VDD and 1.56% on VSS.

6. Speed grade speed_950
========================

The grade ``speed_950`` is release 1.1 at a ``clk`` period of 1.052 ns
(950.6 MHz), built anew from synthesis on release 1.1's floorplan (KMC
Specification, section 12). Its views are built by ``make
speed_950-checks`` in ``build/speed_950/views``. It is signed off as
release 1.2.1 (README, Releases). A die built for release 1.1 takes
either block, and what it keeps and what it takes anew are listed below.

.. list-table::
   :header-rows: 1

   * - Kept from release 1.1
     - Taken anew from the grade
   * - Outline, every pin's layer and position, pin order, LEF abstract
     - Liberty models at SS, TT and FF, netlist, SPEF, SDC by mode
   * - Function in mode ``func``, every port's cycle behaviour, the port
       budgets as fractions of the period
     - Scan chains and shift length, and so the scan patterns
   * - Clock latency, within 10 ps at every corner
     - The exact latency below, for the top's hold check

The grade's clock latency from run clean_16 (sign-off's extraction,
``runs/clean_16_clock_groups.csv``) is listed below beside release 1.1's.
The top's tree, balanced to release 1.1, sees the block's registers
shifted by the difference, which it must allow for in its hold check at
the block's ports.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` flops' mean (ps)
     - Shift from 1.1 (ps)
     - Insertion (ps)
     - ``ring_clk`` flops' mean (ps)
     - Shift from 1.1 (ps)
   * - SS
     - 314.2
     - +4.1
     - 341.3
     - 135.6
     - +2.6
   * - TT
     - 232.0
     - +4.0
     - 249.4
     - 103.3
     - +3.4
   * - FF
     - 185.5
     - +4.5
     - 200.4
     - 84.9
     - +3.6

The grade's worst hold is +5.2 ps at FF (+10.7 TT, +12.6 SS), and its worst setup at SS is
+14.6 ps. The port budgets are those of section 3 as fractions of the
1.052 ns period (command 526 ps, broadcast 420.8 ps, conditions 578.6 ps,
stream status 473.4 ps outside the block).

The grade draws 62.3 mW at 950.6 MHz on the workload run at 1.052 ns
(run clean_16, an estimate, since each SRAM is charged the 3 mW its view
states), and its static IR drop is 1.56% with the feed points of section
5.

The grade's scan chains are stitched on its own placement, so release
1.1's chain table and patterns do not apply. Its chains are listed below
from its chain report (``scan_chains.txt`` of variant ``speed_950``). A
shift takes 800 cycles.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk``
     - 704
   * - 1
     - ``clk``
     - 704
   * - 2
     - ``clk``
     - 704
   * - 3
     - ``clk``
     - 704
   * - 4
     - ``clk``
     - 704
   * - 5
     - ``clk``
     - 704
   * - 6
     - ``clk``
     - 704
   * - 7
     - ``clk``
     - 704
   * - 8
     - ``ring_clk``
     - 253


7. Spare-cell base and launch wait ECO
======================================

Release 1.3 is the base for the next mask set: release 1.1's function at
850 MHz, with ring writes held across a core reset, built anew from synthesis with 17 clusters of spare cells (KMC
Specification, section 13). Release 1.3.1 is a change of metal alone on
its routed database that adds the launch wait flag, bit 19 of the status
word (KMC Launch Wait ECO). A die built for release 1.1 takes either, and
what it keeps and what it takes anew are listed below.

.. list-table::
   :header-rows: 1

   * - Kept from release 1.1
     - Taken anew from the base
   * - Outline, every pin's layer and position, pin order, LEF abstract
     - Liberty models at SS, TT and FF, netlist, SPEF, SDC by mode
   * - Function in mode ``func`` and every port's cycle behaviour, except
       ring writes near a core reset (1.3), the same with bit 19 of the
       status word (1.3.1)
     - Scan chains and shift length, and so the scan patterns
   * - Clock latency, within 10 ps at every corner
     - The exact latency below, for the top's hold check

The clusters are listed below for later fixes, from the spare stage's
report of the base (``spare_cells.txt`` of variant ``spare``). Each
holds the cells of the KMC Specification, section 13.1. The position is
the lower left corner of the cluster's row segment in um. The two
clusters that hold ``ring_clk`` flops stand under the left-arm banks
beside the ring unit. Three clusters stand in the macro halo, each for a
register that no other place reaches: ``spare_14`` and ``spare_15``
below the channels of banks 2 and 1, and ``spare_16`` on the top edge row
beside the first reset register and the ``rst`` pin. The SRAM nets crowd
M2 to M5 there, so a metal-only fix takes no cell from them.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Position (um)
     - Region
     - Cells
     - Flops
   * - ``spare_0``
     - 101.196, 109.350
     - left arm
     - 28
     - 2 ``clk``, 2 ``ring_clk``
   * - ``spare_1``
     - 137.214, 109.080
     - left arm
     - 28
     - 2 ``clk``, 2 ``ring_clk``
   * - ``spare_2``
     - 151.038, 24.300
     - corner square
     - 26
     - 2 ``clk``
   * - ``spare_3``
     - 71.010, 72.900
     - corner square
     - 26
     - 2 ``clk``
   * - ``spare_4``
     - 163.026, 68.850
     - corner square
     - 26
     - 2 ``clk``
   * - ``spare_5``
     - 111.024, 52.650
     - corner square
     - 26
     - 2 ``clk``
   * - ``spare_6``
     - 102.546, 4.050
     - corner square
     - 26
     - 2 ``clk``
   * - ``spare_7``
     - 194.562, 3.780
     - right arm
     - 26
     - 2 ``clk``
   * - ``spare_8``
     - 38.556, 105.300
     - left arm
     - 26
     - 2 ``clk``
   * - ``spare_9``
     - 126.576, 101.250
     - left arm
     - 26
     - 2 ``clk``
   * - ``spare_10``
     - 63.018, 32.130
     - corner square
     - 26
     - 2 ``clk``
   * - ``spare_11``
     - 183.006, 56.700
     - right arm
     - 26
     - 2 ``clk``
   * - ``spare_12``
     - 110.592, 3.780
     - corner square
     - 26
     - 2 ``clk``
   * - ``spare_13``
     - 38.502, 4.050
     - corner square
     - 26
     - 2 ``clk``
   * - ``spare_14``
     - 100.926, 112.320
     - left arm, below a bank channel
     - 26
     - 2 ``clk``
   * - ``spare_15``
     - 62.262, 112.320
     - left arm, below a bank channel
     - 26
     - 2 ``clk``
   * - ``spare_16``
     - 161.946, 198.990
     - top edge, left arm
     - 26
     - 2 ``clk``

The spares cost the figures below on the base of run spare_4 (the spare
check and the clock report). A spare gate's inputs are tied, so nearly
all of the spares' power is the clock power of their flops. Their power
was not measured apart on this base. On the base of run spare_1, 604
spares with 52 flops drew 50.4 uW of the block's 61.2 mW at the workload
(an estimate).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells, area
     - 446 cells, 56.2 um2, 0.95% of the standard-cell area
   * - ``clk`` sinks
     - 34 flops added, 5,666 flops in all
   * - ``ring_clk`` sinks
     - 4 flops added, 257 in all

The base's clock latency from run spare_4 (sign-off's extraction,
``runs/spare_4_clock_groups.csv``) is listed below beside release 1.1's.
Every flops' mean stands within 2.5 ps of release 1.1's, so a die balanced
for release 1.1 takes the base. A top must still allow for the shift
below in its hold check at the block's ports.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` flops' mean (ps)
     - Shift from 1.1 (ps)
     - Insertion (ps)
     - ``ring_clk`` flops' mean (ps)
     - Shift from 1.1 (ps)
   * - SS
     - 309.9
     - -0.2
     - 328.8
     - 130.5
     - -2.5
   * - TT
     - 227.8
     - -0.2
     - 242.3
     - 97.8
     - -2.1
   * - FF
     - 181.1
     - +0.1
     - 194.2
     - 79.4
     - -1.9

The SRAM clock pins of the base lead the flops' mean by 21.3, 11.8 and
6.9 ps at SS, TT and FF, inside the 0 to 35 ps of the KMC Specification,
section 10, with an SRAM spread of 5.6 ps at SS. The base's worst setup
at SS is +26.5 ps and its worst hold +5.1 ps at FF (+9.2 TT, +13.4 SS). Its static IR drop
is 1.56%. Its chains are stitched on its own placement with the spare
flops in them: chains 3 and 7 hold 709 flops, the other ``clk`` chains
708 and chain 8 holds 257 on ``ring_clk``, so a shift takes 805 cycles.

Release 1.3.1 changes only the wiring up to M5 and the vias V1 to V4 of
the base: a die built for release 1.3 keeps every front-end mask, M1 and every
mask from V5 up, and takes new masks for M2 to M5 and V1 to V4. Its
outline, pins, LEF abstract, chains, chain table and shift length are the
base's, and its clock tree is the base's cell for cell. Its netlist,
timing views and SPEF are its own (``make launch_wait-checks`` in
``build/launch_wait/views``). The ECO took the spares listed in the KMC
Launch Wait ECO, section 3, so clusters ``spare_0``, ``spare_8`` and
``spare_9`` are partly used and a later fix takes its cells from the
rest.
