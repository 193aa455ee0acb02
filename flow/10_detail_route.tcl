# ==============================================================================
# 10_detail_route.tcl : detailed routes and fill
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
load_corner_stage 9_global_route {slow fast} 1

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -droute_end_iter $DRT_ITERATIONS -output_drc $REPORTS_DIR/10_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# The router cures most antennas itself. Those left get diodes from the global
# routes and the changed nets are routed again.
set antenna_rounds 0
set antennas [check_antennas -report_file $REPORTS_DIR/10_antennas.rpt]
while {$antennas > 0 && $antenna_rounds < $ANTENNA_ROUNDS} {
    incr antenna_rounds
    repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
    set_placement_padding -masters $SPACED_MASTERS -left 1 -right 1
    detailed_placement
    detailed_route -droute_end_iter $DRT_ITERATIONS -output_drc $REPORTS_DIR/10_route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $REPORTS_DIR/10_antennas.rpt]
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $FILL_CELLS} {
        incr fillers
    }
}
set figures [design_figures]
set record [open $REPORTS_DIR/10_detail_route.rpt w]
record_figures $record $figures
report_line $record [format "%-24s%d" fill_cells $fillers]
report_line $record [format "%-24s%d" router_violations $violations]
report_line $record [format "%-24s%d" antenna_rounds $antenna_rounds]
report_line $record [format "%-24s%d" antenna_violations $antennas]
close $record

# A route with faults is kept under its own name for a look, and is not
# taken as the final layout.
if {$violations > 0} {
    save_stage 10_detail_route_faults
    error "$violations router violations and $antennas antenna violations remain"
}

# Nets that diodes cannot mend lead into an SRAM pin. They are listed for
# 10_antenna_reroute.tcl, which routes them again below the pin's layer.
set names {}
if {$antennas > 0} {
    set channel [open $REPORTS_DIR/10_antennas.rpt]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            lappend names $name
        }
    }
    close $channel
}
if {[llength $names] != $antennas} {
    error "10_antennas.rpt names [llength $names] nets, the check found $antennas"
}
set channel [open $RESULTS_DIR/10_detail_route_router_antenna_nets.txt w]
foreach name $names {
    puts $channel $name
}
close $channel

# OpenROAD reads this stage's antennas next, and 10_antenna_reroute.tcl
# routes again the nets that either check lists and saves the final stage.
save_stage 10_detail_route
