// =============================================================================
// rrp_tb.sv : self-checking top-level testbench of rrp
// =============================================================================

`timescale 1ns / 1ps

module rrp_tb;

    // -------------------------------------------------------------------------
    // Case limits and clocks
    // -------------------------------------------------------------------------

    localparam MAX_EDGES      = 16384;
    localparam MAX_ACCEPTS    = 512;
    localparam MAX_RESETS     = 32;
    localparam MAX_TRANSFERS  = 512;
    localparam MAX_SEGMENTS   = 4096;
    localparam MAX_REPORTS    = 12;
    localparam RESPONSE_LIMIT = 100;

    // bx_clk edges fall 2 ps off the 5 ps grid of the clk events, so the two
    // clocks never change in one time step at either period
    localparam real BX_PERIOD_NS = 24.95;
    localparam real BX_PHASE_NS  = 2.017;
    localparam real BX_DRIVE_NS  = 6.0;

    // capture runs clk at the shift rate, which the test constraints time
    localparam real SHIFT_PERIOD_NS = 40.0;

    real   period_ns;
    string test;
    reg    trace;

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------

    reg          clk;
    reg          rst_n;
    reg  [3:0]   cand_valid;
    reg          cand_first;
    reg          cand_last;
    reg  [95:0]  cand_data;
    reg          obj_valid;
    reg          obj_first;
    reg          obj_last;
    reg  [38:0]  obj_data;
    wire         req_valid;
    wire         req_first;
    wire         req_last;
    wire [63:0]  req_data;
    reg          bx_clk;
    reg          bx_rst_n;
    reg          bx_accept;
    reg  [11:0]  bx_number;
    reg          s_axi_aresetn;
    reg  [11:0]  s_axi_awaddr;
    reg          s_axi_awvalid;
    wire         s_axi_awready;
    reg  [31:0]  s_axi_wdata;
    reg  [3:0]   s_axi_wstrb;
    reg          s_axi_wvalid;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    reg          s_axi_bready;
    reg  [11:0]  s_axi_araddr;
    reg          s_axi_arvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    reg          s_axi_rready;
    wire         s_axi_phase;
    reg          scan_mode;
    wire [7:0]   scan_out;

    rrp dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cand_valid    (cand_valid),
        .cand_first    (cand_first),
        .cand_last     (cand_last),
        .cand_data     (cand_data),
        .obj_valid     (obj_valid),
        .obj_first     (obj_first),
        .obj_last      (obj_last),
        .obj_data      (obj_data),
        .req_valid     (req_valid),
        .req_first     (req_first),
        .req_last      (req_last),
        .req_data      (req_data),
        .bx_clk        (bx_clk),
        .bx_rst_n      (bx_rst_n),
        .bx_accept     (bx_accept),
        .bx_number     (bx_number),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_phase   (s_axi_phase),
        .scan_mode     (scan_mode),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Case contents
    // -------------------------------------------------------------------------

    integer      length;
    integer      measure;

    reg  [3:0]   word_valid [0:MAX_EDGES-1];
    reg          word_first [0:MAX_EDGES-1];
    reg          word_last  [0:MAX_EDGES-1];
    reg  [95:0]  word_data  [0:MAX_EDGES-1];
    reg          object_valid [0:MAX_EDGES-1];
    reg          object_first [0:MAX_EDGES-1];
    reg          object_last  [0:MAX_EDGES-1];
    reg  [38:0]  object_data  [0:MAX_EDGES-1];
    reg  [66:0]  expected_request [0:MAX_EDGES-1];

    integer      accept_count;
    integer      accept_edge   [0:MAX_ACCEPTS-1];
    reg  [11:0]  accept_number [0:MAX_ACCEPTS-1];

    integer      reset_count;
    integer      reset_kind [0:MAX_RESETS-1];
    integer      reset_low  [0:MAX_RESETS-1];
    integer      reset_high [0:MAX_RESETS-1];

    integer      transfer_count;
    integer      transfer_scheduled [0:MAX_TRANSFERS-1];
    integer      transfer_deadline  [0:MAX_TRANSFERS-1];
    integer      transfer_write     [0:MAX_TRANSFERS-1];
    integer      transfer_paired    [0:MAX_TRANSFERS-1];
    reg  [11:0]  transfer_address   [0:MAX_TRANSFERS-1];
    reg  [31:0]  transfer_wdata     [0:MAX_TRANSFERS-1];
    reg  [3:0]   transfer_wstrb     [0:MAX_TRANSFERS-1];
    integer      transfer_w_lag     [0:MAX_TRANSFERS-1];
    integer      transfer_lag       [0:MAX_TRANSFERS-1];
    integer      transfer_segment   [0:MAX_TRANSFERS-1];
    integer      transfer_segments  [0:MAX_TRANSFERS-1];

    integer      segment_count;
    integer      segment_low   [0:MAX_SEGMENTS-1];
    integer      segment_high  [0:MAX_SEGMENTS-1];
    reg  [1:0]   segment_resp  [0:MAX_SEGMENTS-1];
    integer      segment_check [0:MAX_SEGMENTS-1];
    reg  [31:0]  segment_data  [0:MAX_SEGMENTS-1];
    reg  [31:0]  segment_mask  [0:MAX_SEGMENTS-1];

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    integer      errors;
    integer      words_checked;
    integer      idle_checked;
    integer      responses_checked;
    integer      first_edges [0:4095];
    integer      word_count_seen;
    integer      latency_max;
    integer      latency_min;
    integer      crossing_first_edge;
    integer      crossing_last_edge;
    integer      crossing_count;

    // $finish takes effect only when the calling process waits, so every
    // caller returns or waits after this, and no verdict follows it
    reg halted = 1'b0;

    task automatic fail_now(input string reason);
        if (!halted) begin
            $display("ERROR %s", reason);
            $display("BENCH FAIL");
        end
        halted = 1'b1;
        $finish;
    endtask

    task automatic report(input string text);
        errors = errors + 1;
        if (errors <= MAX_REPORTS)
            $display("MISMATCH %s", text);
        if (errors == MAX_REPORTS)
            $display("(further mismatches are counted, not printed)");
    endtask

    // -------------------------------------------------------------------------
    // Case loading
    // -------------------------------------------------------------------------

    task automatic load_case;
        integer fd;
        integer count;
        integer edge_index;
        integer fields [0:9];
        reg [95:0] wide;
        reg [63:0] word;
        string tag;
        string line;
        string path;
        reg finished;

        path = {"tests/cases/", test, ".txt"};
        fd = $fopen(path, "r");
        if (fd == 0) begin
            fail_now({"cannot open ", path});
            return;
        end
        count = $fgets(line, fd);
        if (count == 0) begin
            fail_now({"empty case file ", path});
            return;
        end

        for (edge_index = 0; edge_index < MAX_EDGES; edge_index = edge_index + 1) begin
            word_valid[edge_index] = 4'h0;
            word_first[edge_index] = 1'b0;
            word_last[edge_index] = 1'b0;
            word_data[edge_index] = 96'h0;
            object_valid[edge_index] = 1'b0;
            object_first[edge_index] = 1'b0;
            object_last[edge_index] = 1'b0;
            object_data[edge_index] = 39'h0;
            expected_request[edge_index] = 67'h0;
        end
        length = 0;
        measure = 0;
        scan_mode = 1'b0;
        accept_count = 0;
        reset_count = 0;
        transfer_count = 0;
        segment_count = 0;
        finished = 1'b0;

        while (!finished) begin
            count = $fscanf(fd, "%s", tag);
            if (count != 1) begin
                fail_now({"case ends without E: ", path});
                return;
            end
            if (tag == "T") begin
                count = $fscanf(fd, "%d %d", length, measure);
                if (count != 2 || length < 1 || length > MAX_EDGES) begin
                    fail_now("bad T line");
                    return;
                end
            end
            else if (tag == "M") begin
                count = $fscanf(fd, "%d", fields[0]);
                if (count != 1 || fields[0] < 0 || fields[0] > 1) begin
                    fail_now("bad M line");
                    return;
                end
                scan_mode = fields[0][0];
            end
            else if (tag == "R") begin
                if (reset_count == MAX_RESETS) begin
                    fail_now("too many resets");
                    return;
                end
                count = $fscanf(fd, "%d %d %d", reset_kind[reset_count],
                                reset_low[reset_count], reset_high[reset_count]);
                if (count != 3) begin
                    fail_now("bad R line");
                    return;
                end
                reset_count = reset_count + 1;
            end
            else if (tag == "A") begin
                if (accept_count == MAX_ACCEPTS) begin
                    fail_now("too many accepts");
                    return;
                end
                count = $fscanf(fd, "%d %h", accept_edge[accept_count],
                                accept_number[accept_count]);
                if (count != 2) begin
                    fail_now("bad A line");
                    return;
                end
                accept_count = accept_count + 1;
            end
            else if (tag == "W") begin
                count = $fscanf(fd, "%d %h %d %d %h", edge_index, fields[0],
                                fields[1], fields[2], wide);
                if (count != 5 || edge_index < 0 || edge_index >= length) begin
                    fail_now("bad W line");
                    return;
                end
                word_valid[edge_index] = fields[0][3:0];
                word_first[edge_index] = fields[1][0];
                word_last[edge_index] = fields[2][0];
                word_data[edge_index] = wide;
            end
            else if (tag == "O") begin
                count = $fscanf(fd, "%d %d %d %d %h", edge_index, fields[0],
                                fields[1], fields[2], word);
                if (count != 5 || edge_index < 0 || edge_index >= length) begin
                    fail_now("bad O line");
                    return;
                end
                object_valid[edge_index] = fields[0][0];
                object_first[edge_index] = fields[1][0];
                object_last[edge_index] = fields[2][0];
                object_data[edge_index] = word[38:0];
            end
            else if (tag == "X") begin
                if (transfer_count == MAX_TRANSFERS) begin
                    fail_now("too many transfers");
                    return;
                end
                count = $fscanf(fd, "%d %d %d %d %h %h %h %d %d %d",
                                fields[0], fields[1], fields[2], fields[3],
                                fields[4], fields[5], fields[6], fields[7],
                                fields[8], fields[9]);
                if (count != 10) begin
                    fail_now("bad X line");
                    return;
                end
                transfer_scheduled[transfer_count] = fields[0];
                transfer_deadline[transfer_count] = fields[1];
                transfer_write[transfer_count] = fields[2];
                transfer_paired[transfer_count] = fields[3];
                transfer_address[transfer_count] = fields[4][11:0];
                transfer_wdata[transfer_count] = fields[5];
                transfer_wstrb[transfer_count] = fields[6][3:0];
                transfer_w_lag[transfer_count] = fields[7];
                transfer_lag[transfer_count] = fields[8];
                transfer_segment[transfer_count] = segment_count;
                transfer_segments[transfer_count] = fields[9];
                transfer_count = transfer_count + 1;
            end
            else if (tag == "S") begin
                if (segment_count == MAX_SEGMENTS) begin
                    fail_now("too many segments");
                    return;
                end
                count = $fscanf(fd, "%d %d %d %d %h %h", fields[0], fields[1],
                                fields[2], fields[3], fields[4], fields[5]);
                if (count != 6) begin
                    fail_now("bad S line");
                    return;
                end
                segment_low[segment_count] = fields[0];
                segment_high[segment_count] = fields[1];
                segment_resp[segment_count] = fields[2][1:0];
                segment_check[segment_count] = fields[3];
                segment_data[segment_count] = fields[4];
                segment_mask[segment_count] = fields[5];
                segment_count = segment_count + 1;
            end
            else if (tag == "Q") begin
                count = $fscanf(fd, "%d %d %d %h", edge_index, fields[0],
                                fields[1], word);
                if (count != 4 || edge_index < 0 || edge_index >= length) begin
                    fail_now("bad Q line");
                    return;
                end
                expected_request[edge_index] = {1'b1, fields[0][0], fields[1][0], word};
            end
            else if (tag == "E") begin
                finished = 1'b1;
            end
            else begin
                fail_now({"unknown record ", tag});
                return;
            end
        end
        $fclose(fd);
        if (length == 0) begin
            fail_now("case has no T line");
            return;
        end
    endtask

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    // loaded has an initializer, so that a random start of the bench's own
    // variables cannot start the clocks before the case is read
    integer edge_done = -1;
    reg     loaded = 1'b0;

    initial begin
        clk = 1'b0;
        wait (loaded === 1'b1);
        #(period_ns);
        forever begin
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
            #(period_ns / 2.0);
        end
    end

    initial begin
        bx_clk = 1'b0;
        #(BX_PHASE_NS);
        forever begin
            bx_clk = 1'b1;
            #(BX_PERIOD_NS / 2.0);
            bx_clk = 1'b0;
            #(BX_PERIOD_NS / 2.0);
        end
    end

    always @(posedge clk)
        edge_done <= edge_done + 1;

    // -------------------------------------------------------------------------
    // Accepts, driven in the first bx_clk cycle after their edge
    // -------------------------------------------------------------------------

    integer accept_next;

    initial begin
        bx_accept = 1'b0;
        bx_number = 12'h000;
        accept_next = 0;
        wait (loaded === 1'b1);
        if (scan_mode !== 1'b1) begin
            forever begin
                @(posedge bx_clk);
                #(BX_DRIVE_NS);
                if (accept_next < accept_count && accept_edge[accept_next] <= edge_done) begin
                    bx_accept = 1'b1;
                    bx_number = accept_number[accept_next];
                    accept_next = accept_next + 1;
                end
                else begin
                    bx_accept = 1'b0;
                    bx_number = 12'h000;
                end
            end
        end
    end

    // In capture mode an accept listed at edge n is sampled by clk at edge
    // n + 2. It is held from 40 % of the period before that rising edge to
    // 40 % after it and is 0 at every falling edge, so a capture on the
    // wrong edge of clk loses it.
    initial begin
        wait (loaded === 1'b1);
        if (scan_mode === 1'b1) begin
            forever begin
                @(posedge clk);
                #(0.4 * period_ns);
                bx_accept = 1'b0;
                bx_number = 12'h000;
                #(0.2 * period_ns);
                if (accept_next < accept_count && accept_edge[accept_next] < edge_done) begin
                    bx_accept = 1'b1;
                    bx_number = accept_number[accept_next];
                    accept_next = accept_next + 1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Watchdog
    // -------------------------------------------------------------------------

    initial begin
        wait (loaded === 1'b1);
        #((length + 400) * period_ns);
        fail_now("watchdog: the run did not end");
    end

    // -------------------------------------------------------------------------
    // AXI4-Lite master state
    // -------------------------------------------------------------------------

    integer transfer_next;
    integer write_index;
    integer read_index;
    integer write_handshake;
    integer read_handshake;
    integer write_presented;
    integer read_presented;
    integer write_wait;
    integer read_wait;
    integer w_lag_left;
    integer axi_edges;
    integer axi_released;
    reg     axi_started;
    reg     phase_seen;
    reg     phase_running;
    reg     bvalid_held;
    reg     rvalid_held;
    reg [1:0]  bresp_held;
    reg [1:0]  rresp_held;
    reg [31:0] rdata_held;

    reg         next_awvalid;
    reg         next_wvalid;
    reg         next_bready;
    reg         next_arvalid;
    reg         next_rready;
    reg [11:0]  next_awaddr;
    reg [31:0]  next_wdata;
    reg [3:0]   next_wstrb;
    reg [11:0]  next_araddr;

    function automatic integer find_segment(input integer index, input integer at);
        integer segment;
        find_segment = -1;
        for (segment = transfer_segment[index];
             segment < transfer_segment[index] + transfer_segments[index];
             segment = segment + 1)
            if (segment_low[segment] <= at && at <= segment_high[segment])
                find_segment = segment;
    endfunction

    function automatic string transfer_name(input integer index);
        string kind;
        kind = transfer_write[index] != 0 ? "write" : "read";
        transfer_name = $sformatf("transfer %0d (%s %03h)", index, kind, transfer_address[index]);
    endfunction

    task automatic check_response(input integer index, input integer at,
                                  input reg [1:0] resp, input reg [31:0] data);
        integer segment;
        segment = find_segment(index, at);
        if (trace)
            $display("TRACE %s handshake at edge %0d, resp %0d, rdata %08h",
                     transfer_name(index), at, resp, data);
        if (segment < 0) begin
            report($sformatf("%s: handshake at edge %0d, outside edges %0d to %0d",
                             transfer_name(index), at,
                             transfer_scheduled[index] + 2, transfer_deadline[index]));
        end
        else begin
            responses_checked = responses_checked + 1;
            if (segment_check[segment] != 0 && resp !== segment_resp[segment])
                report($sformatf("%s handshaken at edge %0d: resp expected %0d, seen %0d",
                                 transfer_name(index), at, segment_resp[segment], resp));
            if ((data & segment_mask[segment]) !== segment_data[segment])
                report($sformatf("%s handshaken at edge %0d: rdata expected %08h under mask %08h, seen %08h",
                                 transfer_name(index), at,
                                 segment_data[segment], segment_mask[segment], data));
        end
    endtask

    // One clk_axi edge: check the slave outputs, then choose the master
    // outputs that are driven after it.
    task automatic axi_edge(input integer at);
        integer index;

        // clk_axi is stopped during the power-on reset, so the slave outputs
        // are judged only from the first edge at which a transfer may start
        if (s_axi_aresetn === 1'b1)
            axi_released = axi_released + 1;
        else
            axi_released = 0;
        if (axi_released >= 2)
            axi_started = 1'b1;
        if (!axi_started)
            return;

        if (s_axi_awready !== s_axi_wready)
            report($sformatf("edge %0d: awready %b and wready %b differ", at, s_axi_awready, s_axi_wready));
        if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
            report($sformatf("edge %0d: awready without awvalid and wvalid", at));
        if (s_axi_arready === 1'b1 && !s_axi_arvalid)
            report($sformatf("edge %0d: arready without arvalid", at));
        if (s_axi_bvalid === 1'b1 && write_wait == 0)
            report($sformatf("edge %0d: bvalid with no write outstanding", at));
        if (s_axi_rvalid === 1'b1 && read_wait == 0)
            report($sformatf("edge %0d: rvalid with no read outstanding", at));
        if (bvalid_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_held))
            report($sformatf("edge %0d: write response changed before bready", at));
        if (rvalid_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== rresp_held || s_axi_rdata !== rdata_held))
            report($sformatf("edge %0d: read response changed before rready", at));
        if (s_axi_awready !== 1'b0 && s_axi_awready !== 1'b1)
            report($sformatf("edge %0d: awready is %b", at, s_axi_awready));
        if (s_axi_arready !== 1'b0 && s_axi_arready !== 1'b1)
            report($sformatf("edge %0d: arready is %b", at, s_axi_arready));
        if (s_axi_bvalid !== 1'b0 && s_axi_bvalid !== 1'b1)
            report($sformatf("edge %0d: bvalid is %b", at, s_axi_bvalid));
        if (s_axi_rvalid !== 1'b0 && s_axi_rvalid !== 1'b1)
            report($sformatf("edge %0d: rvalid is %b", at, s_axi_rvalid));

        bvalid_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
        rvalid_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
        bresp_held = s_axi_bresp;
        rresp_held = s_axi_rresp;
        rdata_held = s_axi_rdata;

        // a write is presented once awvalid and wvalid are both 1
        if (write_index >= 0 && write_presented < 0 && s_axi_awvalid && s_axi_wvalid)
            write_presented = at;
        if (read_index >= 0 && read_presented < 0 && s_axi_arvalid)
            read_presented = at;

        // handshakes at this edge
        if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
            write_handshake = at;
            write_wait = 1;
            next_awvalid = 1'b0;
            next_wvalid = 1'b0;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
            if (write_index >= 0 && write_handshake == at)
                report($sformatf("edge %0d: read %0d handshaken with a write", at, read_index));
            else if (write_index >= 0 && write_handshake < 0 && write_presented >= 0 && write_presented <= read_presented)
                report($sformatf("edge %0d: read %0d handshaken before the write presented with it", at, read_index));
            read_handshake = at;
            read_wait = 1;
            next_arvalid = 1'b0;
        end
        if (write_wait != 0 && s_axi_bready && s_axi_bvalid === 1'b1) begin
            check_response(write_index, write_handshake, s_axi_bresp, 32'h0);
            write_wait = 0;
            write_index = -1;
            write_handshake = -1;
            write_presented = -1;
            next_bready = 1'b0;
        end
        if (read_wait != 0 && s_axi_rready && s_axi_rvalid === 1'b1) begin
            check_response(read_index, read_handshake, s_axi_rresp, s_axi_rdata);
            read_wait = 0;
            read_index = -1;
            read_handshake = -1;
            read_presented = -1;
            next_rready = 1'b0;
        end

        // wdata after its lag, response ready after its lag
        if (write_index >= 0 && write_handshake < 0 && !next_wvalid) begin
            if (w_lag_left == 0)
                next_wvalid = 1'b1;
            else
                w_lag_left = w_lag_left - 1;
        end
        if (write_index >= 0 && !next_bready) begin
            if (transfer_lag[write_index] == 0 || (write_wait != 0 && at - write_handshake >= axi_edges * transfer_lag[write_index]))
                next_bready = 1'b1;
        end
        if (read_index >= 0 && !next_rready) begin
            if (transfer_lag[read_index] == 0 || (read_wait != 0 && at - read_handshake >= axi_edges * transfer_lag[read_index]))
                next_rready = 1'b1;
        end

        // time-outs
        if (write_index >= 0 && at > transfer_deadline[write_index] + RESPONSE_LIMIT)
            fail_now($sformatf("transfer %0d (write %03h) got no response by edge %0d",
                               write_index, transfer_address[write_index], at));
        if (read_index >= 0 && at > transfer_deadline[read_index] + RESPONSE_LIMIT)
            fail_now($sformatf("transfer %0d (read %03h) got no response by edge %0d",
                               read_index, transfer_address[read_index], at));

        // the next transfer, or a write and a read presented together
        if (write_index < 0 && read_index < 0 && transfer_next < transfer_count
            && transfer_scheduled[transfer_next] <= at && axi_released >= 2) begin
            index = transfer_next;
            transfer_next = transfer_next + 1;
            if (transfer_write[index] != 0) begin
                write_index = index;
                write_handshake = -1;
                write_presented = -1;
                next_awvalid = 1'b1;
                next_awaddr = transfer_address[index];
                next_wdata = transfer_wdata[index];
                next_wstrb = transfer_wstrb[index];
                w_lag_left = transfer_w_lag[index];
                next_wvalid = w_lag_left == 0;
                next_bready = transfer_lag[index] == 0;
                if (transfer_paired[index] != 0 && transfer_next < transfer_count) begin
                    index = transfer_next;
                    transfer_next = transfer_next + 1;
                end
            end
            if (transfer_write[index] == 0) begin
                read_index = index;
                read_handshake = -1;
                read_presented = -1;
                next_arvalid = 1'b1;
                next_araddr = transfer_address[index];
                next_rready = transfer_lag[index] == 0;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Port stimulus and resets for one edge
    // -------------------------------------------------------------------------

    task automatic drive(input integer at);
        cand_valid = word_valid[at];
        cand_first = word_first[at];
        cand_last = word_last[at];
        cand_data = word_data[at];
        obj_valid = object_valid[at];
        obj_first = object_first[at];
        obj_last = object_last[at];
        obj_data = object_data[at];
        if (s_axi_aresetn === 1'b1) begin
            s_axi_awvalid = next_awvalid;
            s_axi_awaddr = next_awaddr;
            s_axi_wvalid = next_wvalid;
            s_axi_wdata = next_wdata;
            s_axi_wstrb = next_wstrb;
            s_axi_bready = next_bready;
            s_axi_arvalid = next_arvalid;
            s_axi_araddr = next_araddr;
            s_axi_rready = next_rready;
        end
    endtask

    task automatic apply_resets(input integer at);
        integer index;
        for (index = 0; index < reset_count; index = index + 1) begin
            if (reset_low[index] == at || reset_high[index] == at) begin
                case (reset_kind[index])
                    0: rst_n = reset_high[index] == at;
                    1: s_axi_aresetn = reset_high[index] == at;
                    default: bx_rst_n = reset_high[index] == at;
                endcase
            end
        end
        if (s_axi_aresetn !== 1'b1) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_bready = 1'b0;
            s_axi_arvalid = 1'b0;
            s_axi_rready = 1'b0;
        end
    endtask

    function automatic integer in_reset(input integer kind, input integer at, input integer settle);
        integer index;
        in_reset = 0;
        for (index = 0; index < reset_count; index = index + 1)
            if (reset_kind[index] == kind && reset_low[index] + settle <= at && at < reset_high[index])
                in_reset = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Output checks for one edge
    // -------------------------------------------------------------------------

    task automatic sample(input integer at);
        reg [66:0] seen;
        reg [66:0] expected;
        integer latency;

        // requests
        seen = {req_valid, req_first, req_last, req_data};
        expected = expected_request[at];
        if (at < 2)
            ;
        else if (seen !== expected)
            report($sformatf("edge %0d: request expected %b%b%b %016h, seen %b%b%b %016h",
                             at, expected[66], expected[65], expected[64], expected[63:0],
                             seen[66], seen[65], seen[64], seen[63:0]));
        else if (expected[66])
            words_checked = words_checked + 1;
        else
            idle_checked = idle_checked + 1;

        // measured latency and crossing interval
        if (req_valid === 1'b1 && req_first === 1'b1) begin
            word_count_seen = word_count_seen + 1;
            if (first_edges[req_data[63:52]] >= 0) begin
                latency = at - first_edges[req_data[63:52]];
                if (latency > latency_max)
                    latency_max = latency;
                if (latency_min < 0 || latency < latency_min)
                    latency_min = latency;
            end
            if (crossing_count == 0)
                crossing_first_edge = at;
            crossing_last_edge = at;
            crossing_count = crossing_count + 1;
        end

        // register interface outputs in reset
        if (in_reset(1, at, 4) != 0) begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
                || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0)
                report($sformatf("edge %0d: a ready or valid output is not 0 in register reset", at));
        end

        // clk_axi phase: 1 while rst_n and s_axi_aresetn are both low, then
        // alternating from the first edge that sees it at 0
        if (at < 1)
            ;
        else if (rst_n === 1'b0 && s_axi_aresetn === 1'b0) begin
            if (s_axi_phase !== 1'b1)
                report($sformatf("edge %0d: s_axi_phase %b in a joint reset", at, s_axi_phase));
        end
        else if (phase_running) begin
            if (s_axi_phase !== !phase_seen)
                report($sformatf("edge %0d: s_axi_phase %b does not alternate", at, s_axi_phase));
        end
        else if (s_axi_phase === 1'b0 && at >= settle) begin
            phase_running = 1'b1;
        end
        // scan_mode holds the AXI clock gate open, so clk_axi rises on every
        // edge in capture mode
        phase_seen = s_axi_phase === 1'b1 && at >= 1;
        if (phase_seen || (scan_mode === 1'b1 && at >= 1))
            axi_edge(at);
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    integer at;
    integer index;
    integer first_count;
    integer settle;

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "normal";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 13.2;
        trace = $test$plusargs("trace");

        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        bx_rst_n = 1'b1;
        cand_valid = 4'h0;
        cand_first = 1'b0;
        cand_last = 1'b0;
        cand_data = 96'h0;
        obj_valid = 1'b0;
        obj_first = 1'b0;
        obj_last = 1'b0;
        obj_data = 39'h0;
        s_axi_awaddr = 12'h000;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = 32'h0;
        s_axi_wstrb = 4'h0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_araddr = 12'h000;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;

        errors = 0;
        words_checked = 0;
        idle_checked = 0;
        responses_checked = 0;
        word_count_seen = 0;
        latency_max = -1;
        latency_min = -1;
        crossing_count = 0;
        crossing_first_edge = 0;
        crossing_last_edge = 0;
        transfer_next = 0;
        write_index = -1;
        read_index = -1;
        write_handshake = -1;
        read_handshake = -1;
        write_presented = -1;
        read_presented = -1;
        write_wait = 0;
        read_wait = 0;
        w_lag_left = 0;
        axi_released = 0;
        axi_started = 1'b0;
        phase_seen = 1'b0;
        phase_running = 1'b0;
        bvalid_held = 1'b0;
        rvalid_held = 1'b0;
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
        next_bready = 1'b0;
        next_arvalid = 1'b0;
        next_rready = 1'b0;
        next_awaddr = 12'h000;
        next_wdata = 32'h0;
        next_wstrb = 4'h0;
        next_araddr = 12'h000;

        load_case();
        if (halted)
            wait (1'b0);
        if (scan_mode === 1'b1)
            period_ns = SHIFT_PERIOD_NS;
        axi_edges = scan_mode === 1'b1 ? 1 : 2;
        $display("case %s: %0d edges, %0d accepts, %0d transfers, period %0.3f ns, scan_mode %b",
                 test, length, accept_count, transfer_count, period_ns, scan_mode);

        // first words paired with accepts in the order given, for the figures
        for (index = 0; index < 4096; index = index + 1)
            first_edges[index] = -1;
        first_count = 0;
        for (at = 0; at < length; at = at + 1) begin
            if (word_first[at]) begin
                if (first_count < accept_count)
                    first_edges[accept_number[first_count]] = at;
                first_count = first_count + 1;
            end
        end

        settle = 2;
        for (index = 0; index < reset_count; index = index + 1) begin
            if (reset_low[index] == 0) begin
                if (reset_high[index] > settle)
                    settle = reset_high[index];
                case (reset_kind[index])
                    0: rst_n = 1'b0;
                    1: s_axi_aresetn = 1'b0;
                    default: bx_rst_n = 1'b0;
                endcase
            end
        end
        loaded = 1'b1;

        for (at = 0; at < length; at = at + 1) begin
            if (at > 0)
                @(posedge clk);
            #(0.2 * period_ns);
            drive(at);
            #(0.1 * period_ns);
            apply_resets(at);
            #(0.15 * period_ns);
            sample(at);
            if (errors >= MAX_REPORTS)
                fail_now($sformatf("stopped at edge %0d after %0d mismatches", at, errors));
        end

        if (transfer_next != transfer_count || write_index >= 0 || read_index >= 0)
            report($sformatf("%0d of %0d transfers complete at the end of the run",
                             transfer_next - (write_index >= 0) - (read_index >= 0), transfer_count));
        $display("checked %0d request words, %0d idle edges, %0d responses",
                 words_checked, idle_checked, responses_checked);
        if (measure != 0) begin
            if (crossing_count < 2 || latency_max < 0)
                report("too few crossings to measure the workload");
            else begin
                if (latency_min != latency_max)
                    report($sformatf("latency varies from %0d to %0d edges", latency_min, latency_max));
                if ((crossing_last_edge - crossing_first_edge) % (crossing_count - 1) == 0)
                    $display("FIGURE crossing_cycles %0d",
                             (crossing_last_edge - crossing_first_edge) / (crossing_count - 1));
                else
                    $display("FIGURE crossing_cycles %0.2f",
                             (crossing_last_edge - crossing_first_edge) * 1.0 / (crossing_count - 1));
                $display("FIGURE latency_cycles %0d", latency_max);
            end
        end
        if (words_checked + responses_checked == 0) begin
            $display("ERROR nothing was compared");
            errors = errors + 1;
        end
        if (halted)
            ;
        else if (errors != 0) begin
            $display("%0d mismatches", errors);
            $display("BENCH FAIL");
        end
        else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
