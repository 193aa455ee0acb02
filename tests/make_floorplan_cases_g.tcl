# ==============================================================================
# make_floorplan_cases_g.tcl : stepping G layouts with a gate or cluster moved
# ==============================================================================

# Writes two copies of LAYOUT_DEF into CASES_DIR: gate_moved.def, with the
# clock gate of the first macro's clk0 pin 100 um along its row, and
# spare_moved.def, with the first spare cluster ten sites east. Each case
# names its object in CASES_DIR/moved.txt for the runner.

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
$gate setPlacementStatus $status

# ------------------------------------------------------------------------------
# Spare cluster ten sites east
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

set record [open $cases_dir/moved.txt w]
puts $record "gate_moved [string map {\\ {}} [$macro getName]]/$pin"
puts $record "spare_moved $cluster"
close $record
