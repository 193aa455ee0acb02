# ==============================================================================
# rrp.toml : sign-off configuration of rrp, stepping A
# ==============================================================================

include = ["signoff/rrp.limits.toml", "signoff/rrp_common.toml"]
design  = "design.json"

[files]
synth = "build/syn/rrp.synth.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rrp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rrp_shift.sdc"]
