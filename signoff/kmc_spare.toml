# ============================================================================
# kmc_spare.toml : sign-off of the spare-cell base
# ============================================================================

include = ["signoff/kmc.limits.toml", "signoff/kmc.common.toml", "signoff/kmc.ring_write.toml"]

# The base's copy (make spare-src): release 1.1's sources with the ring
# write patch. -D
# variant=spare judges the routed database before the swap and the repair
# round (the pre-repair timing run of make spare).
design = "build/spare/src/design.json"

[vars]
final = "6_final"
variant = "spare_eco"

[files]
synth = "build/spare/flow/results/asap7/kmc/spare/1_2_yosys.v"
odb   = "build/spare/flow/results/asap7/kmc/$variant/$final.odb"
gds   = "build/spare/flow/results/asap7/kmc/$variant/$final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kmc_func.sdc", "constraints/kmc_flow.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kmc_shift.sdc", "constraints/kmc_flow.sdc"]

# ============================================================================
# Outline and pins of release 1.1
# ============================================================================

# The base is placed, stitched and clocked anew with its spare cells, so
# only what a die floorplanned for release 1.1 sees of the block is kept.
[frozen]
start  = "build/kmc/flow/results/asap7/kmc/command_error/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the base is a new implementation of release 1.1's RTL and the ring write patch from synthesis with spare cells placed after global placement, so its placement, scan chains and clock tree are its own; a die built for release 1.1 takes it on the same outline, pins and pin order"

# ============================================================================
# Faults
# ============================================================================

# Sign-off runs the bench of the base's copy, so the build remakes the copy
# from the patched ring write patch.
[[fault]]
name  = "ring_write_old_node"
patch = "tests/cases/ring_write_old_node.patch"
build = "make -B spare-src"
fails = "bench"
