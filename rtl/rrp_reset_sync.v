// =============================================================================
// rrp_reset_sync.v : reset synchronizer with scan bypass
// =============================================================================

module rrp_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire scan_mode,
    output wire port_reset_n,
    output wire sync_reset_n,
    output wire clocked_reset_n
);

    // asserted at once, released on a clock edge
    reg stage1;
    reg stage2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The registers of the domain take the reset from two more stages, so
    // that it is asserted and released on a clock edge. Asserted at once, it
    // could change the data input of a register that keeps running between
    // two edges. stage2 still catches a pulse with no edge inside it.
    reg clocked_stage1;
    reg clocked_stage2;

    always @(posedge clk) begin
        clocked_stage1 <= stage2;
        clocked_stage2 <= clocked_stage1;
    end

    // Port outputs are cleared from stage2 in every mode. Through the scan
    // bypass the pin would reach them with no register between.
    assign port_reset_n = stage2;

    // In scan mode the pin drives the reset directly, so shifting through
    // the synchronizer stages never clears the design.
    assign sync_reset_n = scan_mode ? reset_n : stage2;
    assign clocked_reset_n = scan_mode ? reset_n : clocked_stage2;

endmodule
