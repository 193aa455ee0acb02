# ==============================================================================
# rrp_b.toml : sign-off configuration of rrp, stepping B
# ==============================================================================

include = ["signoff/rrp_b.limits.toml", "signoff/rrp_common.toml"]
design  = "designs/rrp_b.json"

# The timing ECO writes each round into build/eco, and its last round is
# stepping B's database. That database is also signed off at 12.0 ns by
# rrp_c.toml. The work list reads stepping A's layout (-D layout=build/pnr/final).
[vars]
layout = "build/eco/final"

[files]
synth = "build/syn/rrp.synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# Stepping B keeps stepping A's RTL, pins, clock tree and outline. Standard
# cells may be resized, buffered and moved, so placement is not held here.
# Macro places, the power grid, keep-outs and rows are held by the project's
# floorplan check on the ECO database.
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "stepping B is a timing ECO on the routed stepping A database"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rrp_func.sdc"]
vars = { RRP_CLK_PERIOD = "12.7" }

[[mode]]
name = "shift"
sdc  = ["constraints/rrp_shift.sdc"]
vars = { RRP_CLK_PERIOD = "12.7" }
