# ==============================================================================
# rrp_func.sdc : functional mode constraints for rrp
# ==============================================================================

# Stepping A signs off at 13.2 ns. Stepping B, and synthesis with its setup
# margin, set RRP_CLK_PERIOD to 12.7.
if {[info exists ::env(RRP_CLK_PERIOD)]} {
    set clk_period $::env(RRP_CLK_PERIOD)
} else {
    set clk_period 13.2
}
set axi_period [expr {2.0 * $clk_period}]
set bx_period  24.95

# The placement flow reads this file through rrp_flow.sdc, which frees the
# test pins.
if {![info exists test_pins_free]} {
    set test_pins_free 0
}

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------------------------
# Register interface clock
# ------------------------------------------------------------------------------

# clk_axi is clk passed by the AXI clock gate on every second rising edge,
# so it is generated on the gate output with edges 1, 2 and 5 of clk.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_axi_clock_gate.u_cell/GCLK]
set_clock_uncertainty -setup 0.70 [get_clocks clk_axi]
set_clock_uncertainty -hold  0.05 [get_clocks clk_axi]

# ------------------------------------------------------------------------------
# Bunch-crossing clock
# ------------------------------------------------------------------------------

create_clock -name bx_clk -period $bx_period [get_ports bx_clk]
set_clock_uncertainty -setup 0.35 [get_clocks bx_clk]
set_clock_uncertainty -hold  0.05 [get_clocks bx_clk]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

if {!$test_pins_free} {
    # scan_mode is low in use, so the bx_clk registers take bx_clk and every
    # domain takes its synchronized reset
    set_case_analysis 0 [get_ports scan_mode]
    # scan_en is low in use, so no flop takes its scan input
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set clock_ports [get_ports {clk bx_clk}]
set data_inputs [delete_from_list [all_inputs] $clock_ports]

# The timing views for chip integration are written without drivers, since
# a driver's delay would be counted into every arc of the view.
if {![info exists ::env(RRP_VIEW_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X $data_inputs
}
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so their delays carry 10 % and their
# setup checks grow by 10 %.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay             $sram_cells
set_timing_derate -late  1.10 -cell_delay -cell_check $sram_cells

# The SRAM address and mask pins list 0.04 ns, which no cell meets. They are
# held instead to 0.5 ns, the limit the macro gives its other inputs.
set_max_transition 0.5 [current_design]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set outside_axi [at_mean_arrival clk_axi]
set outside_bx  [at_mean_arrival bx_clk]

# candidates
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] [get_ports cand_*]
set_input_delay {*}$outside -min 0.0                         [get_ports cand_*]

# trigger objects
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports obj_*]
set_input_delay {*}$outside -min 0.0                         [get_ports obj_*]

# requests
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports req_*]
set_output_delay {*}$outside -min 0.0                         [get_ports req_*]

# register interface
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$outside_axi -max [expr {0.50 * $axi_period}] $axi_inputs
set_input_delay  {*}$outside_axi -min 0.0                         $axi_inputs
set_output_delay {*}$outside_axi -max [expr {0.50 * $axi_period}] $axi_outputs
set_output_delay {*}$outside_axi -min 0.0                         $axi_outputs
set_output_delay {*}$outside     -max [expr {0.50 * $clk_period}] [get_ports s_axi_phase]
set_output_delay {*}$outside     -min 0.0                         [get_ports s_axi_phase]

# bunch-crossing interface
set_input_delay {*}$outside_bx -max [expr {0.50 * $bx_period}] [get_ports {bx_accept bx_number*}]
set_input_delay {*}$outside_bx -min 0.0                        [get_ports {bx_accept bx_number*}]

# scan
set_input_delay  {*}$outside -max [expr {0.50 * $clk_period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0                         [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0                         [get_ports scan_out*]
if {$test_pins_free} {
    set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0                         [get_ports scan_en]
    # scan_mode is static in test, so in the flow it is bounded like the
    # resets below rather than timed against clk
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_mode]
    set_false_path -hold -from [get_ports scan_mode]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

set reset_ports [get_ports {rst_n bx_rst_n s_axi_aresetn}]

# The resets are asserted at any time and released through a synchronizer of
# each domain, so no clock launches them. Their wires are bounded to one core
# period, and they have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Accept queue crossings
# ------------------------------------------------------------------------------

# bx_clk is asynchronous to clk. Only the Gray pointers, the queue words they
# guard and the synchronized resets cross. These paths are bounded to one core
# period so that pointer bits arrive within one sampling period of each other,
# and they have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks bx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks bx_clk] -to [get_clocks clk]

# The read pointer and the core reset cross back to bx_clk under the same bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks bx_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks bx_clk]
