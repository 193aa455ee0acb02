# ==============================================================================
# 10_antenna_reroute.tcl : nets of either antenna check routed again
# ==============================================================================

# The routed stage lists the nets that the router's own antenna check still
# finds after its diode rounds, and OpenROAD has read the stage as well
# (antenna_reading.tcl). Each listed net runs into an SRAM input pin, where
# OpenROAD counts the wire on the pin's layer against the gate area alone,
# and the router counts a via above it the same way. Such a net loses its
# wires and is routed again on the layers below the lowest layer of its SRAM
# pins, so that only the way into the pin stands on the pin's layer. Diodes
# do not help there: OpenROAD gives a diode beside the pin no credit either.
# A listed net without an SRAM input pin stops the stage, since no repair is
# set for it.

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
load_corner_stage 10_detail_route {slow fast} 1

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set names {}
foreach net_file [list $RESULTS_DIR/10_detail_route_router_antenna_nets.txt \
                      $RESULTS_DIR/10_detail_route_antenna_nets.txt] {
    if {![file exists $net_file]} {
        error "$net_file is missing: an antenna check of 10_detail_route has not run"
    }
    set channel [open $net_file]
    lappend names {*}[lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
}
set names [lsort -unique $names]

# Routing level of the lowest layer on which a pin of the master has a shape.
proc lowest_pin_level {mterm} {
    set lowest ""
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            set level [$layer getRoutingLevel]
            if {$lowest eq "" || $level < $lowest} {
                set lowest $level
            }
        }
    }
    return $lowest
}

set min_level [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
# net name -> highest routing layer that its wires may use
set ::antenna_layer_ranges [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the antenna reading names $name, which the layout does not hold"
    }
    set top ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] ne "BLOCK" || [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set level [lowest_pin_level [$iterm getMTerm]]
        if {$level eq ""} {
            error "$name: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no routing shape"
        }
        if {$top eq "" || $level - 1 < $top} {
            set top [expr {$level - 1}]
        }
    }
    if {$top eq ""} {
        error "the antenna reading names $name, which reaches no SRAM input pin; no repair is set for it"
    }
    if {$top < $min_level} {
        error "$name: its SRAM pin stands on the lowest routing layer"
    }
    dict set ::antenna_layer_ranges $name [[$tech findRoutingLayer $top] getName]
}

set violations 0
set antennas 0
if {[dict size $::antenna_layer_ranges] > 0} {
    foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_placement_padding -masters $SPACED_MASTERS -left 1 -right 1
    remove_fillers
    global_route -start_incremental
    # The router's own bounds on each net's layers come from a hook.
    run_hook antenna_nets
    dict for {name layer} $::antenna_layer_ranges {
        set net [$block findNet $name]
        puts "antenna reroute: $name on $MIN_ROUTING_LAYER to $layer"
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion
    detailed_route -droute_end_iter $DRT_ITERATIONS -output_drc $REPORTS_DIR/10_antenna_route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $REPORTS_DIR/10_antenna_reroute_antennas.rpt]
    set_placement_padding -masters $SPACED_MASTERS -left 0 -right 0
    filler_placement $FILL_CELLS
    connect_supplies
    check_placement -verbose
}

set record [open $REPORTS_DIR/10_antenna_reroute.rpt w]
report_line $record [format "%-24s%d" rerouted_nets [dict size $::antenna_layer_ranges]]
dict for {name layer} $::antenna_layer_ranges {
    report_line $record [format "%-24s%s" net "$name $MIN_ROUTING_LAYER-$layer"]
}
report_line $record [format "%-24s%d" router_violations $violations]
report_line $record [format "%-24s%d" antenna_violations $antennas]
close $record

if {$violations > 0 || $antennas > 0} {
    save_stage 10_antenna_reroute_faults
    error "$violations router violations and $antennas antenna violations remain"
}
save_stage final

# The netlist leaves the fill cells out, which carry no logic and would only
# slow the simulations and proofs that read it.
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/final.v
