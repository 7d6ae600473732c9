# KMC: kernel microcontroller of a stream core

The KMC sequences the SIMD kernels of one stream core. It holds 2,048 words
of 256-bit microcode in sixteen 256x128 SRAMs, fetches one word per cycle,
runs zero-overhead loops including modulo-scheduled loops, waits on eight
stream buffers and on the conditions of 16 clusters, and broadcasts one
instruction of six 40-bit slots per cycle to the cluster array. It is one
flat block on ASAP7 at 850 MHz with an L-shaped outline, instanced eight
times on the die.

![Routed layout](runs/clean_2.png)

The routed layout of run `clean_2` is shown above (signal layers M2 to M7
of the final GDS, `make route-picture`): the SRAM banks stand in the two
arms and the corner square, and the notch (top right), which holds the
stream buffer block, is empty. `runs/place_pass3.png` shows the units'
placement.

## Status

Run `tree_1` (flow of commit `46b713f`: clock nets without the
double-spacing rule, trunk registers moved, scan inputs buffered) routed
clean in 42 min and gave SIGNOFF FAIL with a much more even tree (flop
spread 32.3 ps at SS against 70.4); `runs/tree_1.rst` records it and
`runs/signoff.csv` holds its figures. The text and table below still
describe run `clean_2` until they are rewritten from tree_1's repair chain.

The design is **not signed off**. The final database is the one that
`make signoff` rebuilt from an empty build folder in run `clean_2`
(commit `24ca8df`), whose sign-off gave **SIGNOFF FAIL**: a hold miss and
two clock items had no row in `signoff/pending` when it started, since
they did not occur on the earlier layout. With every miss of that run
listed in `signoff/pending`, the same database gave **SIGNOFF OPEN** in
run `signoff_5` (commit `0398412`: 26 checks passed, open: slack, clocks,
electrical; lock and record passed, every figure equal to clean_2's).
The figures below come from
run `clean_2` unless the Run column names another; `runs/` holds the
records, report excerpts and pictures (`runs/clean_2.rst` for this run).

The rebuild is the committed flow's: a fresh clone of `24ca8df` ran
synthesis to global routing into an empty folder and every stage
database came out equal to clean_2's (the flow's checksums, listed in
`runs/clean_2.rst`). Detailed routing took 3 h 0 min on 12 threads with
no violation left. The earlier final database (run `route_2`, sign-off
`signoff_2`) had been placed before a change to the flow SDC and was not
what the flow rebuilds.

What the rebuild shows: its clock tree is much less even after routing
than route_2's. Flops spread 70.4 ps from their mean at SS (17.9 on
route_2); whole scalar registers (11 and 14) come 65 to 70 ps late behind
their clock gates, which hang with 18 other gates on one net behind two
of the tree builder's latency-balancing delay buffers. That also sets the
insertion delay (390.2 ps at SS),
the core skew and the port-register skew that sign-off reports. One flop
hangs directly on a trunk net about 100 um from its driver (clock-pin
slew 125 ps at TT). The tree step's own balance, which estimates clock
wires as M5, had nothing left to move, while the clock report on the
same tree database with the platform's estimate already reads 53.1 ps of
flop spread at SS, and sign-off's extraction 70.4: the balance step's
wire model is too kind to that delay chain.

A repair chain was tried on the `route_2` database in run `eco_2`: a
threshold-voltage swap (`make vt-swap`, no wire changed) cleared setup
there (+4.8 ps at SS, sign-off run `signoff_4`), and a repair round routed
with every other wire held (`make eco`) buffered the two scan inputs but
left 104 spacing markers against the held wires. On the clean_2
database the swap alone (trial `vt_3`, 4,006 cells to SLVT) takes setup
to -0.2 ps on one endpoint in sign-off's timing group and leaves the hold
miss and the slews; the repair round has not been run on it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 word per cycle, 850 M/s | 1.000, 850 M/s | `clean_2` bench |
| Branch loop, condition pins to target pins | at most 7 cycles | 6 cycles | `clean_2` bench `branches` |
| Setup, all modes and corners | slack >= 0 | **-13.5 ps at SS in mode `func`** (8 of 15,095 endpoints, TNS -47.3 ps, `rst` into the scalar register file); met at TT, FF and in `shift` | `clean_2` |
| Hold, all modes and corners | slack >= 0 | **-3.2 ps at FF** in both modes (one endpoint, from input `cmd_in_data[32]`) | `clean_2` |
| Slew, capacitance, port buffers | Liberty and SDC limits | **27 pins over 320 ps at SS, 25 at TT, 28 at FF** (worst 381 ps, FF); **scan_in[6] and [7] unbuffered** | `clean_2` |
| Clock pins (sign-off) | slew at TT at most 60 ps; port registers within 5% of the period of the mean | **6 pins over (125 ps); 34 port registers over at SS (64.7 ps), 2 at TT and FF** | `clean_2` |
| DRC, LVS, routing, antenna | clean | DRC deck clean on the 140 of 700 windows it ran; LVS (metal traced to pins, no device extraction in the kit) and routing clean; the kit has no antenna rules | `clean_2` |
| Static IR drop | at most 3% per rail | 1.56% VDD, 1.57% VSS, 90 feed points a rail on M9 | `clean_2` |
| Power at 850 MHz, workload | figure only | 61.1 mW (estimate: SRAM power is the 3 mW a macro stated) | `clean_2` |
| Placed standard cells | about 47,000 (own band +/- 10%) | **53,771** after the tree and repairs (taps and fill aside) | `clean_2` clock report |
| Utilization over the L | at most 70% placed | 55.8% | `clean_2` clock report |
| Core clock insertion delay | at most 350 ps | **390.2 ps SS**, 298.8 TT, 250.6 FF | `clean_2` clock report |
| Core skew, flops and SRAM clock pins | at most 80 ps | **129.2 ps SS, 102.9 TT, 92.8 FF** | `clean_2` clock report |
| Flops within 15 ps of their mean | at most 15 ps | **70.4 SS, 62.4 TT, 61.3 FF** | `clean_2` clock report |
| SRAM clock lead over the flops' mean | 20 to 40 ps | **52.8 ps SS**, 34.7 TT, 24.8 FF | `clean_2` clock report |
| Hold buffers | under 10% of cell area | 7.33% | `clean_2` clock report |
| SLVT share | at most 32% of cells | 16.3% | `clean_2` clock report |
| Scan shift through all nine chains | every chain intact | 9 chains, 862 shift cycles, pass | `clean_2` scan-sim |
| Four-state run, control outputs after reset | none unknown | pass | `clean_2` four-state |
| Frozen pins and outline | equal to `doc/kmc_pins.csv` | 720 pins, pass | `clean_2` pin-check |
| Bench coverage | 90% of lines and branches | 100% (523 lines), 100% (253 branches) | `clean_2` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (two known survivors, KMC Specification, section 11.1) | `clean_2` |

Misses are in bold. Every figure on a path through an SRAM rests on its
typical-only view, so timing and power there are estimates. The clock
report reads the sign-off run's own extraction, one SPEF a corner, and
gave the same figures from the flow's SPEF of the final database.

Closed: specification, interface and review table; RTL at full size with
`SCALAR_REGS` = 96, now frozen (below); the testbench's seven runs,
coverage (in CI) and mutants, with the settling time after `rst` and the
age of shadow copies checked; constraints by mode; the L floorplan,
placement, scan chains, clock tree, global and detailed routing (zero
violations), fill and GDS; a full `make signoff` from an empty build
folder, to its verdict in both modes, with the scan, four-state, clock,
pin and target scripts, and a check that the committed flow rebuilds the
same stage databases.

Open: the clock tree's balance after routing (flop spread, core skew,
insertion at SS, SRAM lead at SS, clock-pin slew and port-register skew),
which needs the builder's delay buffers kept to a small fanout, a
balance step whose clock wire model is checked against sign-off's
extraction, no flop on a trunk net, and a new run from the tree; the setup miss at
SS and the hold miss at FF; the slews and the two unbuffered scan inputs
(the chains are stitched after the ports are buffered); the placed-cell
count. Hand-off views (`make views`) were last written from the route_2
database and not from clean_2's. The rows on the notch edge are removed
by a flow hook (`flow/rail_fix.tcl`); the floorplan should stop them one
rail short.

### RTL freeze

The RTL is frozen with the outline and the pins. The outline: bounding
box 349.056 x 199.800 um, notch = the top-right quadrant, 174.528 x
99.900 um (x from 174.528, y from 99.900), L area 52,306 um2, core inset
0.54 um. Every signal pin's layer and position is in `doc/kmc_pins.csv`
(written by `scripts/pin_table.py`, checked by `make pin-check` in
`make signoff`), and the KMC Specification, section 9.5, states the
freeze. A later RTL change needs a reason from a report, a review or a
failing test.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/kmc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database,
and `scripts/check_floorplan.py` on the floorplan and scan targets. Other
targets:

| Target | Does |
|---|---|
| `make bench` | Testbench runs on the RTL under `signoff` |
| `make synth floorplan place` | ORFS stages into `build/kmc/flow` |
| `make flow-check` | Floorplan and scan targets on the placed database |
| `make early` | `signoff --early` on the placed database |
| `make cts grt route finish` | Clock tree, routing, fill and GDS |
| `make signoff` | Builds what is missing (`FINAL_VARIANT=eco` goes on through the repair chain), runs `signoff run signoff/kmc.toml` (both modes, every group), then `scan-sim`, `four-state`, `clock-report`, `pin-check` and `targets`; fails if any of them failed |
| `make vt-swap` | Threshold-voltage swap on the routed database, as variant `vt` (no wire changes) |
| `make eco` | Repair round (port buffers, slew; setup and hold unless `ECO_STEPS` leaves them out) routed with every other wire held, as variant `eco` |
| `make pin-table pin-check pin-check-faults` | Frozen pin table: write, compare, and fail on a moved pin |
| `make views` | Hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make scan-sim four-state clock-report targets` | The project's own checks |
| `make route-picture` | Picture of the routed GDS |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | Self-checking testbench, reference model, generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow SDC |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records, pictures |

## Tools

Required: `signoff` (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and the ASAP7 platform, Yosys (with `read_slang`), Verilator and
Icarus Verilog. Only SIGNOFF PASS counts as signed off.
