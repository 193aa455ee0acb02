# ==============================================================================
# eco.tcl : one timing ECO round of a stepping
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source $flow_dir/corners.tcl

set round      [setting_from_env ECO_ROUND 0]
set start_odb  [setting_from_env ECO_START build/pnr/final.odb]
set start_spef [setting_from_env ECO_SPEF  build/pnr/final]
set period     [setting_from_env ECO_PERIOD $STEPPING_B_PERIOD]
set edits      [setting_from_env ECO_EDITS ""]
set touched_in [setting_from_env ECO_TOUCHED ""]
set base_file  [setting_from_env ECO_BASE $RESULTS_DIR/base_cells.txt]
set base_name  [setting_from_env ECO_BASE_NAME "stepping A"]
set percent    [setting_from_env ECO_CAP_PERCENT 4]
set name       round_$round

# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------

# The routed start with the parasitics that the previous round extracted,
# one set for each corner, and the functional constraints at the stepping's
# period.
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $CORNER_LIBS $corner]
    foreach lib $SRAM_LIBS {
        read_liberty -corner $corner $lib
    }
}
read_db $start_odb
set block [ord::get_db_block]

set ::env(RRP_CLK_PERIOD) $period
set SDC_FILE constraints/rrp_func.sdc
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set wire_rules [dict get $RC_RULES slow]
run_hook wire_model
foreach corner {slow fast} {
    read_spef -corner $corner ${start_spef}_$corner.spef
}

# ------------------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------------------

# Every instance but macros, tap cells and fill. The block holds no decap
# cells. Each line gives name, master, place and orientation.
proc counted {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getName] ne $::TAP_CELL_NAME && [$master getName] ni $::FILL_CELLS}]
}

proc cell_list {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[counted $inst]} {
            lassign [$inst getLocation] x y
            dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        }
    }
    return $cells
}

proc write_cell_list {file cells} {
    set channel [open $file w]
    foreach cell [lsort [dict keys $cells]] {
        puts $channel [concat [list $cell] [dict get $cells $cell]]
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

proc read_names {file} {
    set names {}
    if {$file ne ""} {
        set channel [open $file]
        set names [split [string trim [read $channel]] \n]
        close $channel
    }
    return [lsearch -all -inline -not -exact $names {}]
}

# Names of the added, removed, resized and moved instances of one list
# against another.
proc cell_changes {before after} {
    set changes [dict create added {} removed {} resized {} moved {}]
    dict for {cell place} $after {
        if {![dict exists $before $cell]} {
            dict lappend changes added $cell
            continue
        }
        lassign [dict get $before $cell] master x y orient
        lassign $place new_master new_x new_y new_orient
        if {$master ne $new_master} {
            dict lappend changes resized $cell
        }
        if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
            dict lappend changes moved $cell
        }
    }
    dict for {cell place} $before {
        if {![dict exists $after $cell]} {
            dict lappend changes removed $cell
        }
    }
    return $changes
}

proc changed_names {changes} {
    return [lsort -unique [concat {*}[dict values $changes]]]
}

# The first round of a stepping writes the cell list of its start as the
# base, and every later round counts against it. The cap is the stepping's
# share of that list, rounded down.
set start_cells [cell_list]
if {[setting_from_env ECO_WRITE_BASE 0]} {
    write_cell_list $base_file $start_cells
}
set base [read_cell_list $base_file]
set base_count [dict size $base]
if {![string is double -strict $percent] || $percent <= 0 || $percent > 100} {
    error "ECO_CAP_PERCENT must be a share above 0 and at most 100, not '$percent'"
}
set cap [expr {int(floor($percent / 100.0 * $base_count))}]
set touched [read_names $touched_in]

# ------------------------------------------------------------------------------
# Paths of the start
# ------------------------------------------------------------------------------

# Cells that drive a stage of a late path, for the worst path of each
# endpoint of a group under the slack given.
proc late_path_cells {group slack_max} {
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 100000 \
                      -endpoint_path_count 1 -path_group $group] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                dict incr cells [get_full_name [get_cells -of_objects $pin]]
            }
        }
    }
    return [dict keys $cells]
}

# Cones of the late endpoints: the masters on them, their fanout and wire
# length, and the box that holds them on the layout.
proc report_cones {file group slack_max} {
    set channel [open $file w]
    set cells [late_path_cells $group $slack_max]
    puts $channel "group $group, endpoints under $slack_max ns, [llength $cells] driving cells"
    set masters [dict create]
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    set long {}
    foreach cell $cells {
        set inst [[ord::get_db_block] findInst $cell]
        dict incr masters [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set box [[$iterm getNet] getTermBBox]
                set length [microns [expr {[$box dx] + [$box dy]}]]
                lappend long [list $length [[$iterm getNet] getName] [llength [[$iterm getNet] getITerms]]]
            }
        }
    }
    if {[llength $cells] > 0} {
        puts $channel [format "box %.1f %.1f %.1f %.1f um" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    }
    puts $channel "\nmaster                          cells"
    foreach {master count} [lsort -integer -decreasing -stride 2 -index 1 $masters] {
        puts $channel [format "%-30s %6d" $master $count]
    }
    puts $channel "\nlongest nets (half perimeter um, net, pins)"
    foreach entry [lrange [lsort -real -decreasing -index 0 $long] 0 19] {
        puts $channel [format "%8.1f  %s  %d" {*}$entry]
    }
    close $channel
    report_checks -path_delay max -path_group $group -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $file
}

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
report_line $record "edits                   [expr {$edits eq "" ? "none" : $edits}]"
report_line $record "mode                    func ([file tail $SDC_FILE], clk [format %.2f [get_property [get_clocks clk] period]] ns)"
report_line $record ""
report_line $record [format "%-8s %-6s %10s %10s %10s %10s" timing corner wns_ns tns_ns whs_ns ths_ns]
timing_line $record start
report_checks -path_delay max -group_path_count 20 -format end > $REPORTS_DIR/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $REPORTS_DIR/${name}_hold.rpt

# A round without edits leaves its start as it is, and make copies the start's
# views. Only its record is written here.
proc write_counts {record changes total_changes touched} {
    report_line $record ""
    report_line $record [format "%-16s %8s %8s %8s %8s %8s" instances added removed resized moved changed]
    foreach {label counts} [list round $changes total $total_changes] {
        report_line $record [format "%-16s %8d %8d %8d %8d %8d" $label \
            [llength [dict get $counts added]] [llength [dict get $counts removed]] \
            [llength [dict get $counts resized]] [llength [dict get $counts moved]] \
            [llength [changed_names $counts]]]
    }
    report_line $record ""
    report_line $record "base_instances          $::base_count ($::base_name, without macros, taps and fill)"
    report_line $record "cap_instances           $::cap ($::percent %)"
    report_line $record "touched_instances       [llength $touched] (every base instance changed in any round, and every added one)"
    report_line $record "total_changed           [llength [changed_names $total_changes]]"

    # Antenna diodes count against the cap like any other cell. The frozen
    # check's moved figure does not count them, so they are given apart.
    set diodes 0
    foreach cell [dict get $total_changes moved] {
        set inst [$::block findInst $cell]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $::ANTENNA_DIODE} {
            incr diodes
        }
    }
    report_line $record "moved_diodes            $diodes (antenna diodes among the total moved)"
}

proc write_touched {file names} {
    set channel [open $file w]
    foreach cell [lsort -unique $names] {
        puts $channel $cell
    }
    close $channel
}

if {$edits eq ""} {
    set none [dict create added {} removed {} resized {} moved {}]
    write_counts $record $none [cell_changes $base $start_cells] $touched
    close $record
    write_touched $RESULTS_DIR/${name}_touched.txt $touched
    write_cell_list $RESULTS_DIR/${name}_cells.txt $start_cells
    if {[llength $touched] > $cap} {
        error "the ECO has touched [llength $touched] instances, over the cap of $cap"
    }
    exit
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Connectivity and clock network of the start, to find the nets that the
# edits rewire and any clock cell that they touch.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc clock_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![counted $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
                if {$pin ne "" && [llength [get_property $pin clocks]] > 0 && ![get_property $pin is_register_clock]} {
                    dict set cells [$inst getName] 1
                }
            }
        }
    }
    return $cells
}

set start_pins [net_pins]
set start_clock_cells [clock_cells]
set start_registers [llength [all_registers]]
report_cones $REPORTS_DIR/${name}_cones.rpt clk [setting_from_env ECO_CONE_SLACK 0.3]

foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $SPACED_MASTERS -left 1 -right 1
remove_fillers
global_route -start_incremental

# The repair sizes clock buffers and gates, and shifts them to make room for
# cells that it sizes up, so the clock tree is held in place and size until
# legalization is done.
set held [lmap cell [dict keys $start_clock_cells] {get_cells $cell}]
set held_insts [lmap cell [dict keys $start_clock_cells] {$block findInst $cell}]
set held_status [lmap inst $held_insts {$inst getPlacementStatus}]
set_dont_touch $held
foreach inst $held_insts {
    $inst setPlacementStatus LOCKED
}
puts "edits: $edits"
source $edits

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Cells that the edits left in place are locked, so that only new, resized
# and moved cells look for sites. Macros, taps and the clock tree stay fixed.
set edited [changed_names [cell_changes $start_cells [cell_list]]]
set locked {}
foreach inst [$block getInsts] {
    if {[counted $inst] && [$inst getName] ni $edited && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $held_insts status $held_status {
    $inst setPlacementStatus $status
}
unset_dont_touch $held
set after_place [cell_list]
set changes [cell_changes $start_cells $after_place]
# Neighbours that the repair or the legalizer pushed aside
set displaced 0
foreach cell [dict get $changes moved] {
    if {$cell ni [dict get $changes resized]} {
        incr displaced
    }
}

set failures {}
set changed_now [changed_names $changes]
dict for {cell yes} $start_clock_cells {
    if {$cell in $changed_now} {
        lappend failures "clock tree cell $cell was changed"
    }
}
if {[llength [all_registers]] != $start_registers} {
    lappend failures "the edits changed the register count from $start_registers to [llength [all_registers]]"
}
set capture_distance [worst_capture_distance [sram_captures]]
if {$capture_distance > $CAPTURE_DISTANCE} {
    lappend failures "an SRAM capture register lies [format %.1f $capture_distance] um from its dout pin"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Every net on a changed cell, or whose pins changed, loses its wires and is
# routed again from the updated global routes.
set end_pins [net_pins]
set changed_cells [dict create]
foreach cell [changed_names $changes] {
    dict set changed_cells $cell 1
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set net_name [$net getName]
    set renew [expr {![dict exists $start_pins $net_name] || [dict get $start_pins $net_name] ne [dict get $end_pins $net_name]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set renew 1
            break
        }
    }
    if {$renew} {
        incr rerouted
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set congestion $REPORTS_DIR/${name}_congestion.rpt
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
# The report lists each gcell edge at or over its adjusted capacity. Only
# an edge whose usage exceeds its capacity is an overflow, and the detailed
# router takes the full ones.
set overflow 0
set excess 0
set full_edges 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    set text [read $channel]
    close $channel
    set entries [regexp -all {violation type:} $text]
    set counted 0
    foreach {match capacity usage} [regexp -all -inline {capacity:([0-9]+) usage:([0-9]+)} $text] {
        incr counted
        if {$usage > $capacity} {
            incr overflow
            set excess [expr {max($excess, $usage - $capacity)}]
        } else {
            incr full_edges
        }
    }
    if {$counted != $entries || $entries == 0} {
        error "$congestion lists $entries congested edges and $counted capacities"
    }
}
# A round reroutes only the nets that it touched, round the wiring of the
# rest, so its global overflow is recorded and the detailed router's result
# judges it.

detailed_route -droute_end_iter $DRT_ITERATIONS -output_drc $REPORTS_DIR/${name}_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# Long nets routed again can break the antenna rules. Diodes go in and their
# nets are routed again, a few times at most.
set antenna_rounds 0
set antennas [check_antennas -report_file $REPORTS_DIR/${name}_antennas.rpt]
while {$antennas > 0 && $antenna_rounds < $ANTENNA_ROUNDS} {
    incr antenna_rounds
    repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
    set_placement_padding -masters $SPACED_MASTERS -left 1 -right 1
    detailed_placement
    detailed_route -droute_end_iter $DRT_ITERATIONS -output_drc $REPORTS_DIR/${name}_route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $REPORTS_DIR/${name}_antennas.rpt]
}
if {$violations > 0} {
    lappend failures "$violations router violations remain"
}
if {$antennas > 0} {
    lappend failures "$antennas antenna violations remain"
}

# ------------------------------------------------------------------------------
# Fill and record
# ------------------------------------------------------------------------------

# The padding rules the round's own legalization only. Antenna load buffers
# that the router added to stepping A's layout stand inside it, and the
# flow's last placement check does not hold it either.
set_placement_padding -masters $SPACED_MASTERS -left 0 -right 0
filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose

# The cell list is taken after the fill, so that diodes and every neighbour
# that legalization moved are counted.
set after_cells [cell_list]
set changes [cell_changes $start_cells $after_cells]
set total_changes [cell_changes $base $after_cells]
set touched [lsort -unique [concat $touched [changed_names $changes]]]

write_counts $record $changes $total_changes $touched
report_line $record "edited_instances        [llength $edited]"
report_line $record "displaced_neighbours    $displaced (moved, not resized)"
report_line $record "rerouted_nets           $rerouted"
report_line $record "overflow                $overflow, up to $excess tracks ($full_edges gcell edges at capacity)"
report_line $record "router_violations       $violations"
report_line $record "antenna_rounds          $antenna_rounds"
report_line $record "antenna_violations      $antennas"
report_line $record [format "capture_distance_um     %.1f (limit %.1f)" $capture_distance $CAPTURE_DISTANCE]
close $record

write_touched $RESULTS_DIR/${name}_touched.txt $touched
write_cell_list $RESULTS_DIR/${name}_cells.txt $after_cells
if {[llength $touched] > $cap} {
    lappend failures "the ECO has touched [llength $touched] instances, over the cap of $cap"
}

# A round with faults is kept under its own name for a look, and is not
# taken as the round's database.
if {[llength $failures] > 0} {
    save_stage ${name}_faults
    error "round $round:\n[join $failures \n]"
}
save_stage $name
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/$name.v
