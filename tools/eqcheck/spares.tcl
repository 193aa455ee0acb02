# ==============================================================================
# spares.tcl : spare flops of a netlist read only by scan
# ==============================================================================

# Sourced by prove.tcl. Under free registers eqcheck pairs no register, and
# its report counts registers without naming them, so a spare flop that some
# logic reads is only caught if that changes a compare point. This reads the
# netlist itself: every flop whose name starts with the prefix must have D
# on its cluster's low tie net and RESET_B on the high one, and its output
# may reach only scan inputs of flops and the scan_out port, through buffers,
# inverters and delay cells. With scan enable held at 0 such a flop is
# unobservable. Placement may repair a scan path with a pair of inverters.

set spare_output_pins {X Y Q Q_N LO HI COUT SUM GCLK}
set spare_through_cells {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|bufbuf|inv|clkinv|bufinv)[a-z0-9_]*$}

# Returns the number of spare flops; calls fail on the first breach
proc check_spare_flops {netlist prefix} {
    if {[catch {open $netlist} netlist_file]} {
        fail "cannot read $netlist"
    }
    set text [read $netlist_file]
    close $netlist_file
    regsub -all -line {//.*$} $text "" text

    # Parse
    set outputs {}
    set loads [dict create]
    set driven [dict create]
    set flops [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst pins]} {
            set connections [dict create]
            foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $pins] {
                if {$net eq ""} {
                    continue
                }
                dict set connections $pin $net
                if {$pin in $::spare_output_pins} {
                    dict lappend driven $inst $net
                } else {
                    dict lappend loads $net [list $inst $cell $pin]
                }
            }
            if {[string first $prefix $inst] == 0 && [regexp {^sky130_fd_sc_hd__(sdf|df)} $cell]} {
                dict set flops $inst $connections
            }
        } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            dict lappend loads $right [list assign $left port]
        } elseif {[regexp {^output\s+(?:\[\d+:\d+\]\s+)?(\S+)$} $statement -> port]} {
            lappend outputs $port
        }
    }
    if {[dict size $flops] == 0} {
        fail "no flop named $prefix* in $netlist"
    }

    # Ties and fan-out
    dict for {flop connections} $flops {
        foreach {pin tie} {D lo RESET_B hi} {
            set net [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : ""}]
            if {![regexp "^${prefix}c\\d+_$tie\$" $net]} {
                fail "spare flop $flop has $pin on '$net', not on its $tie tie net"
            }
        }
        if {![dict exists $connections Q]} {
            fail "spare flop $flop has no Q net"
        }
        set queue [list [dict get $connections Q]]
        set seen {}
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            if {$net in $seen} {
                continue
            }
            lappend seen $net
            regsub {\[\d+\]$} $net "" port
            if {$port in $outputs && $port ne "scan_out"} {
                fail "spare flop $flop drives output $net"
            }
            if {![dict exists $loads $net]} {
                continue
            }
            foreach load [dict get $loads $net] {
                lassign $load inst cell pin
                if {$inst eq "assign"} {
                    if {![string match {scan_out\[*\]} $cell]} {
                        fail "spare flop $flop drives $cell through an assignment of $net"
                    }
                } elseif {$pin eq "SCD" && [regexp {^sky130_fd_sc_hd__sdf} $cell]} {
                    continue
                } elseif {$pin eq "A" && [regexp $::spare_through_cells $cell] && [dict exists $driven $inst]} {
                    lappend queue {*}[dict get $driven $inst]
                } else {
                    fail "spare flop $flop reaches $inst/$pin ($cell) on $net"
                }
            }
        }
    }
    return [dict size $flops]
}
