# ==============================================================================
# check_views.tcl : hand-off timing views against flat block timing
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/corners.tcl

set side        [setting_from_env CHECK_SIDE flat]
set corner      [setting_from_env CORNER slow]
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff/a]
set check_dir   [setting_from_env CHECK_DIR build/views/a]
set view_lib    [setting_from_env VIEW_LIB $handoff_dir/rrp_$corner.lib]
set period      [setting_from_env CHECK_PERIOD $STEPPING_A_PERIOD]
set ::env(RRP_CLK_PERIOD) $period
file mkdir $check_dir

set flat_sdc     $check_dir/flat_$corner.sdc
set flat_figures $check_dir/flat_$corner.tcl

# A port figure of the view may differ from the flat one by this much, in ns.
set TOLERANCE    0.025

# Port groups as the specification's limits name them. A port joins the first
# group that matches it, and the clock ports join none.
set PORT_GROUPS  {cand cand_* obj obj_* req req_* s_axi s_axi_* rest *}
set CLOCK_PORTS  {clk bx_clk}

if {$side ni {flat view}} {
    error "CHECK_SIDE is $side, not flat or view"
}

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

proc port_group {name} {
    foreach {group pattern} $::PORT_GROUPS {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    error "port $name is in no group"
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

proc keep_worst {name key end} {
    upvar 1 $name figures
    set slack [get_property $end slack]
    if {[dict exists $figures $key] && [lindex [dict get $figures $key] 0] <= $slack} {
        return
    }
    dict set figures $key [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}

# Worst slack of each port by figure and clock pair, as {slack startpoint
# endpoint}. Each input is searched to every endpoint and each output from
# every clock, so that a second clock behind a port is never hidden. A path
# from an unclocked input (a reset under its bound) ends at recovery checks
# and at the bound's own ends alike, so it counts as one bound figure.
proc port_figures {} {
    set figures [dict create]
    foreach port [all_inputs] {
        set name [get_name $port]
        if {$name in $::CLOCK_PORTS} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            foreach end [find_timing_paths -from $port -path_delay $delay \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set launch [clock_name [get_property $end startpoint_clock]]
                if {$launch eq "-"} {
                    keep_worst figures [list $name bound_$check - -] $end
                    continue
                }
                set capture [clock_name [get_property $end endpoint_clock]]
                set figure [expr {[get_property [get_property $end endpoint] is_port] ? "through" : "in"}]_$check
                keep_worst figures [list $name $figure $launch $capture] $end
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_name $port]
        foreach clock [all_clocks] {
            foreach {check delay} {setup max hold min} {
                foreach end [find_timing_paths -from $clock -to $port -path_delay $delay \
                                 -group_path_count 1000000 -endpoint_path_count 1000000] {
                    if {[get_property [get_property $end startpoint] is_port]} {
                        continue
                    }
                    set capture [clock_name [get_property $end endpoint_clock]]
                    keep_worst figures [list $name out_$check [get_name $clock] $capture] $end
                }
            }
        }
    }
    return $figures
}

# ------------------------------------------------------------------------------
# Flat block
# ------------------------------------------------------------------------------

# The routed block as its views were written, with drivers. The figures are
# taken twice: as signed off, and without clock reconvergence credit. That
# credit is clock path shared with the register that the budgets count from,
# which lies inside the block, so a view cannot carry it.
if {$side eq "flat"} {
    load_corner_stage final [list $corner] 1
    read_spef $RESULTS_DIR/final_$corner.spef

    set signed_off [port_figures]
    set ::sta_crpr_enabled 0
    set without_credit [port_figures]
    set ::sta_crpr_enabled 1

    # Late and early clock arrival at each register that budgets count from
    write_sdc -no_timestamp $flat_sdc
    set input [open $flat_sdc]
    set text [read $input]
    close $input
    set arrivals [dict create]
    foreach {match pin_name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        set pin [get_pins $pin_name]
        dict set arrivals $pin_name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    if {[dict size $arrivals] == 0} {
        error "the SDC at $period ns gave no port budget a reference register"
    }

    set output [open $flat_figures w]
    puts $output [list set flat_period $period]
    puts $output [list set flat_layout $RESULTS_DIR/final.odb]
    puts $output [list set signed_off $signed_off]
    puts $output [list set without_credit $without_credit]
    puts $output [list set arrivals $arrivals]
    close $output
    puts "flat figures: [dict size $signed_off] written to $flat_figures"
}

# ------------------------------------------------------------------------------
# Top level around the view
# ------------------------------------------------------------------------------

if {$side eq "view"} {
    if {![file exists $flat_figures]} {
        error "$flat_figures is missing: run the flat side first"
    }
    source $flat_figures
    if {$flat_period != $period} {
        error "$flat_figures was taken at $flat_period ns, not $period ns"
    }

    define_corners $corner
    read_liberty -corner $corner [dict get $CORNER_LIBS $corner]
    foreach lib $SRAM_LIBS {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $view_lib

    # Top netlist from the view's pins, each bus whole
    set buses [dict create]
    foreach pin [get_lib_pins $DESIGN_NAME/$DESIGN_NAME/*] {
        set direction [get_property $pin direction]
        if {[regexp {^(.+)\[([0-9]+)\]$} [get_name $pin] -> base bit]} {
            dict lappend buses $base [list $bit $direction]
        } else {
            dict set buses [get_name $pin] [list scalar $direction]
        }
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        if {[lindex $bits 0] eq "scalar"} {
            lappend declarations "  [lindex $bits 1] $base;"
        } else {
            set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
            set directions [lsort -unique [lmap bit $bits {lindex $bit 1}]]
            if {[llength $directions] != 1 || [lindex $indices end] - [lindex $indices 0] + 1 != [llength $indices]} {
                error "bus $base of the view has gaps or mixed directions"
            }
            lappend declarations "  $directions \[[lindex $indices end]:[lindex $indices 0]\] $base;"
        }
        lappend connections "    .$base\($base\)"
    }
    set top_netlist $check_dir/top_$corner.v
    set output [open $top_netlist w]
    puts $output "module ${DESIGN_NAME}_top ([join [dict keys $buses] {, }]);"
    puts $output [join $declarations \n]
    puts $output "  $DESIGN_NAME u_$DESIGN_NAME (\n[join $connections ,\n]\n  );"
    puts $output "endmodule"
    close $output
    read_verilog $top_netlist
    link_design ${DESIGN_NAME}_top

    # --------------------------------------------------------------------------
    # Top constraints
    # --------------------------------------------------------------------------

    # The block's SDC as the flat session resolved it, with two changes. The
    # AXI clock is generated on the clock port beside its master, because its
    # gate lies inside the block and a clock made on the view's pin would stop
    # the master there. Each budget that counted from a reference register's
    # clock arrival counts from the clock port instead: an input delay grows
    # by that arrival and an output delay shrinks by it, late for input setup
    # and output hold, early for input hold and output setup, as the flat
    # timer takes them. The derates stay, since the view's delay arcs are
    # nominal and only its checks hold the block's derates.
    set input [open $flat_sdc]
    set text [string map [list "\\\n" ""] [read $input]]
    close $input
    set top_sdc $check_dir/top_$corner.sdc
    set output [open $top_sdc w]
    set clock_of_port [dict create]
    foreach line [split $text \n] {
        regsub -all {\s+} [string trim $line] " " line
        if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} {
            continue
        }
        if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
            dict set clock_of_port $port $clock
        } elseif {[regexp {^create_generated_clock (.*-source \[get_ports \{(\S+)\}\].*) \[get_pins \{\S+\}\]$} \
                       $line -> options port]} {
            puts $output "create_generated_clock $options -add -master_clock [dict get $clock_of_port $port]\
                \[get_ports \{$port\}\]"
            continue
        } elseif {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                       $line -> command value options pin targets]} {
            if {[regexp {\-(clock_fall|rise|fall)( |$)} $options]} {
                error "no edge option is taken on a budget: $line"
            }
            lassign [dict get $arrivals $pin] late early
            set limits [expr {[string match "*-max*" $options] ? "max" : ([string match "*-min*" $options] ? "min" : "max min")}]
            regsub -all { -(max|min)} $options "" options
            foreach limit $limits {
                if {$command eq "set_input_delay"} {
                    set shift [expr {$limit eq "max" ? $late : $early}]
                } else {
                    set shift [expr {$limit eq "max" ? -$early : -$late}]
                }
                puts $output [format "%s %.6f %s -%s %s" $command [expr {$value + $shift}] $options $limit $targets]
            }
            continue
        }
        if {[regexp {get_pins|get_cells|get_nets|reference_pin} $line]} {
            error "the block SDC names an inner object that the top lacks: $line"
        }
        puts $output $line
    }
    close $output
    read_sdc $top_sdc

    set view_figures [port_figures]

    # --------------------------------------------------------------------------
    # Comparison
    # --------------------------------------------------------------------------

    # Every port figure of the flat block must be found at the top, on the
    # same clock pair. Both core clocks reach the view's one clock pin, so the
    # top also times each arc against the clock that the port's registers do
    # not have. Those pairs are listed and not judged.
    set rows [dict create]
    set failures {}
    dict for {key flat_entry} $without_credit {
        lassign $key port figure launch capture
        lassign $flat_entry flat_slack start end
        set signed_slack [lindex [dict get $signed_off $key] 0]
        set row [list [port_group $port] $figure $launch $capture]
        if {![dict exists $rows $row]} {
            dict set rows $row {0 inf inf inf 0.0 0}
        }
        lassign [dict get $rows $row] ports signed flat view spread missing
        incr ports
        set signed [expr {min($signed, $signed_slack)}]
        set flat [expr {min($flat, $flat_slack)}]
        if {[dict exists $view_figures $key]} {
            set view_slack [lindex [dict get $view_figures $key] 0]
            set view [expr {min($view, $view_slack)}]
            set spread [expr {max($spread, abs($view_slack - $flat_slack))}]
            if {abs($view_slack - $flat_slack) > $TOLERANCE} {
                lappend failures [format "%s %s %s->%s: view %.3f ns, flat %.3f ns (flat path %s to %s)" \
                    $port $figure $launch $capture $view_slack $flat_slack $start $end]
            }
        } else {
            incr missing
            lappend failures "$port $figure $launch->$capture: no path at the top (flat path $start to $end)"
        }
        dict set rows $row [list $ports $signed $flat $view $spread $missing]
    }
    set extra [dict create]
    dict for {key view_entry} $view_figures {
        if {![dict exists $without_credit $key]} {
            lassign $key port figure launch capture
            set row [list [port_group $port] $figure $launch $capture]
            dict lappend extra $row [lindex $view_entry 0]
        }
    }

    # A group and figure that has paths on one side only fails.
    set sides [dict create]
    foreach row [dict keys $rows] {
        dict set sides [lrange $row 0 1] flat 1
    }
    foreach key [dict keys $view_figures] {
        dict set sides [list [port_group [lindex $key 0]] [lindex $key 1]] view 1
    }
    dict for {pair found} $sides {
        if {[dict size $found] != 2} {
            lappend failures "[join $pair { }]: paths on the [dict keys $found] side only"
        }
    }
    foreach {group pattern} $PORT_GROUPS {
        if {[llength [dict filter $sides script {pair found} {expr {[lindex $pair 0] eq $group}}]] == 0} {
            lappend failures "$group: no timed port path on either side"
        }
    }

    set report $check_dir/check_$corner.rpt
    set record [open $report w]
    report_line $record "view                    $view_lib"
    report_line $record "layout                  $flat_layout"
    report_line $record "corner                  $corner"
    report_line $record "period                  $period"
    report_line $record "tolerance               [format %.3f $TOLERANCE]"
    dict for {pin times} $arrivals {
        report_line $record [format "reference               %s late %.4f early %.4f" $pin {*}$times]
    }
    report_line $record ""
    report_line $record [format "%-6s %-11s %-7s %-7s %5s %9s %9s %9s %8s %8s  %s" \
        group figure launch capture ports signed_ns flat_ns view_ns diff_ps port_ps verdict]
    foreach row [lsort [dict keys $rows]] {
        lassign [dict get $rows $row] ports signed flat view spread missing
        set row_ok [expr {$missing == 0 && abs($view - $flat) <= $TOLERANCE && $spread <= $TOLERANCE}]
        if {$missing > 0} {
            set shown_view -
            set shown_diff -
        } else {
            set shown_view [format %.3f $view]
            set shown_diff [format %.1f [expr {1000 * ($view - $flat)}]]
        }
        report_line $record [format "%-6s %-11s %-7s %-7s %5d %9.3f %9.3f %9s %8s %8.1f  %s" \
            {*}$row $ports $signed $flat $shown_view $shown_diff [expr {1000 * $spread}] \
            [expr {$row_ok ? "pass" : ($missing > 0 ? "FAIL ($missing without a path at the top)" : "FAIL")}]]
        if {!$row_ok && $missing == 0 && abs($view - $flat) > $TOLERANCE} {
            lappend failures [format "%s %s %s->%s: group worst view %.3f ns, flat %.3f ns" {*}$row $view $flat]
        }
    }
    foreach row [lsort [dict keys $extra]] {
        set values [dict get $extra $row]
        report_line $record [format "%-6s %-11s %-7s %-7s %5d %9s %9s %9.3f %8s %8s  %s" \
            {*}$row [llength $values] - - [tcl::mathfunc::min {*}$values] - - "top only, not judged"]
    }
    report_line $record ""
    report_line $record "port figures judged     [dict size $without_credit]"
    report_line $record "failures                [llength $failures]"
    foreach failure $failures {
        report_line $record "  $failure"
    }
    close $record

    if {[llength $failures] > 0} {
        error "the $corner view misses the flat block timing in [llength $failures] figures, see $report"
    }
    puts "views check: every port figure within [format %.0f [expr {1000 * $TOLERANCE}]] ps of the flat block"
}
