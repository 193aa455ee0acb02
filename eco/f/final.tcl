# ==============================================================================
# final.tcl : stepping F's database from the spliced DEF
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]

set final_def [setting_from_env ECO_FINAL_DEF build/eco_f/final.def]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $SRAM_LEFS {
    read_lef $lef
}
read_libraries
read_def $final_def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every placed cell keeps its place, and every signal net but the spare
# outputs left open has a driver and a load.
check_placement -verbose
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr open
    }
}

# The router checks the whole spliced layout, held and new wiring together.
detailed_route -check_only -output_drc $REPORTS_DIR/final_drc.rpt -verbose 0
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $REPORTS_DIR/final_antennas.rpt]

write_db $RESULTS_DIR/final.odb
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/final.v

set record [open $REPORTS_DIR/final.rpt w]
report_line $record [format "%-24s%d" nets_with_one_pin $open]
report_line $record [format "%-24s%d" router_violations $violations]
report_line $record [format "%-24s%d" antenna_violations $antennas]
close $record
