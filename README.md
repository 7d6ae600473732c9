# KMC: kernel microcontroller of a stream core

The KMC sequences the SIMD kernels of one stream core. It holds 2,048 words
of 256-bit microcode in sixteen 256x128 SRAMs, fetches one word per cycle,
runs zero-overhead loops including modulo-scheduled loops, waits on eight
stream buffers and on the conditions of 16 clusters, and broadcasts one
instruction of six 40-bit slots per cycle to the cluster array. It is one
flat block on ASAP7 at 850 MHz with an L-shaped outline, instanced eight
times on the die.

Release 1.1 adds a command error flag, bit 18 of the status word, as an
ECO on the routed database of release 1.0.

![Routed layout](runs/command_error_3.png)

The routed layout of release 1.1 (run `command_error_3`, signal layers M2
to M7 of its final GDS) is shown above: the SRAM banks stand in the two
arms and the corner square, and the notch (top right), which holds the
stream buffer block, is empty. The ECO's 17 cells stand beside the command
port logic and the ring's held copy, at x 70 to 97 um, y 103 to 113 um.

## Status: release 1.1 signed off

Release 1.1 is commit `5917fc6`: the ECO's patch, script, sign-off
configuration and records, on top of release 1.0's RTL, constraints and
flow, which are unchanged and locked. Release 1.0 is commit `5893b28`.
An earlier version of this README named `5efc6e8` as release 1.0, but at
that commit `signoff/pending` still listed two own-check misses, and the
release bar passed only with the recorded figures and the empty list of
`5893b28`, whose RTL, constraints and flow equal those of `5efc6e8`.
Release 1.1 is the one commit from whose clean checkout both `make
signoff` and the release bar passed (run `clean_14`); the commits after
`5917fc6` add run records, documentation and the database comparison
(`scripts/odb_digest.py`, `make odb-compare`, and its fault test in `make
ci`), which no build or sign-off step of either release runs. Release 1.0 is likewise
the one commit `5893b28`: on its own clean checkout, run `clean_15` gave
`make signoff` exit 0 (SIGNOFF PASS, 29 groups, record 17 of 17 against
its recorded figures, every own check passing) and then the release bar
PASS (29 groups, record 17 of 17), and its final database had the
reference sha256 `ca1e8721...7bbc` (`runs/clean_15.rst`).

Run `clean_14` is one unbroken `make signoff SIGNOFF_FLAGS=--record` on a
fresh clone of `5917fc6` with an empty build folder (107 minutes, 8
threads, 12 in detailed routing): it built release 1.0 and then the ECO on
its database, and gave **SIGNOFF PASS kmc** (28 groups, record written)
and **SIGNOFF PASS kmc_command_error** (29 groups, lock, frozen and goals
among them), with every own check passing on both databases. In the same
checkout, with the recorded figures and an empty `signoff/pending`, the
release bars `signoff run signoff/kmc_command_error.toml --release` and
`signoff run signoff/kmc.toml -D variant=eco --release` gave **SIGNOFF
PASS** (30 and 29 groups, record 17 of 17 in both)
(`runs/clean_14.rst`). The netlist views' digests (`d92da99cf6634618`,
`e2ab17da522d7da5`), the clock tables by sink group and every recorded
figure equal those of runs `clean_9`, `clean_11` and `command_error_3`,
so the figures below hold for `clean_14`; the tables name the runs that
first gave them. Release 1.0's final database of this run did not equal, byte for byte,
the reference (sha256 `ca1e8721...7bbc`), while run `clean_15` on the same machine
gave the reference again:
from global route on, the flow's databases repeat in content but not
always in bytes. `make odb-compare ODB_A=... ODB_B=...` compares two
databases by content (instances, nets, guides, wires, special nets), and
found every stage database of the two runs equal (`runs/clean_14.rst`,
section 3). The ECO itself was first built and signed off as run
`command_error_3` (`runs/command_error.rst`), where `make
view-check-faults` on the ECO's views also failed all nine bad views as it
must.

The change at the ports is bit 18 of the status word (ring address
0x80), which release 1.0 reads as 0 (KMC Interface, section 7.3). Scan
chain 0 holds 705 flops instead of 703. The outline, pins, pin order,
placement and clock tree of release 1.0 are kept, with the two new
registers as new sinks. The ECO's own figures, from the frozen check of
run `command_error_3`, are listed below with their bounds from the KMC
Command Error ECO, section 7.

| ECO figure | Bound | Run `command_error_3` |
|---|---|---|
| Cells added | at most 20 | 17 (2 registers, 15 gates), in freed fill sites |
| Cells removed, resized, moved | 0 | 0, 0, 0 |
| Nets rerouted | at most 68 | 40 |
| Equivalence with the patched synthesis | proved | 5,893 registers and 589 outputs |

The targets are listed below for both releases.

| Target | Limit | Release 1.0 (run `clean_11`) | Release 1.1 (run `command_error_3`) |
|---|---|---|---|
| Throughput | 1.0 word per cycle, 850 M/s | 1.000, 850 M/s (bench) | 1.000, 850 M/s (bench) |
| Branch loop, condition pins to target pins | at most 7 cycles | 6 cycles (bench `branches`) | 6 cycles |
| Setup, all modes and corners | slack >= 0 | +25.5 ps SS, +174.7 TT, +246.0 FF | +25.7 ps SS, +172.1 TT, +245.9 FF |
| Hold, all modes and corners | slack >= 0 | +10.8 ps SS, +8.7 TT, +5.0 FF | +10.8 ps SS, +8.7 TT, +5.0 FF |
| Slew, capacitance, clock pins, port registers | Liberty, SDC and sign-off limits | pass | pass |
| DRC, LVS, routing | clean | DRC deck clean; LVS (metal traced to pins, no device extraction in the kit) and routing clean; the kit has no antenna rules | the same |
| Static IR drop | at most 3% per rail | 1.56% | 1.56% |
| Power at 850 MHz, workload | figure only | 61.07 mW (estimate: 52.25 mW of it is the SRAMs' typical-only view) | 61.08 mW (estimate, as before) |
| Outline and pins | equal to the frozen table | 349.056 x 199.800 um, L polygon die, 720 pins (pin-check) | equal (pin-check, frozen) |
| Placed standard cells | about 47,000 (own band +/- 10%) | 46,623 | 46,640 |
| Core clock insertion delay | at most 350 ps | 333.2 ps SS, 244.1 TT, 197.6 FF (clock report) | 333.2 ps SS, 244.1 TT, 197.6 FF |
| Core skew, flops and SRAM clock pins | at most 80 ps | 49.7 ps SS, 30.9 TT, 27.4 FF | 49.7 ps SS, 30.9 TT, 27.4 FF |
| Skew split: SRAM lead over the flops' mean | 0 to 35 ps | 14.7 SS, 5.2 TT, 0.2 FF | 14.7 SS, 5.2 TT, 0.2 FF |
| Skew split: late flop spread | at most 30 ps | 23.2 SS, 16.1 TT, 16.6 FF | 23.2 SS, 16.1 TT, 16.6 FF |
| Skew split: SRAM pins' spread | at most 12 ps | 11.8 SS, 9.6 TT, 10.3 FF | 11.8 SS, 9.6 TT, 10.3 FF |
| Hold buffers | under 10% of cell area | 4.79% | 4.79% |
| SLVT share | at most 32% of cells | 17.0% | 17.0% |
| Scan shift through all nine chains | every chain intact | 9 chains, 800 shift cycles | 9 chains, 801 shift cycles (chain 0 705 flops, from the ECO's chain report) |
| Four-state run, outputs after reset | none unknown | pass (`rst` one and three cycles) | pass, on the patched RTL |
| Hand-off views | equal to the block | LEF, GDS boundary, Liberty corners, netlist and SDC pass (view-check) | pass on the ECO's views, models within 0.04 ps of the block at every corner, netlist sha256 `e2ab17da522d7da5` |
| Bench coverage | 90% of lines and branches | 100%, 100% | 100%, 100% (eight runs, `command_error` among them) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 (the same two known survivors) |

Every figure on a path through an SRAM rests on its typical-only view, so
timing and power there are estimates. The clock report reads each sign-off
run's own extraction, one SPEF a corner; `runs/clean_9_clock_groups.csv`
is release 1.0's table by sink group, which run `clean_11` repeated, and
`runs/command_error_3_clock_groups.csv` is release 1.1's (both generated by
`scripts/clock_report.sh`). `runs/signoff.csv` holds the recorded figures
of both configurations. The skew split is derived in the KMC
Specification, section 10.

Closed: everything listed for release 1.0 (specification, interface and
review, RTL, testbench, constraints, floorplan, placement, scan, clock
tree, routing, timing in both modes at every corner, the requirement's
targets, hand-off views and their check, clock report, integration notes),
and for release 1.1 the review of the change (KMC Design Review, section
3), the patch with the model, the bench's `command_error` run, coverage and
mutants on the patched copy, the ECO script, its sign-off configuration
with the frozen release 1.0 layout and size goals, the own checks and
hand-off views on the ECO's database, and one unbroken `make signoff` of
both releases from a clean checkout with both release bars (run
`clean_14`).

Open, with no target missed: the flow's databases do not always repeat
in bytes from global route on (run `clean_14`), though they repeat in
content; the cause inside the global-route stage was not traced. Bit 18 belongs to
the last LAUNCH accepted,
so two LAUNCHes accepted within one refresh bound (1.5 us) can lose the
first one's flag before any read, as the change defines it (KMC Design
Review, findings 31 and 32). The clock tree is the builder's with a balance
after it, not a trunk drawn from the floorplan. The SRAM pins' spread at SS
has 0.2 ps left against 12. Hold at FF is +5.0 ps inside the block, and
flat timing at the top level was not run here (KMC Integration Notes,
section 3). The ECO's wire-destroy loop repeats the one of the release's
repair round (`flow/eco.tcl`), which is frozen with release 1.0.

### RTL freeze

The outline and the pins were frozen with the RTL: bounding box 349.056
x 199.800 um, notch = the top-right quadrant, 174.528 x 99.900 um (x from
174.528, y from 99.900), L area 52,306 um2, core inset 0.54 um on every
edge. Every signal pin's layer and position is in `doc/kmc_pins.csv`
(checked by `make pin-check` in `make signoff`). After freeze, the reset
distribution and the register-file depth were changed for the reasons in
the KMC Design Review, section 2; the outline and the pins did not move.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/kmc.toml --only lock,design,bench,coverage,mutants`,
the same checks of the command error ECO on its patched copy
(`signoff/kmc_command_error.toml`), the flow through placement,
`signoff run --early` on the placed database,
`scripts/check_floorplan.py` on the floorplan and scan targets, and the
database comparison's fault test on the placed database. Other
targets:

| Target | Does |
|---|---|
| `make bench` | Testbench runs on the RTL under `signoff` |
| `make synth floorplan place` | ORFS stages into `build/kmc/flow` |
| `make flow-check` | Floorplan and scan targets on the placed database |
| `make early` | `signoff --early` on the placed database |
| `make cts grt route finish` | Clock tree, routing, fill and GDS |
| `make signoff` | Builds what is missing, through the repair chain (`FINAL_VARIANT=eco`, the default; `FINAL_VARIANT=base` stops at the routed database), runs `signoff run signoff/kmc.toml` (both modes, every group) and `make own-checks`, then builds the command error ECO on that database and runs `make command_error-signoff` and `command_error-checks`; fails if any of them failed |
| `make command_error-src` | Patched copy of the sources in `build/command_error/src` (`eco/command_error/command_error.patch`, cases generated in the copy) |
| `make command_error-synth` | Synthesis of the copy with the flow's settings (variant `command_error`), the netlist that equivalence compares |
| `make command_error` | The ECO script on release 1.0's final database (variant `command_error`), then the flow's final report and GDS |
| `make command_error-signoff command_error-checks` | `signoff run signoff/kmc_command_error.toml`, and the own checks on the ECO's database, chain report and sign-off folder |
| `make own-checks` | `make views`, `scan-sim`, `four-state`, `clock-report`, `pin-check`, `targets` and `view-check` on the files named by the `OWN_` variables, each one even after a miss; fails if any of them failed |
| `make vt-swap` | Threshold-voltage swap on the routed database, as variant `vt` (no wire changes) |
| `make eco` | Repair round (slew, with routed nets split where the wire sets the slew; setup and hold; unless `ECO_STEPS` leaves some out; port buffers named in `ECO_PORT_BUFFERS`), as variant `eco`: the touched nets are routed with every other wire held (`ECO_ROUTE=held`, the default) or in the database itself (`ECO_ROUTE=incremental`, which the chain uses) |
| `make pin-table pin-check pin-check-faults` | Frozen pin table: write, compare, and fail on a moved pin |
| `make views` | Hand-off views (GDS, LEF abstract drawn on the frozen L, Liberty per corner in a session each, netlist, SPEF, SDC) |
| `make view-check view-check-faults` | Views against the pin table, the L, the block's own timing, and the netlist and constraints that sign-off read; and nine bad views that must fail |
| `make flow-check-faults` | Deliberate faults (die, notch, pin order, orientation, chain, layers, reset leaves) that the floorplan check must catch |
| `make scan-sim four-state clock-report targets` | The project's own checks |
| `scripts/clock_report.sh --odb .../5_1_grt.odb` | Clock report on the global-route database and that stage's parasitics, before detailed routing, with its table by sink group (`--groups FILE`) |
| `scripts/clock_probe.tcl` | Global route of a tree database and its clock groups at SS, with or without the tree's non-default rules (usage in its header) |
| `make route-picture` | Picture of the routed GDS |
| `make odb-compare ODB_A=... ODB_B=...` | Two databases compared by content (instances, nets, guides, wires, special nets), for rebuilds that differ in bytes; no sign-off step runs it |
| `make odb-compare-faults` | Three deliberate changes to a database (`DIGEST_ODB`, release 1.0's by default) that the comparison must catch |

The own checks judge release 1.0's files unless the `OWN_` make variables
name those of another configuration, such as an ECO with its own sign-off
configuration and final database. Each configuration needs its own views
and work folder, so that neither run overwrites the other's results. The
variables and their defaults are listed below.

| Variable | Names | Default |
|---|---|---|
| `OWN_ODB` | Final database; the views take the GDS beside it | `build/kmc/flow/results/asap7/kmc/$(FINAL_VARIANT)/6_final.odb` |
| `OWN_CHAINS` | Chain report of that database, as `flow/scan_stitch.tcl` writes it | `build/kmc/flow/reports/asap7/kmc/base/scan_chains.txt` |
| `OWN_SIGNOFF` | Sign-off output folder (parasitics, netlist, effective SDC, bench logs) | `build/signoff/kmc` |
| `OWN_CONFIG` | Sign-off configuration, whose modes name the SDC files of the views | `signoff/kmc.toml` |
| `OWN_DESIGN` | Design file whose RTL the four-state run elaborates (paths from the project root) | `design.json` |
| `OWN_VIEWS` | Hand-off views | `build/kmc/views` |
| `OWN_WORK` | Check outputs (`scan/`, `four_state/`, `clock/`, `targets.txt`) | `build/kmc/checks` |

Any sign-off folder but release 1.0's must hold its parasitics, since the
clock report reads them. Release 1.0's own folder may lack them before its
first sign-off run, and the report then reads the database's SPEF.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | Self-checking testbench, reference model, generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow SDC |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | The project's own checks |
| `eco/` | ECOs on the release 1.0 database: patch, script and make rules of each |
| `signoff/` | Sign-off configurations (release 1.0, the command error ECO, shared settings), locked limits, open items |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records, pictures |

## Tools

Required: `signoff` (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and the ASAP7 platform, Yosys (with `read_slang`), Verilator and
Icarus Verilog. Only SIGNOFF PASS counts as signed off.
