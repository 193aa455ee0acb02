# ==============================================================================
# 4_global_place.tcl : gates and global placement
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/gates.tcl

read_libraries
read_db $RESULTS_DIR/3_scan_replace.odb

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

gate_constraints $SDC_FILE
gate_endpoints
gate_macros
gate_supplies
gate_finish

# ------------------------------------------------------------------------------
# Capture registers
# ------------------------------------------------------------------------------

# The placer pulls the registers behind the SRAM read data towards the logic
# they feed, hundreds of microns from the pins, so each group of dout pins
# gets a region beside its edge of the macro: the dout1 strip along the core
# edge, or the channel side for the table's dout0. A region spans at most
# CAPTURE_REGION_WIDTH along the edge and CAPTURE_DEPTH away from it, which
# keeps every register within CAPTURE_DISTANCE of its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round([dbu $MACRO_HALO])}]
set depth [expr {round([dbu $CAPTURE_DEPTH])}]
set width_limit [dbu $CAPTURE_REGION_WIDTH]
set region_count 0
foreach macro [block_macros] {
    set box [$macro getBBox]
    foreach port {dout0 dout1} {
        set captures {}
        set above 0
        foreach iterm [$macro getITerms] {
            set base [lindex [split [[$iterm getMTerm] getName] "\["] 0]
            if {$base ne $port || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set above [expr {$y > (([$box yMin] + [$box yMax]) / 2)}]
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm && [is_scan_flop [[$load getInst] getMaster]]} {
                    lappend captures [list $x [$load getInst]]
                }
            }
        }
        if {[llength $captures] == 0} {
            continue
        }
        if {$above} {
            set region_y0 [expr {[$box yMax] + $halo}]
            set region_y1 [expr {min([$core yMax], $region_y0 + $depth)}]
        } else {
            set region_y1 [expr {[$box yMin] - $halo}]
            set region_y0 [expr {max([$core yMin], $region_y1 - $depth)}]
        }
        set captures [lsort -integer -index 0 $captures]
        set span_x0 [expr {[lindex $captures 0 0] - $halo}]
        set span_x1 [expr {[lindex $captures end 0] + $halo}]
        set parts [expr {int(ceil(($span_x1 - $span_x0) / double($width_limit)))}]
        set part_width [expr {($span_x1 - $span_x0) / $parts}]
        for {set part 0} {$part < $parts} {incr part} {
            set x0 [expr {$span_x0 + $part * $part_width}]
            set x1 [expr {$part == $parts - 1 ? $span_x1 : $x0 + $part_width}]
            set name capture_[incr region_count]
            set region [odb::dbRegion_create $block $name]
            $region setRegionType INCLUSIVE
            odb::dbBox_create $region $x0 $region_y0 $x1 $region_y1
            set group [odb::dbGroup_create $region $name]
            foreach capture $captures {
                lassign $capture x inst
                if {$x >= $x0 && ($x < $x1 || $part == $parts - 1)} {
                    $group addInst $inst
                }
            }
        }
    }
}
puts "capture regions: $region_count"

# ------------------------------------------------------------------------------
# SRAM port clock gates
# ------------------------------------------------------------------------------

if {[info exists SRAM_GATE_REACH]} {
    source $flow_dir/sram_gates.tcl
    place_sram_gates $SRAM_GATE_REACH
    report_sram_gates $REPORTS_DIR/4_sram_gates.rpt 0
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# conb_1 next to some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -timing_driven -density $PLACE_DENSITY
update_capture_regions [sram_captures]
connect_supplies

save_stage 4_global_place
