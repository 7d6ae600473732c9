=====================================================================
Run clean_10 and its trials: a wider hold margin in the repair round
=====================================================================

1. Aim
======

Release run clean_9 signs off hold at +5.0 ps at FF, the margin that the
repair round (``flow/eco.tcl``) is given (``repair_timing -hold
-hold_margin 5``). Inside a top level, timed flat with the top's wires and
coupling at the block's edge, a block's hold reads some picoseconds worse
than alone (KMC Integration Notes, section 3). The aim was a block hold of
about +12 ps at FF, by giving the repair round a 12 ps hold margin. The
change was not kept: release 1.0 stands, and commit ``f4b9248`` puts the
repair round back as it is in release 1.0.

2. Run clean_10
===============

Run clean_10 is a clone of commit ``159c7a7`` (release 1.0 with the repair
round's hold margin at 12 ps) built by ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder, at the same thread
counts, from 16:07 to 17:47 on 2026-12-22 (99 min on this machine). It
stopped in the repair round's detailed route.

Up to the repair round every figure equals run clean_9's, as the flow
repeats exactly at a fixed thread count:

::

   fail hold/func/FF: -0.002317 ns (at least 0), u_fetch/level[1][82]$_DFFE_PP_/QN to u_issue/g_entry[2].stored[25]$_DFF_P_/SI; 4 of 14088 endpoints miss

The repair round, in its own timing on sign-off's extraction:

::

   [INFO RSZ-0046] Found 786 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 809 hold buffers.
   ECO: 1611 nets on added or resized instances, 798 wires destroyed
   worst slack max 25.78
   worst slack min 12.00

Run clean_9's round, with its 5 ps margin, inserted 23 hold buffers. The
router then left 1,563 markers after its first pass and 185 after its
second, and stopped in its third:

::

   [ERROR DRT-1231] Pin u_issue/g_entry\[1\].stored\[170\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 257 DRT-1231

3. Trials on run clean_10's database
====================================

Each trial reran ``make eco`` (the repair round alone) on run clean_10's
swapped database, with the repair round of the commit named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change
     - Result
   * - eco_10a
     - ``03f132f``
     - On DRT-1231, the named pin's net loses its wire and the route runs
       again in the same session
     - The second route ran, and stayed at 167 markers from its fifth
       pass to its last, spending no CPU time in the later passes
   * - eco_10b
     - ``0b796a7``
     - As eco_10a, and each added cell padded by two sites on either side
       before legalization
     - The first route left 1,480 markers after its first pass and 206
       after its second, and stopped on the same pin; the second route
       ended at 191
   * - eco_10c
     - ``fc2a1cc``
     - As eco_10a; after a route with markers left, the wires of every net
       they name (kept or new) are destroyed and the route runs again
     - 167 markers on 214 nets; after their 212 wires were routed again,
       the same 167 markers on the same net pairs. Stopped in the third
       route

The 167 markers of eco_10a and eco_10c:

::

   Viol/Layer          M2     V2     M3
   EOL                  5      0      3
   Metal Spacing        5      0     10
   Short               95      3     12
   eolKeepOut          27      0      7

Each marker lies between a net of an added hold buffer and a neighbouring
net. In the first one, ``hold18009`` (BUFx2) stands between two older hold
buffers at x = 161.2 um, y = 34.0 um, abutting both.

4. Diagnosis
============

The markers came back on the same net pairs after both nets of each were
routed again from nothing (eco_10c), so they do not come from the wires
that the round keeps; they come from where the new cells stand, at their
neighbours' pins, which the incremental route cannot move. Padding the
new cells (eco_10b) did not remove them. The round's route is made for
tens of cells (run clean_9: 23 hold buffers, 0 markers), not for 809.

Clean runs clean_11 (commit ``03f132f``), clean_12 (``0b796a7``) and
clean_13 (``fc2a1cc``) were started from empty build folders and stopped
before their repair round, since the trials on the same database had
decided them. Their names were given again to later runs: clean_11 and
clean_12 in the run table are the rebuilds of ``85faa02`` and ``1bdcb26``,
and the name clean_13 is not used again: the next clean run is
clean_14.

5. Not done
===========

- A wider hold margin where the full router takes the buffers: a larger
  ``HOLD_SLACK_MARGIN`` for the repair after the tree and at global
  route, judged at global route, so that the flow's legalizer places the
  buffers and detailed routing routes them with every other net. Not run.
- The block's hold stays +5.0 ps at FF (run clean_9); a flat hold check
  at the top level is asked for in the KMC Integration Notes, section 3.
