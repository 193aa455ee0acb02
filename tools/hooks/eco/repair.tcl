# ==============================================================================
# repair.tcl : laypnr options for repair in ECO rounds
# ==============================================================================

# laypnr names its setup moves with -sequence. Sizing alone keeps the netlist,
# the placement of other cells and the clock tree as they are.
set ::ECO_SIZING_OPTIONS {-sequence {size}}
