# ==============================================================================
# 12_handoff.tcl : abstract, timing views and SDC of the routed block
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl

set corner      [setting_from_env CORNER slow]
set view        [setting_from_env VIEW timing]
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set ::env(RRP_CLK_PERIOD) [setting_from_env HANDOFF_PERIOD $STEPPING_A_PERIOD]
file mkdir $handoff_dir

# ------------------------------------------------------------------------------
# Constraints of one mode, or timing view and abstract
# ------------------------------------------------------------------------------

# The SDC view is the mode's SDC as read at the stepping's period, with the
# port budgets resolved against the routed clock tree. Each timing view is
# written in a session with one corner, so that the fast view does not get
# the slow clock-to-output.
if {$view eq "sdc"} {
    load_corner_stage final [list $corner] 1
    write_sdc -no_timestamp $handoff_dir/[file tail $SDC_FILE]
} else {
    set ::env(RRP_VIEW_WITHOUT_DRIVERS) 1
    load_corner_stage final [list $corner] 1
    read_spef $RESULTS_DIR/final_$corner.spef
    write_timing_model $handoff_dir/rrp_$corner.lib

    # The abstract does not depend on the corner, so the slow session writes it.
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/rrp.lef
    }
}
