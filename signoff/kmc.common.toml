# ============================================================================
# kmc.common.toml : sign-off settings shared by release 1.0 and its ECOs
# ============================================================================

[[macro]]
name = "fakeram_256x128"

# ============================================================================
# Power
# ============================================================================

# Feed points stand for the bumps over the block, on a 40 um grid. Each
# bump feeds the nearest M9 strap of its net at three points along its
# 16 um pad (flow/ir_sources.tcl). Every SRAM is charged 3 mW.
[power]
macro_mw.fakeram_256x128 = 3.0
sources.VDD = [
  ["M9", 29.340, 14.000],
  ["M9", 29.340, 20.000],
  ["M9", 29.340, 26.000],
  ["M9", 29.340, 54.000],
  ["M9", 29.340, 60.000],
  ["M9", 29.340, 66.000],
  ["M9", 29.340, 94.000],
  ["M9", 29.340, 100.000],
  ["M9", 29.340, 106.000],
  ["M9", 29.340, 134.000],
  ["M9", 29.340, 140.000],
  ["M9", 29.340, 146.000],
  ["M9", 29.340, 174.000],
  ["M9", 29.340, 180.000],
  ["M9", 29.340, 186.000],
  ["M9", 50.940, 14.000],
  ["M9", 50.940, 20.000],
  ["M9", 50.940, 26.000],
  ["M9", 50.940, 54.000],
  ["M9", 50.940, 60.000],
  ["M9", 50.940, 66.000],
  ["M9", 50.940, 94.000],
  ["M9", 50.940, 100.000],
  ["M9", 50.940, 106.000],
  ["M9", 50.940, 134.000],
  ["M9", 50.940, 140.000],
  ["M9", 50.940, 146.000],
  ["M9", 50.940, 174.000],
  ["M9", 50.940, 180.000],
  ["M9", 50.940, 186.000],
  ["M9", 94.140, 14.000],
  ["M9", 94.140, 20.000],
  ["M9", 94.140, 26.000],
  ["M9", 94.140, 54.000],
  ["M9", 94.140, 60.000],
  ["M9", 94.140, 66.000],
  ["M9", 94.140, 94.000],
  ["M9", 94.140, 100.000],
  ["M9", 94.140, 106.000],
  ["M9", 94.140, 134.000],
  ["M9", 94.140, 140.000],
  ["M9", 94.140, 146.000],
  ["M9", 94.140, 174.000],
  ["M9", 94.140, 180.000],
  ["M9", 94.140, 186.000],
  ["M9", 137.340, 14.000],
  ["M9", 137.340, 20.000],
  ["M9", 137.340, 26.000],
  ["M9", 137.340, 54.000],
  ["M9", 137.340, 60.000],
  ["M9", 137.340, 66.000],
  ["M9", 137.340, 94.000],
  ["M9", 137.340, 100.000],
  ["M9", 137.340, 106.000],
  ["M9", 137.340, 134.000],
  ["M9", 137.340, 140.000],
  ["M9", 137.340, 146.000],
  ["M9", 137.340, 174.000],
  ["M9", 137.340, 180.000],
  ["M9", 137.340, 186.000],
  ["M9", 180.540, 14.000],
  ["M9", 180.540, 20.000],
  ["M9", 180.540, 26.000],
  ["M9", 180.540, 54.000],
  ["M9", 180.540, 60.000],
  ["M9", 180.540, 66.000],
  ["M9", 223.740, 14.000],
  ["M9", 223.740, 20.000],
  ["M9", 223.740, 26.000],
  ["M9", 223.740, 54.000],
  ["M9", 223.740, 60.000],
  ["M9", 223.740, 66.000],
  ["M9", 266.940, 14.000],
  ["M9", 266.940, 20.000],
  ["M9", 266.940, 26.000],
  ["M9", 266.940, 54.000],
  ["M9", 266.940, 60.000],
  ["M9", 266.940, 66.000],
  ["M9", 310.140, 14.000],
  ["M9", 310.140, 20.000],
  ["M9", 310.140, 26.000],
  ["M9", 310.140, 54.000],
  ["M9", 310.140, 60.000],
  ["M9", 310.140, 66.000],
  ["M9", 331.740, 14.000],
  ["M9", 331.740, 20.000],
  ["M9", 331.740, 26.000],
  ["M9", 331.740, 54.000],
  ["M9", 331.740, 60.000],
  ["M9", 331.740, 66.000],
]
sources.VSS = [
  ["M9", 26.140, 14.000],
  ["M9", 26.140, 20.000],
  ["M9", 26.140, 26.000],
  ["M9", 26.140, 54.000],
  ["M9", 26.140, 60.000],
  ["M9", 26.140, 66.000],
  ["M9", 26.140, 94.000],
  ["M9", 26.140, 100.000],
  ["M9", 26.140, 106.000],
  ["M9", 26.140, 134.000],
  ["M9", 26.140, 140.000],
  ["M9", 26.140, 146.000],
  ["M9", 26.140, 174.000],
  ["M9", 26.140, 180.000],
  ["M9", 26.140, 186.000],
  ["M9", 69.340, 14.000],
  ["M9", 69.340, 20.000],
  ["M9", 69.340, 26.000],
  ["M9", 69.340, 54.000],
  ["M9", 69.340, 60.000],
  ["M9", 69.340, 66.000],
  ["M9", 69.340, 94.000],
  ["M9", 69.340, 100.000],
  ["M9", 69.340, 106.000],
  ["M9", 69.340, 134.000],
  ["M9", 69.340, 140.000],
  ["M9", 69.340, 146.000],
  ["M9", 69.340, 174.000],
  ["M9", 69.340, 180.000],
  ["M9", 69.340, 186.000],
  ["M9", 90.940, 14.000],
  ["M9", 90.940, 20.000],
  ["M9", 90.940, 26.000],
  ["M9", 90.940, 54.000],
  ["M9", 90.940, 60.000],
  ["M9", 90.940, 66.000],
  ["M9", 90.940, 94.000],
  ["M9", 90.940, 100.000],
  ["M9", 90.940, 106.000],
  ["M9", 90.940, 134.000],
  ["M9", 90.940, 140.000],
  ["M9", 90.940, 146.000],
  ["M9", 90.940, 174.000],
  ["M9", 90.940, 180.000],
  ["M9", 90.940, 186.000],
  ["M9", 134.140, 14.000],
  ["M9", 134.140, 20.000],
  ["M9", 134.140, 26.000],
  ["M9", 134.140, 54.000],
  ["M9", 134.140, 60.000],
  ["M9", 134.140, 66.000],
  ["M9", 134.140, 94.000],
  ["M9", 134.140, 100.000],
  ["M9", 134.140, 106.000],
  ["M9", 134.140, 134.000],
  ["M9", 134.140, 140.000],
  ["M9", 134.140, 146.000],
  ["M9", 134.140, 174.000],
  ["M9", 134.140, 180.000],
  ["M9", 134.140, 186.000],
  ["M9", 177.340, 14.000],
  ["M9", 177.340, 20.000],
  ["M9", 177.340, 26.000],
  ["M9", 177.340, 54.000],
  ["M9", 177.340, 60.000],
  ["M9", 177.340, 66.000],
  ["M9", 220.540, 14.000],
  ["M9", 220.540, 20.000],
  ["M9", 220.540, 26.000],
  ["M9", 220.540, 54.000],
  ["M9", 220.540, 60.000],
  ["M9", 220.540, 66.000],
  ["M9", 263.740, 14.000],
  ["M9", 263.740, 20.000],
  ["M9", 263.740, 26.000],
  ["M9", 263.740, 54.000],
  ["M9", 263.740, 60.000],
  ["M9", 263.740, 66.000],
  ["M9", 306.940, 14.000],
  ["M9", 306.940, 20.000],
  ["M9", 306.940, 26.000],
  ["M9", 306.940, 54.000],
  ["M9", 306.940, 60.000],
  ["M9", 306.940, 66.000],
  ["M9", 328.540, 14.000],
  ["M9", 328.540, 20.000],
  ["M9", 328.540, 26.000],
  ["M9", 328.540, 54.000],
  ["M9", 328.540, 60.000],
  ["M9", 328.540, 66.000],
]

# ============================================================================
# Port budgets beyond the limits
# ============================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name      = ["rst", "ring_rst"]
modes     = ["func"]
input_pct = [0, 50]

# In shift every port keeps its functional share of the 10 ns period, which
# is 40% at the least.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ============================================================================
# Netlist structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["cmd_in_data[39]", "cmd_in_data[40]", "cmd_in_data[41]", "cmd_in_data[42]",
          "cmd_in_data[43]", "cmd_in_data[44]", "cmd_in_data[45]", "cmd_in_data[46]",
          "cmd_in_data[47]", "cmd_in_data[48]", "cmd_in_data[49]", "cmd_in_data[50]",
          "cmd_in_data[51]", "cmd_in_data[52]", "cmd_in_data[53]", "cmd_in_data[54]",
          "cmd_in_data[55]", "cmd_in_data[56]", "cmd_in_data[57]", "cmd_in_data[58]",
          "cmd_in_data[59]"]
reason = "bits 59:39 of a command belong to no command's fields and are ignored (KMC Interface, section 3.2)"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by placement, so the RTL has only the ports with scan_out tied low"

# ============================================================================
# Clock-domain crossings
# ============================================================================

# The ring write acknowledge differs between the ring nodes, so each
# configuration's ring node file lists it.

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.write_request"]
reason = "ring write request, held high until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.copy_request"]
reason = "shadow copy request, held high until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_copy_sync.q"]
reason = "shadow copy acknowledge, the synchronized request sent back to the core"

[[crossing]]
scheme = "synchroniser"
from   = ["reset_ring"]
to     = ["u_ring.u_reset_sync.stage1"]
reason = "core reset as the ring leaf of the reset tree, a clk register, synchronized into the ring domain for bit 31 of the status word"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_index", "u_ring.held_data"]
reason = "ring write held on the ring side while the request is high, captured in the core while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.copy_index", "u_ring.copy_data"]
reason = "shadow copy held on the core side while the request is high, captured on the rising edge of the synchronized request"
