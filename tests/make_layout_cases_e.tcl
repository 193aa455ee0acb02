# ==============================================================================
# make_layout_cases_e.tcl : wrong derivative E layouts for the floorplan check
# ==============================================================================

# Each case is derivative E's placed layout with one fault, written to
# CASES_DIR. The file name after layout_ is the check item that must fail.
source $::env(FLOW_SETTINGS)

set cases_dir $::env(CASES_DIR)
set placed_def $RESULTS_DIR/7_detail_place.def
file mkdir $cases_dir

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $SRAM_LEFS {
    read_lef $lef
}

proc fresh_block {} {
    if {[[ord::get_db] getChip] ne "NULL"} {
        odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $::placed_def
    return [ord::get_db_block]
}

proc find_macro {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

proc move_macro {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# The table moves 30 um west, so the met4 pair in front of it straddles its
# halo, as at a 60 um gap.
set block [fresh_block]
set table [find_macro $block $TABLE_MACRO]
lassign [$table getLocation] x y
move_macro $table [expr {$x - round([ord::microns_to_dbu 30.36])}] $y
write_def $cases_dir/layout_strap_clearance.def

# The two aligner SRAMs trade places.
set block [fresh_block]
set low [find_macro $block $ALIGNER_LOW_MACRO]
set high [find_macro $block $ALIGNER_HIGH_MACRO]
lassign [$low getLocation] low_x low_y
lassign [$high getLocation] high_x high_y
move_macro $low $high_x $high_y
move_macro $high $low_x $low_y
write_def $cases_dir/layout_macro_places.def

# One spare cluster loses its second xor2.
set block [fresh_block]
odb::dbInst_destroy [$block findInst ${SPARE_PREFIX}c017_xor2_1_1]
write_def $cases_dir/layout_spare_mix.def

# A spare inverter is renamed out of the cluster pattern.
set block [fresh_block]
[$block findInst ${SPARE_PREFIX}c017_inv_2_0] rename ${SPARE_PREFIX}c017_inverter
write_def $cases_dir/layout_spare_names.def

# A spare buffer moves into the halo of the lane 3 SRAM.
set block [fresh_block]
set lane [find_macro $block {g_lane*3*u_macro}]
set buffer [$block findInst ${SPARE_PREFIX}c017_buf_4_0]
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {[[$lane getBBox] xMax] + round([ord::microns_to_dbu 1.38])}] \
    [expr {[[$lane getBBox] yMax] - round([ord::microns_to_dbu 27.2])}]
write_def $cases_dir/layout_spare_keepouts.def

# A spare nand2 input leaves the low tie net for the high one.
set block [fresh_block]
set nand [$block findInst ${SPARE_PREFIX}c017_nand2_2_0]
[$nand findITerm A] connect [$block findNet ${SPARE_PREFIX}c017_hi]
write_def $cases_dir/layout_spare_kept.def
