# ==============================================================================
# rrp_common.toml : macros, crossings and scan of both steppings
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The layout is made with run-time copies of the SRAM LEFs that give each
# input pin an antenna gate area, which the kit's views lack.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/pnr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Port resets. Each is taken at once by a two-stage synchronizer of its own
# domain (rrp_reset_sync), whose output clears only two more stages, the
# accept queue's copy of the bx reset and the port outputs that must fall at
# once. The registers of the domain take the reset from those two stages, on
# a clock edge. rst_n and s_axi_aresetn also meet in an OR ahead of
# u_phase_reset_sync, which only holds the clk_axi divider while both are
# asserted.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "bx_rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "asynchronous port resets, each taken by the reset synchronizer of its domain"

# In scan mode the synchronizer wrapper passes each reset pin straight to its
# domain, so that shifting through the synchronizer flops clears nothing.
[[crossing]]
scheme = "other"
from   = ["rst_n", "bx_rst_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "scan bypass of the reset synchronizers; the tester holds the resets while shifting"

# The core's clocked reset clears a synchronizer on bx_clk in the accept
# queue, and the bx domain's first synchronizer output clears one on clk.
# Each is released on its own clock and read only through a second
# synchronizer.
[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.clocked_stage2", "u_bx_reset_sync.stage2"]
modes  = ["func"]
reason = "core and bunch-crossing resets carried into the other domain of the accept queue"

# Queue pointers in Gray code: one bit changes per push or pop.
[[crossing]]
scheme = "synchroniser"
from   = ["u_accept_queue.write_gray", "u_accept_queue.read_gray"]
reason = "Gray-coded accept queue pointers, two-stage rrp_sync on each bit"

# Overflow: a toggle per lost accept, seen as a level change on clk. The
# bx side's running state comes back to clk the same way.
[[crossing]]
scheme = "synchroniser"
from   = ["u_accept_queue.overflow_toggle", "u_accept_queue.u_core_running_sync.stage2"]
reason = "overflow toggle and the bx side's running state, each through a two-stage rrp_sync"

# Queue words are written on bx_clk and read on clk through read_pointer,
# only once the synchronized write pointer shows them written.
[[crossing]]
scheme = "qualified"
from   = ["u_accept_queue.entry"]
reason = "accept queue words, read after the Gray write pointer passes its synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains by location after placement; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------------------

# The Liberty views give addr0, addr1 and wmask0 a 0.04 ns slew limit that no
# cell meets. The SDC holds the design to 0.5 ns instead, the limit that the
# same views give every other SRAM input.
[[timing.macro_pin]]
name   = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "0.04 ns slew limit on SRAM address and mask pins, met by no cell; held to the SDC's 0.5 ns"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# AXI4-Lite accesses are whole 32-bit words, so the byte offset is not read.
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte offset within a 32-bit register word"

# With 128 bins a bin is 8 z0 units wide, so the three low bits of each
# lane's z0 select no bin. The link keeps the 10-bit field, which serves
# bin counts from 96 to 128.
[[allow]]
what   = "unread_input"
names  = ["cand_data[14]", "cand_data[15]", "cand_data[16]",
          "cand_data[38]", "cand_data[39]", "cand_data[40]",
          "cand_data[62]", "cand_data[63]", "cand_data[64]",
          "cand_data[86]", "cand_data[87]", "cand_data[88]"]
reason = "z0 below the bin width of 8 at 128 bins"
