# KMC: kernel microcontroller of a stream core

The KMC sequences the SIMD kernels of one stream core. It holds 2,048 words
of 256-bit microcode in sixteen 256x128 SRAMs, fetches one word per cycle,
runs zero-overhead loops including modulo-scheduled loops, waits on eight
stream buffers and on the conditions of 16 clusters, and broadcasts one
instruction of six 40-bit slots per cycle to the cluster array. It is one
flat block on ASAP7 at 850 MHz with an L-shaped outline, instanced eight
times on the die.

![Routed layout](runs/clean_3.png)

The routed layout of run `clean_3` is shown above (signal layers M2 to M7
of the final GDS, `make route-picture`): the SRAM banks stand in the two
arms and the corner square, and the notch (top right), which holds the
stream buffer block, is empty. `runs/place_pass3.png` shows the units'
placement.

## Status

The design is **not signed off**: sign-off gives **SIGNOFF OPEN** with
one open item, one clock pin 0.7 ps over the clock slew limit at TT, and
the project's own targets miss in five places (TARGETS 10 of 17): the
placed-cell count and the tree's insertion, core skew, flop spread and
SRAM lead. The
final database is that of run `clean_3`: a full `make signoff` from an
empty build folder (a clone of commit `55a5de0`, with the repair-round
script `flow/eco.tcl` of commit `bcc0b44` put in before its repair round
ran), 3 h 51 min at 8 threads (12 in detailed routing). `make signoff`
builds the whole chain: synthesis to routing, a timing-only sign-off of
the routed database, the threshold-voltage swap on its parasitics, the
repair round routed in the database itself, then the full sign-off in
both modes and the project's own checks. Its sign-off: 27 groups passed,
open: clocks; the lock check is not applicable in a clone outside the
project's folder (`signoff run --only lock` in the project's folder
passed on the committed limits). Setup, hold, slew and capacitance are
met at every corner in both modes. The commits after `bcc0b44` change
the repair round only where it resizes a cell (it may now move, commit
`f3ec9fd`): the round run again on clean_3's swapped database with the
committed script wrote the same database, byte for byte (checksum
`9e61727b290f817d8ef9`), so the committed flow builds run clean_3's final
database; the whole chain was not run end to end again.
`runs/clean_4.rst` records both runs and the trials before them.

Run `clean_4` tried a tree change (tree buffers sized for the load that
the balance's raise gives them, a leaf buffer of its own for a register
far from any leaf) on clean_3's placement. It cleared the clock-pin slew
and narrowed the flop spread at TT and FF, but its repair round then
missed setup by 53.1 ps at SS on 23 reset paths into the scalar register
file (sign-off: SIGNOFF FAIL, failed slack and the record of figures,
every other group passed), so the change is not in the flow (commit
`270d830` takes it out); its figures stand in the right-hand column.

| Target | Limit | Final database: run `clean_3` | Trial: run `clean_4` (tree change, not in the flow) |
|---|---|---|---|
| Throughput | 1.0 word per cycle, 850 M/s | 1.000, 850 M/s (bench) | 1.000, 850 M/s (bench) |
| Branch loop, condition pins to target pins | at most 7 cycles | 6 cycles (bench `branches`) | 6 cycles (bench `branches`) |
| Setup, all modes and corners | slack >= 0 | +2.1 ps (SS, `func`) | **-53.1 ps at SS** in mode `func` (23 of 15,095 endpoints, `rst` into the scalar register file); met at TT (+68.8 ps) and FF |
| Hold, all modes and corners | slack >= 0 | +4.4 ps (FF) | +5.0 ps (FF) |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass (worst slew 281.6 ps at SS, 279.1 at FF) | pass (worst slew 286.8 ps at SS, 278.1 at FF) |
| Clock pins (sign-off) | slew at TT at most 60 ps; port registers within 5% of the period of the mean | **1 pin over (60.7 ps, u_broadcast1/bcast_valid)**; port registers pass | pass (no clock pin over 60 ps at TT); port registers pass |
| DRC, LVS, routing, antenna | clean | DRC deck clean on the 140 of 700 windows it ran; LVS (metal traced to pins, no device extraction in the kit) and routing clean; the kit has no antenna rules | DRC deck clean on the 140 of 700 windows it ran; LVS and routing clean |
| Static IR drop | at most 3% per rail | 1.55% VDD, 1.57% VSS, 90 feed points a rail on M9 | 1.55% VDD, 1.57% VSS |
| Power at 850 MHz, workload | figure only | 61.1 mW (estimate: SRAM power is the 3 mW a macro stated) | 61.1 mW (estimate) |
| Placed standard cells | about 47,000 (own band +/- 10%) | **51,996** after the tree and repairs (taps and fill aside) (clock report) | **52,094** (clock report) |
| Utilization over the L | at most 70% placed | 55.5% (clock report) | 55.5% (clock report) |
| Core clock insertion delay | at most 350 ps | **352.8 ps SS**, 263.3 TT, 215.0 FF (clock report) | 345.8 ps SS, 251.2 TT, 207.2 FF (clock report) |
| Core skew, flops and SRAM clock pins | at most 80 ps | **91.6 ps SS**, 65.8 TT, 54.2 FF (clock report) | **92.8 ps SS**, 56.9 TT, 47.4 FF (clock report) |
| Flops within 15 ps of their mean | at most 15 ps | **32.2 SS, 27.8 TT, 27.7 FF** (clock report) | **28.9 SS, 17.6 TT, 20.8 FF** (clock report) |
| SRAM clock lead over the flops' mean | 20 to 40 ps | **51.2 ps SS**, 32.3 TT, 21.9 FF (clock report) | **53.1 ps SS**, 33.0 TT, 21.8 FF (clock report) |
| Hold buffers | under 10% of cell area | 5.69% (clock report) | 5.79% (clock report) |
| SLVT share | at most 32% of cells | 19.6% (clock report) | 19.1% (clock report) |
| Scan shift through all nine chains | every chain intact | 9 chains, 862 shift cycles, pass (scan-sim) | **not run**: the chain report of the placement stage was not copied into the clone with the placement databases, and the script failed on it |
| Four-state run, control outputs after reset | none unknown | pass (four-state) | pass (four-state) |
| Frozen pins and outline | equal to `doc/kmc_pins.csv` | 720 pins, pass (pin-check) | 720 pins, pass (pin-check) |
| Bench coverage | 90% of lines and branches | 100% (523 lines), 100% (253 branches) | 100% (523 lines), 100% (253 branches) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (two known survivors, KMC Specification, section 11.1) | 28 of 30, 20 of 20 |

Misses are in bold. Every figure on a path through an SRAM rests on its
typical-only view, so timing and power there are estimates. The clock
report reads the sign-off run's own extraction, one SPEF a corner.
`runs/signoff.csv` holds the figures of run eco_3 (the repair chain by
hand on tree_1's database); run clean_3's main figures lie within 2% of
them, and its record check passed.

Closed: specification, interface and review table; RTL at full size with
`SCALAR_REGS` = 96, now frozen (below); the testbench's seven runs,
coverage (in CI) and mutants, with the settling time after `rst` and the
age of shadow copies checked; constraints by mode; the L floorplan,
placement, scan chains with buffered scan inputs, clock tree, global and
detailed routing (zero violations), fill and GDS; setup, hold, slew and
capacitance at every corner in both modes; a full `make signoff` from an
empty build folder through the repair chain (run `clean_3`), to its
verdict in both modes, with the scan, four-state, clock, pin and target
scripts.

Open: the one clock pin at 60.7 ps (run clean_4's leaf buffer cleared
it). The tree's balance: insertion, core skew and flop spread at SS, the
flop spread at every corner, and the SRAM lead at SS. The late gated
subtrees hang 20 gates to a net on one buffer after the balance's raise;
the free leaf groups sit about 20 ps early; the SRAM lead shrinks by
29 ps from SS to FF, more than its 20 ps window. The reset distribution
into the scalar register file is the tightest path (+2.1 ps at SS) and
cannot take a repair round's extra buffers (run clean_4). The placed-cell
count (296 over the band). Hand-off views (`make views`) were last
written from the route_2 database. The rows on the notch edge are
removed by a flow hook (`flow/rail_fix.tcl`); the floorplan should stop
them one rail short.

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
| `make signoff` | Builds what is missing, through the repair chain (`FINAL_VARIANT=eco`, the default; `FINAL_VARIANT=base` stops at the routed database), runs `signoff run signoff/kmc.toml` (both modes, every group), then `scan-sim`, `four-state`, `clock-report`, `pin-check` and `targets`; fails if any of them failed |
| `make vt-swap` | Threshold-voltage swap on the routed database, as variant `vt` (no wire changes) |
| `make eco` | Repair round (slew, with routed nets split where the wire sets the slew; setup and hold; unless `ECO_STEPS` leaves some out; port buffers named in `ECO_PORT_BUFFERS`), as variant `eco`: the touched nets are routed with every other wire held (`ECO_ROUTE=held`, the default) or in the database itself (`ECO_ROUTE=incremental`, which the chain uses) |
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
