# ==============================================================================
# rrp_d.toml : sign-off configuration of rrp, stepping D
# ==============================================================================

include = ["signoff/rrp_d.limits.toml", "signoff/rrp_common.toml"]
design  = "designs/rrp_d.json"

# Stepping D is a functional ECO on stepping B's routed database. Its RTL,
# model, testbench and cases are the patched copies that make writes under
# build/eco_d, and its reference netlist is the synthesis of that RTL.
[vars]
layout = "build/eco_d/final"

[files]
synth = "build/eco_d/syn/rrp.synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The change only adds cells beside the narrowing unit, so every stepping B
# cell keeps its place, and the pins, clock tree and outline stay. Logic is
# not held, because the function changes. Macro places, the power grid,
# keep-outs and rows are held by the project's floorplan check.
[frozen]
start  = "build/eco/final.def"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "stepping D is a functional ECO on the routed stepping B database; logic changes by design"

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
