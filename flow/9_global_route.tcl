# ==============================================================================
# 9_global_route.tcl : global routes, timing repair and antennas
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
load_corner_stage 8_clock_tree {slow fast} 1

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $SPACED_MASTERS -left 1 -right 1

# Overflowing gcell edges of a congestion report as boxes in database units.
# The report lists every edge at or over its adjusted capacity, and only one
# whose usage exceeds its capacity overflows; the detailed router takes the
# full ones, as in the ECO stage. The router writes no report where no edge
# is full.
proc crowded_gcells {report} {
    if {![file exists $report]} {
        return {}
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set boxes {}
    set entries 0
    foreach block [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        incr entries
        if {![regexp {capacity:(\d+) usage:(\d+)} $block -> capacity usage]
            || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $block -> x0 y0 x1 y1]} {
            error "$report has an entry without capacity, usage or box"
        }
        if {$usage > $capacity} {
            lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] [expr {$usage - $capacity}]]
        }
    }
    if {$entries == 0} {
        error "$report lists no congested place"
    }
    return $boxes
}

# The router keeps its congestion markers in the database and writes old ones
# into the report of a route without overflow, so they go with the report
# before each route.
proc forget_congestion {report} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    file delete -force $report
}

# Routes the design and returns its crowded gcells. Overflow is accepted by
# the router and judged here.
proc route_globally {report args} {
    forget_congestion $report
    global_route -allow_congestion -congestion_iterations $::GRT_ITERATIONS \
        -congestion_report_file $report {*}$args
    return [crowded_gcells $report]
}

set keepout_rounds 0
set keepout_blockages 0
# A few edges one track over go to the detailed router as they are. Keep-outs
# round them moved the overflow to more edges (stepping A: 1, then 6, 9 and
# 10 edges).
proc small_overflow {crowded} {
    set excess 0
    foreach box $crowded {
        set excess [expr {max($excess, [lindex $box 4])}]
    }
    return [expr {[llength $crowded] <= $::GRT_ROUTER_OVERFLOW_EDGES && $excess <= 1}]
}

set crowded [route_globally $REPORTS_DIR/9_congestion.rpt -verbose]
set first_overflow [llength $crowded]
while {[llength $crowded] > 0 && ![small_overflow $crowded]} {
    if {[incr keepout_rounds] > $GRT_KEEPOUT_ROUNDS} {
        error "global routing still overflows on [llength $crowded] gcell edges"
    }
    set margin [dbu [expr {$keepout_rounds * $GRT_KEEPOUT_MARGIN}]]
    foreach box $crowded {
        lassign $box x0 y0 x1 y1
        incr keepout_blockages [keep_out [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    puts "round $keepout_rounds: [llength $crowded] crowded gcells, $keepout_blockages blockages"
    file rename -force $REPORTS_DIR/9_congestion.rpt $REPORTS_DIR/9_congestion_$keepout_rounds.rpt
    detailed_placement
    set crowded [route_globally $REPORTS_DIR/9_congestion.rpt -verbose]
}
estimate_parasitics -global_routing
set figures_routed [timing_figures {estimate_parasitics -global_routing}]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set cells_before [dict get [design_figures] cells]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

# Hold in the sign-off modes that the flow's constraints leave out
if {[info exists REPAIR_MODES]} {
    set mode_figures [repair_hold_in_modes $REPAIR_MODES {estimate_parasitics -global_routing}]
}
update_capture_regions [sram_captures]
detailed_placement
forget_congestion $REPORTS_DIR/9_congestion_repair.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $REPORTS_DIR/9_congestion_repair.rpt
set crowded [crowded_gcells $REPORTS_DIR/9_congestion_repair.rpt]

# Repair buffers can take the last track of a gcell edge beside a macro, and
# the same few edges may go to the detailed router.
if {![small_overflow $crowded]} {
    error "global routing overflows on [llength $crowded] gcell edges after timing repair"
}
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set diodes [repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN]
check_placement -verbose
set antennas [check_antennas -report_file $REPORTS_DIR/9_antennas.rpt]
connect_supplies
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set figures [design_figures]
set record [open $REPORTS_DIR/9_global_route.rpt w]
record_figures $record $figures
report_line $record [format "%-24s%d" repair_cells [expr {[dict get $figures cells] - $cells_before}]]
report_line $record [format "%-24s%d" first_overflow $first_overflow]
report_line $record [format "%-24s%d" keepout_rounds $keepout_rounds]
report_line $record [format "%-24s%d" keepout_blockages $keepout_blockages]
report_line $record [format "%-24s%d" overflow [llength $crowded]]
report_line $record [format "%-24s%d" antenna_diodes $diodes]
report_line $record [format "%-24s%d" antenna_violations $antennas]
report_line $record "before repair"
record_figures $record $figures_routed
report_line $record "after repair"
record_figures $record [timing_figures {estimate_parasitics -global_routing}]
if {[info exists REPAIR_MODES]} {
    record_figures $record $mode_figures
}
close $record
report_checks -path_delay max -group_path_count 10 -format end > $REPORTS_DIR/9_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end > $REPORTS_DIR/9_hold_endpoints.rpt

save_stage 9_global_route
