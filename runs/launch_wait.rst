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
