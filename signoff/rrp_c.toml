# ==============================================================================
# rrp_c.toml : sign-off of stepping B's database at 12.0 ns
# ==============================================================================

include = ["signoff/rrp_c.limits.toml", "signoff/rrp_common.toml"]
design  = "designs/rrp_c.json"

# The 12.0 ns grade of stepping B: the same ECO database as rrp_b.toml. The
# work list reads stepping A's layout (-D layout=build/pnr/final).
[vars]
layout = "build/eco/final"

[files]
synth = "build/syn/rrp.synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The grade keeps stepping A's RTL, pins, clock tree and outline. Standard
# cells may be resized, buffered and moved, so placement is not held here.
# Macro places, the power grid, keep-outs and rows are held by the project's
# floorplan check on the ECO database.
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the 12.0 ns grade is stepping B's timing ECO on the routed stepping A database"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rrp_func.sdc"]
vars = { RRP_CLK_PERIOD = "12.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/rrp_shift.sdc"]
vars = { RRP_CLK_PERIOD = "12.0" }
