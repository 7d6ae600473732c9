# ============================================================================
# kmc_speed_950.toml : sign-off of the 950 MHz speed grade
# ============================================================================

include = ["signoff/kmc.limits.toml", "signoff/kmc.common.toml", "signoff/kmc.ring_node.toml"]

# The grade's copy (make speed_950-src): release 1.1's sources with the
# clk period at 1.052 ns in its design file and flow SDC.
design = "build/speed_950/src/design.json"

# -D variant=speed_950 judges the routed database before the swap and the
# repair round (the pre-repair timing run of make speed_950).
[vars]
final = "6_final"
variant = "speed_950_eco"

[files]
synth = "build/speed_950/flow/results/asap7/kmc/speed_950/1_2_yosys.v"
odb   = "build/speed_950/flow/results/asap7/kmc/$variant/$final.odb"
gds   = "build/speed_950/flow/results/asap7/kmc/$variant/$final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["build/speed_950/src/constraints/kmc_func.sdc", "build/speed_950/src/constraints/kmc_flow.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/speed_950/src/constraints/kmc_shift.sdc", "build/speed_950/src/constraints/kmc_flow.sdc"]

# ============================================================================
# Outline and pins of release 1.1
# ============================================================================

# The grade is placed, stitched and clocked anew, so only what a die
# floorplanned for release 1.1 sees of the block is kept.
[frozen]
start  = "build/kmc/flow/results/asap7/kmc/command_error/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new implementation from synthesis at the 1.052 ns period, so its placement, scan chains and clock tree are its own; a die built for release 1.1 takes it on the same outline, pins and pin order"

# ============================================================================
# Period and rate of the grade
# ============================================================================

[[goal]]
figure = "period_ns"
max = 1.052

[[goal]]
figure = "grade_rate_mhz"
value = "bench_broadcasts_per_cycle * 1000 / period_ns"
min = 950

# ============================================================================
# Faults
# ============================================================================

# Sign-off runs the bench of the grade's copy, so the build remakes the
# copy from the patched root bench.
[[fault]]
name  = "bench_no_stretch"
patch = "tests/cases/bench_no_stretch.patch"
build = "make -B speed_950-src"
fails = "bench"
