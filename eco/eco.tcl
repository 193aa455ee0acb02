# ==============================================================================
# eco.tcl : one timing ECO round at stepping B
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source $flow_dir/corners.tcl

set eco_dir    [file dirname [file normalize [info script]]]
set round      [setting_from_env ECO_ROUND 0]
set start_odb  [setting_from_env ECO_START build/pnr/final.odb]
set start_spef [setting_from_env ECO_SPEF  build/pnr/final]
set name       round_$round

# ------------------------------------------------------------------------------
# Design at stepping B
# ------------------------------------------------------------------------------

# The routed database with the parasitics that its clock reports extracted,
# one set for each corner, and the functional constraints at 12.7 ns.
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $CORNER_LIBS $corner]
    foreach lib $SRAM_LIBS {
        read_liberty -corner $corner $lib
    }
}
read_db $start_odb
set block [ord::get_db_block]

set ::env(RRP_CLK_PERIOD) $STEPPING_B_PERIOD
set SDC_FILE constraints/rrp_func.sdc
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner ${start_spef}_$corner.spef
}

# ------------------------------------------------------------------------------
# Cells of the round
# ------------------------------------------------------------------------------

# Every instance but macros, tap cells and fill. The block holds no decap
# cells. Each line gives name, master, place and orientation.
proc cell_list {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $::TAP_CELL_NAME || [$master getName] in $::FILL_CELLS} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend lines [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
    }
    return $lines
}

proc write_cell_list {file lines} {
    set channel [open $file w]
    foreach line [lsort -index 0 $lines] {
        puts $channel $line
    }
    close $channel
}

proc read_cell_list {file} {
    set cells [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        dict set cells [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    if {[dict size $cells] == 0} {
        error "$file lists no cells"
    }
    return $cells
}

# Counts of added, removed, resized and moved instances of one list against
# another, and the number of instances that differ in any way.
proc cell_changes {before after} {
    set counts [dict create added 0 removed 0 resized 0 moved 0 changed 0]
    dict for {cell place} $after {
        if {![dict exists $before $cell]} {
            dict incr counts added
            dict incr counts changed
            continue
        }
        lassign [dict get $before $cell] master x y orient
        lassign $place new_master new_x new_y new_orient
        set differs 0
        if {$master ne $new_master} {
            dict incr counts resized
            set differs 1
        }
        if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
            dict incr counts moved
            set differs 1
        }
        dict incr counts changed $differs
    }
    dict for {cell place} $before {
        if {![dict exists $after $cell]} {
            dict incr counts removed
            dict incr counts changed
        }
    }
    return $counts
}

# Stepping A's routed cells are the base of the 4 % bound. Round 0 writes
# their list, and every later round counts against it.
set base_file $RESULTS_DIR/base_cells.txt
set start_cells [cell_list]
if {$round == 0} {
    write_cell_list $base_file $start_cells
}
set base [read_cell_list $base_file]
set before [dict create]
foreach line $start_cells {
    dict set before [lindex $line 0] [lrange $line 1 end]
}

# ------------------------------------------------------------------------------
# Timing before the round
# ------------------------------------------------------------------------------

proc timing_line {record label} {
    foreach corner {slow fast} {
        report_line $record [format "%-8s %-6s %10.3f %10.3f %10.3f %10.3f" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

set record [open $REPORTS_DIR/$name.rpt w]
report_line $record "round                   $round"
report_line $record "start                   $start_odb"
report_line $record "mode                    func ([file tail $SDC_FILE], clk [format %.2f [get_property [get_clocks clk] period]] ns)"
report_line $record ""
report_line $record [format "%-8s %-6s %10s %10s %10s %10s" timing corner wns_ns tns_ns whs_ns ths_ns]
timing_line $record before
report_checks -path_delay max -group_path_count 20 -format end > $REPORTS_DIR/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $REPORTS_DIR/${name}_hold.rpt

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# A round's edits stand in eco/round_N.tcl, each fixing one class of failing
# items. Round 0 has none: it takes stepping A's layout as it is.
set edits $eco_dir/$name.tcl
if {[file exists $edits]} {
    source $edits
} elseif {$round != 0} {
    error "round $round has no edits in $edits"
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set after_cells [cell_list]
set after [dict create]
foreach line $after_cells {
    dict set after [lindex $line 0] [lrange $line 1 end]
}
write_cell_list $RESULTS_DIR/${name}_cells.txt $after_cells

set round_counts [cell_changes $before $after]
set total_counts [cell_changes $base $after]
set base_count [dict size $base]
set cap [expr {int(floor(0.04 * $base_count))}]

report_line $record ""
report_line $record [format "%-16s %8s %8s %8s %8s %8s" instances added removed resized moved changed]
foreach {label counts} [list round $round_counts total $total_counts] {
    report_line $record [format "%-16s %8d %8d %8d %8d %8d" $label \
        [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
        [dict get $counts moved] [dict get $counts changed]]
}
report_line $record ""
report_line $record "base_instances          $base_count (stepping A, without macros, taps and fill)"
report_line $record "cap_instances           $cap (4 %)"
report_line $record "total_changed           [dict get $total_counts changed]"
close $record

if {[dict get $total_counts changed] > $cap} {
    error "the ECO has changed [dict get $total_counts changed] instances, over the cap of $cap"
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

save_stage $name
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/$name.v
