// =============================================================================
// rrp_regs.v : AXI4-Lite register interface and table access
// =============================================================================

module rrp_regs (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        core_clocked_reset_n,
    input  wire        clk_axi,
    input  wire        axi_reset_n,
    input  wire        axi_clocked_reset_n,
    input  wire        axi_pin_reset_n,

    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,

    output reg         cfg_enable,
    output reg  [12:0] cfg_threshold,
    output reg  [6:0]  cfg_eta_min,
    output reg  [6:0]  cfg_eta_max,

    input  wire        status_ready,
    input  wire        status_init_done,
    input  wire        status_busy,

    input  wire        event_crossing,
    input  wire        event_no_accept,
    input  wire        event_spacing,
    input  wire        event_word,
    input  wire        event_object,
    input  wire        event_overflow,

    output reg         table_request,
    output reg         table_write,
    output reg  [8:0]  table_address,
    output reg  [31:0] table_wdata,
    output reg  [3:0]  table_mask,
    input  wire        table_done,
    input  wire [31:0] table_rdata
);

    localparam [1:0]  OKAY                  = 2'b00;
    localparam [1:0]  SLVERR                = 2'b10;

    // word addresses, offset / 4
    localparam [9:0]  WORD_CTRL             = 10'h000;
    localparam [9:0]  WORD_THRESHOLD        = 10'h001;
    localparam [9:0]  WORD_ETA_CUT          = 10'h002;
    localparam [9:0]  WORD_STATUS           = 10'h003;
    localparam [9:0]  WORD_CROSSINGS        = 10'h004;
    localparam [9:0]  WORD_ERR_NO_ACCEPT    = 10'h005;
    localparam [9:0]  WORD_ERR_SPACING      = 10'h006;
    localparam [9:0]  WORD_ERR_WORD         = 10'h007;
    localparam [9:0]  WORD_ERR_OBJECT       = 10'h008;
    localparam [9:0]  WORD_ERR_OVERFLOW     = 10'h009;

    // -------------------------------------------------------------------------
    // Counters and overflow on clk
    // -------------------------------------------------------------------------

    wire [5:0]  events;
    wire [15:0] counter_value [0:5];
    reg         overflow;

    assign events = {event_overflow, event_object, event_word, event_spacing, event_no_accept, event_crossing};

    genvar counter;
    generate
        for (counter = 0; counter < 6; counter = counter + 1) begin : g_counter
            reg [15:0] value;

            always @(posedge clk) begin
                if (!core_clocked_reset_n)
                    value <= 16'd0;
                else if (events[counter] & (value != 16'hFFFF))
                    value <= value + 16'd1;
            end

            assign counter_value[counter] = value;
        end
    endgenerate

    // overflow, sticky until a core reset
    always @(posedge clk) begin
        if (!core_clocked_reset_n)
            overflow <= 1'b0;
        else if (event_overflow)
            overflow <= 1'b1;
    end

    // -------------------------------------------------------------------------
    // Table access sequencing on clk
    // -------------------------------------------------------------------------

    // A core reset drops a request in flight. The access is then issued
    // again after the reset, since the transfer still waits for it.
    reg         table_pending;
    reg         table_finished;
    reg  [31:0] table_result;
    wire        table_idle;

    assign table_idle = ~table_request & ~table_finished;

    always @(posedge clk) begin
        if (!core_clocked_reset_n) begin
            table_request <= 1'b0;
            table_finished <= 1'b0;
        end else if (table_request & table_done) begin
            table_request <= 1'b0;
            table_finished <= 1'b1;
        end else if (table_finished & ~table_pending) begin
            table_finished <= 1'b0;
        end else if (table_idle & table_pending) begin
            table_request <= 1'b1;
        end
    end

    // read data of the table
    always @(posedge clk) begin
        if (table_request & table_done)
            table_result <= table_rdata;
    end

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------

    // Address bits 1:0 are ignored. Only the configuration registers and
    // the table take writes, so a write to a read-only register answers SLVERR.
    wire [9:0]  write_word;
    wire [9:0]  read_word;
    wire        write_register;
    wire        write_table;
    wire        read_register;
    wire        read_table;
    wire        table_permit;
    reg  [31:0] read_value;

    assign write_word = s_axi_awaddr[11:2];
    assign read_word = s_axi_araddr[11:2];
    assign write_register = (write_word <= WORD_ETA_CUT);
    assign write_table = write_word[9];
    assign read_register = (read_word <= WORD_ERR_OVERFLOW);
    assign read_table = read_word[9];
    assign table_permit = ~cfg_enable & ~status_busy & status_init_done;

    // register read values
    always @(*) begin
        case (read_word)
            WORD_CTRL:             read_value = {31'd0, cfg_enable};
            WORD_THRESHOLD:        read_value = {19'd0, cfg_threshold};
            WORD_ETA_CUT:          read_value = {17'd0, cfg_eta_max, 1'b0, cfg_eta_min};
            WORD_STATUS:           read_value = {28'd0, status_init_done, overflow, status_busy, status_ready};
            WORD_CROSSINGS:        read_value = {16'd0, counter_value[0]};
            WORD_ERR_NO_ACCEPT:    read_value = {16'd0, counter_value[1]};
            WORD_ERR_SPACING:      read_value = {16'd0, counter_value[2]};
            WORD_ERR_WORD:         read_value = {16'd0, counter_value[3]};
            WORD_ERR_OBJECT:       read_value = {16'd0, counter_value[4]};
            WORD_ERR_OVERFLOW:     read_value = {16'd0, counter_value[5]};
            default:               read_value = 32'd0;
        endcase
    end

    // -------------------------------------------------------------------------
    // Handshakes
    // -------------------------------------------------------------------------

    // A table access granted before a reset of this interface still runs
    // to its end on clk. The next transfer waits for table_idle.
    reg         write_ready;
    reg         read_ready;
    reg         write_response_valid;
    reg  [1:0]  write_response;
    reg         read_response_valid;
    reg  [1:0]  read_response;
    wire        slave_idle;
    wire        write_handshake;
    wire        read_handshake;
    wire        table_start;
    wire        table_complete;

    // no transfer before the interface leaves reset
    assign slave_idle = axi_clocked_reset_n & ~write_ready & ~read_ready & ~write_response_valid & ~read_response_valid & ~table_pending & table_idle;
    assign write_handshake = write_ready & s_axi_awvalid & s_axi_wvalid;
    assign read_handshake = read_ready & s_axi_arvalid;
    assign table_start = table_permit & ((write_handshake & write_table) | (read_handshake & read_table));
    assign table_complete = table_pending & table_finished;

    always @(posedge clk_axi or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            write_ready <= slave_idle & s_axi_awvalid & s_axi_wvalid;
            read_ready <= slave_idle & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
        end
    end

    // The ports are cleared as soon as s_axi_aresetn falls, while the
    // registers behind them take the reset on a clk_axi edge.
    assign s_axi_awready = write_ready & axi_pin_reset_n;
    assign s_axi_wready = write_ready & axi_pin_reset_n;
    assign s_axi_arready = read_ready & axi_pin_reset_n;
    assign s_axi_bvalid = write_response_valid & axi_pin_reset_n;
    assign s_axi_bresp = write_response & {2{axi_pin_reset_n}};
    assign s_axi_rvalid = read_response_valid & axi_pin_reset_n;
    assign s_axi_rresp = read_response & {2{axi_pin_reset_n}};

    // -------------------------------------------------------------------------
    // Responses
    // -------------------------------------------------------------------------

    always @(posedge clk_axi or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            write_response_valid <= 1'b0;
            write_response <= OKAY;
        end else if (write_handshake & ~table_start) begin
            write_response_valid <= 1'b1;
            write_response <= write_register ? OKAY : SLVERR;
        end else if (table_complete & table_write) begin
            write_response_valid <= 1'b1;
            write_response <= OKAY;
        end else if (s_axi_bready) begin
            write_response_valid <= 1'b0;
        end
    end

    always @(posedge clk_axi or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            read_response_valid <= 1'b0;
            read_response <= OKAY;
        end else if (read_handshake & ~table_start) begin
            read_response_valid <= 1'b1;
            read_response <= read_register ? OKAY : SLVERR;
        end else if (table_complete & ~table_write) begin
            read_response_valid <= 1'b1;
            read_response <= OKAY;
        end else if (s_axi_rready) begin
            read_response_valid <= 1'b0;
        end
    end

    // read data
    always @(posedge clk_axi) begin
        if (read_handshake)
            s_axi_rdata <= read_value;
        else if (table_complete & ~table_write)
            s_axi_rdata <= table_result;
    end

    // -------------------------------------------------------------------------
    // Table transfer
    // -------------------------------------------------------------------------

    // pending flag, read on clk
    always @(posedge clk_axi) begin
        if (!axi_clocked_reset_n)
            table_pending <= 1'b0;
        else if (table_start)
            table_pending <= 1'b1;
        else if (table_complete)
            table_pending <= 1'b0;
    end

    // access fields
    always @(posedge clk_axi) begin
        if (write_handshake) begin
            table_write <= 1'b1;
            table_address <= s_axi_awaddr[10:2];
            table_wdata <= s_axi_wdata;
            table_mask <= s_axi_wstrb;
        end else if (read_handshake) begin
            table_write <= 1'b0;
            table_address <= s_axi_araddr[10:2];
        end
    end

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    wire [12:0] threshold_merged;

    assign threshold_merged[7:0] = s_axi_wstrb[0] ? s_axi_wdata[7:0] : cfg_threshold[7:0];
    assign threshold_merged[12:8] = s_axi_wstrb[1] ? s_axi_wdata[12:8] : cfg_threshold[12:8];

    // configuration registers, 0 stored as 1 for the threshold
    always @(posedge clk_axi) begin
        if (!axi_clocked_reset_n) begin
            cfg_enable <= 1'b0;
            cfg_threshold <= 13'd1;
            cfg_eta_min <= 7'd0;
            cfg_eta_max <= 7'd127;
        end else if (write_handshake) begin
            if ((write_word == WORD_CTRL) & s_axi_wstrb[0])
                cfg_enable <= s_axi_wdata[0];
            if (write_word == WORD_THRESHOLD)
                cfg_threshold <= (threshold_merged == 13'd0) ? 13'd1 : threshold_merged;
            if ((write_word == WORD_ETA_CUT) & s_axi_wstrb[0])
                cfg_eta_min <= s_axi_wdata[6:0];
            if ((write_word == WORD_ETA_CUT) & s_axi_wstrb[1])
                cfg_eta_max <= s_axi_wdata[14:8];
        end
    end

endmodule
