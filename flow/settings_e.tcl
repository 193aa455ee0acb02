# ==============================================================================
# settings_e.tcl : layout settings of derivative E
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 60 % gives a core of 489 rows (about 2261 x 1330 um), which holds the
# table alone in the north row beside two lanes, and both aligner SRAMs at
# the east end of the south row.
set CORE_UTILIZATION      0.60
unset CORE_OUTLINE
set FLOORPLAN_ARRANGEMENT compact

# Lane 1 to table, edge to edge. With 60 um the met4 pair lined up on the
# lane channel straddles the table's halo in front of its addr0, csb0 and
# web0 pins. At 90 um that pair stands 15 um clear of the halo.
set TABLE_GAP             90.0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Clusters stand on a grid of this pitch over the standard-cell area, each
# clear of halos, dout1 strips, capture regions and soft-blocked channels by
# the clearance. Each list is one row of a cluster, west to east.
set SPARE_PITCH          100.0
set SPARE_CLEARANCE      5.0
set SPARE_PREFIX         spare_
set SPARE_TIE            conb_1
set SPARE_FLOP           sdfrtp_1
set SPARE_ROWS {
    {sdfrtp_1 mux2_2 a21oi_2}
    {xor2_1 xor2_1 xnor2_1 xnor2_1 o21ai_2 diode_2 diode_2}
    {inv_2 inv_2 nand2_2 nand2_2 conb_1 nor2_2 nor2_2 buf_4 buf_4}
}

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# Sign-off modes timed beside the flow's constraints in the hold repairs after
# the tree. The flow's constraints cut bx_accept and bx_number into clk, which
# the shift constraints time, so hold on those inputs is repaired only in
# shift mode. The functional constraints time no path that the flow's leave
# out, and timed beside them they showed a setup miss on bx_number that
# sign-off does not see, so they stay out.
set REPAIR_MODES          {shift}

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# s_axi_aresetn enters about 100 um from its first buffer (14 fF), where the
# rising arc of the model, with its slew cost, overstates the bound that the
# falling edge sets. Each reset pin's share is therefore timed on both edges
# at these input transitions (ns), and the view carries a table for each.
set RESET_ARC_SLEWS       {0 0.01 0.028173 0.07937 0.223607 0.5}
