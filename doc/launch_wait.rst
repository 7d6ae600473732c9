=====================================
KMC Launch Wait ECO
=====================================

1. Change
=========

Release 1.3.1 of the KMC adds the launch wait flag to the spare-cell base
(release 1.3, KMC Specification, section 13) as a change of metal alone.
At each edge that accepts a LAUNCH at the port, bit 19 of the status word
(ring address 0x80) is loaded with the running flag (bit 16) as it stood
before that edge, so it tells whether the last accepted LAUNCH found a
kernel running. A core reset clears it. It reaches the ring through the
shadow copy of the status word as bit 18 does, with the same refresh
bound. Releases up to 1.3 read bit 19 as 0. The exact rule and its
conflicts are given in the KMC Interface, section 7.3.

The flag is one register of ``kmc_command``, listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Register
     - Loaded
     - Cleared
   * - ``launch_wait``
     - From ``running`` at an edge that accepts a LAUNCH
     - By the unit's reset leaf

2. Patch and reference netlist
==============================

The RTL, model and bench changes are one patch
(``eco/launch_wait/launch_wait.patch``). ``make launch_wait-src`` copies
the repository's sources into ``build/launch_wait/src``, applies the
base's two patches (release 1.1's and the ring write patch) and then this
one, all without fuzz, generates the cases and
rewrites every path to the copy. The bench gains the run ``launch_wait``
(KMC Specification, section 11). ``make launch_wait-synth`` synthesizes
the copy with the base's flow settings, and that netlist is the ECO
configuration's ``files.synth``.

3. Netlist changes
==================

The ECO script (``eco/launch_wait/launch_wait.tcl``) reads the base's final
database, the output of its repair round. It finds the logic that the
flag joins by query and connects spare cells to it. No instance is added,
removed, moved or resized, and the fill stays as it is. Each gate is taken
from the nearest cluster that still has a free one of its kind, a spare
being free while every input is on its cluster's tie net. The flop must be
clocked from ``clk`` through the tree's buffers alone, and its ``QN`` net
must have no wire from V5 up. No spare is taken from a cluster that stands
within the 4 um macro halo (``spare_14`` to ``spare_16`` on the base),
because the SRAM nets crowd M2 to M5 there, and a disturbed SRAM net
cannot always be routed again under M5. Nor is a spare taken that has a
signal pin under an M2 wire of a net with wire from V5 up, since the
router draws no M1 and may not move that net. The spares that the script
connected on the base of run spare_4 (run lw_16) are listed
below with their distance from the logic they serve (the ready register
for the command side, ``copy_data[19]`` for the ring side).

.. list-table::
   :header-rows: 1
   :widths: 26 14 44 16

   * - Spare
     - Cell
     - Function
     - Distance (um)
   * - ``spare_0_inv_0``
     - INVx1
     - ``cmd_in_ready`` from its register's QN
     - 26.7
   * - ``spare_0_nand2_0``
     - NAND2x1
     - Transfer at the port, inverted
     - 27.3
   * - ``spare_0_nor3_0``
     - NOR3x1
     - Code bits 3:1 all zero
     - 28.7
   * - ``spare_0_nand2_1``
     - NAND2x1
     - Code 1 (LAUNCH), inverted
     - 34.9
   * - ``spare_0_nor2_0``
     - NOR2x1
     - Transfer of a LAUNCH
     - 28.2
   * - ``spare_0_inv_1``
     - INVx1
     - Transfer of a LAUNCH, inverted
     - 26.9
   * - ``spare_0_aoi221_0``
     - AOI221x1
     - Next state of the flag
     - 30.8
   * - ``spare_8_flop_1``
     - SDFHx1
     - The flag (``launch_wait``)
     - 34.7
   * - ``spare_0_inv_2``
     - INVx1
     - The flag from the flop's QN
     - 15.6
   * - ``spare_0_nand2_2``
     - NAND2x1
     - ``copy_next`` bits 1:0 not both zero
     - 23.7
   * - ``spare_0_xor2_0``
     - XOR2x1
     - Status word selected (``copy_next`` 0, or 5 to 7)
     - 22.2
   * - ``spare_0_nand3_0``
     - NAND3x1
     - Flag loaded at a copy start, inverted
     - 16.3
   * - ``spare_0_inv_3``
     - INVx1
     - Old D input of ``copy_data[19]``, inverted
     - 24.0
   * - ``spare_9_nand2_0``
     - NAND2x1
     - New D input of ``copy_data[19]``
     - 38.7

The flop holds ``QN`` only, so its next state is written as
``AOI221(launch, running_n, launch_n, flag_n, reset)``, which is 0 under
reset and otherwise ``running`` at a LAUNCH and the flag's own value at
any other edge. Its ``QN`` still drives the next flop of its scan chain, so
the chains, the chain table and the shift length are the base's. The new
D input of ``copy_data[19]`` is the old one ORed with the flag at a copy
start of the status word. Because bit 19 of the status word is 0 in the
base, the old input already holds the value for every other source and
for the hold of the register.

The existing signals are found as in release 1.1's ECO (KMC Command Error
ECO, section 3): ``cmd_in_valid`` and ``cmd_in_data[63:60]`` at their
ports, ``cmd_in_ready`` and ``copy_next`` at the QN of their registers,
``running`` at the QN of ``u_fetch/running``, the reset leaf at
``reset_command``, and ``copy_start`` at the D input of
``u_ring/copy_latched``. A signal that reaches its loads through a buffer
tree is tapped from the copy whose net has a load nearest to the spare and
no wire on the frozen layers. The script stops if every copy of a
register's output has one. A port is never tapped on its own net, which
must reach only buffers. A port whose every buffer drives a net with wire
from V5 up is tapped through a cluster's spare ``BUFx4`` on the port's own
net, which has no wire above M5. On the base of run spare_2 every port
that the change reads has a buffer net under V5, so no spare buffer is
used.

4. Routing
==========

Only M2 to M5 may change, so M6 and M7 are given no capacity for new
global routes (a layer adjustment of 1.0), while the router keeps its top
layer, because lowering it on a routed database stops at the old guides
(DRT-0155). The nets whose pins changed lose their wires and are routed
again between ``global_route -start_incremental`` and ``-end_incremental``,
and a detailed route of the whole block follows. The tie nets are among
them, since they lose the stubs to the pins taken from them. No net with a
wire from V5 up is freed. Each detailed route stops after 16 iterations,
since from its 17th the router rips up every net of a tile that keeps a
marker, a clock trunk with wires on M6 too, and cannot route it again
under M5. A marker report that the script cannot parse stops the ECO.

If markers remain after that route, each marker's own nets and every net
with a cell pin or a wire within 1 um of it are freed, but for clock
nets, which keep the base's wires, and nets with wire from V5 up.
Incremental global routing gives guides only to nets whose pins changed,
and the detailed router routes only nets with guides, so a freed net gets
back the guides that it had on the base, inside which its base route
lies; a net whose guides reach above M5 is not freed, since the router
stops on them (DRT-0155). The detailed router's later calls in one
session keep state that the database no longer holds: on the base of run
spare_4 their markers stayed where the wires had gone, and some freed
nets were not routed again. So the database goes, as
``6_eco_unrouted.odb``, to a second script
(``eco/launch_wait/launch_wait_route.tcl``) in a session of its own. It
gives every net without wire its base guides, drops the guides of every
other net, and routes again on M2 to M5. It stops the ECO if the route
leaves a marker, if a net with two pins or more has no wire, if a net has
a wire from V5 up that it had not on the base, or if a net with wire from
V5 up on the base has lost or gained a shape on those layers. Before
either script writes its result, every rerouted net is checked for a wire
from V5 up.

5. Frozen items
===============

The ECO configuration (``signoff/kmc_launch_wait.toml``) includes the
locked limits and the shared settings, and compares the final layout with
the base's final database. The frozen items are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Held
   * - ``base_layers``
     - The same cells in the same places, fill included
   * - ``layers``
     - V5, M6, V6, M7, V7, M8, V8 and M9: every wire, via and fill shape
   * - ``clock_tree``
     - The tree's cells, places and sinks
   * - ports, pins, pin order, outline
     - As the base

The goals bound ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0. The masks that can change are M2 to M5 and the vias
V1 to V4, since the router draws no M1. Every layer from V5 up and every
layer of the cells, fill included, is the base's.
