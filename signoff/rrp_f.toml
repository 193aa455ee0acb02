# ==============================================================================
# rrp_f.toml : sign-off configuration of rrp, stepping F
# ==============================================================================

include = ["signoff/rrp_f.limits.toml", "signoff/rrp_common.toml"]
design  = "designs/rrp_f.json"

# Stepping F is a metal-only ECO on derivative E's routed database. Its RTL,
# model, testbench and cases are the patched copies that make writes under
# build/eco_f, and its reference netlist is the synthesis of that RTL.
[vars]
layout = "build/eco_f/final"

[files]
synth = "build/eco_f/syn/rrp.synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The patch is made of spare cells that derivative E already holds, so every
# cell keeps its master and place, and only met1 to met3 and their vias may
# change. Met4, via4 and met5 carry the power grid and are held. Logic is not
# held, because the function changes.
[frozen]
start  = "build/pnr_e/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["met4", "via4", "met5"]
reason = "stepping F is a metal-only ECO on derivative E's routed database; logic changes by design"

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
