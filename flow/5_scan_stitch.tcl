# ==============================================================================
# 5_scan_stitch.tcl : eight scan chains stitched by location
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage 4_global_place

# Spare clusters are placed before stitching, so that their flops join the
# chains. Only a layout whose settings give a spare grid has them.
if {[info exists SPARE_PITCH]} {
    source $flow_dir/spares.tcl
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Position of a point along a Hilbert curve over a 2^order square grid. The
# curve starts at the south-west corner and ends at the south-east corner, so
# consecutive pieces of it are compact and run west to east.
proc hilbert_index {order x y} {
    set size [expr {1 << $order}]
    set index 0
    for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst point} {
    lassign [center [$inst getBBox]] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Clocks that reach a flop in the flow's constraints, where scan_mode is free.
proc clock_key {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    set names {}
    foreach clock [get_property [sta::db_to_sta_pin $pin] clocks] {
        lappend names [get_name $clock]
    }
    return [lsort $names]
}

set order 10
set cells [expr {(1 << $order) - 1}]
set keyed [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
        continue
    }
    lassign [center [$inst getBBox]] x y
    set x [expr {int($cells * ($x - [$core xMin]) / double([$core dx]))}]
    set y [expr {int($cells * ($y - [$core yMin]) / double([$core dy]))}]
    set x [expr {min(max($x, 0), $cells)}]
    set y [expr {min(max($y, 0), $cells)}]
    dict lappend keyed [clock_key $inst] [list [hilbert_index $order $x $y] [$inst getName] $inst]
}

# Flops of the most common clocks form the spine of the order. Every other
# set of clocks (bx_clk behind its mux, clk_axi behind its gate) joins it as
# one block between two spine flops, so that no chain link joins two clocks
# that the constraints leave unrelated, such as bx_clk and clk_axi.
set spine_key {}
dict for {key entries} $keyed {
    if {$spine_key eq "" || [llength $entries] > [llength [dict get $keyed $spine_key]]} {
        set spine_key $key
    }
}
dict for {key entries} $keyed {
    puts "clocks {$key}: [llength $entries] flops"
}
set sequence [lsort -integer -index 0 [lsort -dictionary -index 1 [dict get $keyed $spine_key]]]
dict for {key entries} $keyed {
    if {$key eq $spine_key} {
        continue
    }
    set entries [lsort -integer -index 0 [lsort -dictionary -index 1 $entries]]
    set first [lindex $entries 0 0]
    set position -1
    set best_gap {}
    for {set index 0} {$index <= [llength $sequence]} {incr index} {
        set before [lindex $sequence [expr {$index - 1}]]
        set after [lindex $sequence $index]
        if {[lindex $before 0] eq "block" || [lindex $after 0] eq "block"} {
            continue
        }
        set reference [expr {$after ne "" ? [lindex $after 0] : [lindex $before 0]}]
        set gap [expr {abs($reference - $first)}]
        if {$best_gap eq "" || $gap < $best_gap} {
            set position $index
            set best_gap $gap
        }
    }
    if {$position < 0} {
        error "no place between two flops on {$spine_key} for the flops on {$key}"
    }
    set sequence [linsert $sequence $position [list block $key $entries]]
}
set flops {}
foreach entry $sequence {
    if {[lindex $entry 0] eq "block"} {
        foreach member [lindex $entry 2] {
            lappend flops [lindex $member 2]
        }
    } else {
        lappend flops [lindex $entry 2]
    }
}
set flop_count [llength $flops]
if {$flop_count < $SCAN_CHAINS} {
    error "$flop_count scan flops for $SCAN_CHAINS chains"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Consecutive pieces of the curve, the first ones one flop longer where the
# count does not divide evenly.
set chains {}
set start 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set length [expr {$flop_count / $SCAN_CHAINS + ($chain < $flop_count % $SCAN_CHAINS)}]
    lappend chains [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
}

proc falls_on_negative_edge {inst} {
    return [expr {[$inst findITerm CLK_N] ne "NULL"}]
}

set ordered {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set members [lindex $chains $chain]
    set input_port [$block findBTerm "$SCAN_IN\[$chain\]"]
    set output_port [$block findBTerm "$SCAN_OUT\[$chain\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
        error "chain $chain has no $SCAN_IN or $SCAN_OUT port"
    }

    # The chain starts at whichever end lies nearer its input pin.
    set input_point [center [[lindex [$input_port getBPins] 0] getBBox]]
    if {[distance [lindex $members end] $input_point] < [distance [lindex $members 0] $input_point]} {
        set members [lreverse $members]
    }

    # Falling-edge flops shift first, so that each edge moves data one stage.
    set falling {}
    set rising {}
    foreach inst $members {
        if {[falls_on_negative_edge $inst]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set members [concat $falling $rising]

    # A chain never ends on a synchronizer's first stage, whose output must
    # reach only its second stage.
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [is_sync_first_stage [lindex $members $last]]} {
        incr last -1
    }
    if {$last == 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    if {$last != [llength $members] - 1} {
        set tail [lindex $members $last]
        set members [concat [lreplace $members $last $last] [list $tail]]
    }
    lappend ordered $members
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Removes cells left driving nothing, such as the tie cell that held a scan
# output low before stitching.
proc remove_dead_drivers {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } else {
                lappend inputs $pin_net
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_dead_drivers $input
            }
        }
    }
}

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set members [lindex $ordered $chain]
    set input_port [$block findBTerm "$SCAN_IN\[$chain\]"]
    set output_port [$block findBTerm "$SCAN_OUT\[$chain\]"]

    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block [$input_port getName]]
        $input_port connect $input_net
    }
    set previous $input_net
    foreach inst $members {
        set scan_input [$inst findITerm SCD]
        if {[$scan_input getNet] ne "NULL"} {
            error "[$inst getName] is stitched already"
        }
        $scan_input connect $previous
        set previous [output_net $inst]
    }

    set old_net [$output_port getNet]
    $output_port disconnect
    $output_port connect $previous
    if {$old_net ne "NULL"} {
        remove_dead_drivers $old_net
    }
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set record [open $REPORTS_DIR/5_scan_stitch.rpt w]
set order_file [open $RESULTS_DIR/scan_chains.txt w]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set members [lindex $ordered $chain]
    report_line $record [format "chain %d  %5d flops  first %s  last %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    foreach inst $members {
        puts $order_file "$chain [$inst getName]"
    }
}
close $order_file
close $record

save_stage 5_scan_stitch
