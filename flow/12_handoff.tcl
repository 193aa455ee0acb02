# ==============================================================================
# 12_handoff.tcl : abstract, timing views and SDC of the routed block
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl

set corner      [setting_from_env CORNER slow]
set view        [setting_from_env VIEW timing]
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set period      [setting_from_env HANDOFF_PERIOD $STEPPING_A_PERIOD]
set ::env(RRP_CLK_PERIOD) $period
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
    write_timing_model $handoff_dir/rrp_${corner}_model.lib

    # The model writer times each reset pin as a recovery check that takes the
    # clock latency as credit, ignoring the -ignore_clock_latency bound, and it
    # drops the bound's ends in the scan-mode reset bypass. So each input that
    # no clock launches is listed with the part of its bound that the block
    # uses, over every end, and its arc in the model is rewritten to carry that.
    set bounds [open $handoff_dir/rrp_${corner}_resets.txt w]
    puts $bounds "# pin, block share of the [format %.3f $period] ns reset bound in ns, worst end"
    set bounded {}
    foreach port [all_inputs -no_clocks] {
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
        set unclocked [lsort -unique [lmap end $ends {expr {[get_property $end startpoint_clock] in {"" NULL}}}]]
        if {$unclocked ne "1"} {
            if {1 in $unclocked} {
                error "[get_name $port] has clocked and unclocked paths, so no arc of the view can carry it"
            }
            continue
        }
        set worst [lindex [lsort -real -index 0 [lmap end $ends {
            list [get_property $end slack] [get_full_name [get_property $end endpoint]]
        }]] 0]
        lassign $worst slack endpoint
        puts $bounds [format "%-14s %9.5f  %s" [get_name $port] [expr {$period - $slack}] $endpoint]
        lappend bounded $port
    }
    close $bounds
    if {[llength $bounded] == 0} {
        error "no input is bounded without a clock, so the reset arcs cannot be rewritten"
    }
    puts "reset bounds: [llength $bounded] pins written to $handoff_dir/rrp_${corner}_resets.txt"

    # Reset arcs by edge and input transition
    # The written arc times the rising edge only, with the slew cost of the
    # model's recovery arcs, while a bound's worst end can be reached by the
    # falling edge (the scan-mode reset bypass). Where the settings list input
    # transitions, the share is timed on each edge at each of them, and the
    # view gets a table for each edge.
    set tables_file $handoff_dir/rrp_${corner}_reset_tables.txt
    file delete $tables_file
    if {[info exists RESET_ARC_SLEWS]} {
        set tables [open $tables_file w]
        puts $tables "# pin, edge, input transition and block share of the [format %.3f $period] ns reset bound in ns"
        foreach port $bounded {
            foreach edge {rise fall} {
                foreach slew $RESET_ARC_SLEWS {
                    set_input_transition -$edge $slew $port
                    set slacks [lmap end [find_timing_paths -${edge}_from $port -path_delay max \
                                             -group_path_count 1000000 -endpoint_path_count 1] {
                        get_property $end slack
                    }]
                    if {[llength $slacks] == 0} {
                        error "[get_name $port] has no bounded path on its $edge edge"
                    }
                    set share [expr {$period - [tcl::mathfunc::min {*}$slacks]}]
                    puts $tables [format "%-14s %-4s %8.5f %9.5f" [get_name $port] $edge $slew $share]
                }
                set_input_transition -$edge 0 $port
            }
        }
        close $tables
        puts "reset arcs: [llength $bounded] pins timed on both edges at [llength $RESET_ARC_SLEWS] transitions"
    }

    # The abstract does not depend on the corner, so the slow session writes it.
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/rrp.lef
    }
}
