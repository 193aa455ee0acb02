# ==============================================================================
# floorplan_targets_e.tcl : floorplan check targets of derivative E
# ==============================================================================

set target_utilization      0.60
set utilization_band        {0.594 0.606}
set flush_corners           {north-west south-east south-west}

set macro_rows {
    north R0 {g_lane[0] g_lane[1] u_objects.u_table}
    south MX {g_lane[2] g_lane[3] u_aligner.u_sram_low u_aligner.u_sram_high}
}
set strap_clearance         10.0

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

# Cluster centres may stand off their grid point by the tolerance, because
# taps in the rows shift the cells. Inside the grid a free site lies within
# 71 um of a cluster, but at an edge where the last cluster does not fit it
# can lie a pitch and a cluster's half width away, so the reach is 1.4
# pitches. Each band holds between the two fractions of the grid points that
# its free area gives, since clusters need room from keep-out edges.
set spare_prefix            spare_
set spare_pitch             100.0
set spare_tolerance         10.0
set spare_sample            20.0
set spare_reach             140.0
set spare_share_band        {0.6 1.1}
set spare_cluster_band      {100 120}
set spare_share_max         0.0075
set spare_mix {
    sky130_fd_sc_hd__inv_2    2
    sky130_fd_sc_hd__nand2_2  2
    sky130_fd_sc_hd__nor2_2   2
    sky130_fd_sc_hd__xor2_1   2
    sky130_fd_sc_hd__xnor2_1  2
    sky130_fd_sc_hd__a21oi_2  1
    sky130_fd_sc_hd__o21ai_2  1
    sky130_fd_sc_hd__mux2_2   1
    sky130_fd_sc_hd__buf_4    2
    sky130_fd_sc_hd__diode_2  2
    sky130_fd_sc_hd__sdfrtp_1 1
    sky130_fd_sc_hd__conb_1   1
}
