# ==============================================================================
# 8_clock_tree.tcl : port buffers, clock tree and timing repair
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl
load_corner_stage 7_detail_place {slow fast} 0

set block [ord::get_db_block]

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that switches gets a buffer of its own. The clock ports get
# theirs from the tree.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER
repair_design
update_capture_regions [sram_captures]
set_placement_padding -masters $SPACED_MASTERS -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# One tree from clk reaches the flops, the SRAM clock pins, the clock gates
# (the AXI gate among them) and the clock mux, and balances the branches
# behind them. bx_clk gets its own root up to the mux.
proc count_masters {names} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $names} {
            incr count
        }
    }
    return $count
}

# The tree builder balances a gate that drives one SRAM clock pin straight
# badly: with the fourteen SRAM port gates so, the tree of stepping G grew
# from 10-13 to 13-14 levels and came 1.2 ns later. A clock buffer behind each
# gate, placed before the tree, gives it a buffered branch that it balances.
if {[info exists SRAM_GATE_REACH]} {
    source $flow_dir/sram_gates.tcl
    set sram_buffers 0
    foreach entry [sram_gates] {
        set net [[[lindex $entry 0] findITerm GCLK] getNet]
        insert_buffer -net [$net getName] -buffer_cell $SMALL_CLOCK_BUFFER \
            -buffer_name sram_clock_buffer_[incr sram_buffers] -net_name sram_clock_net_$sram_buffers
    }
    set_placement_padding -masters $SPACED_MASTERS -left 1 -right 1
    detailed_placement
}

run_hook clock_tree
set buffers_before [count_masters $CTS_BUFFERS]
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER {*}$CTS_OPTIONS
set clock_buffers [expr {[count_masters $CTS_BUFFERS] - $buffers_before}]
report_cts -out_file $REPORTS_DIR/8_cts.rpt

set_placement_padding -masters $SPACED_MASTERS -left 1 -right 1
detailed_placement

# ------------------------------------------------------------------------------
# Clocks without a tree
# ------------------------------------------------------------------------------

# Nets that reach register or SRAM clock pins straight from a port, a clock
# gate or the mux, with no buffer of the tree between. The tree builder can
# leave a clock of ten registers or fewer so, and such a net gets a buffer.
proc unbuffered_clock_nets {} {
    set nets {}
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::CTS_BUFFERS} {
                set buffered 1
            }
        }
        if {!$buffered} {
            lappend nets [$net getName]
        }
    }
    return [lsort -unique $nets]
}

set mended 0
foreach net_name [unbuffered_clock_nets] {
    puts "clock net $net_name has no tree buffer"
    insert_buffer -net $net_name -buffer_cell $SMALL_CLOCK_BUFFER \
        -buffer_name clock_root_[incr mended] -net_name clock_root_net_$mended
}
if {$mended > 0} {
    detailed_placement
}
set unbuffered [unbuffered_clock_nets]
if {[llength $unbuffered] > 0} {
    error "clock nets without a tree buffer: $unbuffered"
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The port budgets now count from the mean arrival of the tree.
reread_constraints
estimate_parasitics -placement
set cells_before [dict get [design_figures] cells]

repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

# Hold in the sign-off modes that the flow's constraints leave out
if {[info exists REPAIR_MODES]} {
    set mode_figures [repair_hold_in_modes $REPAIR_MODES {estimate_parasitics -placement}]
}

update_capture_regions [sram_captures]
set_placement_padding -masters $SPACED_MASTERS -left 1 -right 1
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate, so it must run through a
# tree of buffers and inverters, with a bounded fanout on every net.
proc repeater_output {inst} {
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} {
            continue
        }
        if {[$pin isOutputSignal]} {
            lappend outputs $pin
        } elseif {[$pin isInputSignal]} {
            incr inputs
        }
    }
    if {$inputs == 1 && [llength $outputs] == 1} {
        return [lindex $outputs 0]
    }
    return ""
}

proc enable_tree {net depth} {
    set loads 0
    set repeaters 0
    set levels $depth
    set widest 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr widest
        set output [repeater_output [$iterm getInst]]
        if {$output ne ""} {
            lassign [enable_tree [$output getNet] [expr {$depth + 1}]] sub_loads sub_repeaters sub_levels sub_widest
            incr loads $sub_loads
            incr repeaters [expr {$sub_repeaters + 1}]
            set levels [expr {max($levels, $sub_levels)}]
            set widest [expr {max($widest, $sub_widest)}]
        } else {
            incr loads
        }
    }
    return [list $loads $repeaters $levels $widest]
}

set enable_net [[$block findBTerm $SCAN_ENABLE] getNet]
lassign [enable_tree $enable_net 0] enable_loads enable_repeaters enable_levels enable_widest
set enable_pins 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        incr enable_pins
    }
}
if {$enable_repeaters == 0 || $enable_widest > $SCAN_ENABLE_FANOUT || $enable_loads != $enable_pins} {
    error "$SCAN_ENABLE reaches $enable_loads of $enable_pins SCE pins through $enable_repeaters repeaters,\
           with up to $enable_widest loads on one net"
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set figures [design_figures]
set record [open $REPORTS_DIR/8_clock_tree.rpt w]
record_figures $record $figures
report_line $record [format "%-24s%d" clock_buffers $clock_buffers]
report_line $record [format "%-24s%d" repair_cells [expr {[dict get $figures cells] - $cells_before}]]
report_line $record [format "%-24s%d" mended_clock_nets $mended]
report_line $record [format "%-24s%d" scan_enable_loads $enable_loads]
report_line $record [format "%-24s%d" scan_enable_repeaters $enable_repeaters]
report_line $record [format "%-24s%d" scan_enable_levels $enable_levels]
report_line $record [format "%-24s%d" scan_enable_fanout $enable_widest]
record_figures $record [timing_figures {estimate_parasitics -placement}]
if {[info exists REPAIR_MODES]} {
    record_figures $record $mode_figures
}
close $record
report_checks -path_delay max -group_path_count 10 -format end > $REPORTS_DIR/8_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end > $REPORTS_DIR/8_hold_endpoints.rpt

save_stage 8_clock_tree
