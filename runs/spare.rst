=====================================
Runs of the spare-cell base
=====================================

1. Spare stage at placement
===========================

The base's copy was synthesized with the flow's settings and placed on
release 1.1's floorplan, with the spare stage in the hook after global
placement. Five placements were needed before the stage and its check
passed. Each is listed below with what stopped it and the fix that
followed.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - What stopped it
     - Fix
   * - spare_place_1
     - ``all_registers -clock`` gave 44 ``clk`` and 12 ``ring_clk``
       registers of about 5,900, since it missed those behind clock
       gates, and the stage stopped on a register out of reach
       (FLW-0951).
     - Registers are found by tracing each clock port forward through
       buffers and clock gates.
   * - spare_place_2
     - The stitch stopped with ODB-0372: a spare flop's scan input was on
       its cluster's tie net, which is ``dont_touch``.
     - The scan input loops back to the flop's own QN net until the
       stitch, as ``flow/scan_swap.tcl`` does for every flop.
   * - spare_place_3
     - The check failed on reach: the first reset register stood 129.8 um
       from the nearest ``clk`` cluster, because the flow sets it beside
       the ``rst`` pin at the top edge after the stage.
     - The reset register is placed before the cover, and a register
       that no allowed place reaches gets a cluster in the nearest free
       row segment (the top edge row above bank 3).
   * - spare_place_4
     - ``u_issue/head[235]`` ended 40.1 um from its cluster after
       legalization and repair, over the reach of 40 um.
     - The cover aims 5 um short of each reach.
   * - spare_place_5
     - Passed.
     -

The check of run spare_place_5 (``make spare-check`` on ``3_place.odb``)
read::

   listing: 604 spares compared
   chains: 52 spare flops, 5937 flops in the report
   reach clk: 5632 registers, farthest 34.8 um from a cluster with clk flops
   reach ring_clk: 253 registers, farthest 95.5 um from a cluster with ring_clk flops
   spares: 23 clusters, 604 cells (52 flops), 76.3 um2, 1.41% of 5396.2 um2 in 40739 cells
   SPARE PASS

The six fault cases of ``make spare-check-faults`` each failed the part
they aim at. The cluster fault removed a cluster that alone reached the
first reset register (114.4 um to the next), and the ring fault left
``u_ring/copy_data[30]`` 60.9 um from a cluster with ``clk`` flops.
Placed timing at SS on ideal clocks was +73.1 ps. ``signoff --early``
and the floorplan check (1,616 items) passed.

2. Routed base (run spare_1)
============================

Run spare_1 took the placement of run spare_place_5 through release 1.0's
chain at 7 threads: the tree, global and detailed routing, the pre-repair
sign-off timing, the threshold-voltage swap and the repair round. The
figures at each step are listed below, at SS in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Note
   * - Tree, placement estimate
     - +27.2
     - +9.7
     - 4,085 hold buffers; flops' mean 336.4 ps, no root level taken out
   * - Global route
     - +7.9
     - not recorded
     - no overflow
   * - Routed, sign-off (variant ``spare``)
     - +2.2
     - +1.5 (FF)
     - 0 router markers; two pins over the slew limit
   * - Repair round, sign-off (variant ``spare_eco``)
     - +20.7
     - +1.5 (FF)
     - 7 slew buffers, 4 hold buffers, 0 router markers

The first sign-off of the repaired base failed ``grid`` on 1,104 supply
pins on no net::

   fail pins: 1104 supply pins are on no net of their kind (global_connect ties
   cells that were added late): spare_0_inv_1/VDD, spare_0_inv_1/VSS, ...

These were the 552 spare gates and ties, which are ``dont_touch``, and
``global_connect`` passes over ``dont_touch`` instances. The base's final
report now releases them for the connection (``spare/final_pre.tcl``), and
with the report stage run again the sign-off gave::

   SIGNOFF PASS kmc_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It was run with ``--record``. Every own check passed but the clock
latency. The spare check held all 604 spares unchanged at every saved
stage, and the clock report measured::

   clk       SS        320.4     310.1   +10.3  FAIL
   ring_clk  SS        145.3     133.0   +12.3  FAIL
   ring_clk  TT        110.8      99.9   +10.9  FAIL
   LATENCY FAIL: 3 of 6 means beyond 10 ps

3. Clock latency
================

The trim aimed the flops' mean of ``clk`` at release 1.0's 335.6 ps on the
placement estimate, and the base stood at 336.4 ps, so no root level came
out. Its fall to sign-off was 16.0 ps, against 25.5 ps for release 1.0 and
16.2 ps for the grade, so it landed at 320.4 ps. A trim takes out a whole
root level of about 13 ps, and a level comes out only while the mean
stands more than 12.5 ps over the target, so the target for this base is
323 ps rather than 310.1 + 16.0 ps. Run spare_t2 repeated the tree and
global routing on the same placement with that target, in a scratch work
folder (``make FLOW_CONFIG=spare/config.mk FLOW_WORK=... FLOW_VARIANT=spare
FLOW_ARGS=KMC_CLOCK_MEAN_PS=323.0 cts grt`` on a copy of the placed
results): one level came
out, and the flops' mean at global route fell from 326.5 to 312.4 ps at
SS, which at run spare_1's fall from global route to sign-off (6.1 ps)
lands about 306 ps, within the window. Insertion rose to 349.1 ps at
global route against 347.2 ps.

The ``ring_clk`` tree has no trim. Its four levels are those of release
1.1 (one BUFx8, four root buffers, 37 BUFx8, then the leaves), yet its
flops' mean stands 12.3 ps later at SS, and run spare_t2 left it as it
was (159.8 ps at global route). The cause was not found in this run, and
the base's chain was not repeated with the new ``clk`` target, so the
latency stays open (``signoff/pending``).

4. CI
=====

``make ci`` now takes three flows through placement side by side (release
1.0, the grade and the base) and the launch wait ECO's bench, coverage and
mutants. ``.ci/run`` on a clean clone of commit ``f360ebd`` with an empty
HOME passed in 1,109 s with the machine otherwise idle, against the aim of
1,200 s. An earlier clone passed in 1,520 s while a layout run and a
sign-off ran beside it.
