# ==============================================================================
# settings.tcl : layout settings of rrp, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and folders
# ------------------------------------------------------------------------------

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set DESIGN_NAME          rrp
set NETLIST              [setting_from_env NETLIST     build/syn/rrp.synth.v]
set SDC_FILE             [setting_from_env SDC_FILE    constraints/rrp_flow.sdc]
set RESULTS_DIR          [setting_from_env RESULTS_DIR build/pnr]
set REPORTS_DIR          [setting_from_env REPORTS_DIR build/pnr/reports]
set VIEWS_DIR            [setting_from_env VIEWS_DIR   build/pnr/views]

# ------------------------------------------------------------------------------
# Technology and views
# ------------------------------------------------------------------------------

set PLATFORM_DIR         $::env(FLOW_HOME)/platforms/sky130hd
set TECH_LEF             $PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
set SC_LEF               $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
set SLOW_LIB             $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set SRAM_MASTERS         {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# The SRAM LEF and Liberty are read from run-time copies in VIEWS_DIR. The LEF
# copy gives each input pin an antenna gate area, and the Liberty copy drops
# the 0.04 ns slew limit that no cell meets (the SDC bounds those pins).
set SRAM_LEFS {}
set SRAM_LIBS {}
foreach master $SRAM_MASTERS {
    lappend SRAM_LEFS $VIEWS_DIR/$master.lef
    lappend SRAM_LIBS $VIEWS_DIR/${master}_TT_1p8V_25C.lib
}

set DONT_USE_CELLS {
    sky130_fd_sc_hd__probe_p_*  sky130_fd_sc_hd__probec_p_*  sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlx*       sky130_fd_sc_hd__dlr*        sky130_fd_sc_hd__ebufn_*
    sky130_fd_sc_hd__einvn_*    sky130_fd_sc_hd__einvp_*     sky130_fd_sc_hd__macro_sparecell
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Starting utilization counts scan-replaced cells and macros, before taps.
set CORE_UTILIZATION     0.46
# Core width (west to east) over core height.
set CORE_WIDTH_RATIO     1.7
# The outline frozen at RTL freeze (558 rows, 4,047,319 um2 of die), which
# 0.46 gave then. A later netlist keeps it, so that the abstract does not
# move, as long as its utilization stays within the floorplan check's band.
set CORE_OUTLINE         {2580.14 1517.76}
set PLACE_SITE           unithd
# The die leaves 33 sites beside the core and 6 rows above and below it.
set CORE_MARGIN_X        15.18
set CORE_MARGIN_Y        16.32

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set LANE_MACROS          {g_lane*u_fill*u_macro}
set TABLE_MACRO          {u_objects*u_table*u_macro}
set ALIGNER_LOW_MACRO    {u_aligner*u_sram_low*u_macro}
set ALIGNER_HIGH_MACRO   {u_aligner*u_sram_high*u_macro}
set LANE_MASTER          sky130_sram_1kbyte_1rw1r_32x256_8
set TABLE_MASTER         sky130_sram_2kbyte_1rw1r_32x512_8

# The released arrangement has two lanes and the table and the low aligner in
# the north row. The compact one is set by a derivative's own settings.
set FLOORPLAN_ARRANGEMENT released
set MACRO_ORIENTATIONS   {R0 MX MY R180}
set MACRO_CHANNEL        60.0
set MACRO_HALO           5.0
set DOUT_STRIP           40.0
# A gap of 250 um left the met4 strap pair at 1275 um 5 um short of the
# table's halo, and the slot between them overflowed in global routing. At
# 235 um that pair runs under the table.
set TABLE_GAP            235.0
set CAPTURE_DISTANCE     150.0
set CAPTURE_REGION_WIDTH 80.0
set CAPTURE_DEPTH        40.0
set MIN_ROW_WIDTH        14.0

# Macro top edges stand 0.8 um above a multiple of 6.9 um, where the router
# reached every pin of a column of these SRAMs.
set MACRO_TOP_PITCH      6.9
set MACRO_TOP_OFFSET     0.8

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set IO_PLACER_H          met3
set IO_PLACER_V          met2
set PIN_CLEARANCE        10.0
set PIN_GROUP_GAP        4

# Groups in order along each edge: north to south on the west and east edges,
# west to east on the north and south edges.
set PIN_GROUPS {
    west  objects  {obj_valid obj_first obj_last obj_data[*]}
    west  lane0    {cand_valid[0] cand_data[0:23]}
    west  lane1    {cand_valid[1] cand_data[24:47]}
    west  framing  {cand_first cand_last}
    west  lane2    {cand_valid[2] cand_data[48:71]}
    west  lane3    {cand_valid[3] cand_data[72:95]}
    north crossing {bx_clk bx_rst_n bx_accept bx_number[*]}
    north core     {clk rst_n s_axi_phase}
    north axi      {s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
    east  low      {req_data[0:31]}
    east  control  {req_valid req_first req_last}
    east  high     {req_data[32:63]}
    south test     {scan_mode scan_en}
}

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------

set TAP_CELL_NAME        sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE         14

set POWER_NET            VDD
set GROUND_NET           VSS
set RAIL_WIDTH           0.48
set STRAP_WIDTH          5.0
set STRAP_PITCH          190.0
# VDD and VSS met4 straps run as a pair, so that a single pair serves a
# channel between two macros.
set STRAP_PAIR_SPACING   10.0
set FEED_PIN_LENGTH      5.0
# Least distance from a met4 pair that passes a macro to the macro's halo
set STRAP_HALO_CLEARANCE 10.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set SCAN_CHAINS          8
set SCAN_ENABLE          scan_en
set SCAN_IN              scan_in
set SCAN_OUT             scan_out
# A synchronizer's first stage is the stage1 register of its wrapper.
set SYNC_FIRST_STAGE     {*.stage1$*}

# Each chain's input and output stand side by side on the south edge.
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    lappend PIN_GROUPS south chain$chain [list $SCAN_IN\[$chain\] $SCAN_OUT\[$chain\]]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set MIN_ROUTING_LAYER    met1
set MAX_ROUTING_LAYER    met5
set PLACE_DENSITY        0.60
set SETUP_SLACK_MARGIN   0.5
set STEPPING_B_PERIOD    12.7

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# After placement the stages time a slow and a fast corner together, and the
# clock report adds the typical one for clock slew. The SRAMs have their
# typical view at every corner.
set FAST_LIB             $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set TYPICAL_LIB          $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set CORNER_LIBS          [dict create slow $SLOW_LIB fast $FAST_LIB typical $TYPICAL_LIB]

# Extraction rules of the kit: maximum RC for the slow corner, minimum for the
# fast one. Estimates follow the slow corner's rules, because setup repair
# depends on them, and hold keeps a margin for the difference.
set RC_RULES_DIR         $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set RC_RULES             [dict create \
                             slow $RC_RULES_DIR/rules.openrcx.sky130A.max.calibre \
                             fast $RC_RULES_DIR/rules.openrcx.sky130A.min.calibre \
                             typical $RC_RULES_DIR/rules.openrcx.sky130A.nom.calibre]

# The clock report times one mode at both steppings. Its port registers are
# those behind every port with a budget in that mode: every port but the
# clocks, the resets and the test pins held by case analysis.
set REPORT_MODES         {
    func  {constraints/rrp_func.sdc  {clk bx_clk rst_n bx_rst_n s_axi_aresetn scan_mode scan_en}}
    shift {constraints/rrp_shift.sdc {clk bx_clk rst_n bx_rst_n s_axi_aresetn scan_mode}}
}
set STEPPING_A_PERIOD    13.2

# Options and steps that only the installed router takes are kept in hook
# files, one a step, in the folder that HOOK_DIR names.
set HOOK_DIR             [setting_from_env HOOK_DIR ""]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set CTS_BUFFERS          {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CTS_ROOT_BUFFER      sky130_fd_sc_hd__clkbuf_16
# Filled by the hook file of the tree step with the router's own options.
set CTS_OPTIONS          {}
# Registers on port paths must arrive within 300 ps of the mean at 13.2 ns
# (2 % of the period, or 300 ps where that is more), so the tree is held well
# inside that.
set CTS_MAX_SKEW         0.15
# Register clock pins must stay under 150 ps of slew at the typical corner,
# about 0.6 of the slow corner's figure.
set CTS_MAX_SLEW         0.16
set MIN_CLOCK_LAYER      met3

# These cells beside some others break the kit's npc.2 rule (conb_1 beside
# o21ai_0 or and3_1, and2_0 beside o21ai_0 or buf_1), so the legalizer keeps a
# site free on both sides of them.
set SPACED_MASTERS       {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# A clock whose tree builder left it without buffers gets one at its root.
set SMALL_CLOCK_BUFFER   sky130_fd_sc_hd__clkbuf_4
set PORT_BUFFER          sky130_fd_sc_hd__buf_2
set SCAN_ENABLE_FANOUT   64

# Hold is repaired at the fast corner on slow-corner wires, so the margin
# covers the lighter wires that sign-off extracts there.
set HOLD_SLACK_MARGIN    0.15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router. met2 and met3 lose tracks to the via stacks of every met4 strap
# pair, and with more held back there the cells under the pairs in the
# central channel overflowed.
set GRT_LAYER_ADJUSTMENTS {met1 0.30 met2 0.15 met3 0.10 met4 0.10 met5 0.10}
set GRT_ITERATIONS       50

# Where global routing overflows, the cells of each crowded gcell and of a
# margin round it are moved out, and the design is routed again, at most
# GRT_KEEPOUT_ROUNDS times. The margin grows by GRT_KEEPOUT_MARGIN a round.
set GRT_KEEPOUT_MARGIN   14.0
set GRT_KEEPOUT_ROUNDS   3
# Gcell edges that may stay one track over after a global route and go to
# the detailed router, which must end without a violation
set GRT_ROUTER_OVERFLOW_EDGES 4

set ANTENNA_DIODE        sky130_fd_sc_hd__diode_2
set ANTENNA_MARGIN       30
set DRT_ITERATIONS       64
set ANTENNA_ROUNDS       3
set FILL_CELLS           {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
