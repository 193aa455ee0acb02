# ==============================================================================
# timing.tcl : routed slew and slack of stepping F's patch
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]
source $flow_dir/corners.tcl

set plan_file [setting_from_env ECO_PLAN build/eco_f/plan.tcl]
source $plan_file

# Slow corner, functional mode at 12.7 ns, parasitics extracted from the
# routed patch
set ::env(RRP_CLK_PERIOD) $STEPPING_B_PERIOD
load_corner_stage final {slow} 1
extract_parasitics -ext_model_file [dict get $RC_RULES slow]
write_spef $RESULTS_DIR/final_slow.spef
read_spef $RESULTS_DIR/final_slow.spef

# ------------------------------------------------------------------------------
# Patch nets
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set record [open $REPORTS_DIR/timing.rpt w]
set worst_slew 0.0
set worst_pin ""
foreach net_name [concat $eco_rerouted $eco_joined $eco_cut] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    foreach iterm [$net getITerms] {
        set pin_name [$iterm getName /]
        set slew [get_property [get_pins $pin_name] slew_max]
        puts $record [format "slew %-40s %-40s %.4f" $net_name $pin_name $slew]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin_name
        }
    }
}
set flops [get_cells -hierarchical u_peak.search_threshold*]
set paths [find_timing_paths -to [get_pins -of_objects $flops -filter "name == D"] -sort_by_slack -group_path_count 1]
report_line $record [format "%-24s%.4f (%s)" worst_patch_slew_ns $worst_slew $worst_pin]
report_line $record [format "%-24s%.4f" worst_threshold_slack [get_property [lindex $paths 0] slack]]
report_line $record [format "%-24s%.4f" worst_setup_slack [worst_slack -max]]
report_line $record [format "%-24s%.2f" period_ns [get_property [get_clocks clk] period]]
close $record
report_checks -to [get_pins -of_objects $flops -filter "name == D"] -path_delay max -fields {slew cap fanout} \
    -digits 3 >> $REPORTS_DIR/timing.rpt
