# ==============================================================================
# rrp_shift.sdc : scan shift mode constraints for rrp
# ==============================================================================

set clk_period 40.0

# The reset bound follows the core clock of the stepping: 13.2 ns at
# stepping A, 12.7 ns when RRP_CLK_PERIOD sets stepping B.
if {[info exists ::env(RRP_CLK_PERIOD)]} {
    set core_period $::env(RRP_CLK_PERIOD)
} else {
    set core_period 13.2
}

# ------------------------------------------------------------------------------
# Shift clock
# ------------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# scan_mode is high in test, so the AXI clock gate is open, the bx_clk
# registers take clk through the clock mux, and bx_clk reaches no register
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set clock_ports [get_ports {clk bx_clk}]
set data_inputs [delete_from_list [all_inputs] $clock_ports]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X $data_inputs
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
set outside [at_mean_arrival clk]

set reset_ports [get_ports {rst_n bx_rst_n s_axi_aresetn}]
set timed_inputs [delete_from_list $data_inputs [concat $reset_ports [get_ports scan_mode]]]

# every input, scan_en and scan_in included, and every output
set_input_delay  {*}$outside -max [expr {0.50 * $clk_period}] $timed_inputs
set_input_delay  {*}$outside -min 0.0                         $timed_inputs
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0                         [all_outputs]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# In scan mode each reset runs from its pin to every register of its domain,
# so no clock launches it. Its wires keep one core clock period, the longest
# bound that the specification allows, and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
