# ==============================================================================
# edit.tcl : stepping F's patch wired onto derivative E's spares
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]

set start_odb [setting_from_env ECO_START build/pnr_e/final.odb]
set plan_file [setting_from_env ECO_PLAN  build/eco_f/plan.tcl]
set name      [setting_from_env ECO_NAME  patched]
set placed    [setting_from_env ECO_PLACED 0]

read_libraries
read_db $start_odb
set block [ord::get_db_block]
source $plan_file

# ------------------------------------------------------------------------------
# Cells before the edit
# ------------------------------------------------------------------------------

proc cell_places {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $cells
}
set before [cell_places]

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

foreach net_name $eco_new_nets {
    if {[$block findNet $net_name] ne "NULL"} {
        error "net $net_name exists before the patch"
    }
    odb::dbNet_create $block $net_name
}

# The database keeps the brackets of bus names escaped, as the DEF has them.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc pin_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [escaped $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    return $iterm
}

proc net_of {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [escaped $net_name]]
    }
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    return $net
}

# Hold-mux pins leave the threshold copy for the patch outputs.
foreach rewire $eco_rewires {
    lassign $rewire inst_name pin old_name new_name
    set iterm [pin_of $inst_name $pin]
    if {[$iterm getNet] eq "NULL" || [plain [[$iterm getNet] getName]] ne $old_name} {
        error "$inst_name/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [net_of $new_name]
}

# Spare pins leave their tie nets for the patch nets. Spare gates and tie
# nets are dont_touch, which the edit lifts and then sets again.
set held {}
foreach connection $eco_connections {
    lassign $connection inst_name pin net_name
    set iterm [pin_of $inst_name $pin]
    foreach object [list [$iterm getInst] [$iterm getNet] [net_of $net_name]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [net_of $net_name]
}
foreach object $held {
    $object setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Cells after the edit
# ------------------------------------------------------------------------------

# A metal-only change adds, removes, resizes and moves no cell.
set after [cell_places]
set changed 0
foreach inst_name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![dict exists $before $inst_name] || ![dict exists $after $inst_name]
        || [dict get $before $inst_name] ne [dict get $after $inst_name]} {
        puts "changed cell $inst_name"
        incr changed
    }
}
if {$changed > 0} {
    error "$changed cells added, removed, resized or moved"
}

write_db $RESULTS_DIR/$name.odb
write_def $RESULTS_DIR/$name.def
write_verilog $RESULTS_DIR/$name.v

# ------------------------------------------------------------------------------
# Placed timing of the patch
# ------------------------------------------------------------------------------

# The trial on the placed database reads slew and slack at the slow corner
# from placement parasitics, at stepping B's period.
if {$placed} {
    set ::env(RRP_CLK_PERIOD) $STEPPING_B_PERIOD
    read_constraints
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
    estimate_parasitics -placement

    set record [open $REPORTS_DIR/${name}_timing.rpt w]
    set worst_slew 0.0
    set worst_net ""
    foreach net_name [concat $eco_rerouted $eco_joined $eco_cut] {
        foreach iterm [[net_of $net_name] getITerms] {
            set pin_name [$iterm getName /]
            set slew [get_property [get_pins $pin_name] slew_max]
            puts $record [format "slew %-40s %-32s %s" $net_name $pin_name $slew]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_net $net_name
            }
        }
    }
    set flops [get_cells -hierarchical u_peak.search_threshold*]
    set paths [find_timing_paths -to [get_pins -of_objects $flops -filter "direction == input"] -sort_by_slack -group_path_count 1]
    set worst_slack [get_property [lindex $paths 0] slack]
    report_line $record [format "worst_patch_slew_ns     %.4f (%s)" $worst_slew $worst_net]
    report_line $record [format "worst_threshold_slack   %.4f" $worst_slack]
    report_line $record [format "period_ns               %.2f" [get_property [get_clocks clk] period]]
    close $record
    report_checks -to [get_pins -of_objects $flops -filter "direction == input"] -path_delay max -fields {slew cap fanout} \
        -digits 3 >> $REPORTS_DIR/${name}_timing.rpt
}
