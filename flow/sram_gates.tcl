# ==============================================================================
# sram_gates.tcl : SRAM port clock gates beside their macro pins
# ==============================================================================

# Each SRAM clock pin with the clock gate that drives it, as
# {gate macro pin}, in the order of the macros' names. After the clock tree
# stage a buffer may stand between the gate and the pin.
proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
}

proc sram_gates {} {
    set found {}
    foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [block_macros]] {
        foreach pin {clk0 clk1} {
            set net [[$macro findITerm $pin] getNet]
            set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
            while {$driver ne "" && [string match *buf* [[$driver getMaster] getName]]} {
                set driver [net_driver [[$driver findITerm A] getNet]]
            }
            if {$driver eq "" || ![string match *dlclkp* [[$driver getMaster] getName]]} {
                error "[$macro getName]/$pin is not driven by a clock gate"
            }
            lappend found [list $driver $macro $pin]
        }
    }
    return $found
}

proc pin_point {inst pin} {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    if {!$found} {
        error "[$inst getName]/$pin has no shape"
    }
    return [list $x $y]
}

proc gate_distance {gate macro pin} {
    lassign [pin_point $macro $pin] pin_x pin_y
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [microns [expr {round(hypot($x - $pin_x, $y - $pin_y))}]]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each gate takes the free site nearest to its pin, outside the macro halos
# and clear of every fixed cell and gate placed before, and stays fixed, so
# that the placer and the tree builder work around it.
proc place_sram_gates {reach} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set halo [dbu $::MACRO_HALO]
    set reach [dbu $reach]

    set keepouts {}
    foreach macro [block_macros] {
        set box [$macro getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set occupied {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set placed {}
    foreach entry [sram_gates] {
        lassign $entry gate macro pin
        lassign [pin_point $macro $pin] pin_x pin_y
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]

        # Candidate sites within reach, nearest first
        set candidates {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set y [$row_box yMin]
            if {abs($y + $height / 2 - $pin_y) > $reach} {
                continue
            }
            set first [expr {max([$row_box xMin], $pin_x - $reach - $width)}]
            set first [expr {[$row_box xMin] + (($first - [$row_box xMin]) / $site_width) * $site_width}]
            set last [expr {min([$row_box xMax] - $width, $pin_x + $reach)}]
            for {set x $first} {$x <= $last} {incr x $site_width} {
                set distance [expr {hypot($x + $width / 2 - $pin_x, $y + $height / 2 - $pin_y)}]
                if {$distance <= $reach} {
                    lappend candidates [list $distance $x $y [$row getOrient]]
                }
            }
        }

        set window_x0 [expr {$pin_x - $reach - $width}]
        set window_x1 [expr {$pin_x + $reach + $width}]
        set window_y0 [expr {$pin_y - $reach - $height}]
        set window_y1 [expr {$pin_y + $reach + $height}]
        set nearby {}
        foreach box [concat $keepouts $occupied] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 < $window_x1 && $bx1 > $window_x0 && $by0 < $window_y1 && $by1 > $window_y0} {
                lappend nearby $box
            }
        }

        set chosen ""
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance x y orient
            set x1 [expr {$x + $width}]
            set y1 [expr {$y + $height}]
            set clear 1
            foreach box $nearby {
                lassign $box bx0 by0 bx1 by1
                if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            error "no free site within [microns $reach] um of [$macro getName]/$pin for [$gate getName]"
        }
        lassign $chosen distance x y orient
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        lappend placed $entry
    }
    return $placed
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

# Place of each gate and its distance to its pin, and the setup slack of its
# enable where the stage has timing.
proc report_sram_gates {file_name with_slack} {
    set record [open $file_name w]
    set worst 0.0
    set worst_slack ""
    foreach entry [sram_gates] {
        lassign $entry gate macro pin
        set distance [gate_distance $gate $macro $pin]
        set worst [expr {max($worst, $distance)}]
        lassign [$gate getLocation] x y
        set line [format "gate %-48s %-4s %9.2f %9.2f %6.1f" [$macro getName] $pin [microns $x] [microns $y] $distance]
        if {$with_slack} {
            set paths [find_timing_paths -to [get_pins [$gate getName]/GATE] -path_delay max]
            if {[llength $paths] == 0} {
                error "no path to [$gate getName]/GATE"
            }
            set slack [get_property [lindex $paths 0] slack]
            append line [format " %8.3f" $slack]
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
            }
        }
        report_line $record $line
    }
    report_line $record [format "%-24s%d" sram_gates [llength [sram_gates]]]
    report_line $record [format "%-24s%.1f" worst_gate_um $worst]
    if {$with_slack} {
        report_line $record [format "%-24s%.3f" worst_gate_slack_ns $worst_slack]
    }
    close $record
}
