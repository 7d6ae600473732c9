# ============================================================================
# kmc.ring_write.toml : ring write acknowledge of the ring write patch
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.write_done"]
reason = "ring write acknowledge, a clk register set once the register is written out of reset and cleared when the synchronized request falls"
