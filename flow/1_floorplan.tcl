# ==============================================================================
# 1_floorplan.tcl : outline, macros, pins and taps
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] straps.tcl]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $SRAM_LEFS {
    read_lef $lef
}
read_libraries
read_verilog $NETLIST
link_design $DESIGN_NAME
read_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Flops count at the area of their scan twins, which replace them after the
# floorplan, so the starting utilization holds for the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

if {[info exists CORE_OUTLINE]} {
    lassign $CORE_OUTLINE core_width core_height
} else {
    set core_target [expr {($cell_area + $macro_area) / $CORE_UTILIZATION}]
    set core_height [expr {round(sqrt($core_target / $CORE_WIDTH_RATIO) / $row_height) * $row_height}]
    set core_width  [expr {round($core_height * $CORE_WIDTH_RATIO / $site_width) * $site_width}]
}
set die_width   [expr {$core_width + 2 * $CORE_MARGIN_X}]
set die_height  [expr {$core_height + 2 * $CORE_MARGIN_Y}]

initialize_floorplan -site $PLACE_SITE \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y \
                    [expr {$CORE_MARGIN_X + $core_width}] [expr {$CORE_MARGIN_Y + $core_height}]]
source $PLATFORM_DIR/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Highest top edge of the form k * 6.9 + 0.8 um at or below a height.
proc top_edge_below {y} {
    set pitch [expr {round([dbu $::MACRO_TOP_PITCH])}]
    set offset [expr {round([dbu $::MACRO_TOP_OFFSET])}]
    set top [expr {round([dbu $y])}]
    return [microns [expr {(($top - $offset) / $pitch) * $pitch + $offset}]]
}

# Lowest top edge of that form at or above a height.
proc top_edge_above {y} {
    set pitch [expr {round([dbu $::MACRO_TOP_PITCH])}]
    set offset [expr {round([dbu $::MACRO_TOP_OFFSET])}]
    set top [expr {round([dbu $y])}]
    return [microns [expr {(($top - $offset + $pitch - 1) / $pitch) * $pitch + $offset}]]
}

proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round([dbu $x])}] [expr {round([dbu $y])}]
    $inst setPlacementStatus FIRM
}

set lanes [find_macros $LANE_MACROS $LANE_MASTER]
set table [find_macros $TABLE_MACRO $TABLE_MASTER]
set aligner_low [find_macros $ALIGNER_LOW_MACRO $LANE_MASTER]
set aligner_high [find_macros $ALIGNER_HIGH_MACRO $LANE_MASTER]
if {[llength $lanes] != 4 || [llength $table] != 1 || [llength $aligner_low] != 1 || [llength $aligner_high] != 1} {
    error "expected four lane SRAMs, one table and two aligner SRAMs, found\
           [llength $lanes], [llength $table], [llength $aligner_low] and [llength $aligner_high]"
}
if {[llength [block_macros]] != 7} {
    error "the netlist holds [llength [block_macros]] macros, not seven"
}

set lane_width    [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height   [microns [[[lindex $lanes 0] getMaster] getHeight]]
set table_width   [microns [[$table getMaster] getWidth]]
set table_height  [microns [[$table getMaster] getHeight]]

# North macros stand in R0 and south macros in MX, so that port 0 on the
# macro's bottom edge faces the central channel and dout1 faces a strip of
# rows along the core edge.
set north_top       [top_edge_below [expr {$core_y1 - $DOUT_STRIP}]]
set south_lane_top  [top_edge_above [expr {$core_y0 + $DOUT_STRIP + $lane_height}]]
set north_bottom    [expr {$north_top - $lane_height}]
set south_bottom    [expr {$south_lane_top - $lane_height}]
set lane_inner_x    [expr {$core_x0 + ceil(($lane_width + $MACRO_CHANNEL) / $site_width) * $site_width}]
set lane_east       [expr {$lane_inner_x + $lane_width}]
set table_x         [expr {$lane_inner_x + ceil(($lane_width + $TABLE_GAP) / $site_width) * $site_width}]
set table_east      [expr {$table_x + $table_width}]

place_sram [lindex $lanes 0] $core_x0      $north_bottom R0
place_sram [lindex $lanes 1] $lane_inner_x $north_bottom R0
place_sram [lindex $lanes 2] $core_x0      $south_bottom MX
place_sram [lindex $lanes 3] $lane_inner_x $south_bottom MX
place_sram $table $table_x [expr {$north_top - $table_height}] R0

# The released arrangement puts one aligner SRAM at each east corner. The
# compact one has no room for the low aligner in the north row, so both stand
# at the east end of the south row and the north-east corner is left free.
set channel_x0 [expr {$core_x0 + $lane_width}]
set blockages [list \
    [list $channel_x0 $north_bottom $lane_inner_x $north_top] \
    [list $channel_x0 $south_bottom $lane_inner_x $south_lane_top]]
switch $FLOORPLAN_ARRANGEMENT {
    released {
        set aligner_x [expr {$core_x1 - $lane_width}]
        place_sram $aligner_low  $aligner_x $north_bottom R0
        place_sram $aligner_high $aligner_x $south_bottom MX
        set channels [dict create table_channel [expr {$aligner_x - $table_east}]]
        set north_section [list [expr {$lane_east + $PIN_CLEARANCE}] [expr {$table_x - $PIN_CLEARANCE}]]
        set east_section  [list [expr {$south_lane_top + $PIN_CLEARANCE}] [expr {$north_bottom - $PIN_CLEARANCE}]]
        set south_section [list [expr {$lane_east + $PIN_CLEARANCE}] [expr {$aligner_x - $PIN_CLEARANCE}]]
    }
    compact {
        set aligner_high_x [expr {$core_x1 - $lane_width}]
        set aligner_low_x  [expr {$aligner_high_x - ceil(($lane_width + $MACRO_CHANNEL) / $site_width) * $site_width}]
        place_sram $aligner_low  $aligner_low_x  $south_bottom MX
        place_sram $aligner_high $aligner_high_x $south_bottom MX
        set channels [dict create \
            table_gap       [expr {$table_x - $lane_east}] \
            south_gap       [expr {$aligner_low_x - $lane_east}] \
            aligner_channel [expr {$aligner_high_x - $aligner_low_x - $lane_width}] \
            northeast_width [expr {$core_x1 - $table_east}]]
        lappend blockages \
            [list $lane_east [expr {$north_top - $lane_height}] $table_x $north_top] \
            [list [expr {$aligner_low_x + $lane_width}] $south_bottom $aligner_high_x $south_lane_top]
        set north_section [list [expr {$table_east + $PIN_CLEARANCE}] [expr {$core_x1 - $PIN_CLEARANCE}]]
        set east_section  [list [expr {$south_lane_top + $PIN_CLEARANCE}] [expr {$core_y1 - $PIN_CLEARANCE}]]
        set south_section [list [expr {$lane_east + $PIN_CLEARANCE}] [expr {$aligner_low_x - $PIN_CLEARANCE}]]
    }
    default {
        error "unknown floorplan arrangement $FLOORPLAN_ARRANGEMENT"
    }
}

set lane_channel [expr {$north_bottom - $south_lane_top}]
dict for {name width} $channels {
    if {$name ne "northeast_width" && $width < $MACRO_CHANNEL} {
        error "the $name is [format %.1f $width] um, under $MACRO_CHANNEL um"
    }
}

# The placer fills the channels between side-by-side SRAMs, and global
# routing then overflows at their mouths, so each gets a soft blockage.
foreach region $blockages {
    create_blockage -soft -region $region
}

# A met4 pair that straddles a halo edge stops at the halo with part of its
# width beside the macro's pins, and a pair just outside a halo leaves a slot
# too narrow to route. Every pair must stand clear of each halo edge or wholly
# under the macro.
set pair_width [expr {2 * $STRAP_WIDTH + $STRAP_PAIR_SPACING}]
set pair_places [met4_pair_places]
set strap_faults {}
set strap_lines {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [block_macros]] {
    set halo_x0 [expr {[microns [[$inst getBBox] xMin]] - $MACRO_HALO}]
    set halo_x1 [expr {[microns [[$inst getBBox] xMax]] + $MACRO_HALO}]
    set west_gap {}
    set east_gap {}
    set under {}
    foreach x $pair_places {
        set x1 [expr {$x + $pair_width}]
        if {$x >= $halo_x0 && $x1 <= $halo_x1} {
            lappend under [format %.2f $x]
        } elseif {$x1 <= $halo_x0} {
            set west_gap [expr {$halo_x0 - $x1}]
        } elseif {$x >= $halo_x1} {
            if {$east_gap eq ""} {
                set east_gap [expr {$x - $halo_x1}]
            }
        } else {
            lappend strap_faults "pair at [format %.2f $x] um straddles the halo of [$inst getName]"
        }
    }
    foreach gap [list $west_gap $east_gap] {
        if {$gap ne "" && $gap < $STRAP_HALO_CLEARANCE} {
            lappend strap_faults "a pair stands [format %.2f $gap] um beside the halo of [$inst getName]"
        }
    }
    lappend strap_lines [format "straps %-40s halo %8.2f %8.2f  west gap %7s  east gap %7s  under %s" \
        [$inst getName] $halo_x0 $halo_x1 \
        [expr {$west_gap eq "" ? "-" : [format %.2f $west_gap]}] \
        [expr {$east_gap eq "" ? "-" : [format %.2f $east_gap]}] $under]
}
if {[llength $strap_faults] > 0} {
    error "met4 strap pairs against macro halos:\n[join $strap_faults \n]"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -tapcell_master $TAP_CELL_NAME -distance $TAP_DISTANCE \
    -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO -row_min_width $MIN_ROW_WIDTH

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Ports named by a group entry: name[a:b] is a range in that order, any other
# entry a pattern in bit order. A port goes to the first group that names it.
proc group_ports {patterns taken_name} {
    upvar $taken_name taken
    set ports {}
    foreach pattern $patterns {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base first last]} {
            set names {}
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names "$base\[$bit\]"
            }
        } else {
            set glob [string map {[ \\[ ] \\]} $pattern]
            set names {}
            foreach bterm [[ord::get_db_block] getBTerms] {
                if {[string match $glob [$bterm getName]]} {
                    lappend names [$bterm getName]
                }
            }
            set names [lsort -dictionary $names]
        }
        set matched 0
        foreach name $names {
            if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
                error "pin group entry $pattern names $name, which is no port"
            }
            incr matched
            if {![info exists taken($name)]} {
                set taken($name) 1
                lappend ports $name
            }
        }
        if {$matched == 0} {
            error "pin group entry $pattern matches no port"
        }
    }
    return $ports
}

proc nearest_track {layer_name along coordinate} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$along eq "y"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set index [expr {round(([dbu $coordinate] - $origin) / double($step))}]
    return [list [microns [expr {$origin + $index * $step}]] [microns $step]]
}

# Spreads the groups of one edge evenly over the section from start to end,
# in the order given, with PIN_GROUP_GAP empty places between groups.
proc place_edge {side start end groups} {
    set die [[ord::get_db_block] getDieArea]
    set count 0
    foreach ports $groups {
        incr count [llength $ports]
    }
    set slots [expr {$count + $::PIN_GROUP_GAP * ([llength $groups] - 1)}]
    set step [expr {($end - $start) / double($slots)}]
    if {$side in {west east}} {
        set layer $::IO_PLACER_H
        set along y
    } else {
        set layer $::IO_PLACER_V
        set along x
    }
    set pitch [lindex [nearest_track $layer $along $start] 1]
    if {$step < 2 * $pitch} {
        error "$count pins do not fit on the $side edge between $start and $end um"
    }
    set slot 0.5
    foreach ports $groups {
        foreach name $ports {
            if {$side in {west east}} {
                set position [expr {$end - $slot * $step}]
            } else {
                set position [expr {$start + $slot * $step}]
            }
            set position [lindex [nearest_track $layer $along $position] 0]
            switch $side {
                west  { set location [list [microns [$die xMin]] $position] }
                east  { set location [list [microns [$die xMax]] $position] }
                north { set location [list $position [microns [$die yMax]]] }
                south { set location [list $position [microns [$die yMin]]] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            set slot [expr {$slot + 1}]
        }
        set slot [expr {$slot + $::PIN_GROUP_GAP}]
    }
}

# Each edge takes its pins in the free middle section between its macros.
set sections [dict create \
    west  [list [expr {$south_lane_top + $PIN_CLEARANCE}] [expr {$north_bottom - $PIN_CLEARANCE}]] \
    east  $east_section \
    north $north_section \
    south $south_section]

array set taken {}
set edge_groups [dict create]
foreach {side group patterns} $PIN_GROUPS {
    dict lappend edge_groups $side [group_ports $patterns taken]
}
foreach bterm [$block getBTerms] {
    if {![info exists taken([$bterm getName])]} {
        error "port [$bterm getName] is in no pin group"
    }
}
dict for {side groups} $edge_groups {
    place_edge $side {*}[dict get $sections $side] $groups
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set core_area [expr {$core_width * $core_height}]
set record [open $REPORTS_DIR/1_floorplan.rpt w]
report_line $record "die_width_um            [format %.2f $die_width]"
report_line $record "die_height_um           [format %.2f $die_height]"
report_line $record "die_area_um2            [format %.0f [expr {$die_width * $die_height}]]"
report_line $record "core_width_um           [format %.2f $core_width]"
report_line $record "core_height_um          [format %.2f $core_height]"
report_line $record "core_area_um2           [format %.0f $core_area]"
report_line $record "core_width_ratio        [format %.4f [expr {$core_width / $core_height}]]"
report_line $record "scan_cell_area_um2      [format %.0f $cell_area]"
report_line $record "macro_area_um2          [format %.0f $macro_area]"
report_line $record "starting_utilization    [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
report_line $record "lane_channel_um         [format %.2f $lane_channel]"
dict for {name width} $channels {
    report_line $record [format "%-24s%.2f" ${name}_um $width]
}
report_line $record "north_strip_um          [format %.2f [expr {$core_y1 - $north_top}]]"
report_line $record "south_strip_um          [format %.2f [expr {$south_bottom - $core_y0}]]"
foreach inst [block_macros] {
    set box [$inst getBBox]
    report_line $record [format "macro %-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
report_line $record "met4_pairs_um           [lmap x $pair_places {format %.2f $x}]"
foreach line $strap_lines {
    report_line $record $line
}
close $record

save_stage 1_floorplan
