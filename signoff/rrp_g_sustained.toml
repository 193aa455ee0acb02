# ==============================================================================
# rrp_g_sustained.toml : stepping G power over the sustained crossings
# ==============================================================================

# Stepping G's configuration with the power window narrowed to fifteen whole
# crossings, edges 866 to 2306 of the workload run. The bench's first rising
# edge of clk, edge 0, comes one period after time zero, so edge n is at
# (n + 1) x 12.7 ns. It only measures, and the released figure stays the
# whole run's, from signoff/rrp_g.toml.
include = ["signoff/rrp_g.toml"]

[power]
from_ns = 11010.9
to_ns   = 29298.9
