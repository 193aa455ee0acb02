# ==============================================================================
# report_clocks.tcl : clock skew, insertion delay and slack
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl

set stage  [setting_from_env STAGE final]
set corner [setting_from_env CORNER slow]
set mode   [setting_from_env MODE func]
lassign [dict get $REPORT_MODES $mode] SDC_FILE unbudgeted_ports
set name   clocks_${stage}_${corner}_$mode

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

# One corner a session, as sign-off times it, so that a generated clock takes
# its latency from that corner alone.
load_corner_stage $stage [list $corner] 1

set rules [dict get $RC_RULES $corner]
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $RESULTS_DIR/${stage}_$corner.spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted with [file tail $rules]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement with [file tail $rules]"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# all_registers ignores case analysis, so a register counts only if the clock
# reaches it in this mode. Every register is clocked on the rising edge at
# time 0 of its clock. Where the tree holds no inverter, a pin's rising arrival
# is its insertion delay and comes before its falling one. A pin with an
# inverted branch stops the report, because these figures would not cover it.
proc clock_arrivals {clock} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[lsearch -exact [lmap reaching [get_property $pin clocks] {get_name $reaching}] [get_name $clock]] < 0} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || $late >= [get_property $pin arrival_max_fall]} {
            error "[get_full_name $pin] has a rising arrival of $late ns from [get_name $clock]"
        }
        dict set arrivals [get_full_name $pin] [list $early $late]
    }
    if {[dict size $arrivals] == 0} {
        error "clock [get_name $clock] reaches no register"
    }
    return $arrivals
}

# Register clock pins behind the ports that carry a budget: every input but
# the clocks, resets and test pins, and every output.
proc port_register_pins {} {
    set skipped [get_ports $::unbudgeted_ports]
    set pins {}
    set inputs [delete_from_list [all_inputs] $skipped]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $clock_pin is_register_clock]} {
                lappend pins [get_full_name $clock_pin]
            }
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            lappend pins [get_full_name $pin]
        }
    }
    return [lsort -unique $pins]
}

# The database escapes the brackets of lane instance names, and the timer's
# pin names carry none, so the names are matched without them.
proc macro_clock_pins {} {
    set pins {}
    foreach inst [block_macros] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [string match clk* [[$iterm getMTerm] getName]]} {
                lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set record [open $REPORTS_DIR/$name.rpt w]
report_line $record "stage                   $stage"
report_line $record "corner                  $corner ([file tail [dict get $CORNER_LIBS $corner]])"
report_line $record "mode                    $mode ([file tail $SDC_FILE])"
report_line $record "parasitics              $parasitics"
report_line $record ""
report_line $record [format "%-8s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s" \
    clock sinks early_min late_max late_mean skew port_dev port_lim sram_dev sram_lim slew_max]

set port_pins [port_register_pins]
set macro_pins [macro_clock_pins]
set failures {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set arrivals [clock_arrivals $clock]

    set early_min inf
    set late_max -inf
    set late_min inf
    set late_sum 0.0
    set slew_max 0.0
    dict for {pin times} $arrivals {
        lassign $times early late
        set early_min [expr {min($early_min, $early)}]
        set late_max [expr {max($late_max, $late)}]
        set late_min [expr {min($late_min, $late)}]
        set late_sum [expr {$late_sum + $late}]
        set slew_max [expr {max($slew_max, [get_property [get_pins $pin] slew_max_rise])}]
    }
    set late_mean [expr {$late_sum / [dict size $arrivals]}]

    # The fixed bound is a floor under the share of the period.
    set port_limit [expr {max(0.02 * $period, 0.300)}]
    set sram_limit [expr {max(0.03 * $period, 0.500)}]
    set port_dev 0.0
    set port_count 0
    foreach pin $port_pins {
        if {[dict exists $arrivals $pin]} {
            set port_dev [expr {max($port_dev, abs([lindex [dict get $arrivals $pin] 1] - $late_mean))}]
            incr port_count
        }
    }
    set sram_dev 0.0
    set sram_count 0
    foreach pin $macro_pins {
        if {[dict exists $arrivals $pin]} {
            set sram_dev [expr {max($sram_dev, abs([lindex [dict get $arrivals $pin] 1] - $late_mean))}]
            incr sram_count
        }
    }
    report_line $record [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
        $clock_name [dict size $arrivals] $early_min $late_max $late_mean [expr {$late_max - $late_min}] \
        $port_dev $port_limit $sram_dev $sram_limit $slew_max]
    if {$port_count > 0 && $port_dev > $port_limit} {
        lappend failures "$clock_name port registers lie [format %.3f $port_dev] ns from the mean arrival"
    }
    if {$sram_count > 0 && $sram_dev > $sram_limit} {
        lappend failures "$clock_name SRAM clock pins lie [format %.3f $sram_dev] ns from the mean arrival"
    }
}
report_line $record ""
report_line $record "port_registers          [llength $port_pins]"
report_line $record "sram_clock_pins         [llength $macro_pins]"

# ------------------------------------------------------------------------------
# Insertion delay from the clk port
# ------------------------------------------------------------------------------

# Late rising arrivals, which the chip balances its own tree against. Skew is
# the spread of the late arrivals within each group.
proc arrival_spread {arrivals pins} {
    set values {}
    foreach pin $pins {
        if {[dict exists $arrivals $pin]} {
            lappend values [lindex [dict get $arrivals $pin] 1]
        }
    }
    if {[llength $values] == 0} {
        error "no clock arrival at any pin of the group"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set core_arrivals [clock_arrivals [get_clocks clk]]
foreach pin $macro_pins {
    if {![dict exists $core_arrivals $pin]} {
        error "clk reaches no SRAM clock pin $pin"
    }
}
set register_pins {}
dict for {pin times} $core_arrivals {
    if {$pin ni $macro_pins} {
        lappend register_pins $pin
    }
}
report_line $record ""
report_line $record [format "%-16s %6s %8s %8s %8s %8s" clk_sinks count min mean max skew]
foreach {group pins} [list registers $register_pins sram_clock_pins $macro_pins port_registers $port_pins] {
    report_line $record [format "%-16s %6d %8.3f %8.3f %8.3f %8.3f" $group {*}[arrival_spread $core_arrivals $pins]]
}

# ------------------------------------------------------------------------------
# SRAM clock pins against their capture registers
# ------------------------------------------------------------------------------

# An SRAM read leaves half a cycle from the falling edge at the macro to its
# capture registers, so each port's clock pin is given with the arrivals at
# the registers behind its dout pins, and the pin's lag behind their mean.
set port_captures [dict create]
foreach capture [sram_captures] {
    lassign $capture dout_iterm register_iterm
    set macro [string map {\\ {}} [[$dout_iterm getInst] getName]]
    set port [string index [[$dout_iterm getMTerm] getName] 4]
    set clock_pin "[string map {\\ {}} [[$register_iterm getInst] getName]]/CLK"
    if {![dict exists $core_arrivals $clock_pin]} {
        error "clk reaches no capture register $clock_pin"
    }
    dict lappend port_captures $macro/clk$port $clock_pin
}
report_line $record ""
report_line $record [format "%-16s %-40s %8s %6s %8s %8s %8s %8s" sram_captures pin arrival count min mean max lag]
foreach pin [lsort $macro_pins] {
    if {![dict exists $port_captures $pin]} {
        continue
    }
    lassign [arrival_spread $core_arrivals [lsort -unique [dict get $port_captures $pin]]] count low mean high
    set arrival [lindex [dict get $core_arrivals $pin] 1]
    report_line $record [format "%-16s %-40s %8.3f %6d %8.3f %8.3f %8.3f %8.3f" "" $pin $arrival $count $low $mean $high \
        [expr {$arrival - $mean}]]
}

# ------------------------------------------------------------------------------
# Earliest and latest registers
# ------------------------------------------------------------------------------

# Cells of the tree from a clock pin back to the port, leaf first, each with
# its late rising arrival at the output. Behind a gate or the clock mux the
# path goes on through the input that the clock reaches.
proc tree_cells {pin clock} {
    set cells {}
    set pin [get_pins $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        lappend cells [list $cell [get_property $driver arrival_max_rise]]
        set pin ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[lsearch -exact [lmap reaching [get_property $input clocks] {get_name $reaching}] [get_name $clock]] >= 0} {
                set pin $input
            }
        }
        if {$pin eq ""} {
            break
        }
    }
    return $cells
}

proc cell_place {cell} {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    return [format "%8.1f %8.1f" [microns $x] [microns $y]]
}

set ordered [lsort -real -index 1 [lmap pin $register_pins {list $pin [lindex [dict get $core_arrivals $pin] 1]}]]
report_line $record ""
report_line $record [format "%-10s %8s %6s %8s %8s  %s" clk_sinks arrival depth x_um y_um "register, then its tree from the leaf"]
foreach {end entry} [list earliest [lindex $ordered 0] latest [lindex $ordered end]] {
    lassign $entry pin arrival
    set cells [tree_cells $pin [get_clocks clk]]
    set register [get_cells -of_objects [get_pins $pin]]
    report_line $record [format "%-10s %8.3f %6d %s  %s" $end $arrival [llength $cells] [cell_place $register] $pin]
    foreach pair $cells {
        lassign $pair cell output_arrival
        report_line $record [format "%-10s %8.3f %6s %s  %s (%s)" "" $output_arrival "" [cell_place $cell] \
            [get_full_name $cell] [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]]]
    }
}

# ------------------------------------------------------------------------------
# Skew between related registers
# ------------------------------------------------------------------------------

# Skew between registers that share a path, with uncertainty and CRPR, as the
# timer gives it.
report_clock_skew -setup -digits 3 > $REPORTS_DIR/${name}_skew.rpt
report_clock_skew -hold -digits 3 >> $REPORTS_DIR/${name}_skew.rpt
report_clock_latency -digits 3 >> $REPORTS_DIR/${name}_skew.rpt

# ------------------------------------------------------------------------------
# Slack at each stepping
# ------------------------------------------------------------------------------

# The shift constraints keep their own clock period, and only their reset
# bound follows the stepping. The 12.0 ns grade of stepping B is timed too.
report_line $record ""
report_line $record [format "%-8s %-8s %10s %10s %10s %10s" stepping period wns_ns tns_ns whs_ns ths_ns]
foreach stepping [list $STEPPING_A_PERIOD $STEPPING_B_PERIOD 12.0] {
    set ::env(RRP_CLK_PERIOD) $stepping
    read_sdc $SDC_FILE
    set_propagated_clock [all_clocks]
    if {$routed} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    set period [get_property [get_clocks clk] period]
    report_line $record [format "%-8.2f %-8.2f %10.3f %10.3f %10.3f %10.3f" $stepping $period \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
    set tag [string map {. p} [format %.1f $stepping]]
    report_checks -path_delay max -group_path_count 5 -format end > $REPORTS_DIR/${name}_setup_$tag.rpt
    report_checks -path_delay min -group_path_count 5 -format end > $REPORTS_DIR/${name}_hold_$tag.rpt
}

# ------------------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------------------

# Pins over the slew, capacitance and fanout limits, with the constraints of
# the last stepping read above.
report_line $record ""
report_line $record [format "%-24s%d" slew_violations [sta::max_slew_violation_count]]
report_line $record [format "%-24s%d" capacitance_violations [sta::max_capacitance_violation_count]]
report_line $record [format "%-24s%d" fanout_violations [sta::max_fanout_violation_count]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/${name}_electrical.rpt
close $record

if {[llength $failures] > 0} {
    error "clock limits broken at the $corner corner in $mode mode:\n[join $failures \n]"
}
