# ==============================================================================
# rrp_d.toml : sign-off configuration of rrp, stepping D
# ==============================================================================

include = ["signoff/rrp_d.limits.toml", "signoff/rrp_common.toml"]
design  = "designs/rrp_d.json"

# Stepping D is a new layout of its patched RTL in stepping A's floorplan.
# Its RTL, model, testbench and cases are the patched copies that make writes
# under build/eco_d, and its reference netlist is the synthesis of that RTL.
[vars]
layout = "build/pnr_d/final"

[files]
synth = "build/eco_d/syn/rrp.synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The floorplan scripts are stepping B's, so the ports, pins and outline stay.
# Cells, clock tree and logic are new. Macro places, the power grid, keep-outs
# and rows are held by the project's floorplan check.
[frozen]
start  = "build/eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "stepping D is a new layout of the patched RTL in stepping B's floorplan; the abstract stays"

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
