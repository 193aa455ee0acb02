# ==============================================================================
# rrp_g.limits.toml : region request pruner sign-off limits, stepping G
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"

# SRAM power counted in the IR-drop run
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 9.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0

[timing]
max_delay_ns = 12.7

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.7
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 25.4
uncertainty_ns = [0.05, 0.7]

[[timing.clock]]
name           = "bx_clk"
modes          = ["func"]
period_ns      = 24.95
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "bx_clk"]
modes  = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name      = "cand_*"
modes     = ["func"]
input_pct = [0.0, 45.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "obj_*"
modes     = ["func"]
input_pct = [0.0, 50.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name       = "req_*"
modes      = ["func"]
output_pct = [0.0, 40.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 20

[[timing.port]]
name       = "s_axi_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 20

[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 20

# ------------------------------------------------------------------------------
# Throughput and latency, from the workload run
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_crossing_cycles"
max    = 96

[[goal]]
figure = "bench_latency_cycles"
max    = 136

# ------------------------------------------------------------------------------
# Outline, from the 60 % starting utilization of the compact derivative
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 3090000
max    = 3150000

# ------------------------------------------------------------------------------
# Workload power, after SRAM port clock gating
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 93.0
