=====================================
Run eco_1: timing repair round on the routed database
=====================================

1. Setup
========

``make eco`` (``flow/eco.tcl``) reads the routed database of run route_2
and the sign-off run's own parasitics (slow and fast corner), with the
SDC of mode ``func`` ahead of the flow SDC, as sign-off reads them.
Unchanged cells are locked, fill is removed, and global routing is
opened incrementally. The round buffers the two scan inputs that had no
port buffer, repairs slew, then setup with a 5 ps margin and hold with a
5 ps margin, legalizes the new and resized cells, destroys the wires of
every net on an added or resized instance, and routes again.

2. Repair
=========

::

  worst slack max -29.46        (before, func view, sign-off parasitics)
  worst slack min -2.83
  ECO: buffer on port scan_in[6]
  ECO: buffer on port scan_in[7]
  [INFO RSZ-0034] Found 24 slew violations.
  [INFO RSZ-0038] Inserted 24 buffers in 24 nets.
  [INFO RSZ-0094] Found 170 endpoints with setup violations.
  [INFO RSZ-0051] Resized 98 instances: 8 up, 0 up match, 0 down, 90 VT
  [INFO RSZ-0049] Cloned 1 instances.
  [INFO RSZ-0046] Found 20 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 30 hold buffers.
  ECO: 280 nets on added or resized instances, 223 wires destroyed
  worst slack max 6.25          (after, the old parasitics on unchanged nets)
  worst slack min 5.11

The repair met setup and hold in its own estimate with 57 new cells and 98
resized ones, most of them a Vt swap.

3. Detailed route, stopped
==========================

The router's first pass moved at the pace of a full route (10% in 7 min
40 s on 8 threads, 16.6 GB), not of a patch, so the round would have
taken hours. It was stopped, and the repaired database was not routed or
signed off. The next round should route only the touched nets, for
instance by holding the other nets' wires, and run ahead of the
sign-off run. The routed database of run route_2, with the rail fix of
``flow/final_pre.tcl``, is the one signed off (run signoff_2).
