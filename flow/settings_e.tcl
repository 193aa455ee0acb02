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
set FLOORPLAN_ARRANGEMENT compact

# Lane 1 to table, edge to edge. With 60 um the met4 pair lined up on the
# lane channel straddles the table's halo in front of its addr0, csb0 and
# web0 pins. At 90 um that pair stands 15 um clear of the halo.
set TABLE_GAP             90.0

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# s_axi_aresetn enters about 100 um from its first buffer (14 fF), where the
# rising arc of the model, with its slew cost, overstates the bound that the
# falling edge sets. Each reset pin's share is therefore timed on both edges
# at these input transitions (ns), and the view carries a table for each.
set RESET_ARC_SLEWS       {0 0.01 0.028173 0.07937 0.223607 0.5}
