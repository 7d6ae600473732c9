# ============================================================================
# kmc_command_error.toml : sign-off of the command error ECO
# ============================================================================

include = ["signoff/kmc.limits.toml", "signoff/kmc.common.toml", "signoff/kmc.ring_node.toml"]

# The patched copy of the sources (make command_error-src) and its own
# synthesis with the flow's settings, which equivalence compares with the
# ECO's final netlist.
design = "build/command_error/src/design.json"

[vars]
final = "6_final"

[files]
synth = "build/kmc/flow/results/asap7/kmc/command_error/1_2_yosys.v"
odb   = "build/kmc/flow/results/asap7/kmc/command_error/$final.odb"
gds   = "build/kmc/flow/results/asap7/kmc/command_error/$final.gds"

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
# Frozen release 1.0 layout
# ============================================================================

# The start is the final database of release 1.0 (the repair round's
# output). Fill and decap cells are not compared, so the fill taken out
# under the new cells needs no entry.
[frozen]
start  = "build/kmc/flow/results/asap7/kmc/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_command/error_pending$_SDFFE_PP0P_", "u_command/command_error$_SDFFE_PP0P_"]
reason = "error_pending and command_error are the flag's two new registers and so two new sinks of the clock tree, on the leaf of the command port's ready register"

# ============================================================================
# ECO size, derived in the command error ECO document (section 4)
# ============================================================================

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 68
