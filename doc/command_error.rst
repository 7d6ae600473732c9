=====================================
KMC Command Error ECO
=====================================

1. Change
=========

Release 1.1 of the KMC adds a command error flag to release 1.0 as an ECO
on its routed database. A command with an unassigned code (0x0 and 0x6 to
0xF) is still accepted and discarded, but it now leaves a trace in bit 18
of the status word (ring address 0x80). Nothing else changes at the ports.
In release 1.0 bit 18 reads 0. The behaviour at the ports is given in the
KMC Interface, sections 3.2, 7.3 and 9.

The flag is held in two registers of ``kmc_command``, listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Register
     - Set or loaded
     - Cleared
   * - ``error_pending``
     - Set at an edge that accepts a command with an unassigned code
     - By the unit's reset leaf, and at an edge that accepts a LAUNCH
   * - ``command_error``
     - Loaded from ``error_pending`` at an edge that accepts a LAUNCH
     - By the unit's reset leaf

``command_error`` is bit 18 of the status word. It reaches the ring
through the shadow copy of the status word (``copy_data[18]``,
``shadow[0][18]``), with the refresh bound and the crossing of release 1.0.

2. Patch and reference netlist
==============================

The RTL, model and bench changes are one patch
(``eco/command_error/command_error.patch``). ``make command_error-src``
copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and ``design.json``
into ``build/command_error/src``, applies the patch there and generates the
cases of the copy with its own ``model/gen_cases.py``. The sources of
release 1.0 stay as they are, so ``make`` still rebuilds release 1.0's
database.

``make command_error-synth`` synthesizes the copy with the flow's own
settings (``flow/config.mk``) as the flow variant ``command_error``. That
netlist is the ECO configuration's ``files.synth``, which equivalence
compares with the ECO's final netlist.

3. Netlist changes
==================

The ECO script (``eco/command_error/command_error.tcl``) reads release
1.0's final database, the output of the repair round. It finds the logic
that the flag joins by query and adds the cells below. The two registers
keep the names that synthesis gives them in the patched netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Instance
     - Cell
     - Function
   * - ``u_command/command_error_ready_inv``
     - INVx1
     - ``cmd_in_ready`` from its register's QN
   * - ``u_command/command_error_taken_and``
     - AND2x2
     - Transfer at the port
   * - ``u_command/command_error_upper_nor``
     - NOR3x1
     - Code bits 3:1 all zero
   * - ``u_command/command_error_low_inv``
     - INVx1
     - Code bit 0 inverted
   * - ``u_command/command_error_unknown_ao``
     - AO221x1
     - Unassigned code
   * - ``u_command/command_error_bad_nand``
     - NAND2x1
     - Transfer of an unassigned code, inverted
   * - ``u_command/command_error_launch_nand``
     - NAND3x1
     - Transfer of a LAUNCH, inverted
   * - ``u_command/command_error_launch_inv``
     - INVx1
     - Transfer of a LAUNCH
   * - ``u_command/command_error_pending_aoi``
     - AOI211x1
     - Next state of ``error_pending``
   * - ``u_command/command_error_error_aoi``
     - AOI221x1
     - Next state of ``command_error``
   * - ``u_command/error_pending$_SDFFE_PP0P_``
     - SDFHx1
     - ``error_pending``
   * - ``u_command/command_error$_SDFFE_PP0P_``
     - SDFHx1
     - ``command_error``
   * - ``u_ring/command_error_flag_inv``
     - INVx1
     - ``command_error`` from its register's QN
   * - ``u_ring/command_error_next_nand``
     - NAND2x1
     - ``copy_next`` bits 1:0 not both zero
   * - ``u_ring/command_error_select_xor``
     - XOR2x1
     - Status word selected (``copy_next`` 0, or 5 to 7)
   * - ``u_ring/command_error_copy_and``
     - AND3x1
     - Flag loaded at a copy start
   * - ``u_ring/command_error_bit18_or``
     - OR2x2
     - New D input of ``copy_data[18]``

Every cell is of the LVT flavour. The new D input of ``copy_data[18]`` is
the old one ORed with the flag at a copy start of the status word. Because
bit 18 of the status word was 0 in release 1.0, the old input already holds
the value for every other source and for the hold of the register.

The existing signals are found as follows. A signal that reaches its loads
through a buffer tree is taken from the copy with a load nearest to the new
cells, so that the new wires are short.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Signal
     - Found at
   * - ``cmd_in_valid``, ``cmd_in_data[63:60]``
     - The port, then its buffer tree
   * - ``cmd_in_ready`` (inverted)
     - QN of the register ``u_command/cmd_in_ready``
   * - Reset leaf of the command unit
     - The net ``reset_command``, then its buffer tree
   * - ``copy_start``
     - D of the register ``u_ring/copy_latched``, which loads ``copy_start``
       in every cycle, then its buffer tree
   * - ``copy_next`` (inverted)
     - QN of the registers ``u_ring/copy_next[2:0]``
   * - Old D input of ``copy_data[18]``
     - D of the register ``u_ring/copy_data[18]``

4. Placement, clock and scan
============================

Each new cell is placed on the nearest run of abutting fill and decap
cells that is wide enough, around the ready register for the command side
and around ``copy_data[18]`` for the ring side. The fill under it is
removed, and the rest of a partly covered fill cell is filled again after
routing. No other cell moves, and none is resized.

The two registers are clocked from the leaf that clocks the ready register.
The script stops unless that leaf reaches ``clk`` through buffers alone,
because a leaf behind a clock gate would clock the flag only while the
gate is open. They take the ready register's scan enable and are stitched
into its chain ahead of it, so that chain (chain 0 on release 1.0's
database) is two flops longer. The ECO writes its own chain report,
``scan_chains.txt`` of the variant ``command_error``.

The 17 cells stand in sites that fill and decap cells held in release
1.0, so the change reaches the front-end layers as well as the metal, and
release 1.1 needs a full mask set. Release 1.0 holds no spare cells, so a
later change cannot be made in metal alone either.

5. Routing
==========

Every net on a new cell loses its wires and is routed again in the
database itself, between ``global_route -start_incremental`` and
``-end_incremental``, followed by a detailed route of the whole block. The
router may move the nets over and beside the new cells, because a route
that kept every other wire left shorts and spacing markers in runs eco_2
and signoff_4. If the router stops on a pin without an access point
(DRT-1231), that pin's net is freed and the route runs again, at most eight
times.

6. Frozen items
===============

The ECO configuration (``signoff/kmc_command_error.toml``) includes the
limits of release 1.0 and its shared settings, and compares the final
layout with release 1.0's final database. The frozen items and their
exceptions are listed below. Fill and decap cells are not compared.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Item
     - Exception
     - Reason
   * - ports, pins, pin order, outline
     - none
     -
   * - placement
     - none
     - New cells sit in freed fill sites, and no start cell moves.
   * - clock tree
     - ``error_pending`` and ``command_error``
     - The flag's two registers are new sinks of the leaf of the ready
       register.

7. Size bounds
==============

The goals of the ECO configuration bound the figures of the frozen check
by the size of the change. The three next-state functions (``error_pending``,
``command_error`` and ``copy_data[18]``) take 15 gates and the flag 2
registers, 17 cells in all. Up to three buffers are allowed for repairs of
the new paths, so at most 20 cells are added. No start cell is removed,
resized or moved. The ECO reroutes every net on a new cell: 17 new nets and
the 15 existing nets that gain or change a pin. The router may move about
as many neighbours again, since about four nets were rerouted per added
cell in run eco_2, so the bound is 4 x 17 = 68 nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 20
     - 17 cells and up to 3 repair buffers
   * - ``cells_removed``
     - 0
     - Fill is not counted
   * - ``cells_resized``
     - 0
     - No cell is resized
   * - ``cells_moved``
     - 0
     - No cell moves
   * - ``nets_rerouted``
     - 68
     - Four nets per added cell
