# ==============================================================================
# rrp_f.toml : sign-off configuration of rrp, stepping F
# ==============================================================================

include = ["signoff/rrp_f.limits.toml", "signoff/rrp_common.toml"]
design  = "designs/rrp_f.json"

# Stepping F is a new layout of its patched RTL with derivative E's settings.
# Its RTL, model, testbench and cases are the patched copies that make writes
# under build/eco_f, and its reference netlist is the synthesis of that RTL.
[vars]
layout = "build/pnr_f/final"

[files]
synth = "build/eco_f/syn/rrp.synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The floorplan scripts and settings are derivative E's, so the ports, pins
# and outline stay. Cells, clock tree and logic are new.
[frozen]
start  = "build/pnr_e/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "stepping F is a new layout of the patched RTL in derivative E's floorplan; the abstract stays"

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
