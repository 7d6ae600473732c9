# KMC: kernel microcontroller of a stream core

The KMC sequences the SIMD kernels of one stream core. It holds 2,048 words
of 256-bit microcode in sixteen 256x128 SRAMs, fetches one word per cycle,
runs zero-overhead loops including modulo-scheduled loops, waits on eight
stream buffers and on the conditions of 16 clusters, and broadcasts one
instruction of six 40-bit slots per cycle to the cluster array. It is one
flat block on ASAP7 at 850 MHz with an L-shaped outline, instanced eight
times on the die.

![Routed layout](runs/tree_1.png)

The routed layout of run `tree_1` is shown above (signal layers M2 to M7
of the final GDS, `make route-picture`): the SRAM banks stand in the two
arms and the corner square, and the notch (top right), which holds the
stream buffer block, is empty. `runs/place_pass3.png` shows the units'
placement.

## Status

The design is **not signed off**. The final database is run `eco_3`: the
repair chain (threshold-voltage swap, then a repair round routed in the
database) on the routed database of run `tree_1`, whose flow is that of
commit `46b713f` (clock nets without the double-spacing rule, registers
on trunk nets moved to leaf nets, scan inputs buffered before the tree).
`make signoff FINAL_VARIANT=eco` builds that chain; in run eco_3 its two
steps were run by hand with the parasitics of tree_1's own sign-off
rather than the chain's timing-only run, and the chain target itself
has not been run end to end. The sign-off of the eco_3 database, with
every miss listed in `signoff/pending` as it stands here, gave
**SIGNOFF OPEN** (27 checks passed; open: clocks, electrical; lock and record passed; run `eco_3`, second sign-off). Setup and hold are met at every corner in both
modes. The table below gives run eco_3's figures beside those of run
`clean_2`, the full `make signoff` from an empty build folder on commit
`24ca8df` that the committed flow of that commit rebuilt (its record is
`runs/clean_2.rst`); `runs/tree_1.rst` records the new tree, the route,
both sign-offs and the repair chain.

What changed against the earlier final database (run `clean_2`): a
global route of clean_2's tree database showed that the scalar
registers' gated subtrees, 96 nets about 70 um long under the tree
builder's double-spacing rule, took routes three to five times their
extent and came 65 to 89 ps late at SS; the tree step's placement
estimate could not see that. Without the rule the flop spread after
routing fell from 70.4 to 32.2 ps at SS and the insertion from 390.2 to
352.6 ps, and detailed routing took 42 min instead of 3 h 0 min. The
global-route stage now writes its parasitics, and `scripts/clock_report.sh
--odb .../5_1_grt.odb` judges a tree before detailed routing.

| Target | Limit | Final database: run `eco_3` | Full `make signoff` from an empty build folder: run `clean_2` |
|---|---|---|---|
| Throughput | 1.0 word per cycle, 850 M/s | 1.000, 850 M/s (bench) | 1.000, 850 M/s (bench) |
| Branch loop, condition pins to target pins | at most 7 cycles | 6 cycles (bench `branches`) | 6 cycles (bench `branches`) |
| Setup, all modes and corners | slack >= 0 | +4.5 ps (SS, `func`) | **-13.5 ps at SS in mode `func`** (8 of 15,095 endpoints, TNS -47.3 ps, `rst` into the scalar register file); met at TT, FF and in `shift` |
| Hold, all modes and corners | slack >= 0 | +4.3 ps (FF) | **-3.2 ps at FF** in both modes (one endpoint, from input `cmd_in_data[32]`) |
| Slew, capacitance, port buffers | Liberty and SDC limits | **9 pins over 320 ps at FF (worst 327.1 ps)**; SS, TT, capacitance and port buffers pass | **27 pins over 320 ps at SS, 25 at TT, 28 at FF** (worst 381 ps, FF); **scan_in[6] and [7] unbuffered** |
| Clock pins (sign-off) | slew at TT at most 60 ps; port registers within 5% of the period of the mean | **1 pin over (60.7 ps)**; port registers pass | **6 pins over (125 ps); 34 port registers over at SS (64.7 ps), 2 at TT and FF** |
| DRC, LVS, routing, antenna | clean | DRC deck clean on the 140 of 700 windows it ran; LVS (metal traced to pins, no device extraction in the kit) and routing clean; the kit has no antenna rules | DRC deck clean on the 140 of 700 windows it ran; LVS (metal traced to pins, no device extraction in the kit) and routing clean; the kit has no antenna rules |
| Static IR drop | at most 3% per rail | 1.55% VDD, 1.57% VSS, 90 feed points a rail on M9 | 1.56% VDD, 1.57% VSS, 90 feed points a rail on M9 |
| Power at 850 MHz, workload | figure only | 61.1 mW (estimate: SRAM power is the 3 mW a macro stated) | 61.1 mW (estimate: SRAM power is the 3 mW a macro stated) |
| Placed standard cells | about 47,000 (own band +/- 10%) | **51,990** after the tree and repairs (taps and fill aside) (clock report) | **53,771** after the tree and repairs (taps and fill aside) (clock report) |
| Utilization over the L | at most 70% placed | 55.5% (clock report) | 55.8% (clock report) |
| Core clock insertion delay | at most 350 ps | **352.6 ps SS**, 263.2 TT, 214.9 FF (clock report) | **390.2 ps SS**, 298.8 TT, 250.6 FF (clock report) |
| Core skew, flops and SRAM clock pins | at most 80 ps | **88.7 ps SS**, 62.9 TT, 51.4 FF (clock report) | **129.2 ps SS, 102.9 TT, 92.8 FF** (clock report) |
| Flops within 15 ps of their mean | at most 15 ps | **32.2 SS, 27.8 TT, 27.7 FF** (clock report) | **70.4 SS, 62.4 TT, 61.3 FF** (clock report) |
| SRAM clock lead over the flops' mean | 20 to 40 ps | **49.7 ps SS**, 30.8 TT, 20.5 FF (clock report) | **52.8 ps SS**, 34.7 TT, 24.8 FF (clock report) |
| Hold buffers | under 10% of cell area | 5.69% (clock report) | 7.33% (clock report) |
| SLVT share | at most 32% of cells | 19.6% (clock report) | 16.3% (clock report) |
| Scan shift through all nine chains | every chain intact | 9 chains, 862 shift cycles, pass (scan-sim) | 9 chains, 862 shift cycles, pass (scan-sim) |
| Four-state run, control outputs after reset | none unknown | pass (four-state) | pass (four-state) |
| Frozen pins and outline | equal to `doc/kmc_pins.csv` | 720 pins, pass (pin-check) | 720 pins, pass (pin-check) |
| Bench coverage | 90% of lines and branches | 100% (523 lines), 100% (253 branches) | 100% (523 lines), 100% (253 branches) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (two known survivors, KMC Specification, section 11.1) | 28 of 30, 20 of 20 (two known survivors, KMC Specification, section 11.1) |

Misses are in bold. Every figure on a path through an SRAM rests on its
typical-only view, so timing and power there are estimates. The clock
report reads the sign-off run's own extraction, one SPEF a corner.

Closed: specification, interface and review table; RTL at full size with
`SCALAR_REGS` = 96, now frozen (below); the testbench's seven runs,
coverage (in CI) and mutants, with the settling time after `rst` and the
age of shadow copies checked; constraints by mode; the L floorplan,
placement, scan chains with buffered scan inputs, clock tree, global and
detailed routing (zero violations), fill and GDS; setup and hold at every
corner in both modes after the repair chain; a full `make signoff` from
an empty build folder (run `clean_2`), to its verdict in both modes,
with the scan, four-state, clock, pin and target scripts, and a check
that the committed flow rebuilds the same stage databases.

Open: the tree's balance (flop spread, core skew and insertion at SS, SRAM
lead at SS): the gated subtrees that the balance raised once stay up to
32 ps late, the free leaf groups sit about 20 ps early, and the SRAM lead
shrinks by 29 ps from SS to FF, more than its 20 ps window. The 9 slews
at FF, the one clock pin at 60.7 ps and the placed-cell count (290 over
the band). The chain target (`make signoff FINAL_VARIANT=eco`) has not
been run end to end from an empty folder, and run eco_3's layout is not
what the default `make signoff` builds. Hand-off views (`make views`)
were last written from the route_2 database. The rows on the notch edge
are removed by a flow hook (`flow/rail_fix.tcl`); the floorplan should
stop them one rail short.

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
| `make eco` | Repair round (slew, setup and hold unless `ECO_STEPS` leaves some out; port buffers named in `ECO_PORT_BUFFERS`), as variant `eco`: the touched nets are routed with every other wire held (`ECO_ROUTE=held`, the default) or in the database itself (`ECO_ROUTE=incremental`, which the chain uses) |
| `make pin-table pin-check pin-check-faults` | Frozen pin table: write, compare, and fail on a moved pin |
| `make views` | Hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make scan-sim four-state clock-report targets` | The project's own checks |
| `scripts/clock_report.sh --odb .../5_1_grt.odb` | Clock report on the global-route database and that stage's parasitics, before detailed routing |
| `scripts/clock_probe.tcl` | Global route of a tree database and its clock groups at SS, with or without the tree's non-default rules (usage in its header) |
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
