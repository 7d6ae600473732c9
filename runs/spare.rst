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
sign-off ran beside it. With the base's bench and the renaming's fault
case added, a clean clone of commit ``6a98cd6`` passed in 1,029 s, with
the machine otherwise idle. A clean clone of commit ``7fe4dc4`` passed in
1,369 s at a lower priority, beside a 7-thread ECO route.

5. Ring write patch (run spare_2)
=================================

The base was built again from synthesis with the ring write patch in its
copy (``spare/ring_write.patch``), which holds a ring write across a core
reset (KMC Specification, section 8.2), and with the ``clk`` trim aimed at
323 ps (section 3). Release 1.1's node fails the resets run with the
patch's cases and model, which the fault ``ring_write_old_node`` of the
base's sign-off shows::

   ring_write_old_node: caught by bench:run/test=resets: BENCH FAIL resets: 10 errors,
   first: read of register 3c returned 00000000, expected 46...

With the patch, the resets run passed at 1.000, 1.176 and 1.300 ns
(``scripts/ring_sweep.sh`` on the copy). Of its 21 placed writes, the
three whose byte 0 came before edge k were taken, waited through the
reset and read back, and of the 18 from edge k to 12 ring cycles after
edge m+2, 11 were refused::

   ring write with byte 0 -1.05 ring cycles from edge k of a core reset
   ring write with byte 0 1.40 ring cycles from edge   k of a core reset
   ring write to 45 near a core reset   taken
   ring write with byte 0 2.35 ring cycles from edge   k of a core reset
   ring write to 47 near a core reset refused
   ...
   ring write with byte 0 2.22 ring cycles from edge m+2 of a core reset
   ring write to 43 near a core reset   taken
   17 ring writes near a core reset, 11 refused

The first placement stopped in the spare stage::

   [ERROR FLW-0953] Spares: no free row segment near 106.918 147.323.

A register stood in the 10 um channel between the two macros of bank 2,
which no allowed place reaches within 35 um and which is narrower than a
cluster. A cluster of its own is now searched for up to 150 rows away,
and the second placement passed with 17 clusters, three of them in the
macro halo (below the channels of banks 1 and 2, and on the top edge for
the first reset register)::

   reach clk: 5632 registers, farthest 35.6 um from a cluster with clk flops
   reach ring_clk: 253 registers, farthest 94.9 um from a cluster with ring_clk flops
   spares: 17 clusters, 446 cells (38 flops), 56.2 um2, 0.95% of 5932.9 um2 in 46207 cells
   SPARE PASS

The tree stood at 328.5 ps on the placement estimate, under half a stage
above the trim's 323 ps, so no root level came out. Both clocks' means
landed inside release 1.1's window. Two clusters hold ``ring_clk``
flops here against three in run spare_1, and the ``ring_clk`` mean came
12.3 ps earlier at SS, but no run separated that cause from the new
placement. The detailed route ended with no marker, and the repair
round took the pre-repair miss of -21.3 ps at SS (11 endpoints) and 17
slew pins to a clean sign-off. The figures are listed below against run
spare_1.

.. list-table::
   :header-rows: 1

   * - Figure
     - spare_1
     - spare_2
   * - Clusters, spares, share of cell area
     - 23, 604, 1.28%
     - 17, 446, 0.95%
   * - Setup SS / TT / FF (ps)
     - +20.7 / +167.2 / +234.3
     - +24.1 / +199.6 / +254.2
   * - Hold SS / TT / FF (ps)
     - +5.7 / +5.8 / +1.5
     - +13.0 / +11.4 / +5.4
   * - ``clk`` flops' mean SS / TT / FF (ps), shift from 1.1
     - 320.4 / 236.1 / 188.2 (+10.3, +8.1, +7.2)
     - 311.1 / 228.5 / 181.5 (+1.0, +0.5, +0.5)
   * - ``ring_clk`` flops' mean SS / TT / FF (ps), shift from 1.1
     - 145.3 / 110.8 / 91.3 (+12.3, +10.9, +10.0)
     - 133.0 / 99.4 / 80.6 (+0.0, -0.5, -0.7)
   * - Insertion SS / TT / FF (ps)
     - 341.4 / 250.9 / 204.9
     - 336.8 / 248.0 / 197.6
   * - Core skew SS / TT / FF (ps)
     - 53.3 / 33.0 / 30.2
     - 48.7 / 34.0 / 27.7
   * - SRAM lead SS / TT / FF (ps)
     - 29.2 / 16.0 / 8.9
     - 7.3 / 1.6 / **-1.2**
   * - Placed cells, hold buffer area, SLVT share
     - 46,877, 4.99%, 17.1%
     - 46,207, 4.39%, 15.5%
   * - Power at the workload (mW, estimate), static drop
     - 61.17, 1.56%
     - 61.01, 1.56%

Its sign-off (run with ``--record``) gave::

   PASS  faults       1 of 1 items passed
   SIGNOFF PASS kmc_spare: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks missed one target: the SRAM lead at FF is -1.2 ps against
0 to 35 ps. The balance aims the SRAM groups 22 ps ahead of the flops'
mean on the placement estimate, which landed 29.2 ps at SS in run spare_1
and 7.3 ps in this run, with the flops 9 ps earlier here and the banks 13
ps later. The miss stands in ``signoff/pending``, since a larger aim needs
the tree and the chain again. The spare check, the stage check and the
other own checks are listed in the README's targets table.

6. SRAM lead (runs spare_3, trim_1 and clean_18)
================================================

The project's clock report was run on run spare_2's databases at each
stage: the tree (placement estimate), global route (that stage's
parasitics) and the routed base (sign-off's extraction of the pre-repair
timing run). Its table by sink group gives each bank's mean against the
flops' mean; the lead is that offset with its sign turned. The leads at
SS, and the 16 pins' lead at each corner, are listed below.

.. list-table::
   :header-rows: 1

   * - Stage of run spare_2
     - Banks 0 to 3 at SS (ps)
     - Banks 4 to 7 at SS (ps)
     - 16 pins SS / TT / FF (ps)
   * - Tree, placement estimate
     - -11.7, -9.5, -8.7, -11.2
     - -6.8, -4.3, -18.6, -4.0
     - -9.4 / -11.6 / -12.4
   * - Global route
     - -8.5, -8.7, -7.4, -8.3
     - -3.2, -1.1, -16.5, -1.2
     - -6.8 / -9.3 / -10.2
   * - Routed, sign-off's extraction
     - 13.1, 13.2, 13.8, 14.0
     - 1.9, 4.8, -8.9, 6.7
     - 7.3 / 1.6 / -1.2

The balance had not reached its aim of 22 ps at the tree step: every bank
stood after the flops' mean there. It measured a bank's early side
against the banks' own mean, which rose with each delay buffer that it
added (11 in six passes, the last pass still adding one), and each delay
buffer cost about 30 ps at SS where the balance counted on 12; a late bank
was treated on the first pass only. The lead then grew by 14.1 ps at SS
from global route to sign-off, 22 to 23 ps on banks 0 to 3 and 5 to 8 ps
on banks 4 to 7. A trace of bank 0's clock path, pin by pin in a scratch
session on the same parasitics, puts most of its share
on the wire from the tree's second level to its leaf buffer
(``clkbuf_leaf_14_clk``), 30.9 ps on global-route parasitics and 22.2 ps
on the extraction, and on its SRAM pins' driver, a BUFx4 that took 60 ps
to reach the two macros. The aim of a fixed lead on the placement
estimate therefore lands on this placement far from where it did on run
spare_1's.

Two changes were made for the base alone (commit ``bd0264e``), the
releases' trees keeping their balance:

- The tree's balance of the banks is anchored: each bank is moved towards
  one goal, the flops' mean at SS less ``KMC_SRAM_LEAD_PS`` on the
  placement estimate, until it is within 6 ps, by taking out a balance
  delay buffer, a size step of its SRAM pins' drivers, or a delay buffer
  where it is early by more than half of one; a bank that would reverse
  its last move keeps the nearer state. The base names 5 ps, from the
  growth of run spare_2's banks from the estimate to the extraction
  (17.6 ps at SS and 11.8 at FF on the eight banks' mean).
- The repair round's first step (``sram``, ``flow/sram_trim.tcl``) reads
  sign-off's extraction at SS and FF and tries every buffer size of the
  cells that clock one bank alone, a step at a time, until the bank's lead
  stands 10 ps inside 0 to 35 ps at both corners or no step brings it
  nearer.

Run spare_3 took run spare_2's placement through the tree and global
route with the anchored balance, at 7 threads in the work folder. The
balance moved every bank once and then stood: the banks' leads on the
estimate were 4.7, 8.5, 9.1, 5.3, 0.5, 2.8, -4.0 and 3.0 ps at SS (bank 6
stopped at a reversal). Global route had no overflow and no setup or
hold violation in the flow's timing. The clock report read:

.. list-table::
   :header-rows: 1

   * - Stage of run spare_3
     - Banks 0 to 3 at SS (ps)
     - Banks 4 to 7 at SS (ps)
     - 16 pins SS / TT / FF (ps)
   * - Tree, placement estimate
     - 5.2, 8.8, 9.4, 5.7
     - 1.1, 3.4, -3.2, 3.6
     - 4.2 / -1.9 / -4.8
   * - Global route
     - 8.1, 9.5, 10.3, 8.2
     - 5.9, 7.3, -0.5, 6.9
     - 7.0 / 0.5 / -2.7

Run spare_3 was stopped in detailed routing, since the clean checkout
of run clean_18 builds the same chain from the same commit.

Run trim_1 tried the trim alone on run spare_2's swapped database with
its pre-repair extraction, in a scratch session (``flow/eco_load.tcl``,
then ``kmc_sram_trim``). In 13 s and 28 size steps it took the 16 pins'
lead from 7.7 and -1.2 ps at SS and FF to 19.9 and 6.7 ps (the session's
own figures, on that extraction), with bank 6 left at -0.8 ps at FF. A
second session with every cell locked, as the repair round holds them,
changed the same 28 cells. Its first version, which tried one size up
and one down, reached 18.4 and 6.0 ps: the buffer list is not in order
of speed at these loads (BUFx6f was faster than BUFx8), so every size is
tried.

Run clean_18 was one ``make signoff`` on a fresh clone of commit
``bd0264e`` with an empty build folder, started at 22:41 UTC on
2026-12-24, with the base's chain first in the second slot. The base's
chain repeated run spare_3's tree and global route to the byte (the
stage checksums in the flow's logs are equal). Its pre-repair sign-off
timing read the 16 pins' lead at 22.4, 12.6 and 7.6 ps at SS, TT and FF,
with banks 0 to 3 at 33.7 to 35.5 ps at SS. The trim in its repair round
moved the banks' means to 17 to 27 ps at SS, but it scored a bank by the
mean of its two pins, and on banks 0 to 3, 5 and 7 it sized the driver
of one macro and not the other's: bank 5's pins stood 31.1 ps apart at
SS, and the clock report on the repaired database (the flow's own
extraction) read an SRAM spread of 17.3 ps at SS against 12, with the
lead at 23.4, 13.7 and 8.7 ps. The trim now scores each bank by its
worst pin (commit ``958a26b``). The clone's run was stopped at 01:05,
during the grade's chain, since its base could not pass. Release 1.0's
final database of that run equals in bytes the one built in the work
folder at 19:32 UTC that day, before these changes, so the balance and
repair steps that only the base names leave release 1.0's chain as it
was.

Run spare_4 took run clean_18's base through its threshold-voltage swap
(copied into the work folder with its pre-repair sign-off parasitics)
and ran the repair round again with the per-pin trim, at 7 threads. The
trim took 13 size steps: every bank's worst pin stood 4.0 to 12.4 ps
inside the window at SS and FF, and the 16 pins' lead read 22.1 ps at SS
and 7.2 at FF in the session. The detailed route ended with no marker.
Its sign-off (run with ``--record``) gave::

   SIGNOFF PASS kmc_spare: 30 passed; not applicable: antenna, rebuilt, levels, record

and every own check passed (``make spare-checks``: views, scan shift,
four-state run, clock report with the latency compared with release
1.1's table, pin check, 20 of 20 targets, view check, spare check and
the spare check at all seven saved stages). The figures are listed below
against run spare_2, from sign-off and from the clock report on
sign-off's extraction (``runs/spare_4_clock_groups.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - spare_2
     - spare_4
   * - Setup SS / TT / FF (ps)
     - +24.1 / +199.6 / +254.2
     - +26.5 / +201.8 / +258.9
   * - Hold SS / TT / FF (ps)
     - +13.0 / +11.4 / +5.4
     - +13.4 / +9.2 / +5.1
   * - SRAM lead SS / TT / FF (ps)
     - 7.3 / 1.6 / **-1.2**
     - 21.3 / 11.8 / 6.9
   * - SRAM spread SS / TT / FF (ps)
     - 6.7 / 5.1 / 4.0
     - 5.6 / 2.7 / 4.9
   * - Core skew SS / TT / FF (ps)
     - 48.7 / 34.0 / 27.7
     - 45.7 / 30.9 / 25.0
   * - Insertion SS / TT / FF (ps)
     - 336.8 / 248.0 / 197.6
     - 328.8 / 242.3 / 194.2
   * - ``clk`` flops' mean SS / TT / FF (ps), shift from 1.1
     - 311.1 / 228.5 / 181.5 (+1.0, +0.5, +0.5)
     - 309.9 / 227.8 / 181.1 (-0.2, -0.2, +0.1)
   * - ``ring_clk`` flops' mean SS / TT / FF (ps), shift from 1.1
     - 133.0 / 99.4 / 80.6 (+0.0, -0.5, -0.7)
     - 130.5 / 97.8 / 79.4 (-2.5, -2.1, -1.9)
   * - Placed cells, hold buffer area, SLVT share
     - 46,207, 4.39%, 15.5%
     - 46,161, 4.37%, 15.6%
   * - Power at the workload (mW, estimate), static drop
     - 61.01, 1.56%
     - 61.00, 1.56%
   * - Spares, scan
     - 17 clusters, 446 cells; 9 chains, 805 cycles
     - the same (the same placement)

Run spare_4's base was not built by one ``make signoff`` from a clean
checkout: its chain up to the swap is run clean_18's, from commit
``bd0264e``, and its repair round is commit ``958a26b``'s.
