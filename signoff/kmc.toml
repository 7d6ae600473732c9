# ============================================================================
# kmc.toml : kmc sign-off configuration, release 1.0
# ============================================================================

include = ["signoff/kmc.limits.toml", "signoff/kmc.common.toml", "signoff/kmc.ring_node.toml"]
design = "design.json"

# The routed database is the final one. -D final=5_1_grt judges the logic
# of an earlier stage while routing runs. -D variant=vt judges the
# threshold-voltage swap on the routed database (make vt-swap), and
# -D variant=eco the repair round after it (make eco).
[vars]
final = "6_final"
variant = "base"

[files]
synth = "build/kmc/flow/results/asap7/kmc/base/1_2_yosys.v"
odb   = "build/kmc/flow/results/asap7/kmc/$variant/$final.odb"
gds   = "build/kmc/flow/results/asap7/kmc/$variant/$final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kmc_func.sdc", "constraints/kmc_flow.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kmc_shift.sdc", "constraints/kmc_flow.sdc"]
