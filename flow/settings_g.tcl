# ==============================================================================
# settings_g.tcl : layout settings of stepping G
# ==============================================================================

source [file join [file dirname [info script]] settings_e.tcl]

# ------------------------------------------------------------------------------
# SRAM port clock gates
# ------------------------------------------------------------------------------

# Each gate is fixed on the free site nearest to the macro clock pin that it
# drives, within this distance (um), before global placement.
set SRAM_GATE_REACH       30.0
