# ==============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization      0.46
set utilization_band        {0.455 0.465}
set target_width_ratio      1.7
set ratio_tolerance         0.01
set max_placed_utilization  0.70
set min_channel             60.0
set min_row_width           14.0
set min_dout_strip          40.0
set max_capture_distance    150.0
set target_chains           8
set allowed_orientations    {R0 MX MY R180}
set target_min_layer        met1
set target_max_layer        met5
set flush_corners           {north-east north-west south-east south-west}
# Least gap between a met4 strap and a macro halo that it passes, or empty
# where the layout is not held to one
set strap_clearance         {}

# Name prefixes of each row's macros from west to east, with the row's
# orientation
set macro_rows {
    north R0 {g_lane[0] g_lane[1] u_objects.u_table u_aligner.u_sram_low}
    south MX {g_lane[2] g_lane[3] u_aligner.u_sram_high}
}

set pin_sides {
    cand_*   west
    obj_*    west
    req_*    east
    clk      north
    rst_n    north
    bx_*     north
    s_axi_*  north
    scan_*   south
}
set side_layers {west met3 east met3 north met2 south met2}

# Spare clusters, held only where a targets file gives a pitch
set spare_pitch             {}

# SRAM port clock gates, held only where a targets file gives their reach
set sram_gate_reach         {}
set sram_gate_count         {}

# Whether the layout must drop in for another, read from DROPIN_DEF
set dropin                  0

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

proc input_path {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A derivative's targets file changes some of the targets above.
set targets_file  [input_path FLOORPLAN_TARGETS ""]
if {$targets_file ne ""} {
    if {![file readable $targets_file]} {
        puts "FAIL input: $targets_file cannot be read"
        exit 1
    }
    source $targets_file
}

set settings_file [input_path FLOW_SETTINGS flow/settings.tcl]
set limits_file   [input_path LIMITS_FILE signoff/rrp.limits.toml]
set results_dir   [input_path RESULTS_DIR build/pnr]
set scan_def      [input_path SCAN_DEF $results_dir/3_scan_replace.def]
set placed_def    [input_path PLACED_DEF $results_dir/7_detail_place.def]
foreach file [list $settings_file $limits_file $scan_def $placed_def] {
    if {![file readable $file]} {
        puts "FAIL input: $file cannot be read"
        exit 1
    }
}
namespace eval flow {}
namespace eval flow [list source $settings_file]

set passed 0
set failed 0

proc check {name ok {detail ""}} {
    if {$ok} {
        incr ::passed
        puts "PASS $name $detail"
    } else {
        incr ::failed
        puts "FAIL $name $detail"
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_tap {master} {
    return [expr {[$master getName] eq $::flow::TAP_CELL_NAME}]
}

proc is_scan_flop {master} {
    return [regexp {^sky130_fd_sc_hd__(sdf|sedf)[a-z]+_[0-9]+$} [$master getName]]
}

proc is_plain_flop {master} {
    return [regexp {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$} [$master getName]]
}

proc is_repeater {master} {
    return [regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {__(bufinv|inv|clkinv|clkinvlp)_[0-9]+$} [$master getName]]
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

check settings_utilization [expr {$flow::CORE_UTILIZATION == $target_utilization}] \
    "CORE_UTILIZATION $flow::CORE_UTILIZATION, target $target_utilization"
check settings_width_ratio [expr {$flow::CORE_WIDTH_RATIO == $target_width_ratio}] \
    "CORE_WIDTH_RATIO $flow::CORE_WIDTH_RATIO, target $target_width_ratio"
check settings_layers [expr {$flow::MIN_ROUTING_LAYER eq $target_min_layer && $flow::MAX_ROUTING_LAYER eq $target_max_layer}] \
    "$flow::MIN_ROUTING_LAYER to $flow::MAX_ROUTING_LAYER, target $target_min_layer to $target_max_layer"

set limits [open $limits_file]
set limits_text [read $limits]
close $limits
if {[regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer]} {
    check limits_top_layer [expr {$top_layer eq $flow::MAX_ROUTING_LAYER}] \
        "the specification's top layer $top_layer, flow $flow::MAX_ROUTING_LAYER"
} else {
    check limits_top_layer 0 "no top_layer under \[routing\] in $limits_file"
}

check settings_chains [expr {$flow::SCAN_CHAINS == $target_chains}] "SCAN_CHAINS $flow::SCAN_CHAINS, target $target_chains"
set wrong {}
foreach orient $flow::MACRO_ORIENTATIONS {
    if {$orient ni $allowed_orientations} {
        lappend wrong $orient
    }
}
check settings_orientations [expr {[llength $wrong] == 0}] "MACRO_ORIENTATIONS $flow::MACRO_ORIENTATIONS"
check settings_keepouts [expr {$flow::MACRO_CHANNEL >= $min_channel && $flow::DOUT_STRIP >= $min_dout_strip \
                               && $flow::MIN_ROW_WIDTH >= $min_row_width && $flow::CAPTURE_DISTANCE <= $max_capture_distance}] \
    "channel $flow::MACRO_CHANNEL, strip $flow::DOUT_STRIP, row $flow::MIN_ROW_WIDTH, capture $flow::CAPTURE_DISTANCE um"
check settings_pin_layers [expr {$flow::IO_PLACER_H eq [dict get $side_layers west] && $flow::IO_PLACER_V eq [dict get $side_layers north]}] \
    "horizontal $flow::IO_PLACER_H, vertical $flow::IO_PLACER_V"

proc target_side {name} {
    foreach {pattern side} $::pin_sides {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    return ""
}

set wrong {}
foreach {side group patterns} $flow::PIN_GROUPS {
    foreach pattern $patterns {
        regexp {^[A-Za-z0-9_]+} $pattern base
        if {[target_side $base] ne $side} {
            lappend wrong "$pattern on $side"
        }
    }
}
check settings_pin_sides [expr {[llength $wrong] == 0}] [join $wrong ", "]

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

read_lef $flow::TECH_LEF
read_lef $flow::SC_LEF
foreach lef $flow::SRAM_LEFS {
    read_lef $lef
}
read_def $scan_def

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set start_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_tap $master]} {
        set start_area [expr {$start_area + [area $master]}]
    }
    if {[is_plain_flop $master]} {
        incr plain_flops
    }
}
set starting [expr {$start_area / $core_area}]
lassign $utilization_band utilization_min utilization_max
check starting_utilization [expr {$starting >= $utilization_min && $starting <= $utilization_max}] \
    [format "%.4f of %.0f um2, band %.3f to %.3f" $starting $core_area $utilization_min $utilization_max]
check width_ratio [expr {abs($core_width / $core_height - $target_width_ratio) <= $ratio_tolerance * $target_width_ratio}] \
    [format "%.2f x %.2f um, ratio %.4f" $core_width $core_height [expr {$core_width / $core_height}]]
check scan_replaced [expr {$plain_flops == 0}] "$plain_flops plain flops left after scan replacement"
set start_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

odb::dbChip_destroy [[ord::get_db] getChip]

# Spares as the spare stage placed them, before any later stage could change
# them: master, place, orientation and the net of each pin.
proc spare_snapshot {block prefix} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $snapshot
}

if {$spare_pitch ne ""} {
    set spare_def [input_path SPARE_DEF $results_dir/5_scan_stitch.def]
    if {![file readable $spare_def]} {
        puts "FAIL input: $spare_def cannot be read"
        exit 1
    }
    read_def $spare_def
    set placed_spares [spare_snapshot [ord::get_db_block] $spare_prefix]
    odb::dbChip_destroy [[ord::get_db] getChip]
}

# Outline, macros, pins and spare clusters of the layout to drop in for
proc dropin_snapshot {block prefix} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set macro_places [dict create]
    set clusters [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            dict set macro_places $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        if {[regexp "^[string map {_ \\_} $prefix]c(\[0-9\]+)_" $name -> cluster]} {
            set box [$inst getBBox]
            if {![dict exists $clusters $cluster]} {
                dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
            }
            lassign [dict get $clusters $cluster] x0 y0 x1 y1 members
            dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] [lappend members $name]]
        }
    }
    set pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$bterm getName] $shapes]
    }
    dict for {cluster entry} $clusters {
        dict set clusters $cluster [lreplace $entry 4 4 [lsort [lindex $entry 4]]]
    }
    return [dict create outline $outline macros $macro_places pins $pins clusters $clusters]
}

if {$dropin} {
    set dropin_def [input_path DROPIN_DEF ""]
    if {$dropin_def eq "" || ![file readable $dropin_def]} {
        puts "FAIL input: the layout to drop in for ($dropin_def) cannot be read"
        exit 1
    }
    read_def $dropin_def
    set reference [dropin_snapshot [ord::get_db_block] $spare_prefix]
    odb::dbChip_destroy [[ord::get_db] getChip]
}

# A metal-only ECO rewires the spares that it uses, which keep their master
# and place. It names them in a list of its own.
set used_spares {}
set used_file [input_path SPARES_USED ""]
if {$used_file ne ""} {
    if {![file readable $used_file]} {
        puts "FAIL input: $used_file cannot be read"
        exit 1
    }
    set stream [open $used_file]
    set used_spares [lsort -unique [split [string trim [read $stream]]]]
    close $stream
    if {[llength $used_spares] == 0} {
        puts "FAIL input: $used_file names no spare"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Placed layout
# ------------------------------------------------------------------------------

read_def $placed_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
check outline_kept [expr {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] eq $start_core}] \
    "core of the placed layout against the scan-replaced one"

set placed_area 0.0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $flow::FILL_CELLS} {
        set placed_area [expr {$placed_area + [area $master]}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set placed [expr {$placed_area / $core_area}]
check placed_utilization [expr {$placed <= $max_placed_utilization}] \
    [format "%.4f with taps, without fill, limit %.2f" $placed $max_placed_utilization]
check all_placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

check macro_count [expr {[llength $macros] == 7}] "[llength $macros] macros"

set core_center_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set north [expr {(([$box yMin] + [$box yMax]) / 2) > $core_center_y}]
    set facing [expr {$north ? [lsearch -exact {R0 MY} $orient] >= 0 : [lsearch -exact {MX R180} $orient] >= 0}]
    check "orientation $name" [expr {$orient in $allowed_orientations && $facing}] \
        "$orient on the [expr {$north ? {north} : {south}}] side, port 0 towards the channel"
    if {$north} {
        set strip [microns [expr {[$core yMax] - [$box yMax]}]]
        set strip_y0 [$box yMax]
        set strip_y1 [$core yMax]
    } else {
        set strip [microns [expr {[$box yMin] - [$core yMin]}]]
        set strip_y0 [$core yMin]
        set strip_y1 [$box yMin]
    }
    set strip_rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $strip_y0 && [$row_box yMax] <= $strip_y1 &&
            [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
            incr strip_rows
        }
    }
    check "dout1_strip $name" [expr {$strip >= $min_dout_strip && $strip_rows > 0}] \
        [format "%.2f um with %d rows" $strip $strip_rows]
    check "inside_core $name" [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                                     [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
}

set flush {}
foreach inst $macros {
    set box [$inst getBBox]
    set side [expr {(([$box yMin] + [$box yMax]) / 2) > $core_center_y ? "north" : "south"}]
    if {[$box xMin] == [$core xMin]} {
        lappend flush "$side-west"
    }
    if {[$box xMax] == [$core xMax]} {
        lappend flush "$side-east"
    }
}
check macros_flush [expr {[lsort -unique $flush] eq [lsort $flush_corners]}] \
    "flush at [lsort -unique $flush], target [lsort $flush_corners]"

set wrong {}
foreach {row orient patterns} $macro_rows {
    set found {}
    foreach inst $macros {
        set box [$inst getBBox]
        set side [expr {(([$box yMin] + [$box yMax]) / 2) > $core_center_y ? "north" : "south"}]
        if {$side eq $row} {
            lappend found [list [$box xMin] [string map {\\ {}} [$inst getName]] [$inst getOrient]]
        }
    }
    set found [lsort -integer -index 0 $found]
    if {[llength $found] != [llength $patterns]} {
        lappend wrong "[llength $found] macros in the $row row, target [llength $patterns]"
        continue
    }
    foreach entry $found prefix $patterns {
        lassign $entry x name inst_orient
        if {[string first $prefix $name] != 0 || $inst_orient ne $orient} {
            lappend wrong "$name $inst_orient where $prefix $orient stands in the $row row"
        }
    }
}
check macro_places [expr {[llength $wrong] == 0}] [join $wrong ", "]

# A met4 strap that passes a macro must stand wholly under its halo or clear
# of it by the strap clearance.
if {$strap_clearance ne ""} {
    set met4 [[ord::get_db_tech] findLayer met4]
    set halo [ord::microns_to_dbu $flow::MACRO_HALO]
    set clearance [ord::microns_to_dbu $strap_clearance]
    set wrong {}
    set straps 0
    foreach net_name [list $flow::POWER_NET $flow::GROUND_NET] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend wrong "no net $net_name"
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $met4 || [$box getDY] <= 20 * [$box getDX]} {
                    continue
                }
                incr straps
                foreach inst $macros {
                    set macro_box [$inst getBBox]
                    set x0 [expr {[$macro_box xMin] - $halo}]
                    set x1 [expr {[$macro_box xMax] + $halo}]
                    set y0 [expr {[$macro_box yMin] - $halo - $clearance}]
                    set y1 [expr {[$macro_box yMax] + $halo + $clearance}]
                    if {[$box yMax] < $y0 || [$box yMin] > $y1} {
                        continue
                    }
                    set under [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1}]
                    set gap [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
                    if {!$under && $gap < $clearance} {
                        lappend wrong [format "%s strap at %.2f um, %.2f um from the halo of %s" $net_name \
                            [microns [$box xMin]] [microns $gap] [$inst getName]]
                    }
                }
            }
        }
    }
    check strap_clearance [expr {$straps > 0 && [llength $wrong] == 0}] \
        "$straps met4 straps [join [lrange [lsort -unique $wrong] 0 4] {, }]"
}

set narrow {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        if {[string compare [$other getName] [$inst getName]] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        set gap [microns [expr {max($gap_x, $gap_y)}]]
        if {$gap < $min_channel} {
            lappend narrow [format "%s and %s %.1f um" [$inst getName] [$other getName] $gap]
        }
    }
}
check macro_channels [expr {[llength $narrow] == 0}] [join $narrow ", "]

set short_rows 0
foreach row [$block getRows] {
    if {[microns [[$row getBBox] dx]] < $min_row_width} {
        incr short_rows
    }
}
check row_widths [expr {$short_rows == 0}] "$short_rows rows under $min_row_width um"

# ------------------------------------------------------------------------------
# SRAM port clock gates
# ------------------------------------------------------------------------------

# Each SRAM clock pin is found with the clock gate behind it by the flow's
# own query, which stops at the first pin without one.
if {$sram_gate_reach ne ""} {
    source [file join [file dirname [info script]] .. flow sram_gates.tcl]
    proc block_macros {} {
        return $::macros
    }

    check settings_gate_reach [expr {[info exists flow::SRAM_GATE_REACH] && $flow::SRAM_GATE_REACH <= $sram_gate_reach}] \
        "SRAM_GATE_REACH [expr {[info exists flow::SRAM_GATE_REACH] ? $flow::SRAM_GATE_REACH : {unset}}], target $sram_gate_reach um"

    if {[catch {sram_gates} gates]} {
        check sram_gates 0 [string map {\\ {}} $gates]
        set gates {}
    } else {
        set distinct [lsort -unique [lmap entry $gates {[lindex $entry 0] getName}]]
        check sram_gates [expr {[llength $gates] == 2 * [llength $macros] && [llength $distinct] == $sram_gate_count}] \
            "[llength $distinct] gates on [llength $gates] of [expr {2 * [llength $macros]}] macro clock pins, target $sram_gate_count"
    }

    set far {}
    set loose {}
    set worst 0.0
    foreach entry $gates {
        lassign $entry gate macro pin
        set distance [gate_distance $gate $macro $pin]
        set worst [expr {max($worst, $distance)}]
        set label "[string map {\\ {}} [$macro getName]]/$pin"
        if {$distance > $sram_gate_reach} {
            lappend far [format "%s %.1f um" $label $distance]
        }
        if {[$gate getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            lappend loose "$label [$gate getPlacementStatus]"
        }
    }
    check sram_gate_reach [expr {[llength $gates] > 0 && [llength $far] == 0}] \
        [format "worst %.1f um, limit %.1f um %s" $worst $sram_gate_reach [join [lrange $far 0 4] ", "]]
    check sram_gate_fixed [expr {[llength $gates] > 0 && [llength $loose] == 0}] \
        "[expr {[llength $gates] - [llength $loose]}] of [llength $gates] firm or fixed [join [lrange $loose 0 4] {, }]"
}

# ------------------------------------------------------------------------------
# Drop-in for another layout
# ------------------------------------------------------------------------------

# Outline, macro places and orientations, pins in their order and the spare
# grid must equal those of the layout that this one replaces.
if {$dropin} {
    set layout_now [dropin_snapshot $block $spare_prefix]
    check dropin_outline [expr {[dict get $layout_now outline] eq [dict get $reference outline]}] \
        "die and core of $placed_def against $dropin_def"

    set wrong {}
    dict for {name entry} [dict get $reference macros] {
        if {![dict exists $layout_now macros $name]} {
            lappend wrong "[string map {\\ {}} $name] missing"
        } elseif {[dict get $layout_now macros $name] ne $entry} {
            lassign [dict get $layout_now macros $name] master location orient
            lappend wrong "[string map {\\ {}} $name] $master at $location $orient"
        }
    }
    foreach name [dict keys [dict get $layout_now macros]] {
        if {![dict exists $reference macros $name]} {
            lappend wrong "[string map {\\ {}} $name] added"
        }
    }
    check dropin_macros [expr {[llength $wrong] == 0}] \
        "[dict size [dict get $layout_now macros]] macros, [llength $wrong] differ [join [lrange $wrong 0 4] {, }]"

    set wrong {}
    set reference_pins [dict get $reference pins]
    set now_pins [dict get $layout_now pins]
    foreach entry $now_pins other $reference_pins {
        if {$entry ne $other} {
            lappend wrong "[lindex $entry 0] where [lindex $other 0] stands"
        }
    }
    check dropin_pins [expr {[llength $now_pins] > 0 && [llength $wrong] == 0}] \
        "[llength $now_pins] pins against [llength $reference_pins], [llength $wrong] differ in name, order or shape\
        [join [lrange $wrong 0 4] {, }]"

    set wrong {}
    set reference_clusters [dict get $reference clusters]
    set now_clusters [dict get $layout_now clusters]
    dict for {cluster entry} $reference_clusters {
        if {![dict exists $now_clusters $cluster]} {
            lappend wrong "c$cluster missing"
        } elseif {[dict get $now_clusters $cluster] ne $entry} {
            lassign [dict get $now_clusters $cluster] x0 y0 x1 y1
            lappend wrong [format "c%s at %.2f,%.2f where %.2f,%.2f" $cluster [microns $x0] [microns $y0] \
                [microns [lindex $entry 0]] [microns [lindex $entry 1]]]
        }
    }
    foreach cluster [dict keys $now_clusters] {
        if {![dict exists $reference_clusters $cluster]} {
            lappend wrong "c$cluster added"
        }
    }
    check dropin_spares [expr {[dict size $reference_clusters] > 0 && [llength $wrong] == 0}] \
        "[dict size $now_clusters] clusters against [dict size $reference_clusters], [llength $wrong] differ in name,\
        members or place [join [lrange $wrong 0 4] {, }]"
}

# ------------------------------------------------------------------------------
# Capture registers
# ------------------------------------------------------------------------------

proc registers_behind {iterm depth} {
    set found {}
    foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[is_scan_flop [$inst getMaster]] || [is_plain_flop [$inst getMaster]]} {
            lappend found $load
        } elseif {$depth < 64 && [is_repeater [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_behind $output [expr {$depth + 1}]]
                }
            }
        } else {
            lappend found $load
        }
    }
    return $found
}

set far {}
set captures 0
set worst 0.0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [registers_behind $iterm 0] {
            incr captures
            lassign [$load getAvgXY] found x y
            set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            set worst [expr {max($worst, $distance)}]
            set master [[$load getInst] getMaster]
            if {$distance > $max_capture_distance || !([is_scan_flop $master] || [is_plain_flop $master])} {
                lappend far "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
check capture_registers [expr {$captures > 0 && [llength $far] == 0}] \
    [format "%d registers, worst %.1f um, limit %.0f um %s" $captures $worst $max_capture_distance [lrange $far 0 4]]

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side [target_side $name]
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] != 1} {
        lappend wrong "$name has no target side or [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $side {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$on_edge || $layer ne [dict get $side_layers $side]} {
        lappend wrong "$name on $layer away from the $side edge"
    }
}
check pin_sides [expr {[llength $wrong] == 0}] [join [lrange $wrong 0 9] ", "]

set layer_names {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_names [$layer getName]
    }
}
set allowed_layers [lrange $layer_names [lsearch $layer_names $target_min_layer] [lsearch $layer_names $target_max_layer]]

# A routed layout is checked where the placed one is, and its fill left out.
set routed [expr {[input_path ROUTED 0] == 1}]

set wrong {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name ni $allowed_layers} {
                lappend wrong "[$net getName] on $layer_name"
            }
            if {($layer_name eq "met4" && [$box getDX] > [$box getDY] && [microns [$box getDX]] > 20) ||
                ($layer_name eq "met5" && [$box getDY] > [$box getDX] && [microns [$box getDY]] > 20)} {
                lappend wrong "[$net getName] strap on $layer_name runs the wrong way"
            }
        }
    }
    # A placement has no signal wires. On a routed layout their layers are
    # left to the sign-off command's routing check, which reads the top layer
    # from the limits.
    if {[$net getWire] ne "NULL" && !$routed} {
        lappend wrong "[$net getName] is routed"
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ni $allowed_layers} {
                    lappend wrong "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
check routing_layers [expr {[llength $wrong] == 0}] [join [lsort -unique [lrange $wrong 0 9]] ", "]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Next element of a chain behind a net: the SCD pin of a scan flop or a scan
# output port, through any buffers that repair put in, each with the number
# of inverters on the way.
proc chain_successors {net depth inversions} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list $inst $inversions]
        } elseif {$depth < 64 && [is_repeater $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_successors [$output getNet] [expr {$depth + 1}] \
                                          [expr {$inversions + [is_inverter $master]}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match $::flow::SCAN_OUT\\\[* [$bterm getName]]} {
            lappend found [list $bterm $inversions]
        }
    }
    return $found
}

proc is_sync_first_stage {inst} {
    set name [$inst getName]
    set cut [string first .stage1\$ $name]
    if {$cut < 0} {
        return 0
    }
    set prefix [string range $name 0 $cut-1].stage2
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[string first $prefix [[$iterm getInst] getName]] == 0 && [[$iterm getMTerm] getName] eq "D"} {
            return 1
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
        incr scan_flops
    }
}

array set visited {}
set lengths {}
set parities {}
set chain_faults {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set input [$block findBTerm "$flow::SCAN_IN\[$chain\]"]
    set output [$block findBTerm "$flow::SCAN_OUT\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no connected ports"
        lappend lengths 0
        continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    set complete 0
    set inversions 0
    while 1 {
        set next [chain_successors $net 0 0]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] next inverted
        incr inversions $inverted
        if {$next eq $output} {
            set complete 1
            break
        }
        if {[string match *dbBTerm $next] || [info exists visited($next)]} {
            lappend chain_faults "chain $chain reaches a wrong port or a flop twice"
            break
        }
        set visited($next) $chain
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [$next getName]"
            break
        }
    }
    if {$complete && $last ne "" && [is_sync_first_stage $last]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    lappend parities [expr {$inversions % 2}]
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check chain_count [expr {[llength $lengths] == $target_chains && [llength $chain_faults] == 0}] \
    "$target_chains chains [join $chain_faults {, }]"
check chain_balance [expr {$longest - $shortest <= 1}] "lengths $lengths, inverting chains $parities"
check chain_cover [expr {[array size visited] == $scan_flops && $scan_flops > 0}] \
    "[array size visited] of $scan_flops scan flops on chains"

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

proc overlaps {box rect} {
    lassign $rect x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Halos, the dout1 strip of each macro, soft blockages and capture regions
proc spare_keepouts {block macros} {
    set core [$block getCoreArea]
    set halo [ord::microns_to_dbu $::flow::MACRO_HALO]
    set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set keepouts {}
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        lappend keepouts [list halo [list $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]]]
        if {([$box yMin] + [$box yMax]) / 2 > $center_y} {
            lappend keepouts [list strip [list $x0 [$box yMax] $x1 [$core yMax]]]
        } else {
            lappend keepouts [list strip [list $x0 [$core yMin] $x1 [$box yMin]]]
        }
    }
    # A channel runs on between the strips of its macros to the core edge.
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            if {([$box yMin] + [$box yMax]) / 2 > $center_y} {
                lappend keepouts [list channel [list [$box xMin] [$box yMin] [$box xMax] [$core yMax]]]
            } else {
                lappend keepouts [list channel [list [$box xMin] [$core yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend keepouts [list capture [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    return $keepouts
}

# The standard-cell regions lie in three bands: the south macro row, the
# channel between the rows and the north macro row.
proc spare_band {y south_top north_bottom} {
    if {$y < $south_top} {
        return south_row
    } elseif {$y > $north_bottom} {
        return north_row
    }
    return channel
}

if {$spare_pitch ne ""} {
    set halo [ord::microns_to_dbu $flow::MACRO_HALO]
    set south_top [$core yMin]
    set north_bottom [$core yMax]
    foreach inst $macros {
        set box [$inst getBBox]
        if {([$box yMin] + [$box yMax]) / 2 > $core_center_y} {
            set north_bottom [expr {min($north_bottom, [$box yMin] - $halo)}]
        } else {
            set south_top [expr {max($south_top, [$box yMax] + $halo)}]
        }
    }
    set keepouts [spare_keepouts $block $macros]

    # Names and mix
    set name_pattern "^[string map {_ \\_} $spare_prefix]c(\[0-9\]+)_(\[a-z0-9\]+_\[0-9\]+)_(\[0-9\]+)\$"
    set clusters [dict create]
    set bad_names {}
    set spare_area 0.0
    set spare_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $spare_prefix $name] != 0} {
            continue
        }
        incr spare_cells
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [area $master]}]
        if {![regexp $name_pattern $name -> cluster cell index] || [$master getName] ne "sky130_fd_sc_hd__$cell"} {
            lappend bad_names $name
            continue
        }
        dict lappend clusters $cluster $inst
    }
    set bad_nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[string first $spare_prefix $name] == 0 &&
            !([regexp "^[string map {_ \\_} $spare_prefix]c(\[0-9\]+)_" $name -> cluster] && [dict exists $clusters $cluster])} {
            lappend bad_nets $name
        }
    }
    check spare_names [expr {[llength $bad_names] == 0 && [llength $bad_nets] == 0 && [dict size $clusters] > 0}] \
        "[llength $bad_names] cells and [llength $bad_nets] nets outside a cluster [lrange [concat $bad_names $bad_nets] 0 4]"

    set wrong_mix {}
    dict for {cluster members} $clusters {
        set counts [dict create]
        foreach inst $members {
            dict incr counts [[$inst getMaster] getName]
        }
        set found {}
        foreach master [lsort [dict keys $counts]] {
            lappend found $master [dict get $counts $master]
        }
        set wanted {}
        foreach master [lsort [dict keys $spare_mix]] {
            lappend wanted $master [dict get $spare_mix $master]
        }
        if {$found ne $wanted} {
            lappend wrong_mix "c$cluster"
        }
    }
    check spare_mix [expr {[llength $wrong_mix] == 0}] \
        "[dict size $clusters] clusters, [llength $wrong_mix] with another mix [lrange $wrong_mix 0 9]"

    # Keep-outs
    set inside {}
    dict for {cluster members} $clusters {
        foreach inst $members {
            foreach keepout $keepouts {
                lassign $keepout kind rect
                if {[overlaps [$inst getBBox] $rect]} {
                    lappend inside "[$inst getName] in a $kind"
                }
            }
        }
    }
    check spare_keepouts [expr {[llength $inside] == 0}] [join [lrange [lsort -unique $inside] 0 4] ", "]

    # Grid: one cluster at most on each grid point, within the tolerance, and
    # every cluster on one.
    set pitch [ord::microns_to_dbu $spare_pitch]
    set tolerance [ord::microns_to_dbu $spare_tolerance]
    set centers [dict create]
    set off_grid {}
    set taken [dict create]
    dict for {cluster members} $clusters {
        set x0 {}
        foreach inst $members {
            set box [$inst getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        dict set centers $cluster [list $x $y]
        set column [expr {round(($x - [$core xMin] - $pitch / 2) / double($pitch))}]
        set row [expr {round(($y - [$core yMin] - $pitch / 2) / double($pitch))}]
        set grid_x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
        set grid_y [expr {[$core yMin] + $pitch / 2 + $row * $pitch}]
        if {abs($x - $grid_x) > $tolerance || abs($y - $grid_y) > $tolerance || [dict exists $taken $column,$row]} {
            lappend off_grid "c$cluster at [format %.1f,%.1f [microns $x] [microns $y]]"
        }
        dict set taken $column,$row $cluster
    }
    check spare_grid [expr {[llength $off_grid] == 0}] \
        [format "pitch %.0f um, tolerance %.0f um %s" $spare_pitch $spare_tolerance [lrange $off_grid 0 4]]

    # Regions: every site of the free standard-cell area, sampled on a fine
    # grid, must lie within the reach of a cluster in its own band, and each
    # band holds clusters in proportion to its free area.
    set step [ord::microns_to_dbu $spare_sample]
    set reach [ord::microns_to_dbu $spare_reach]
    set free [dict create channel 0 north_row 0 south_row 0]
    set held [dict create channel 0 north_row 0 south_row 0]
    set far_points {}
    dict for {cluster center} $centers {
        dict incr held [spare_band [lindex $center 1] $south_top $north_bottom]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {([$box yMin] - [$core yMin]) % $step >= [$box dy]} {
            continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set band [spare_band $y $south_top $north_bottom]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            set point_free 1
            foreach keepout $keepouts {
                lassign [lindex $keepout 1] kx0 ky0 kx1 ky1
                if {$x >= $kx0 && $x < $kx1 && $y >= $ky0 && $y < $ky1} {
                    set point_free 0
                    break
                }
            }
            if {!$point_free} {
                continue
            }
            dict incr free $band
            set nearest {}
            dict for {cluster center} $centers {
                lassign $center cx cy
                set distance [expr {hypot($cx - $x, $cy - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest eq "" || $nearest > $reach} {
                lappend far_points [format "%.0f,%.0f %s" [microns $x] [microns $y] \
                    [expr {$nearest eq "" ? "none" : [format "%.0f um" [microns [expr {round($nearest)}]]]}]]
            }
        }
    }
    set shares {}
    set short {}
    set sample_area [expr {pow($spare_sample, 2)}]
    dict for {band points} $free {
        set share [expr {$points * $sample_area / pow($spare_pitch, 2)}]
        set count [dict get $held $band]
        lappend shares [format "%s %d of %.1f" $band $count $share]
        lassign $spare_share_band share_min share_max
        if {$count < floor($share_min * $share) || $count > ceil($share_max * $share)} {
            lappend short $band
        }
    }
    check spare_regions [expr {[llength $short] == 0 && [llength $far_points] == 0}] \
        "[join $shares {, }] grid points, [llength $far_points] free sites beyond $spare_reach um [lrange $far_points 0 2]"

    # Later stages may not remove, resize, move or reconnect a spare. Scan
    # inputs and outputs, the clock and the scan enable of a spare flop may be
    # buffered by later stages, so there only a connection is needed.
    set changed {}
    set now [spare_snapshot $block $spare_prefix]
    dict for {name entry} $placed_spares {
        if {![dict exists $now $name]} {
            lappend changed "$name removed"
            continue
        }
        lassign $entry master location orient pins
        lassign [dict get $now $name] now_master now_location now_orient now_pins
        if {$now_master ne $master || $now_location ne $location || $now_orient ne $orient} {
            lappend changed "$name is $now_master at $now_location $now_orient"
            continue
        }
        if {$name in $used_spares} {
            continue
        }
        set free_pins {}
        if {[regexp {sd[a-z]+_[0-9]+_[0-9]+$} $name]} {
            set free_pins {CLK SCD SCE Q}
        }
        foreach {pin net} $pins {
            if {![dict exists $now_pins $pin]} {
                lappend changed "$name/$pin open"
            } elseif {$pin ni $free_pins && [dict get $now_pins $pin] ne $net} {
                lappend changed "$name/$pin on [dict get $now_pins $pin]"
            }
        }
        foreach {pin net} $now_pins {
            if {![dict exists $pins $pin]} {
                lappend changed "$name/$pin connected to $net"
            }
        }
    }
    dict for {name entry} $now {
        if {![dict exists $placed_spares $name]} {
            lappend changed "$name added"
        }
    }
    set unknown {}
    foreach name $used_spares {
        if {![dict exists $placed_spares $name]} {
            lappend unknown $name
        }
    }
    check spare_kept [expr {[dict size $placed_spares] > 0 && [llength $changed] == 0 && [llength $unknown] == 0}] \
        "[dict size $placed_spares] spares of the spare stage, [llength $used_spares] rewired by an ECO,\
        [llength $changed] changed [lrange $changed 0 4], [llength $unknown] named but no spare [lrange $unknown 0 2]"

    lassign $spare_cluster_band clusters_min clusters_max
    check spare_count [expr {[dict size $clusters] >= $clusters_min && [dict size $clusters] <= $clusters_max}] \
        "[dict size $clusters] clusters, target $clusters_min to $clusters_max"

    set spare_share [expr {$spare_area / $core_area}]
    check spare_area [expr {$spare_share <= $spare_share_max}] \
        [format "%d cells, %.0f um2, %.4f of the core beside a starting utilization of %.4f, limit %.4f" \
            $spare_cells $spare_area $spare_share $starting $spare_share_max]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
