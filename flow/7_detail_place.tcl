# ==============================================================================
# 7_detail_place.tcl : legal placement and placed timing
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage 6_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Capture paths
# ------------------------------------------------------------------------------

set captures [sram_captures]
update_capture_regions $captures

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# ------------------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------------------

# Slow corner with the SRAMs' typical views, derated as the SDC gives, at the
# SDC's own period and again at stepping B's.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement
# Worst setup slack of each path group, blank for a group without paths.
proc group_slacks {} {
    set slacks {}
    foreach group [sta::path_group_names] {
        set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 1]
        if {[llength $paths] > 0} {
            lappend slacks $group [get_property [lindex $paths 0] slack]
        }
    }
    return $slacks
}

set period_a [get_property [get_clocks clk] period]
set wns_a [worst_slack -max]
set tns_a [total_negative_slack -max]
set groups_a [group_slacks]
report_checks -path_delay max -group_path_count 10 -format end > $REPORTS_DIR/7_setup_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} > $REPORTS_DIR/7_setup_path.rpt

# Setup slack of each SRAM port enable at its gate
if {[info exists SRAM_GATE_REACH]} {
    source $flow_dir/sram_gates.tcl
    report_sram_gates $REPORTS_DIR/7_sram_gates.rpt 1
}

set ::env(RRP_CLK_PERIOD) $STEPPING_B_PERIOD
read_sdc $SDC_FILE
set period_b [get_property [get_clocks clk] period]
set wns_b [worst_slack -max]
set tns_b [total_negative_slack -max]
set groups_b [group_slacks]
report_checks -path_delay max -group_path_count 10 -format end > $REPORTS_DIR/7_setup_endpoints_b.rpt

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set worst_capture [worst_capture_distance $captures]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $TAP_CELL_NAME} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set record [open $REPORTS_DIR/7_detail_place.rpt w]
report_line $record "die_width_um            [format %.2f [microns [$die dx]]]"
report_line $record "die_height_um           [format %.2f [microns [$die dy]]]"
report_line $record "core_width_um           [format %.2f [microns [$core dx]]]"
report_line $record "core_height_um          [format %.2f [microns [$core dy]]]"
report_line $record "core_area_um2           [format %.0f $core_area]"
report_line $record "placed_cells            $cells"
report_line $record "cell_area_um2           [format %.0f $cell_area]"
report_line $record "tap_area_um2            [format %.0f $tap_area]"
report_line $record "macro_area_um2          [format %.0f $macro_area]"
report_line $record "placed_utilization      [format %.4f [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]"
report_line $record "capture_registers       [llength $captures]"
report_line $record "worst_capture_um        [format %.1f $worst_capture]"
report_line $record "period_a_ns             [format %.2f $period_a]"
report_line $record "wns_a_ns                [format %.3f $wns_a]"
report_line $record "tns_a_ns                [format %.3f $tns_a]"
report_line $record "period_b_ns             [format %.2f $period_b]"
report_line $record "wns_b_ns                [format %.3f $wns_b]"
report_line $record "tns_b_ns                [format %.3f $tns_b]"
foreach {group slack} $groups_a {
    set slack_b -
    if {[dict exists $groups_b $group]} {
        set slack_b [format %.3f [dict get $groups_b $group]]
    }
    report_line $record [format "group %-18s %8.3f %8s" [string map {" " _} $group] $slack $slack_b]
}
close $record

save_stage 7_detail_place
