# ==============================================================================
# corners.tcl : slow and fast corners for the stages after placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------

# Sources the hook file of a step from HOOK_DIR at the top level, so that it
# sees and sets the settings. A named folder without the file stops the run,
# because the step would then go on without its bounds or wire model.
proc run_hook {name} {
    if {$::HOOK_DIR eq ""} {
        return
    }
    set file [file join $::HOOK_DIR $name.tcl]
    if {![file exists $file]} {
        error "hook $name: $file is missing"
    }
    puts "hook $name: $file"
    uplevel #0 [list source $file]
}

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------

# Reads a stage's database with the given corners (slow, fast or both). Behind
# the clock tree the port budgets of the SDC count from the mean arrival of
# the tree, so the SDC is read with clock_tree_built set and the clocks are
# propagated.
proc load_corner_stage {name corners tree_built} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [dict get $::CORNER_LIBS $corner]
        foreach lib $::SRAM_LIBS {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::RESULTS_DIR/$name.odb
    set ::clock_tree_built $tree_built
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
        -clock $::MIN_CLOCK_LAYER-$::MAX_ROUTING_LAYER
    set ::wire_rules [dict get $::RC_RULES [lindex $corners 0]]
    run_hook wire_model
}

# SDC read again once the tree stands, so that the port budgets follow it.
proc reread_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    run_hook wire_model
}

# Hold repair in sign-off modes that the flow's constraints leave out. Each
# mode is timed at both corners beside the flow's own, so the pass keeps the
# setup slack of every mode. The first set_mode drops the constraints read so
# far, so the flow's are read again under a mode of their own. Returns the
# worst hold of each mode before and after, and its worst setup after.
proc repair_hold_in_modes {modes parasitics} {
    set_mode flow
    reread_constraints
    foreach mode $modes {
        set_mode $mode
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode \
                -liberty [list [dict get $::CORNER_LIBS $corner] {*}$::SRAM_LIBS]
        }
        read_sdc [lindex [dict get $::REPORT_MODES $mode] 0]
        set_propagated_clock [all_clocks]
    }
    set_mode flow
    {*}$parasitics

    set figures [dict create]
    foreach mode $modes {
        dict set figures whs_${mode}_before [worst_slack -min -scene ${mode}_fast]
    }
    repair_timing -hold -hold_margin $::HOLD_SLACK_MARGIN
    foreach mode $modes {
        dict set figures whs_${mode}_after [worst_slack -min -scene ${mode}_fast]
        dict set figures wns_${mode}_after [worst_slack -max -scene ${mode}_slow]
    }
    return $figures
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Placement blockage over the rows that lie wholly inside a box, in database
# units. The legality check refuses a blockage over fixed cells, so each row
# is blocked in the gaps between its taps. Returns the blockages made.
proc keep_out {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set count 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
            continue
        }
        set edges [list [expr {max($x0, [$row_box xMin])}]]
        set fixed {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box yMin] == [$row_box yMin] &&
                [$box xMax] > $x0 && [$box xMin] < $x1} {
                lappend fixed [list [$box xMin] [$box xMax]]
            }
        }
        foreach span [lsort -integer -index 0 $fixed] {
            lappend edges {*}$span
        }
        lappend edges [expr {min($x1, [$row_box xMax])}]
        foreach {left right} $edges {
            if {$right > $left} {
                odb::dbBlockage_create $block $left [$row_box yMin] $right [$row_box yMax]
                incr count
            }
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

# Cell count and areas as the placement record gives them: cells without taps,
# fill and macros, and utilization of cells, taps and macros over the core.
proc design_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getName] eq $::TAP_CELL_NAME} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[lsearch -exact $::FILL_CELLS [$master getName]] < 0} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    return [dict create cells $cells cell_area $cell_area \
        utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]
}

# Setup at both steppings on the slow corner and hold on the fast one, with
# the SDC read again at stepping B's period and back. Parasitics are made
# again after each reading, because the SDC's loads replace them.
proc timing_figures {parasitics} {
    set figures [dict create \
        wns_a [worst_slack -max] tns_a [total_negative_slack -max] \
        whs [worst_slack -min] ths [total_negative_slack -min]]
    set saved [array get ::env RRP_CLK_PERIOD]
    set ::env(RRP_CLK_PERIOD) $::STEPPING_B_PERIOD
    read_sdc $::SDC_FILE
    set_propagated_clock [all_clocks]
    {*}$parasitics
    dict set figures wns_b [worst_slack -max]
    dict set figures tns_b [total_negative_slack -max]
    unset ::env(RRP_CLK_PERIOD)
    array set ::env $saved
    read_sdc $::SDC_FILE
    set_propagated_clock [all_clocks]
    {*}$parasitics
    return $figures
}

proc record_figures {record figures} {
    dict for {key value} $figures {
        if {[string is integer -strict $value]} {
            report_line $record [format "%-24s%d" $key $value]
        } else {
            report_line $record [format "%-24s%.4f" $key $value]
        }
    }
}
