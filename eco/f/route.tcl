# ==============================================================================
# route.tcl : changed nets routed round the held wiring
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]

set scratch_def [setting_from_env ECO_SCRATCH build/eco_f/scratch.def]
set routed_def  [setting_from_env ECO_ROUTED  build/eco_f/scratch_routed.def]

# The scratch layout holds every held net near the patch as special wiring,
# which the router never rips up, and the changed nets without wiring. It is
# read from the DEF, since reading the database into this session crashes.
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $SRAM_LEFS {
    read_lef $lef
}
read_def $scratch_def

# A joined net's kept wiring comes in as its own special wiring, and the net
# is routed as a signal net from the pin at its opening to its new sinks.
set block [ord::get_db_block]
set channel [open [setting_from_env ECO_JOINED build/eco_f/plan_joined.txt]]
set joined_lines [split [string trim [read $channel]] "\n"]
close $channel
foreach line $joined_lines {
    set net_name [lindex $line 0]
    if {$net_name eq ""} {
        continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] != 1} {
        error "joined net $net_name lacks its kept wiring or its opening pin in the scratch layout"
    }
    $net clearSpecial
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# met4, via4 and met5 hold the power grid and are kept as drawn, so the
# changed nets stay on met1 to met3.
set_routing_layers -signal met1-met3
global_route -allow_congestion
# An antenna on a new net is cured by a metal bridge, since a diode the
# router adds would be a new cell.
detailed_route -droute_end_iter $DRT_ITERATIONS -output_drc $REPORTS_DIR/route_drc.rpt -verbose 1 -bridge_antennas
set violations [drt::detailed_route_num_drvs]

# The router also reports faults among the held shapes, which the scratch
# layout draws only roughly, so the count that matters is that of the
# faults on a changed net.
set changed [dict create]
set channel [open [setting_from_env ECO_NETS build/eco_f/plan_changed.txt]]
foreach net_name [split [string trim [read $channel]] "\n"] {
    dict set changed $net_name 1
}
close $channel
set changed_violations 0
set channel [open $REPORTS_DIR/route_drc.rpt]
set sources {}
foreach line [concat [split [read $channel] "\n"] {{violation type: end}}] {
    if {[string match "violation type:*" $line]} {
        foreach source $sources {
            if {[dict exists $changed $source]} {
                incr changed_violations
                break
            }
        }
        set sources {}
    } elseif {[regexp {srcs:(.*)} $line -> names]} {
        foreach name [regexp -all -inline {net:(\S+)} $names] {
            if {![string match net:* $name]} {
                lappend sources [string map {\\ ""} $name]
            }
        }
    }
}
close $channel
set antennas [check_antennas -report_file $REPORTS_DIR/route_antennas.rpt]

write_def $routed_def

set record [open $REPORTS_DIR/route.rpt w]
report_line $record [format "%-24s%d" router_violations $violations]
report_line $record [format "%-24s%d" changed_net_violations $changed_violations]
report_line $record [format "%-24s%d" antenna_violations $antennas]
close $record
if {$changed_violations > 0} {
    error "$changed_violations router violations on the changed nets"
}
