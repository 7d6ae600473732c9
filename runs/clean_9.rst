=====================================================================
Runs clean_8 and clean_9: port buffers at their pins, bank balance,
whole views, and release 1.0
=====================================================================

1. What run clean_6 left open
=============================

Run clean_6 (record ``clean_6.rst``) signed off PASS, but it was not one
unbroken ``make signoff`` (its finish stage was mended and resumed), and
two of the project's own checks missed:

- the 16 SRAM clock pins spread 13.0 ps about their mean at FF against
  12 ps, with bank 4 (in the corner square) 18.3 ps ahead of the flops'
  mean while banks 0 and 1 stood 4.1 and 2.4 ps after it;
- the Liberty models' clock-to-output of ``cmd_out_*`` was up to 46.4 ps
  under the block's own timing at SS (93 misses over the three corners),
  because ``write_timing_model`` leaves out the wire from an output
  buffer to its port, and the flow's port buffers stood up to 148 um
  from their pins.

2. Changes
==========

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``f013a40``
     - ``flow/port_place.tcl`` (run before the resizer by
       ``flow/resize_pre.tcl``) moves each port buffer to its pin, so
       the output port wire is a few microns long and lies inside the
       Liberty model. The SRAM balance in ``flow/cts_balance.tcl`` also
       delays a bank gate that stands more than half a delay step (6 ps)
       ahead of the banks' own mean, not only one that is early against
       the goal. ``flow/rail_fix.tcl`` is removed (it removed nothing in
       run clean_6).
   * - ``3070a1c``
     - The view SDCs are written whole per mode at TT, headed by the
       hashes of the files sign-off reads; the netlist view leaves out
       physical-only cells and equals the netlist sign-off reads; the
       view check gains its ``netlist`` and ``sdc`` sections and four
       bad inputs.
   * - ``19d0cf5``
     - KMC Specification, sections 9.3 and 10, state the two flow rules.
   * - ``5efc6e8``
     - The timing models and the view check's own timing of the block
       drop the SDC's 4 fF ``set_load`` on the outputs before the model
       is written, so that a model's load table is the only load.

3. Run clean_8
==============

Run clean_8 is a clone of commit ``3070a1c`` built by one ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder (8 threads, 12 in
detailed routing), 2 h 37 min on the machine of that day. Sign-off gave
SIGNOFF PASS (28 groups, the lock compared) and the scan shift, the
four-state run, the clock report, the pin check and the target table
(20 of 20) passed. The view check failed at SS only: the models'
clock-to-output of ``cmd_out_*`` was 3 to 4.6 ps *above* the block's own
(32 misses, tolerance 3 ps; TT worst 2.96 ps, FF 2.04 ps). The port
buffers now stood at their pins, so the 46.4 ps of run clean_6 had gone;
the rest came from the SDC's 4 fF ``set_load``, which stayed on each
output under every load of the model's table. Commit ``5efc6e8``
removes it from the model sessions. On clean_8's database the model and
the block then agreed to 0.002 ps at ``cmd_out_data[6]`` (489.099 against
489.097 ps at SS).

``signoff run --release`` on clean_8's database, with its recorded
figures, gave SIGNOFF PASS (29 groups, record 17 of 17). The build folder
of run clean_8 was lost with its machine before its figures, picture and
clock table were committed; its figures above were read from its logs at
the time, and run clean_9 repeats it at the next commit.

4. Run clean_9 (release 1.0)
============================

Run clean_9 is a clone of commit ``5efc6e8`` built by one ``make
signoff SIGNOFF_FLAGS=--record`` from an empty build folder, at the same
thread counts, from 12:11 to 13:17 on 2026-12-22 (66 min on this
machine). It was not interrupted or resumed. The chain, as the Makefile
runs it:

- synthesis 39,683 cells; placement; the flow log of the resizer's hook:

  ::

     [INFO FLW-0971] Port buffers: 417 moved to their pins, the farthest by 253.7 um; 271 were there.

- the tree, then the balance:

  ::

     [INFO FLW-0941] Clock balance pass 1: 3 bank gates delayed, 10 SRAM drivers resized.
     [INFO FLW-0941] Clock balance pass 2: 0 bank gates delayed, 0 SRAM drivers resized.

- global route and detailed routing: 14,028 markers after the first
  iteration, 0 after the last (``DRT-0199``);
- the timing-only sign-off of the routed database (variant ``base``),
  which fails as expected before the repair round:

  ::

     fail slew/func/SS: 2 pins over; worst output555/A 0.3418 ns (at most 0.32)
     fail hold/func/FF: -0.002317 ns (at least 0) ... 4 of 14088 endpoints miss

- the threshold-voltage swap (11 cells to SLVT, setup 16.35 to 25.78 ps
  in its own timing) and the repair round (3 buffers for 4 slew nets, one
  routed net split for its wire slew, 23 hold buffers; hold -4.78 to
  +5.00 ps in its own timing), routed in the database itself;
- the full sign-off with ``--record``:

  ::

     SIGNOFF PASS kmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``make views`` and the own checks: ``SCAN PASS: 9 chains, 800 shift
  cycles``, ``FOUR-STATE PASS`` (``rst`` high for 1 and for 3 cycles),
  ``CLOCK PASS``, ``PIN TABLE PASS: 720 pins and the outline``,
  ``TARGETS PASS: 20 of 20 met``, ``VIEW PASS`` (lef, gds, liberty,
  timing, netlist and sdc at SS, TT and FF); ``make signoff`` exited 0.

Then, with the recorded figures and an empty ``signoff/pending`` (commit
``5893b28``; no flow input changed), ``signoff run signoff/kmc.toml -D
variant=eco --release --out build/signoff/release`` on the same
database:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run clean_8's, as the flow repeats exactly at a fixed
thread count. Timing in mode ``func`` (mode ``shift`` has the same hold
and over 4.28 ns of setup):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +25.5 (``u_command/buffer_index[0][2]`` to ``status_entry[0][31]``)
     - +10.8
   * - TT
     - +174.7
     - +8.7
   * - FF
     - +246.0
     - +5.0 (``u_issue/g_slot[3].held[22]`` to ``g_entry[2].stored[46]/SI``)

The clock report on sign-off's extraction, against run clean_6:

.. list-table::
   :header-rows: 1

   * - Item (SS / TT / FF)
     - Target
     - clean_6
     - clean_9
   * - Core insertion, ps
     - at most 350
     - 336.0 / 249.2 / 202.5
     - 333.2 / 244.1 / 197.6
   * - Core skew, ps
     - at most 80
     - 50.4 / 39.6 / 36.6
     - 49.7 / 30.9 / 27.4
   * - Late flop spread, ps
     - at most 30
     - 20.6 / 17.1 / 18.2
     - 23.2 / 16.1 / 16.6
   * - SRAM lead, ps
     - 0 to 35
     - 20.7 / 10.6 / 5.4
     - 14.7 / 5.2 / 0.2
   * - SRAM spread, ps
     - at most 12
     - 9.1 / 11.8 / **13.0**
     - 11.8 / 9.6 / 10.3
   * - Placed cells
     - 42,300 to 51,700
     - 46,585
     - 46,623
   * - Hold buffers, % of cell area
     - under 10
     - 4.93
     - 4.79
   * - SLVT, % of cells
     - at most 32
     - 17.1
     - 17.0

The bank gates' offsets from the flops' mean at FF were -18.3 (bank 4)
to +4.1 ps in run clean_6 and are -10.4 (bank 4) to +8.9 ps (bank 0)
here; at SS they are -26.3 (bank 7) to -7.8 ps. The SRAM spread at SS,
11.8 ps, is now the tightest of the three. In run clean_8 the clock
report on the global-route parasitics read 347.9 ps of insertion and
47.3 ps of skew at SS, SRAM spread 7.5 / 9.3 / 9.8 ps, and +4.18 ps of
setup. The table by sink group is ``runs/clean_9_clock_groups.csv``
(generated by ``scripts/clock_report.sh``).

The view check on this run's views (``make view-check``):

::

   timing SS: clock_to_output worst difference 0.04 ps at cmd_out_data[29] (model 496.6, block 496.6)
   timing SS: hold worst difference 0.00 ps at cmd_in_data[0] (model 144.1, block 144.1)
   timing SS: setup worst difference 0.00 ps at cmd_in_data[1] (model -106.4, block -106.4)
   netlist: kmc.v is the netlist sign-off read (sha256 d92da99cf6634618)
   VIEW PASS: build/kmc/views (lef,gds,liberty,timing,netlist,sdc at SS,TT,FF)

TT and FF agree to 0.04 ps as well. ``make view-check-faults`` on the
same views: all nine bad views failed as they should (moved pin, notch
obstruction, notch shape, wrong corner, forged corner, changed netlist,
SDC source, stale SDC, changed SDC value).

Sign-off's other figures: power 61.07 mW on the workload run at TT
(52.25 mW of it in the SRAMs' typical-only view, an estimate), static IR
drop 1.55% on VDD and 1.56% on VSS, cell area 5,945.7 um2, wire 707,490
um, 0 router violations, the DRC deck clean (258 rules), LVS and routing
clean. Both supplies are connected without the removed
``flow/rail_fix.tcl`` (grid, ir and lvs groups pass).

5. Not done
===========

- No trunk was drawn by hand from the floorplan, no clock gate was
  cloned across leaf clusters, and no bank got a leaf buffer of its own
  beyond the builder's: the tree is the builder's, with the gates placed
  beside their registers, tree buffers sized for their load and the
  balance after it. The targets hold without them.
- The SRAM spread at SS (11.8 ps against 12) leaves 0.2 ps; the balance
  moves a bank by a whole delay buffer or driver size.
