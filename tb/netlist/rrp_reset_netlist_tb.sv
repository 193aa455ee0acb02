// =============================================================================
// rrp_reset_netlist_tb.sv : netlist reset run, SRAM clock pins never unknown
// =============================================================================

`timescale 1ns / 1ps

module rrp_reset_netlist_tb;

    // The reset bench drives the netlist and judges its outputs. Its faults
    // and this bench's share one count and one verdict.
    rrp_reset_tb bench ();

    `include "sram_clocks.svh"

    // -------------------------------------------------------------------------
    // SRAM clock pins
    // -------------------------------------------------------------------------

    integer unknown_edges = 0;
    integer unknown_at_start = 0;
    string  last_unknown = "";

    // In the low phase a gated clock is 0 whatever its gate holds, so the
    // pins are judged halfway through the high phase.
    always @(posedge bench.clk) begin
        string  unknown;
        integer at;
        #(0.25 * bench.period_ns);
        at = bench.at;
        unknown = "";
        for (int pin = 0; pin < SRAM_CLOCK_PINS; pin = pin + 1)
            if ($isunknown(sram_clock[pin]))
                unknown = {unknown, " ", sram_clock_name[pin]};
        if (at < bench.POWER_ON && unknown != "")
            unknown_at_start = unknown_at_start + 1;
        if (at >= bench.CHECK_FROM) begin
            if (unknown != "") begin
                unknown_edges = unknown_edges + 1;
                if (unknown != last_unknown)
                    bench.report($sformatf("edge %0d: unknown SRAM clock pins%s", at, unknown));
            end
            last_unknown = unknown;
        end
        if (at == bench.RUN_EDGES - 1)
            $display("%0d SRAM clock pins, %0d edges with one unknown before the resets, %0d after edge %0d",
                     SRAM_CLOCK_PINS, unknown_at_start, unknown_edges, bench.CHECK_FROM);
    end

endmodule
