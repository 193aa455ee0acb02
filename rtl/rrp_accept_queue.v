// =============================================================================
// rrp_accept_queue.v : accept capture and Gray-pointer queue into clk
// =============================================================================

module rrp_accept_queue (
    input  wire        bx_clk,
    input  wire        bx_reset_n,
    input  wire        bx_clocked_reset_n,
    input  wire        bx_pin_reset_n,
    input  wire        bx_accept,
    input  wire [11:0] bx_number,

    input  wire        clk,
    input  wire        reset_n,
    input  wire        clocked_reset_n,
    input  wire        pop,
    output wire        empty,
    output wire [11:0] number,
    output wire        bx_reset,
    output reg         event_overflow
);

    // -------------------------------------------------------------------------
    // Reset crossings
    // -------------------------------------------------------------------------

    // Each side's reset clears a synchronizer on the other side at once, and
    // is released on that side's clock. Its output changes between two edges,
    // so it is used only through a second synchronizer, whose output changes
    // on an edge. A reset of one clock period is still seen.
    wire core_running_caught;
    wire core_running_bx;
    wire bx_running_caught;
    wire bx_running;
    wire core_running_echo;

    rrp_sync u_core_reset_sync (
        .clk      (bx_clk),
        .reset_n  (reset_n),
        .data_in  (1'b1),
        .data_out (core_running_caught)
    );

    rrp_sync u_core_running_sync (
        .clk      (bx_clk),
        .reset_n  (bx_reset_n),
        .data_in  (core_running_caught),
        .data_out (core_running_bx)
    );

    // The core sees the bx reset from the pin, so that it drops first words
    // before the bx side clears the queue.
    rrp_sync u_bx_reset_sync (
        .clk      (clk),
        .reset_n  (bx_pin_reset_n),
        .data_in  (1'b1),
        .data_out (bx_running_caught)
    );

    rrp_sync u_bx_running_sync (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (bx_running_caught),
        .data_out (bx_running)
    );

    // The read side waits until the bx side runs again after either reset,
    // which it does only once it has cleared its pointer, because that clear
    // can change several Gray bits. The echo is not cleared by the core
    // reset that it acknowledges: cleared, it would sample the bx side's
    // state of before that reset again when the reset ends.
    rrp_sync u_core_echo_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (core_running_bx),
        .data_out (core_running_echo)
    );

    // after a core reset, the echo must be seen at 0 before it counts
    reg         echo_pending;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            echo_pending <= 1'b1;
        else if (!core_running_echo)
            echo_pending <= 1'b0;
    end

    assign bx_reset = ~bx_running;

    // -------------------------------------------------------------------------
    // Accept capture
    // -------------------------------------------------------------------------

    reg         accept_capture;
    reg  [11:0] number_capture;

    always @(posedge bx_clk or negedge bx_reset_n) begin
        if (!bx_reset_n)
            accept_capture <= 1'b0;
        else
            accept_capture <= bx_accept;
    end

    always @(posedge bx_clk) begin
        number_capture <= bx_number;
    end

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------

    reg  [3:0]  write_pointer;
    reg  [3:0]  write_gray;
    reg         overflow_toggle;
    reg  [11:0] entry [0:7];
    wire [3:0]  read_gray_bx;

    wire [3:0]  write_next = write_pointer + 4'd1;
    wire        full       = write_gray == {~read_gray_bx[3:2], read_gray_bx[1:0]};
    wire        store      = accept_capture & core_running_bx & ~full;
    wire        lost       = accept_capture & core_running_bx & full;

    // pointer read on clk, reset on a bx_clk edge
    always @(posedge bx_clk) begin
        if (!bx_clocked_reset_n | !core_running_bx) begin
            write_pointer   <= 4'd0;
            write_gray      <= 4'd0;
            overflow_toggle <= 1'b0;
        end else begin
            if (store) begin
                write_pointer <= write_next;
                write_gray    <= write_next ^ {1'b0, write_next[3:1]};
            end
            if (lost)
                overflow_toggle <= ~overflow_toggle;
        end
    end

    always @(posedge bx_clk) begin
        if (store)
            entry[write_pointer[2:0]] <= number_capture;
    end

    // -------------------------------------------------------------------------
    // Pointer synchronizers
    // -------------------------------------------------------------------------

    reg  [3:0]  read_pointer;
    reg  [3:0]  read_gray;
    wire [3:0]  write_gray_core;
    wire        overflow_level;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_pointer_sync
            rrp_sync u_write_sync (
                .clk      (clk),
                .reset_n  (reset_n),
                .data_in  (write_gray[bit_index]),
                .data_out (write_gray_core[bit_index])
            );

            rrp_sync u_read_sync (
                .clk      (bx_clk),
                .reset_n  (bx_reset_n),
                .data_in  (read_gray[bit_index]),
                .data_out (read_gray_bx[bit_index])
            );
        end
    endgenerate

    rrp_sync u_overflow_sync (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (overflow_toggle),
        .data_out (overflow_level)
    );

    // -------------------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------------------

    wire        queue_live = bx_running & core_running_echo & ~echo_pending;
    wire [3:0]  read_next  = read_pointer + 4'd1;

    assign empty  = ~queue_live | (read_gray == write_gray_core);

    // an entry is read only once the synchronized pointer shows it written
    assign number = entry[read_pointer[2:0]];

    // pointer read on bx_clk, reset on a clk edge
    always @(posedge clk) begin
        if (!clocked_reset_n | !queue_live) begin
            read_pointer <= 4'd0;
            read_gray    <= 4'd0;
        end else if (pop & ~empty) begin
            read_pointer <= read_next;
            read_gray    <= read_next ^ {1'b0, read_next[3:1]};
        end
    end

    // -------------------------------------------------------------------------
    // Overflow event
    // -------------------------------------------------------------------------

    // a toggle from a reset of the bx side is not a lost accept
    reg         overflow_seen;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            overflow_seen  <= 1'b0;
            event_overflow <= 1'b0;
        end else begin
            overflow_seen  <= overflow_level;
            event_overflow <= queue_live & (overflow_level ^ overflow_seen);
        end
    end

endmodule
