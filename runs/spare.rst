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
