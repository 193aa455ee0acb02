# ==============================================================================
# rrp_c.toml : sign-off configuration of rrp, stepping C
# ==============================================================================

include = ["signoff/rrp_c.limits.toml", "signoff/rrp_common.toml"]
design  = "designs/rrp_c.json"

# The timing ECO writes each round of stepping C into build/eco_c. Round 0
# reads stepping B's routed layout unchanged (-D layout=build/eco/final).
[vars]
layout = "build/eco_c/final"

[files]
synth = "build/syn/rrp.synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# Stepping C keeps stepping B's RTL, pins, clock tree and outline. Standard
# cells may be resized, buffered and moved, so placement is not held here.
# Macro places, the power grid, keep-outs and rows are held by the project's
# floorplan check on the ECO database.
[frozen]
start  = "build/eco/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "stepping C is a timing ECO on the routed stepping B database"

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
