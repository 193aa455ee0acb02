// =============================================================================
// rrp.v : z-vertex region request pruner, top level
// =============================================================================

module rrp #(
    parameter NUM_BINS = 128
) (
    // core clock and reset
    input  wire         clk,
    input  wire         rst_n,

    // candidates
    input  wire [3:0]   cand_valid,
    input  wire         cand_first,
    input  wire         cand_last,
    input  wire [95:0]  cand_data,

    // trigger objects
    input  wire         obj_valid,
    input  wire         obj_first,
    input  wire         obj_last,
    input  wire [38:0]  obj_data,

    // requests
    output wire         req_valid,
    output wire         req_first,
    output wire         req_last,
    output wire [63:0]  req_data,

    // bunch-crossing domain
    input  wire         bx_clk,
    input  wire         bx_rst_n,
    input  wire         bx_accept,
    input  wire [11:0]  bx_number,

    // register interface
    input  wire         s_axi_aresetn,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire         s_axi_phase,

    // test
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    wire core_reset_n;
    wire core_clocked_reset_n;
    wire core_pin_reset_n;
    wire axi_reset_n;
    wire axi_clocked_reset_n;
    wire axi_pin_reset_n;
    wire bx_reset_n;
    wire bx_clocked_reset_n;
    wire bx_pin_reset_n;
    wire phase_reset_n;
    wire phase_pin_reset_n;
    wire clk_axi;
    wire bx_clk_muxed;
    reg  axi_phase;

    // Every register of a domain takes the clocked reset, asserted and
    // released on an edge of its clock. The outputs asserted at once only
    // clear port outputs and the accept queue's reset synchronizer.
    rrp_reset_sync u_core_reset_sync (
        .clk             (clk),
        .reset_n         (rst_n),
        .scan_mode       (scan_mode),
        .port_reset_n    (core_pin_reset_n),
        .sync_reset_n    (),
        .clocked_reset_n (core_clocked_reset_n)
    );

    assign core_reset_n = core_clocked_reset_n;

    // The divider is held only while both the core and the register
    // interface are in reset, so a core reset alone never cuts a clk_axi
    // pulse. It is held open, so clk_axi then runs with clk and every
    // register of the interface takes its synchronous reset before the core
    // can read it.
    rrp_reset_sync u_phase_reset_sync (
        .clk             (clk),
        .reset_n         (rst_n | s_axi_aresetn),
        .scan_mode       (scan_mode),
        .port_reset_n    (phase_pin_reset_n),
        .sync_reset_n    (),
        .clocked_reset_n (phase_reset_n)
    );

    always @(posedge clk or negedge phase_reset_n) begin
        if (!phase_reset_n)
            axi_phase <= 1'b1;
        else
            axi_phase <= ~axi_phase;
    end

    // The port shows the joint reset at once. The divider follows it on the
    // clocked reset, two or three edges later, while the interface is still
    // in reset.
    assign s_axi_phase = axi_phase | ~phase_pin_reset_n;

    rrp_clock_gate u_axi_clock_gate (
        .clk       (clk),
        .enable    (axi_phase | scan_mode),
        .scan_en   (scan_en),
        .gated_clk (clk_axi)
    );

    rrp_reset_sync u_axi_reset_sync (
        .clk             (clk_axi),
        .reset_n         (s_axi_aresetn),
        .scan_mode       (scan_mode),
        .port_reset_n    (axi_pin_reset_n),
        .sync_reset_n    (),
        .clocked_reset_n (axi_clocked_reset_n)
    );

    assign axi_reset_n = axi_clocked_reset_n;

    rrp_clock_mux u_bx_clock_mux (
        .clk0    (bx_clk),
        .clk1    (clk),
        .select  (scan_mode),
        .clk_out (bx_clk_muxed)
    );

    rrp_reset_sync u_bx_reset_sync (
        .clk             (bx_clk_muxed),
        .reset_n         (bx_rst_n),
        .scan_mode       (scan_mode),
        .port_reset_n    (),
        .sync_reset_n    (bx_pin_reset_n),
        .clocked_reset_n (bx_clocked_reset_n)
    );

    assign bx_reset_n = bx_clocked_reset_n;

    // scan chains are stitched after placement
    assign scan_out = 8'b0;

    // -------------------------------------------------------------------------
    // Configuration and status
    // -------------------------------------------------------------------------

    wire        cfg_enable;
    wire [12:0] cfg_threshold;
    wire [6:0]  cfg_eta_min;
    wire [6:0]  cfg_eta_max;

    wire        status_ready;
    wire        status_init_done;
    wire        status_busy;

    wire        event_crossing;
    wire        event_no_accept;
    wire        event_spacing;
    wire        event_word;
    wire        event_object;
    wire        event_overflow;

    // -------------------------------------------------------------------------
    // Intake, accept queue and sequencer
    // -------------------------------------------------------------------------

    wire [3:0]  pin_cand_valid;
    wire        pin_cand_first;
    wire        pin_cand_last;
    wire [95:0] pin_cand_data;
    wire        pin_obj_valid;
    wire        pin_obj_first;
    wire        pin_obj_last;
    wire [38:0] pin_obj_data;

    wire        take_word;
    wire [2:0]  take_page;
    wire        object_window;
    wire [6:0]  crossing_eta_min;
    wire [6:0]  crossing_eta_max;
    wire [12:0] crossing_threshold;

    wire [3:0]  hit_valid;
    wire [95:0] hit_data;
    wire [2:0]  hit_page;

    wire        queue_empty;
    wire [11:0] queue_number;
    wire        queue_pop;
    wire        queue_bx_reset;

    wire        clear_enable;
    wire [7:0]  clear_address;
    wire        merge_start;
    wire [2:0]  merge_page;
    wire        pair_start;
    wire [2:0]  pair_slot;
    wire [11:0] pair_number;

    rrp_intake u_intake (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .cand_valid     (cand_valid),
        .cand_first     (cand_first),
        .cand_last      (cand_last),
        .cand_data      (cand_data),
        .obj_valid      (obj_valid),
        .obj_first      (obj_first),
        .obj_last       (obj_last),
        .obj_data       (obj_data),
        .pin_cand_valid (pin_cand_valid),
        .pin_cand_first (pin_cand_first),
        .pin_cand_last  (pin_cand_last),
        .pin_cand_data  (pin_cand_data),
        .pin_obj_valid  (pin_obj_valid),
        .pin_obj_first  (pin_obj_first),
        .pin_obj_last   (pin_obj_last),
        .pin_obj_data   (pin_obj_data),
        .take_word      (take_word),
        .take_page      (take_page),
        .hit_valid      (hit_valid),
        .hit_data       (hit_data),
        .hit_page       (hit_page),
        .event_word     (event_word)
    );

    rrp_accept_queue u_accept_queue (
        .bx_clk             (bx_clk_muxed),
        .bx_reset_n         (bx_reset_n),
        .bx_clocked_reset_n (bx_clocked_reset_n),
        .bx_pin_reset_n     (bx_pin_reset_n),
        .bx_accept          (bx_accept),
        .bx_number          (bx_number),
        .clk                (clk),
        .reset_n            (core_reset_n),
        .clocked_reset_n    (core_clocked_reset_n),
        .pop                (queue_pop),
        .empty              (queue_empty),
        .number             (queue_number),
        .bx_reset           (queue_bx_reset),
        .event_overflow     (event_overflow)
    );

    rrp_sequencer u_sequencer (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .clocked_reset_n    (core_clocked_reset_n),
        .pin_cand_first     (pin_cand_first),
        .pin_cand_last      (pin_cand_last),
        .cfg_enable         (cfg_enable),
        .cfg_threshold      (cfg_threshold),
        .cfg_eta_min        (cfg_eta_min),
        .cfg_eta_max        (cfg_eta_max),
        .queue_empty        (queue_empty),
        .queue_number       (queue_number),
        .queue_bx_reset     (queue_bx_reset),
        .queue_pop          (queue_pop),
        .take_word          (take_word),
        .take_page          (take_page),
        .object_window      (object_window),
        .crossing_eta_min   (crossing_eta_min),
        .crossing_eta_max   (crossing_eta_max),
        .crossing_threshold (crossing_threshold),
        .clear_enable       (clear_enable),
        .clear_address      (clear_address),
        .merge_start        (merge_start),
        .merge_page         (merge_page),
        .pair_start         (pair_start),
        .pair_slot          (pair_slot),
        .pair_number        (pair_number),
        .status_ready       (status_ready),
        .status_init_done   (status_init_done),
        .status_busy        (status_busy),
        .event_crossing     (event_crossing),
        .event_no_accept    (event_no_accept),
        .event_spacing      (event_spacing)
    );

    // -------------------------------------------------------------------------
    // Histogram fill, one lane SRAM each
    // -------------------------------------------------------------------------

    wire         merge_read;
    wire [7:0]   merge_read_address;
    wire         merge_clear;
    wire [7:0]   merge_clear_address;
    wire [127:0] lane_read_data;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            rrp_fill #(
                .NUM_BINS (NUM_BINS)
            ) u_fill (
                .clk                 (clk),
                .reset_n             (core_reset_n),
                .clocked_reset_n     (core_clocked_reset_n),
                .hit_valid           (hit_valid[lane]),
                .hit_data            (hit_data[24*lane +: 24]),
                .hit_page            (hit_page),
                .eta_min             (crossing_eta_min),
                .eta_max             (crossing_eta_max),
                .clear_enable        (clear_enable),
                .clear_address       (clear_address),
                .merge_read          (merge_read),
                .merge_read_address  (merge_read_address),
                .merge_clear         (merge_clear),
                .merge_clear_address (merge_clear_address),
                .merge_read_data     (lane_read_data[32*lane +: 32])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Merge, window and peak search
    // -------------------------------------------------------------------------

    wire [NUM_BINS*13-1:0] window_sums;
    wire                   windows_valid;
    wire [3:0]             vertex_found;
    wire [27:0]            vertex_bin;

    rrp_merge #(
        .NUM_BINS (NUM_BINS)
    ) u_merge (
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .clocked_reset_n     (core_clocked_reset_n),
        .scan_en             (scan_en),
        .merge_start         (merge_start),
        .merge_page          (merge_page),
        .merge_read          (merge_read),
        .merge_read_address  (merge_read_address),
        .merge_clear         (merge_clear),
        .merge_clear_address (merge_clear_address),
        .lane_read_data      (lane_read_data),
        .window_sums         (window_sums),
        .windows_valid       (windows_valid)
    );

    rrp_peak #(
        .NUM_BINS (NUM_BINS)
    ) u_peak (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .start        (windows_valid),
        .threshold    (crossing_threshold),
        .window_sums  (window_sums),
        .vertex_found (vertex_found),
        .vertex_bin   (vertex_bin)
    );

    // -------------------------------------------------------------------------
    // Objects and layer-offset table
    // -------------------------------------------------------------------------

    wire         table_request;
    wire         table_write;
    wire [8:0]   table_address;
    wire [31:0]  table_wdata;
    wire [3:0]   table_mask;
    wire         table_done;
    wire [31:0]  table_rdata;

    wire [2:0]   object_index;
    wire         object_present;
    wire [4:0]   object_phi;
    wire [9:0]   object_z_lo;
    wire [9:0]   object_z_hi;
    wire [127:0] object_offsets;
    wire [2:0]   object_read_slot;

    rrp_object_store u_objects (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .clocked_reset_n (core_clocked_reset_n),
        .scan_en         (scan_en),
        .pin_obj_valid   (pin_obj_valid),
        .pin_obj_first   (pin_obj_first),
        .pin_obj_last    (pin_obj_last),
        .pin_obj_data    (pin_obj_data),
        .object_window   (object_window),
        .window_slot     (take_page),
        .read_slot       (object_read_slot),
        .read_index      (object_index),
        .read_present    (object_present),
        .read_phi        (object_phi),
        .read_z_lo       (object_z_lo),
        .read_z_hi       (object_z_hi),
        .read_offsets    (object_offsets),
        .table_request   (table_request),
        .table_write     (table_write),
        .table_address   (table_address),
        .table_wdata     (table_wdata),
        .table_mask      (table_mask),
        .table_done      (table_done),
        .table_rdata     (table_rdata),
        .event_object    (event_object)
    );

    // -------------------------------------------------------------------------
    // Range narrowing and request aligner
    // -------------------------------------------------------------------------

    wire        result_valid;
    wire [7:0]  result_address;
    wire [63:0] result_data;
    wire        aligner_req_valid;
    wire        aligner_req_first;
    wire        aligner_req_last;

    rrp_narrow #(
        .NUM_BINS (NUM_BINS)
    ) u_narrow (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .pair_start     (pair_start),
        .pair_slot      (pair_slot),
        .pair_number    (pair_number),
        .vertex_found   (vertex_found),
        .vertex_bin     (vertex_bin),
        .object_slot    (object_read_slot),
        .object_index   (object_index),
        .object_present (object_present),
        .object_phi     (object_phi),
        .object_z_lo    (object_z_lo),
        .object_z_hi    (object_z_hi),
        .object_offsets (object_offsets),
        .result_valid   (result_valid),
        .result_address (result_address),
        .result_data    (result_data)
    );

    rrp_aligner u_aligner (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .clocked_reset_n (core_clocked_reset_n),
        .result_valid    (result_valid),
        .result_address  (result_address),
        .result_data     (result_data),
        .release_start   (pair_start),
        .release_slot    (pair_slot),
        .req_valid       (aligner_req_valid),
        .req_first       (aligner_req_first),
        .req_last        (aligner_req_last),
        .req_data        (req_data)
    );

    // request flags fall as soon as rst_n does
    assign req_valid = aligner_req_valid & core_pin_reset_n;
    assign req_first = aligner_req_first & core_pin_reset_n;
    assign req_last = aligner_req_last & core_pin_reset_n;

    // -------------------------------------------------------------------------
    // Register interface
    // -------------------------------------------------------------------------

    rrp_regs u_regs (
        .clk                  (clk),
        .core_reset_n         (core_reset_n),
        .core_clocked_reset_n (core_clocked_reset_n),
        .clk_axi              (clk_axi),
        .axi_reset_n          (axi_reset_n),
        .axi_clocked_reset_n  (axi_clocked_reset_n),
        .axi_pin_reset_n      (axi_pin_reset_n),
        .s_axi_awaddr         (s_axi_awaddr),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_araddr         (s_axi_araddr),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .cfg_enable           (cfg_enable),
        .cfg_threshold        (cfg_threshold),
        .cfg_eta_min          (cfg_eta_min),
        .cfg_eta_max          (cfg_eta_max),
        .status_ready         (status_ready),
        .status_init_done     (status_init_done),
        .status_busy          (status_busy),
        .event_crossing       (event_crossing),
        .event_no_accept      (event_no_accept),
        .event_spacing        (event_spacing),
        .event_word           (event_word),
        .event_object         (event_object),
        .event_overflow       (event_overflow),
        .table_request        (table_request),
        .table_write          (table_write),
        .table_address        (table_address),
        .table_wdata          (table_wdata),
        .table_mask           (table_mask),
        .table_done           (table_done),
        .table_rdata          (table_rdata)
    );

endmodule
