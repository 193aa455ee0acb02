# ==============================================================================
# rrp_g.toml : sign-off configuration of rrp, stepping G
# ==============================================================================

include = ["signoff/rrp_g.limits.toml", "signoff/rrp_common.toml"]
design  = "designs/rrp_g.json"

# Stepping G is a new layout in derivative E's outline, so it has no frozen
# start. Its RTL is stepping F's patched copy with the SRAM port clock gates
# of patches/g, under build/step_g, and its reference netlist is the
# synthesis of that copy. The testbench, model and cases are stepping F's.
# The early check reads its placed layout (-D layout=build/pnr_g/7_detail_place).
[vars]
layout = "build/pnr_g/final"

[files]
synth = "build/step_g/syn/rrp.synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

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
