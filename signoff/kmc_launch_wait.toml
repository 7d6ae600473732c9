# ============================================================================
# kmc_launch_wait.toml : sign-off of the launch wait metal-only ECO
# ============================================================================

include = ["signoff/kmc.limits.toml", "signoff/kmc.common.toml", "signoff/kmc.ring_write.toml"]

# The ECO's copy (make launch_wait-src): the base's two patches and the
# ECO's own on the repository's sources, and its synthesis with the flow's
# settings, which equivalence compares with the ECO's final netlist. The
# synthesis writes the status queue as two rows of 64 bits, so the netlist
# that equivalence reads carries the base's names of four rows of 32
# (eco/launch_wait/register_names.py).
design = "build/launch_wait/src/design.json"

[vars]
final = "6_final"

[files]
synth = "build/launch_wait/flow/results/asap7/kmc/launch_wait/1_2_yosys_names.v"
odb   = "build/launch_wait/flow/results/asap7/kmc/launch_wait/$final.odb"
gds   = "build/launch_wait/flow/results/asap7/kmc/launch_wait/$final.gds"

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
# Frozen spare-cell base
# ============================================================================

# The start is the base's final database. Only spare cells are connected,
# on M2 to M5, so the cells, the fill, the clock tree and every wire and
# via from V5 up stay as they are.
[frozen]
start  = "build/spare/flow/results/asap7/kmc/spare_eco/6_final.odb"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the launch wait flag is a metal-only change made from the base's spare cells, routed on M2 to M5"

# ============================================================================
# ECO size
# ============================================================================

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# ============================================================================
# Faults
# ============================================================================

# Sign-off runs the bench of the ECO's copy, so the build remakes the copy
# from the patched ECO patch.
[[fault]]
name  = "launch_wait_no_bit19"
patch = "tests/cases/launch_wait_no_bit19.patch"
build = "make -B launch_wait-src"
fails = "bench"
