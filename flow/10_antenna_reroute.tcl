# ==============================================================================
# 10_antenna_reroute.tcl : nets of either antenna check routed again
# ==============================================================================

# The routed stage lists the nets that the router's own antenna check still
# finds after its diode rounds, and OpenROAD has read the stage as well
# (antenna_reading.tcl). Each listed net runs into an SRAM input pin. Diodes
# cannot mend it: the router places none at a block pin, and OpenROAD gives a
# diode beside the pin no credit. Such a net loses its wires and is routed
# again on the layers below the lowest layer on which either check finds it
# breaking a rule. A net over a lane SRAM on met5 breaks the via4 rule and
# stays on met4 and below. A net that OpenROAD counts on its pin's layer
# against the bare gate area stays below that layer. A listed net without an
# SRAM input pin stops the stage, since no repair is set for it.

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

# The highest routing level left to each net below the layers that a report
# marks as broken: the level below a broken metal, or the metal under a
# broken via.
proc allowed_levels {report levels_name} {
    upvar $levels_name levels
    set tech [[ord::get_db] getTech]
    set name ""
    set layer ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set name [string map {\\ {}} $name]
            set layer ""
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[string match {*(VIOLATED)*} $line]} {
            set tech_layer [$tech findLayer $layer]
            if {$name eq "" || $tech_layer eq "NULL"} {
                error "$report: a broken rule on '$layer' outside a net entry"
            }
            if {[$tech_layer getType] eq "ROUTING"} {
                set level [expr {[$tech_layer getRoutingLevel] - 1}]
            } else {
                set level [[$tech_layer getLowerLayer] getRoutingLevel]
            }
            if {![dict exists $levels $name] || $level < [dict get $levels $name]} {
                dict set levels $name $level
            }
        }
    }
    close $channel
}

set levels [dict create]
foreach report [list $REPORTS_DIR/10_antennas.rpt $REPORTS_DIR/10_detail_route_antenna_reading.rpt] {
    if {[file exists $report]} {
        allowed_levels $report levels
    }
}

set min_level [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
# net name -> highest routing layer that its wires may use
set ::antenna_layer_ranges [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "an antenna check names $name, which the layout does not hold"
    }
    set sram_pins 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "BLOCK" && [$iterm getIoType] eq "INPUT"} {
            incr sram_pins
        }
    }
    if {$sram_pins == 0} {
        error "an antenna check names $name, which reaches no SRAM input pin; no repair is set for it"
    }
    if {![dict exists $levels $name]} {
        error "$name is listed, and no report marks a layer of it as broken"
    }
    set top [dict get $levels $name]
    if {$top < $min_level} {
        error "$name breaks a rule on the lowest routing layer"
    }
    dict set ::antenna_layer_ranges $name [[$tech findRoutingLayer $top] getName]
}

# The strongest master of the same function and family, outside the cells
# that the flow does not use.
proc strongest_master {master} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family size]} {
        return $master
    }
    set best $master
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set candidate_name [$candidate getName]
            if {![regexp {^(.*_)([0-9]+)$} $candidate_name -> candidate_family candidate_size]
                || $candidate_family ne $family || $candidate_size <= $size} {
                continue
            }
            set unused 0
            foreach pattern $::DONT_USE_CELLS {
                if {[string match $pattern $candidate_name]} {
                    set unused 1
                }
            }
            if {!$unused} {
                set best $candidate
                set size $candidate_size
            }
        }
    }
    return $best
}

set violations 0
set antennas 0
set resized {}
if {[dict size $::antenna_layer_ranges] > 0} {
    foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_placement_padding -masters $SPACED_MASTERS -left 1 -right 1
    remove_fillers
    global_route -start_incremental

    # The way round the SRAM below the broken layer is longer than the route
    # that timing repair saw, so each net's driver takes the strongest size
    # of its cell. Run 39's stepping A had 0.53 ns of slew at an SRAM pin
    # with the inv_8 that repair had chosen.
    dict for {name layer} $::antenna_layer_ranges {
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set stronger [strongest_master $master]
            if {$stronger ne $master} {
                if {![$inst swapMaster $stronger]} {
                    error "$name: [$inst getName] cannot take [$stronger getName]"
                }
                lappend resized "[$inst getName] [$master getName] [$stronger getName]"
            }
        }
    }
    if {[llength $resized] > 0} {
        detailed_placement
    }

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
foreach entry $resized {
    report_line $record [format "%-24s%s" resized $entry]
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
