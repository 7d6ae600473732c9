=====================================
Run signoff_2: full sign-off of the routed KMC
=====================================

1. Setup
========

``make signoff SIGNOFF_FLAGS=--record`` at commit 89f77e8, on the final
database of run route_2 with the rows on the notch edge removed
(``flow/final_pre.tcl``). The stage databases up to detailed routing
were reused from the build folder, built from the same flow files; a
rebuild from an empty build folder was not run (detailed routing alone
takes 3 h 41 min on 12 threads). ``signoff run signoff/kmc.toml`` ran
every group in both modes (``func`` and ``shift``) at SS, TT and FF,
then the project's own checks ran on the same database. ``runs/signoff.csv``
holds the recorded figures.

2. Verdict
==========

::

  SIGNOFF OPEN kmc (not signed off): 26 passed; open: slack, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record
  figures: bench_broadcasts_per_cycle=1 synth_cells=44064 die_area_um2=69741 core_area_um2=69150
    cell_area_um2=6548.5 wire_length_um=7.1649e+05 power_mw=60.99 period_ns=1.176
    setup_slack_ns=-0.030421 hold_slack_ns=0.00217 timed_endpoints=31386 exceptions=6
    excepted_endpoints=812 max_delays_ns=11.176 broadcast_rate_mhz=850.34

The checks, with the time each had taken when it ended:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 56 s
  PASS  size         2 of 2 items passed, 62 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  structure    7 of 7 items passed, 69 s
  PASS  coverage     3 of 3 items passed, 76 s
  PASS  bench        11 of 11 items passed, 76 s
  PASS  grid         7 of 7 items passed, 102 s
  PASS  macros       7 of 7 items passed, 118 s
  PASS  crossings    9 of 9 items passed, 146 s
  PASS  equiv        6 of 6 items passed, 147 s
  PASS  parasitics   3 of 3 items passed, 217 s
  OPEN  electrical   6 of 13 items passed, 217 s
  OPEN  slack        35 of 36 items passed, 221 s
  PASS  corners      11 of 11 items passed, 221 s
  PASS  mutants      2 of 2 items passed, 225 s
  PASS  gatesim      14 of 14 items passed, 264 s
  PASS  power        4 of 4 items passed, 409 s
  PASS  lvs          7 of 7 items passed, 430 s
  PASS  exceptions   3 of 3 items passed, 524 s
  PASS  constrained  19 of 19 items passed, 525 s
  PASS  clocks       16 of 16 items passed, 525 s
  PASS  sdc          21 of 21 items passed, 526 s
  PASS  ir           2 of 2 items passed, 832 s
  PASS  routing      6 of 6 items passed, 1020 s
  PASS  drc          3 of 3 items passed, 1351 s
  PASS  rtl          7 of 7 items passed, 1601 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared

3. Open items
=============

Every failing item is listed in ``signoff/pending``. Excerpts:

::

  OPEN  slack        35 of 36 items passed
    fail setup/func/SS: -0.030421 ns (at least 0), rst to u_scalar/g_register[85].value[13]$_DFF_P_/D;
         307 of 15095 endpoints miss, by 1.982 ns in all
  OPEN  electrical   6 of 13 items passed
    fail slew/func/SS: 36 pins over; worst u_ring/held_data[1]$_DFFE_PP_/SI 0.3524 ns (at most 0.32)
    fail slew/func/TT: 9 pins over; worst u_scalar/place10234/A 0.3317 ns (at most 0.32)
    fail slew/func/FF: 27 pins over; worst u_scalar/place10234/A 0.3403 ns (at most 0.32)
    (the same in mode shift)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7]

Only setup at SS in mode ``func`` misses; hold, recovery, removal, gating
and pulse width pass in both modes at every corner. The worst setup
paths start at ``rst`` (input budget 50% of the period) and end in the
scalar register file, or run from the issue stage's head control into
the scalar result register. The slews are long nets in the ring's held
data and the microcode store, and two repair buffers in the scalar file.
The two scan inputs were stitched to their first flops after the flow
had buffered the ports. Run eco_1 repaired all three in its own
estimate, but was not routed.

4. Own checks
=============

The project's own checks ran after sign-off on the same database.
``make signoff`` therefore ended with exit status 1, on the clock report
and the target table, whose misses stand in ``signoff/pending`` as the
project's own rows.

::

  SCAN PASS: 9 chains, 862 shift cycles
  FOUR-STATE PASS
  PIN TABLE PASS: 720 pins and the outline equal doc/kmc_pins.csv
  CLOCK FAIL
  TARGETS FAIL: 11 of 17 met

The clock report, from the flow's extracted SPEF of the final database:

::

  item                      corner    measured  target            verdict
  placed cells              -            51737  42300 to 51700    FAIL
  utilization of L %        -             55.5  at most 70        pass
  hold buffer area %        -             5.28  under 10          pass
  SLVT cells %              -             16.6  at most 32        pass
  core flops                SS            6123  min 312.2  mean 330.2  max 347.5  skew 35.3 ps
  SRAM clk pins             SS              16  min 264.8  mean 278.8  max 298.7  skew 33.9 ps
  ring_clk flops            SS             253  min 129.0  mean 142.9  max 150.7  skew 21.8 ps
  core insertion ps         SS           347.5  at most 350       pass
  core skew ps              SS            82.7  at most 80        FAIL
  flop spread ps            SS            17.9  at most 15        FAIL
  SRAM lead ps              SS            51.4  20 to 40          FAIL
  core insertion ps         TT           261.2  at most 350       pass
  core skew ps              TT            62.1  at most 80        pass
  flop spread ps            TT            18.9  at most 15        FAIL
  SRAM lead ps              TT            33.9  20 to 40          pass
  core insertion ps         FF           213.6  at most 350       pass
  core skew ps              FF            52.4  at most 80        pass
  flop spread ps            FF            21.2  at most 15        FAIL
  SRAM lead ps              FF            24.2  20 to 40          pass

With extracted wires the insertion delay at SS (347.5 ps) is within its
350 ps; the tree's M5 estimate had read 363.6. Traced on the tree's own
database with the M5 estimate, the latest flops sit below a
register-file gate whose path carries two delay buffers (about 80 ps)
from the tree builder's balance of the gate tree against the register
tree, and two buffer levels below the gate. A study run of the tree with
``-delay_buffer_derate 0`` still inserted the same 21 delay buffers and
was dropped. The SRAM clock pins lead the flops' mean by 51.4 ps at SS
but 24.2 at FF; a likely cause, not traced, is that the banks' branches
have fewer cell stages than the flops', so their delay scales less from
FF to SS.
Static drop, from sign-off: 1.55% on VDD and 1.57% on VSS.

5. Not run or not judged
========================

- The DRC deck ran on 140 of the die's 700 windows (the check's own
  sampling); 61,617 markers in 17 rules that stock blocks also break
  were not judged by the check.
- The kit has no antenna rules, and no LVS deck: LVS traced the GDS's
  metal and vias to the cells' pins and extracted no device.
- The SRAMs are black boxes with their typical-only view, so timing,
  power and drop through them are estimates.
- Hand-off views (``make views``) were written after the run from the
  same database; only the LEF size and the per-corner clock-to-output of
  ``bcast0_valid`` (442, 321 and 250 ps at SS, TT and FF) were looked at.
