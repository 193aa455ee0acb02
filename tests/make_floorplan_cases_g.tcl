# ==============================================================================
# make_floorplan_cases_g.tcl : stepping G layouts with a gate, cluster or pin moved
# ==============================================================================

# Writes copies of LAYOUT_DEF into CASES_DIR, each with one fault:
# gate_moved.def, with the clock gate of the first macro's clk0 pin 100 um
# along its row, gate_released.def, with that gate no longer fixed,
# spare_moved.def, with the first spare cluster ten sites east, and
# pin_moved.def, with the first signal pin one site along its edge. Each
# case names its object in CASES_DIR/moved.txt for the runner.

source $::env(FLOW_SETTINGS)

set layout $::env(LAYOUT_DEF)
set cases_dir $::env(CASES_DIR)
file mkdir $cases_dir

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $SRAM_LEFS {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Gate 100 um from its place
# ------------------------------------------------------------------------------

# The clock gate of the first macro's clk0, by the flow's own query
source [file join [file dirname [info script]] .. flow sram_gates.tcl]
proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}
lassign [lindex [sram_gates] 0] gate macro pin

set distance [ord::microns_to_dbu 100.0]
lassign [$gate getLocation] x y
set status [$gate getPlacementStatus]
if {$x + $distance + [[$gate getMaster] getWidth] > [$core xMax]} {
    set distance [expr {-$distance}]
}
$gate setPlacementStatus PLACED
$gate setLocation [expr {$x + $distance}] $y
$gate setPlacementStatus $status
write_def $cases_dir/gate_moved.def
puts "[$gate getName] moved from [ord::dbu_to_microns $x] to [ord::dbu_to_microns [expr {$x + $distance}]] um"

$gate setPlacementStatus PLACED
$gate setLocation $x $y
write_def $cases_dir/gate_released.def
puts "[$gate getName] released to PLACED"
$gate setPlacementStatus $status

# ------------------------------------------------------------------------------
# Spare cluster ten sites east, and back
# ------------------------------------------------------------------------------

set members {}
foreach inst [$block getInsts] {
    if {[regexp "^${SPARE_PREFIX}(c\[0-9\]+)_" [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
    }
}
if {[dict size $members] == 0} {
    puts "no spare cluster in $layout"
    exit 1
}
set cluster [lindex [lsort [dict keys $members]] 0]
set shift [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
foreach inst [dict get $members $cluster] {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
}
write_def $cases_dir/spare_moved.def
puts "cluster $cluster moved [ord::dbu_to_microns $shift] um east"

foreach inst [dict get $members $cluster] {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $shift}] $y
    $inst setPlacementStatus $status
}

# ------------------------------------------------------------------------------
# Signal pin one site along its edge
# ------------------------------------------------------------------------------

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        break
    }
}
set old_pin [lindex [$bterm getBPins] 0]
set box [lindex [$old_pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
if {$y1 == [$die yMax] || $y0 == [$die yMin]} {
    lassign [list [expr {$x0 + $shift / 10}] [expr {$x1 + $shift / 10}]] x0 x1
} else {
    lassign [list [expr {$y0 + $shift / 10}] [expr {$y1 + $shift / 10}]] y0 y1
}
odb::dbBPin_destroy $old_pin
set new_pin [odb::dbBPin_create $bterm]
odb::dbBox_create $new_pin $layer $x0 $y0 $x1 $y1
$new_pin setPlacementStatus FIRM
write_def $cases_dir/pin_moved.def
puts "pin [$bterm getName] moved [ord::dbu_to_microns [expr {$shift / 10}]] um along its edge"

set record [open $cases_dir/moved.txt w]
puts $record "gate_moved [string map {\\ {}} [$macro getName]]/$pin"
puts $record "gate_released [string map {\\ {}} [$macro getName]]/$pin"
puts $record "spare_moved $cluster"
puts $record "pin_moved [$bterm getName]"
close $record
