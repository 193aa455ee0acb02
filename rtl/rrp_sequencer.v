// =============================================================================
// rrp_sequencer.v : first-word decisions, crossing schedule, SRAM clear
// =============================================================================

module rrp_sequencer (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        clocked_reset_n,

    input  wire        pin_cand_first,
    input  wire        pin_cand_last,

    input  wire        cfg_enable,
    input  wire [12:0] cfg_threshold,
    input  wire [6:0]  cfg_eta_min,
    input  wire [6:0]  cfg_eta_max,

    input  wire        queue_empty,
    input  wire [11:0] queue_number,
    input  wire        queue_bx_reset,
    output wire        queue_pop,

    output wire        take_word,
    output wire [2:0]  take_page,
    output wire        object_window,
    output reg  [6:0]  crossing_eta_min,
    output reg  [6:0]  crossing_eta_max,
    output reg  [12:0] crossing_threshold,

    output reg         clear_enable,
    output reg  [7:0]  clear_address,
    output reg         merge_start,
    output reg  [2:0]  merge_page,
    output reg         pair_start,
    output reg  [2:0]  pair_slot,
    output reg  [11:0] pair_number,

    output reg         status_ready,
    output reg         status_init_done,
    output reg         status_busy,
    output reg         event_crossing,
    output reg         event_no_accept,
    output reg         event_spacing
);

    // -------------------------------------------------------------------------
    // Schedule
    // -------------------------------------------------------------------------

    localparam [7:0] IDLE_CYCLE    = 8'd255;
    localparam [7:0] LAST_WORD     = 8'd47;
    localparam [7:0] LAST_OBJECT   = 8'd55;
    localparam [7:0] MERGE_CYCLE   = 8'd52;
    localparam [7:0] PAIR_CYCLE    = 8'd92;
    localparam [7:0] SPACING       = 8'd96;
    localparam [7:0] LAST_BUSY     = 8'd151;
    localparam [7:0] QUIET_EDGES   = 8'd192;

    // The clear counts from the clocked reset, which is released two edges
    // after the core reset, so that STATUS.CLEARED is set at edge r + 260.
    localparam [8:0] CLEAR_DONE    = 9'd256;

    // -------------------------------------------------------------------------
    // First-word decisions
    // -------------------------------------------------------------------------

    // cycle of the last processed crossing, IDLE_CYCLE when long past
    reg  [7:0]  crossing_cycle;
    reg  [2:0]  slot;
    reg         frame_open;
    reg  [11:0] crossing_number;

    // The bx reset empties the queue and clears readiness at the same edge,
    // so a first word then meets rule 1 and not an empty queue.
    wire ready_now     = status_ready & ~queue_bx_reset;
    wire first_taken   = pin_cand_first & ready_now;
    wire accept_popped = first_taken & ~queue_empty;
    wire too_close     = crossing_cycle < SPACING;
    wire take_crossing = accept_popped & ~too_close & cfg_enable;

    // until the pairing is in step every accept that arrives is thrown away
    wire discard       = ~ready_now & ~queue_empty;

    assign queue_pop     = accept_popped | discard;
    assign take_word     = take_crossing | (frame_open & ~pin_cand_first);
    assign take_page     = take_crossing ? slot + 3'd1 : slot;
    assign object_window = take_crossing | (crossing_cycle <= LAST_OBJECT);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            crossing_cycle <= IDLE_CYCLE;
            slot           <= 3'd7;
            frame_open     <= 1'b0;
        end else begin
            if (take_crossing)
                crossing_cycle <= 8'd1;
            else if (crossing_cycle != IDLE_CYCLE)
                crossing_cycle <= crossing_cycle + 8'd1;

            if (take_crossing)
                slot <= slot + 3'd1;

            if (take_crossing)
                frame_open <= ~pin_cand_last;
            else if (pin_cand_first | pin_cand_last | (crossing_cycle == LAST_WORD))
                frame_open <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Crossing copies
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (take_crossing) begin
            crossing_number    <= queue_number;
            crossing_eta_min   <= cfg_eta_min;
            crossing_eta_max   <= cfg_eta_max;
            crossing_threshold <= cfg_threshold;
        end
    end

    // -------------------------------------------------------------------------
    // Merge and pair start
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            merge_start <= 1'b0;
            pair_start  <= 1'b0;
        end else begin
            merge_start <= crossing_cycle == MERGE_CYCLE - 8'd1;
            pair_start  <= crossing_cycle == PAIR_CYCLE - 8'd1;
        end
    end

    always @(posedge clk) begin
        if (crossing_cycle == MERGE_CYCLE - 8'd1)
            merge_page <= slot;
        if (crossing_cycle == PAIR_CYCLE - 8'd1) begin
            pair_slot   <= slot;
            pair_number <= crossing_number;
        end
    end

    // -------------------------------------------------------------------------
    // SRAM clear after reset
    // -------------------------------------------------------------------------

    reg  [8:0]  clear_count;

    always @(posedge clk) begin
        if (!clocked_reset_n) begin
            clear_count      <= 9'd0;
            clear_enable     <= 1'b0;
            clear_address    <= 8'd0;
            status_init_done <= 1'b0;
        end else begin
            clear_enable  <= ~clear_count[8];
            clear_address <= clear_count[7:0];
            if (clear_count != CLEAR_DONE)
                clear_count <= clear_count + 9'd1;
            if (clear_count == CLEAR_DONE)
                status_init_done <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Readiness
    // -------------------------------------------------------------------------

    // The quiet count is used only while not ready. Once ready, an accept
    // waits in the queue for its first word and is not traffic.
    reg  [7:0]  quiet_count;
    reg  [7:0]  quiet_next;

    wire traffic    = pin_cand_first | ~queue_empty | queue_bx_reset;
    wire init_next  = status_init_done | (clear_count == CLEAR_DONE);

    always @(*) begin
        if (traffic)
            quiet_next = 8'd0;
        else if (quiet_count == QUIET_EDGES)
            quiet_next = quiet_count;
        else
            quiet_next = quiet_count + 8'd1;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            quiet_count <= 8'd0;
        else
            quiet_count <= quiet_next;
    end

    // -------------------------------------------------------------------------
    // Status and events
    // -------------------------------------------------------------------------

    // status is read on clk_axi and is reset on a clk edge
    always @(posedge clk) begin
        if (!clocked_reset_n) begin
            status_ready <= 1'b0;
            status_busy  <= 1'b0;
        end else begin
            status_ready <= ~queue_bx_reset & (status_ready | (init_next & (quiet_next == QUIET_EDGES)));
            status_busy  <= take_crossing | (crossing_cycle < LAST_BUSY);
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            event_crossing  <= 1'b0;
            event_no_accept <= 1'b0;
            event_spacing   <= 1'b0;
        end else begin
            event_crossing  <= take_crossing;
            event_no_accept <= first_taken & queue_empty;
            event_spacing   <= accept_popped & too_close;
        end
    end

endmodule
