# ============================================================================
# kmc.ring_node.toml : ring write acknowledge of release 1.0's node
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_write_sync.q"]
reason = "ring write acknowledge, the synchronized request sent back to the ring"
