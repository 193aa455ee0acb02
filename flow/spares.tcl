# ==============================================================================
# spares.tcl : spare cell clusters on a regular grid
# ==============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Macro halos, the dout1 strip of every macro from its edge to the core edge,
# the channels under soft blockage and the capture regions.
set halo [dbu $MACRO_HALO]
set core_center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set keepouts {}
foreach macro [block_macros] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    lappend keepouts [list $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]]
    if {([$box yMin] + [$box yMax]) / 2 > $core_center_y} {
        lappend keepouts [list $x0 [$box yMax] $x1 [$core yMax]]
    } else {
        lappend keepouts [list $x0 [$core yMin] $x1 [$box yMin]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc clear_of_keepouts {x0 y0 x1 y1} {
    foreach keepout $::keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            return 0
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Rows and fixed cells
# ------------------------------------------------------------------------------

set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc row_under {x y} {
    dict for {row_y spans} $::rows_at {
        if {$y >= $row_y && $y < $row_y + $::row_height} {
            foreach span $spans {
                lassign $span x0 x1 orient
                if {$x >= $x0 && $x < $x1} {
                    return [list $row_y $x0 $x1 $orient]
                }
            }
        }
    }
    return ""
}

# First legal x at or after x for a cell of the given width in a row, clear of
# fixed cells and spares placed before, or "" if the row ends first.
proc free_place {row x width} {
    lassign $row row_y row_x0 row_x1
    set x [expr {$row_x0 + int(ceil(($x - $row_x0) / double($::site_width))) * $::site_width}]
    set spans [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set x [expr {$row_x0 + int(ceil(($x1 - $row_x0) / double($::site_width))) * $::site_width}]
                set moved 1
            }
        }
    }
    return [expr {$x + $width <= $row_x1 ? $x : ""}]
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set pitch [dbu $SPARE_PITCH]
set clearance [dbu $SPARE_CLEARANCE]
set spare_rows {}
set widest 0
foreach cells $SPARE_ROWS {
    set width 0
    foreach cell $cells {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
        if {$master eq "NULL"} {
            error "no spare master sky130_fd_sc_hd__$cell"
        }
        incr width [expr {[$master getWidth] + ($cell eq $SPARE_TIE ? 2 * $site_width : 0)}]
    }
    set widest [expr {max($widest, $width)}]
}
# Taps in the cluster's rows lengthen it by about a fifth.
set half_width [expr {$widest * 6 / 10 + $clearance}]
set half_height [expr {[llength $SPARE_ROWS] * $row_height / 2 + $row_height + $clearance}]

set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set x0 [expr {$x - $half_width}]
        set x1 [expr {$x + $half_width}]
        set y0 [expr {$y - $half_height}]
        set y1 [expr {$y + $half_height}]
        if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
            continue
        }
        if {[clear_of_keepouts $x0 $y0 $x1 $y1] && [row_under $x $y] ne ""} {
            lappend points [list $x $y]
        }
    }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    error "the clk port drives no net"
}

# The scan enable reaches the flops through a buffer tree, so a spare flop
# takes the branch of the nearest scan flop.
set enables {}
foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]] && [[$inst findITerm SCE] getNet] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend enables [list $x $y [[$inst findITerm SCE] getNet]]
    }
}
proc nearest_enable {x y} {
    set best ""
    foreach enable $::enables {
        lassign $enable ex ey net
        set distance [expr {abs($ex - $x) + abs($ey - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set found $net
        }
    }
    return $found
}

proc tie {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set flop_master sky130_fd_sc_hd__$SPARE_FLOP
set created {}
set cluster 0
foreach point $points {
    lassign $point point_x point_y
    set stem [format "%sc%03d" $SPARE_PREFIX $cluster]
    set low [odb::dbNet_create $block ${stem}_lo]
    set high [odb::dbNet_create $block ${stem}_hi]
    set middle [row_under $point_x $point_y]
    set first_y [expr {[lindex $middle 0] - ([llength $SPARE_ROWS] / 2) * $row_height}]
    set counts [dict create]
    set row_y $first_y
    foreach cells $SPARE_ROWS {
        set row [row_under $point_x $row_y]
        if {$row eq ""} {
            error "no row under spare cluster $stem at [microns $point_x] [microns $row_y] um"
        }
        set width 0
        foreach cell $cells {
            incr width [[[ord::get_db] findMaster sky130_fd_sc_hd__$cell] getWidth]
        }
        set x [expr {$point_x - $width / 2}]
        foreach cell $cells {
            set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
            set index [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
            dict set counts $cell [expr {$index + 1}]
            set name ${stem}_${cell}_$index
            # The tie cell keeps a free site on both sides, because conb_1
            # beside some cells breaks the kit's npc.2 rule.
            set padding [expr {$cell eq $SPARE_TIE ? $site_width : 0}]
            set span [expr {[$master getWidth] + 2 * $padding}]
            set start [free_place $row $x $span]
            if {$start eq ""} {
                error "spare cluster $stem runs off its row at [microns $row_y] um"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [lindex $row 3]
            $inst setLocation [expr {$start + $padding}] [lindex $row 0]
            $inst setPlacementStatus FIRM
            dict lappend occupied [lindex $row 0] [list $start [expr {$start + $span}]]
            set x [expr {$start + $span}]
            lappend created $inst

            # Inputs low, the reset high, outputs open
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} {
                    continue
                }
                $iterm connect [expr {$pin eq "RESET_B" ? $high : $low}]
            }
            if {$cell eq $SPARE_TIE} {
                tie $inst LO $low
                tie $inst HI $high
            }
            if {$cell eq $SPARE_FLOP} {
                tie $inst CLK $clock_net
                tie $inst SCE [nearest_enable $point_x $point_y]
            } else {
                $inst setDoNotTouch 1
            }
        }
        incr row_y $row_height
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr cluster
}

foreach inst $created {
    set box [$inst getBBox]
    if {![clear_of_keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        error "spare [$inst getName] lies in a keep-out"
    }
}
connect_supplies

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set spare_area 0.0
set placed_area 0.0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string first $SPARE_PREFIX [$inst getName]] == 0} {
        set spare_area [expr {$spare_area + [master_area $master]}]
        if {[$master getName] eq $flop_master} {
            incr spare_flops
        }
    } elseif {[$master getName] ne $TAP_CELL_NAME} {
        set placed_area [expr {$placed_area + [master_area $master]}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Starting utilization counts the cells and macros of the scan-replaced
# layout without taps, as the floorplan check reads it.
set start_area 0.0
set def [open $RESULTS_DIR/3_scan_replace.def]
set in_components 0
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        if {$master_name ne $TAP_CELL_NAME} {
            set start_area [expr {$start_area + [master_area [[ord::get_db] findMaster $master_name]]}]
        }
    }
}
close $def
if {$start_area == 0.0} {
    error "no components read from $RESULTS_DIR/3_scan_replace.def"
}

set record [open $REPORTS_DIR/5_spares.rpt w]
report_line $record "spare_pitch_um          [format %.1f $SPARE_PITCH]"
report_line $record "spare_clusters          $cluster"
report_line $record "spare_cells             [llength $created]"
report_line $record "spare_flops             $spare_flops"
report_line $record "spare_area_um2          [format %.0f $spare_area]"
report_line $record "spare_core_share        [format %.4f [expr {$spare_area / $core_area}]]"
report_line $record "starting_utilization    [format %.4f [expr {$start_area / $core_area}]]"
report_line $record "starting_with_spares    [format %.4f [expr {($start_area + $spare_area) / $core_area}]]"
report_line $record "placed_before_spares    [format %.4f [expr {$placed_area / $core_area}]]"
report_line $record "placed_with_spares      [format %.4f [expr {($placed_area + $spare_area) / $core_area}]]"
foreach inst $created {
    if {[string match *_${SPARE_TIE}_0 [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $record [format "cluster %-16s %9.2f %9.2f" [string range [$inst getName] 0 end-[string length _${SPARE_TIE}_0]] \
            [microns $x] [microns $y]]
    }
}
close $record
