# KMC: kernel microcontroller of a stream core

The KMC sequences the SIMD kernels of one stream core. It holds 2,048 words
of 256-bit microcode in sixteen 256x128 SRAMs, fetches one word per cycle,
runs zero-overhead loops including modulo-scheduled loops, waits on eight
stream buffers and on the conditions of 16 clusters, and broadcasts one
instruction of six 40-bit slots per cycle to the cluster array. It is one
flat block on ASAP7 with an L-shaped outline, instanced eight times on the
die.

![Routed layout of the spare-cell base](runs/spare_4.png)

The routed layout of the spare-cell base (run `spare_4`, signal layers M2
to M7 of its final GDS) is shown above, with its 17 spare clusters
outlined in cyan. The SRAM banks stand in the two arms and the corner
square, and the notch (top right), which holds the stream buffer block,
is empty.

## Releases

Each release is one commit from whose clean checkout `make signoff`
built and judged it. The releases are listed below.

| Release | Commit | Function | `clk` | Verdict | Run |
|---|---|---|---|---|---|
| 1.0 | `5893b28` | Release 1.0 | 850 MHz (1.176 ns) | SIGNOFF PASS, release bar PASS | `clean_15` |
| 1.1 | `5917fc6` | 1.0 with the command error flag (bit 18 of the status word), an ECO on 1.0's routed database | 850 MHz | SIGNOFF PASS, release bar PASS | `clean_14` |
| 1.2, grade `speed_950` | `4de76e7` | 1.1's, on 1.1's outline, pins, pin order and LEF abstract | 950.6 MHz (1.052 ns) | SIGNOFF OPEN (bench, coverage, mutants, gate simulation), not signed off | `clean_16` |
| 1.2.1, grade `speed_950` | `f0b119d` | 1.2's; the testbench's ring probe is decidable at any `clk` period | 950.6 MHz (1.052 ns) | SIGNOFF PASS for all three configurations, release bars PASS | `clean_17` |
| 1.3, base `spare` | `dc4d8e1` | 1.1's with ring writes held across a core reset, built anew with 17 clusters of spare cells, on 1.1's outline, pins, pin order and LEF abstract | 850 MHz | SIGNOFF PASS, release bar PASS | `clean_20` |
| 1.3.1, ECO `launch_wait` | `dc4d8e1` | 1.3's with the launch wait flag (bit 19 of the status word), from spare cells on metal alone | 850 MHz | SIGNOFF PASS, release bar PASS | `clean_20` |

The grade is a new implementation of release 1.1's RTL from synthesis on
its floorplan: netlist, placement, scan chains, clock tree and timing
views are its own (KMC Specification, section 12). Release 1.2 was not
signed off, because the testbench's resets run stopped at 1.052 ns. One
byte of its ring probe landed within 10 ps of a `clk` edge, where the
bench cannot predict the synchronizer's outcome. In release 1.2.1 the
bench lengthens one `ring_clk` phase of the probe's write, so that the
byte is taken half a `clk` period from a `clk` edge at any period (KMC
Specification, section 11.2). The design, constraints and layouts are
release 1.2's, and the netlist digests and recorded figures are
unchanged. Run `clean_17` signed off all three configurations from one
clean checkout with every own check passing, and the three release bars
(`signoff run ... --release`) passed on the same clone.

Release 1.3 is the base for the next mask set: release 1.1's function,
with ring writes held across a core reset, implemented again from
synthesis with spare cells placed among the logic (KMC Specification,
section 13). A ring write that reaches the core during a core reset is
answered as taken and lost by releases 1.0 to 1.2.1. From release 1.3 it
is refused, or written once after the reset (KMC Interface, sections 7.4
and 9), by the ring write patch of the base's copy
(`spare/ring_write.patch`). Release 1.3.1 proves the spare plan by a
change of metal alone on the base's routed database (KMC Launch Wait
ECO), and carries the same ring node. Release 1.3 is the first
signed-off release that carries the mended ring node. Run `clean_20`, one
`make signoff` from a clean clone of commit `dc4d8e1`, built and signed
off both with every step passing, and both release bars passed on the
same clone (`runs/clean_20.rst`). No script or patch of an earlier ECO
was made unnecessary by the new layout.

![Routed layout of the launch wait ECO](runs/launch_wait.png)

The routed layout of release 1.3.1 (run `clean_20`, signal layers M2 to
M7 of its final GDS) is shown above: the 17 spare clusters in cyan, the 15
spares that the ECO used in red, and the boxes of the nets it touched in
white.

## Targets

The targets of the requirements are listed below for release 1.1, the
grade, the spare-cell base and its ECO. Release 1.1's figures are from run
`command_error_3`, which `clean_14` repeated, the grade's from run
`clean_16`, which `clean_17` repeated to the recorded digits, the base's
from run `spare_4` and the ECO's from run `lw_16`, both of which run
`clean_20` (commit `dc4d8e1`) repeated to the recorded digits, with the
same clock tables.

| Target | Limit | Release 1.1 | Grade `speed_950` | Base `spare` (1.3) | ECO `launch_wait` (1.3.1) |
|---|---|---|---|---|---|
| `clk` period | 1.176 ns; grade 1.052 ns | 1.176 ns | 1.052 ns | 1.176 ns | 1.176 ns |
| Throughput | 1 broadcast per cycle | 1.000, 850 M/s (bench) | 1.000, 950.6 M/s (bench at 1.052 ns) | 1.000, 850 M/s (bench) | 1.000, 850 M/s (bench) |
| Branch loop, condition pins to target pins | at most 7 cycles | 6 cycles | 6 cycles (same RTL) | 6 cycles (same RTL) | 6 cycles (same RTL) |
| Setup, all modes and corners | slack >= 0 | +25.7 ps SS, +172.1 TT, +245.9 FF | +14.6 ps SS, +147.4 TT, +209.8 FF | +26.5 ps SS, +201.8 TT, +258.9 FF | +26.5 ps SS, +179.1 TT, +238.9 FF |
| Hold, all modes and corners | slack >= 0 | +10.8 ps SS, +8.7 TT, +5.0 FF | +12.6 ps SS, +10.7 TT, +5.2 FF | +13.4 ps SS, +9.2 TT, +5.1 FF | +13.7 ps SS, +9.2 TT, +5.0 FF |
| Slew, capacitance, clock pins, port registers | Liberty, SDC and sign-off limits | pass | pass | pass | pass |
| DRC, LVS, routing | clean | deck clean; LVS (metal traced to pins) and routing clean | the same | the same | the same |
| Static IR drop | at most 3% per rail | 1.56% | 1.56% | 1.56% | 1.56% (run `clean_20`) |
| Power, workload | figure only | 61.08 mW at 850 MHz (estimate) | 62.31 mW at 950.6 MHz (estimate) | 61.00 mW at 850 MHz (estimate) | 61.00 mW at 850 MHz (estimate) |
| Outline, pins, pin order | equal to release 1.1's | frozen table | equal (pin-check, frozen check against 1.1's database) | equal (pin-check, frozen check against 1.1's database) | equal to the base's (frozen check) |
| Placed standard cells | about 47,000 (+/- 10%) | 46,640 | 46,470 | 46,161, spares included | 46,161, equal to the base's |
| Core clock insertion delay | at most 350 ps | 333.2 SS, 244.1 TT, 197.6 FF | 341.3 SS, 249.4 TT, 200.4 FF | 328.8 SS, 242.3 TT, 194.2 FF | 328.8 SS, 242.3 TT, 194.2 FF (the base's tree) |
| Core skew, flops and SRAM clock pins | at most 80 ps | 49.7 SS, 30.9 TT, 27.4 FF | 63.4 SS, 38.5 TT, 31.9 FF | 45.7 SS, 30.9 TT, 25.0 FF | 45.7 SS, 30.9 TT, 25.0 FF |
| Skew split: SRAM lead, late flop spread, SRAM spread (SS) | 0 to 35, 30, 12 ps | 14.7, 23.2, 11.8 | 30.0, 27.1, 4.7 | 21.3, 18.9, 5.6; lead 11.8 at TT, 6.9 at FF | 21.3, 18.9, 5.6; lead 11.8 at TT, 6.9 at FF (the base's tree) |
| Flops' mean of `clk`, SS / TT / FF | within 10 ps of release 1.1's | 310.1 / 228.0 / 181.0 | 314.2 / 232.0 / 185.5 (+4.1, +4.0, +4.5) | 309.9 / 227.8 / 181.1 (-0.2, -0.2, +0.1) | 309.9 / 227.8 / 181.1 (-0.2, -0.2, +0.1) |
| Flops' mean of `ring_clk`, SS / TT / FF | within 10 ps of release 1.1's | 133.0 / 99.9 / 81.3 | 135.6 / 103.3 / 84.9 (+2.6, +3.4, +3.6) | 130.5 / 97.8 / 79.4 (-2.5, -2.1, -1.9) | 130.3 / 97.6 / 79.3 (-2.7, -2.3, -2.0) |
| Hold buffers | under 10% of cell area | 4.79% | 5.07% | 4.37% | the base's (no cell added) |
| SLVT share | at most 32% of cells | 17.0% | 18.6% | 15.6% | the base's |
| Scan shift | every chain intact | 9 chains, 801 cycles | 9 chains (8 of 704 flops, 253 on ring_clk), 800 cycles | 9 chains (708 and 709 flops, 257 on ring_clk), 805 cycles | the base's chains, 805 cycles |
| Four-state run, outputs after reset | none unknown | pass | pass | pass (RTL, no spares in it) | pass (RTL) |
| Hand-off views | equal to the block | pass | pass (netlist `84f7fedcc2715500`) | pass | pass |
| Bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 100%, 100%; 28 of 30, 20 of 20 | pass (run `clean_17`); 100%, 100%; 28 of 30, 20 of 20 | pass, 8 runs, the resets run with 21 ring writes around core resets; 100%, 100%; 28 of 30, 20 of 20 | pass (run `lw_16`); 100%, 100%; 28 of 30, 20 of 20 |
| Gate simulation | every run on both netlists | pass | pass (run `clean_17`) | pass | pass (18 of 18) |
| Equivalence with the synthesized netlist | proved | pass | pass | pass | pass (5,926 registers, status queue under the base's names) |
| Spare cells | at most 2% of cell area; every register within reach of a cluster of its clock | - | - | 17 clusters, 446 cells, 0.95%; farthest register 35.6 um (clk, reach 40), 94.9 um (ring_clk, reach 100) | 14 gates and 1 flop of clusters 0, 8 and 9 used, within 38.7 um |
| Layers changed | ECO: none from V5 up, no front-end layer | - | - | new mask set | M2 to M5 and V1 to V4; nothing from V5 up, no cell (frozen check) |

Figures on a path through an SRAM rest on its typical-only view, so
timing and power there are estimates. The clock figures are from the
clock report on each sign-off run's own extraction
(`scripts/clock_report.sh`); `runs/clean_16_clock_groups.csv` is the
grade's table by sink group and `runs/spare_4_clock_groups.csv` the
base's. `runs/signoff.csv` holds the recorded figures of the five
configurations.

## Status

The figures in this file come from the runs named with them. Releases
1.0 to 1.2.1 are as run `clean_17` built them at commit `f0b119d`; runs
`clean_19` and `clean_20` built them again with every recorded figure
equal and release 1.0's final database byte for byte. Releases 1.3 and
1.3.1 are as run `clean_20` built them at commit `dc4d8e1`: one `make
signoff` from a clean clone beside the work tree in which every step
passed, with the lock check in every configuration, and both release bars
passed on the same clone (`runs/clean_20.rst`). Their figures equal those
recorded from runs `spare_4` and `lw_16`, and `signoff/pending` is empty.

Closed for the spare-cell base (release 1.3): its own copy with release
1.1's patch and the ring write patch, which refuses a ring write while
the core is in reset and writes a taken one once after it; the resets
run's 21 writes around 400-edge resets, which fail on release 1.1's node
(fault `ring_write_old_node`, 10 errors) and pass with the patch at
1.000, 1.176 and 1.300 ns; the spare stage and its checks (17 clusters,
446 cells, 0.95% of cell area, every register in reach, every spare
unchanged at every saved stage, six fault cases failing as they must);
SIGNOFF PASS of `kmc_spare` and its release bar; every own check, 20 of
20 targets among them, with the SRAM lead at 21.3, 11.8 and 6.9 ps at
SS, TT and FF (KMC Specification, section 10: each bank balanced against
one goal at the tree, and each bank's clock buffers sized on sign-off's
extraction in the repair round) and both clocks' flops' means within 2.5
ps of release 1.1's.

Closed for the launch wait ECO (release 1.3.1) on the base: the RTL,
model and bench patch on the base's copy (bench, coverage 100%, mutants
28 of 30 and 20 of 20, the fault without bit 19 caught); the change made
from 14 gates and one flop on M2 to M5, with one detailed route in the
ECO's session and the next in a session of its own
(`eco/launch_wait/launch_wait_route.tcl`, KMC Launch Wait ECO, section
4); SIGNOFF PASS of `kmc_launch_wait`, the frozen check among them, and
its release bar; every own check, 20 of 20 targets among them, with the
base's SRAM lead of 21.3, 11.8 and 6.9 ps.

Open:

- The `make` rules redo a configuration's source copy by date, and the
  copy then counts as newer than layouts built from it, so in a work
  folder whose sources were edited after a layout, a target that names
  that layout as an order-only prerequisite can start its chain again.
  A clean checkout is not affected.

The `.ci/run` passed with an empty HOME on a clean clone of commit
`62f5454` in 1,055 s; the commits after it change only the README.

Open from earlier releases: the grade's latency window at SS has 5.5 ps
left of 10, its SRAM lead stands at 30.0 of 35 ps and its late flop spread
at 27.1 of 30 ps. Hold at FF is +5.2 ps inside the grade and was not timed
flat at a top level (KMC Integration Notes, section 3). Release 1.0's
database rebuilds in content but not always in bytes from global route
on: run `clean_14`'s rebuild differed from the reference in bytes and
equalled it in content (`make odb-compare`), and runs `clean_15`,
`clean_19` and `clean_20` rebuilt it byte for byte. Release 1.1 is an ECO on all layers with no
spare cells, so it needs a full mask set. The findings 31 and 32 of
release 1.1 (two LAUNCHes within one refresh bound) stand as the change
defines them.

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
(`signoff/kmc_command_error.toml`), of the grade's copy
(`signoff/kmc_speed_950.toml`) and of the launch wait ECO's copy
(`signoff/kmc_launch_wait.toml`) and of the spare-cell base's copy
(`signoff/kmc_spare.toml`), the period sweep of the grade's bench and
its fault case, the fuzz-free dry runs of release 1.1's patch and of the
three patches in order with their fault cases, the renaming's fault case, the copy path check and its fault
case, the flow through placement for release 1.0, the grade and the
spare-cell base side by side with `signoff --early`, the floorplan check
and the stage check of the grade, `scripts/check_floorplan.py` on the
floorplan and scan targets, the spare check on the placed base and its six
fault cases, and the database comparison's fault test on the placed
database. Other targets:

| Target | Does |
|---|---|
| `make bench` | Testbench runs on the RTL under `signoff` |
| `make synth floorplan place` | ORFS stages into `build/kmc/flow` |
| `make flow-check` | Floorplan and scan targets on the placed database |
| `make early` | `signoff --early` on the placed database |
| `make cts grt route finish` | Clock tree, routing, fill and GDS |
| `make signoff` | Builds release 1.0's repair chain (`FINAL_VARIANT=eco`) beside the spare-cell base's chain and then the grade's, runs `signoff run signoff/kmc.toml` and `make own-checks`, builds the command error ECO on release 1.0's database, then the sign-off and own checks of that ECO, of the grade and of the base, and last the launch wait ECO on the base with its sign-off and own checks; fails if any step failed. The release bars are run after it, one at a time, since three side by side ran the machine out of memory |
| `make command_error-src` | Patched copy of the sources in `build/command_error/src` (`eco/command_error/command_error.patch`, cases generated in the copy) |
| `make command_error-synth` | Synthesis of the copy with the flow's settings (variant `command_error`), the netlist that equivalence compares |
| `make command_error` | The ECO script on release 1.0's final database (variant `command_error`), then the flow's final report and GDS |
| `make command_error-signoff command_error-checks` | `signoff run signoff/kmc_command_error.toml`, and the own checks on the ECO's database, chain report and sign-off folder |
| `make speed_950-src` | The grade's copy in `build/speed_950/src`: release 1.1's patched copy, the constraints and `grades/speed_950/speed_950.patch` |
| `make speed_950-bench` | Bench, coverage and mutants of the grade's copy at 1.052 ns |
| `make speed_950-sweep` | Every run of the grade's copy at 14 `clk` periods from 1.000 to 1.300 ns (`scripts/ring_sweep.sh`), with the distance of each ring probe's byte 5 from the nearest `clk` edge |
| `make speed_950-sweep-faults` | The same sweep on a fresh copy without the probe's stretch, which must fail on the guard at 1.052 ns and at two other periods at least |
| `make command_error-patch-check command_error-patch-check-faults` | Release 1.1's patch applied to a fresh copy of the tree with `--dry-run --fuzz=0`, which must pass with offsets only; and on a copy with one context line changed, which must fail |
| `make speed_950-place speed_950-early speed_950-flow-check` | The grade through placement in `build/speed_950/flow`, `signoff --early` and the floorplan check on it |
| `make speed_950` | The grade's chain: routed database (variant `speed_950`), pre-repair timing (`build/signoff/speed_950_pre_eco`), swap (`speed_950_vt`) and repair round (`speed_950_eco`), at 7 threads |
| `make speed_950-signoff speed_950-checks` | `signoff run signoff/kmc_speed_950.toml`, the own checks on the grade's files with the latency compared with release 1.1's table, the stage check and the period sweep |
| `make speed_950-sdc-check speed_950-sdc-check-faults` | The 1,052 ps period and the copy's constraints in every stage's SDC and log; and the check run on release 1.0's placement, which must fail |
| `make speed_950-clock-faults` | A latency table 11 ps off, which the comparison must fail |
| `make spare-src spare-copy-check` | The base's copy in `build/spare/src` (release 1.1's patch and `spare/ring_write.patch` on the repository's sources, without fuzz), and the check that it names no other configuration's folder |
| `make spare-bench` | Bench, coverage and mutants of the base's copy, whose resets run holds the ring writes around core resets |
| `make spare-place spare-early spare-flow-check` | The spare-cell base through placement in `build/spare/flow`, with its spare stage (`spare/spare_cells.tcl`), `signoff --early` and the floorplan check on it |
| `make spare-check spare-check-faults` | Spares of a base database (`SPARE_ODB`, the final one by default) against the stage's listing, and reach and area; and six edited databases that must fail it |
| `make spare` | The base's chain: routed database (variant `spare`), pre-repair timing, swap (`spare_vt`) and repair round (`spare_eco`), at 7 threads |
| `make spare-signoff spare-checks` | `signoff run signoff/kmc_spare.toml`, the own checks on the base's files with the latency compared with release 1.1's table, and the spare check |
| `make launch_wait-src launch_wait-bench` | The ECO's copy in `build/launch_wait/src` (the base's two patches, then `eco/launch_wait/launch_wait.patch`), and its bench, coverage and mutants |
| `make launch_wait-copy-check-faults launch_wait-patch-check launch_wait-patch-check-faults` | A copy of release 1.1's copy, which the path check must fail; the three patches in order on a fresh tree without fuzz, and with a changed context line, which must fail |
| `make launch_wait-synth launch_wait` | Synthesis of the ECO's copy (variant `launch_wait` in `build/launch_wait/flow`) with the status queue's registers given the base's names (`eco/launch_wait/register_names.py`), and the ECO script on the base's final database, connecting spares only, outside the clusters in the macro halo, and routing on M2 to M5 |
| `make launch_wait-names-fault` | The renaming run on the base's own netlist, which has no wide rows and must fail |
| `make launch_wait-signoff launch_wait-checks` | `signoff run signoff/kmc_launch_wait.toml`, and the own checks on the ECO's database |
| `make spare-picture launch_wait-picture` | Pictures of the routed base with its clusters marked, and of the ECO with its spares and nets marked |
| `scripts/path_classes.tcl` | Failing setup endpoints at SS grouped by start and end unit, with each class's worst path (usage in its header) |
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
| `eco/` | ECOs on a released database (release 1.0 and the spare-cell base): patch, script and make rules of each |
| `grades/` | Speed grades of release 1.1: patch, ORFS configuration and make rules of each |
| `spare/` | The spare-cell base: ORFS configuration, ring write patch, spare stage, copy and make rules |
| `signoff/` | Sign-off configurations (release 1.0, the command error ECO, the grade, the spare-cell base, the launch wait ECO, shared settings), locked limits, open items |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records, pictures |

## Tools

Required: `signoff` (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and the ASAP7 platform, Yosys (with `read_slang`), Verilator and
Icarus Verilog. Only SIGNOFF PASS counts as signed off.
