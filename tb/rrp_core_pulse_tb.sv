// =============================================================================
// rrp_core_pulse_tb.sv : short core reset after a lost accept
// =============================================================================

`timescale 1ns / 1ps

module rrp_core_pulse_tb;

    // -------------------------------------------------------------------------
    // Schedule
    // -------------------------------------------------------------------------

    localparam int POWER_ON       = 4;
    localparam int CORE_RELEASE   = 16;
    localparam int AXI_RELEASE    = 20;
    localparam int BX_RELEASE     = 24;

    localparam int TRIALS         = 25;
    localparam int ACCEPTS        = 9;
    localparam int FIRST_WORDS    = 9;
    localparam int FIRST_DELAY    = 14;
    localparam int FIRST_SPACING  = 2;
    localparam int BUSY_EDGES     = 160;
    localparam int READY_EDGE     = 261;
    localparam int LONG_RESET     = 8;
    localparam int SEARCH_LIMIT   = 600;
    localparam int TRIAL_EDGES    = 1200 + SEARCH_LIMIT;

    localparam int AXI_LIMIT      = 32;
    localparam int MAX_REPORTS    = 40;

    localparam real BX_PERIOD_NS  = 24.95;
    localparam real BX_PHASE_NS   = 2.017;
    localparam real BX_DRIVE_NS   = 6.0;
    localparam real PULSE_NS      = 2.4;
    localparam real PULSE_START   = 0.3;

    // registers
    localparam [11:0] CTRL         = 12'h000;
    localparam [11:0] STATUS       = 12'h00C;
    localparam [11:0] ERR_OVERFLOW = 12'h024;

    // expected STATUS
    localparam [31:0] STATUS_IDLE     = 32'h0000_0009;
    localparam [31:0] STATUS_OVERFLOW = 32'h0000_000D;

    real period_ns;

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
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 13.2;
        clk = 1'b0;
        #(period_ns / 2.0);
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

    // time to the next bx_clk edge
    function automatic real bx_edge_after(input real moment);
        real since;
        since = moment - BX_PHASE_NS;
        since = since - BX_PERIOD_NS * $rtoi(since / BX_PERIOD_NS);
        if (since <= 0.0)
            bx_edge_after = -since;
        else
            bx_edge_after = BX_PERIOD_NS - since;
    endfunction

    // -------------------------------------------------------------------------
    // Accepts, one bx_clk cycle each
    // -------------------------------------------------------------------------

    integer accepts_asked;
    integer accepts_sent;

    initial begin
        bx_accept = 1'b0;
        bx_number = 12'h000;
        accepts_asked = 0;
        accepts_sent = 0;
        forever begin
            @(posedge bx_clk);
            #(BX_DRIVE_NS);
            if (accepts_sent < accepts_asked) begin
                bx_accept = 1'b1;
                bx_number = 12'h100 + accepts_sent;
                accepts_sent = accepts_sent + 1;
            end
            else begin
                bx_accept = 1'b0;
                bx_number = 12'h000;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    integer errors;
    integer reads_checked;
    integer trial;
    real    phase_ns;

    task automatic report(input string text);
        errors = errors + 1;
        if (errors <= MAX_REPORTS)
            $display("MISMATCH %s", text);
        if (errors == MAX_REPORTS)
            $display("(further mismatches are counted, not printed)");
    endtask

    function automatic string trial_name();
        if (trial < 0)
            trial_name = "setup";
        else if (phase_ns < 0.0)
            trial_name = $sformatf("trial %0d before its pulse", trial);
        else
            trial_name = $sformatf("trial %0d phase %6.3f ns", trial, phase_ns);
    endfunction

    // $finish takes effect only when the calling process waits, so a
    // second call prints no second verdict
    reg halted;

    initial halted = 1'b0;

    task automatic fail_now(input string reason);
        if (!halted) begin
            $display("ERROR %s", reason);
            $display("CORE PULSE FAIL");
        end
        halted = 1'b1;
        $finish;
    endtask

    // -------------------------------------------------------------------------
    // AXI4-Lite master
    // -------------------------------------------------------------------------

    // one transfer per request
    localparam int AXI_IDLE     = 0;
    localparam int AXI_ADDRESS  = 1;
    localparam int AXI_RESPONSE = 2;

    reg        axi_request;
    reg        axi_write;
    reg [11:0] axi_address;
    reg [31:0] axi_wdata;
    reg        axi_timed_out;
    reg [1:0]  axi_resp;
    reg [31:0] axi_rdata;
    integer    axi_handshake_edge;

    integer    axi_state;
    integer    axi_waited;
    integer    axi_released;
    reg        next_awvalid;
    reg        next_wvalid;
    reg        next_bready;
    reg        next_arvalid;
    reg        next_rready;

    integer    edge_count;

    task automatic drive_axi;
        if (s_axi_aresetn !== 1'b1) begin
            next_awvalid = 1'b0;
            next_wvalid = 1'b0;
            next_bready = 1'b0;
            next_arvalid = 1'b0;
            next_rready = 1'b0;
        end
        s_axi_awvalid = next_awvalid;
        s_axi_wvalid = next_wvalid;
        s_axi_bready = next_bready;
        s_axi_arvalid = next_arvalid;
        s_axi_rready = next_rready;
        s_axi_awaddr = axi_address;
        s_axi_araddr = axi_address;
        s_axi_wdata = axi_wdata;
        s_axi_wstrb = 4'hF;
    endtask

    // Runs in a clk cycle that ends on a clk_axi edge, and decides what the
    // master drives after that edge.
    task automatic axi_step;
        if (s_axi_aresetn !== 1'b1) begin
            axi_state = AXI_IDLE;
            axi_released = 0;
            return;
        end
        axi_released = axi_released + 1;
        case (axi_state)
            AXI_IDLE: begin
                if (axi_request && axi_released >= 3) begin
                    next_awvalid = axi_write;
                    next_wvalid = axi_write;
                    next_arvalid = !axi_write;
                    axi_timed_out = 1'b0;
                    axi_resp = 2'bxx;
                    axi_rdata = 32'hxxxx_xxxx;
                    axi_handshake_edge = -1;
                    axi_waited = 0;
                    axi_state = AXI_ADDRESS;
                end
            end
            AXI_ADDRESS: begin
                if (axi_write && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
                    next_awvalid = 1'b0;
                    next_wvalid = 1'b0;
                    next_bready = 1'b1;
                    axi_handshake_edge = edge_count + 1;
                    axi_state = AXI_RESPONSE;
                end
                if (!axi_write && s_axi_arready === 1'b1) begin
                    next_arvalid = 1'b0;
                    next_rready = 1'b1;
                    axi_handshake_edge = edge_count + 1;
                    axi_state = AXI_RESPONSE;
                end
            end
            default: begin
                if (axi_write && s_axi_bvalid === 1'b1) begin
                    axi_resp = s_axi_bresp;
                    axi_rdata = 32'h0;
                    next_bready = 1'b0;
                    axi_request = 1'b0;
                    axi_state = AXI_IDLE;
                end
                if (!axi_write && s_axi_rvalid === 1'b1) begin
                    axi_resp = s_axi_rresp;
                    axi_rdata = s_axi_rdata;
                    next_rready = 1'b0;
                    axi_request = 1'b0;
                    axi_state = AXI_IDLE;
                end
            end
        endcase
        if (axi_state != AXI_IDLE) begin
            axi_waited = axi_waited + 1;
            if (axi_waited > AXI_LIMIT) begin
                next_awvalid = 1'b0;
                next_wvalid = 1'b0;
                next_arvalid = 1'b0;
                next_bready = 1'b0;
                next_rready = 1'b0;
                axi_timed_out = 1'b1;
                axi_request = 1'b0;
                axi_state = AXI_IDLE;
            end
        end
    endtask

    // drive, then sample before the edge
    always @(posedge clk) begin
        edge_count = edge_count + 1;
        #(0.2 * period_ns);
        drive_axi();
        #(0.5 * period_ns);
        if (s_axi_phase === 1'b1)
            axi_step();
    end

    task automatic axi_transfer(input reg write, input reg [11:0] address, input reg [31:0] data);
        axi_write = write;
        axi_address = address;
        axi_wdata = data;
        axi_request = 1'b1;
        while (axi_request)
            @(posedge clk);
    endtask

    task automatic write_register(input string name, input reg [11:0] address, input reg [31:0] data);
        axi_transfer(1'b1, address, data);
        if (axi_timed_out)
            report($sformatf("%s: write %s got no response", trial_name(), name));
        else if (axi_resp !== 2'b00)
            report($sformatf("%s: write %s response expected 0, seen %0d", trial_name(), name, axi_resp));
    endtask

    // full-width compare
    task automatic check_register(input string name, input reg [11:0] address,
                                  input reg [31:0] expected, input integer earliest);
        axi_transfer(1'b0, address, 32'h0);
        reads_checked = reads_checked + 1;
        if (axi_timed_out)
            report($sformatf("%s: %s expected %08h, no response", trial_name(), name, expected));
        else begin
            if (axi_handshake_edge < earliest)
                report($sformatf("%s: %s handshaken at edge %0d, before edge %0d",
                                 trial_name(), name, axi_handshake_edge, earliest));
            if (axi_resp !== 2'b00)
                report($sformatf("%s: %s response expected 0, seen %0d", trial_name(), name, axi_resp));
            if (axi_rdata !== expected)
                report($sformatf("%s: %s expected %08h, seen %08h", trial_name(), name, expected, axi_rdata));
        end
    endtask

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    task automatic wait_until(input integer at);
        while (edge_count < at)
            @(posedge clk);
    endtask

    // Nine accepts meet a queue of eight, so the last is lost. Nine empty
    // crossings then drain the queue, the first processed and the rest
    // dropped for spacing or for an empty queue.
    integer first_word_edge;

    task automatic send_traffic;
        integer word;
        accepts_asked = accepts_asked + ACCEPTS;
        @(posedge bx_clk);
        while (accepts_sent < accepts_asked)
            @(posedge bx_clk);
        repeat (FIRST_DELAY)
            @(posedge clk);
        for (word = 0; word < FIRST_WORDS; word = word + 1) begin
            #(0.2 * period_ns);
            if (word == 0)
                first_word_edge = edge_count + 1;
            cand_first = 1'b1;
            cand_last = 1'b1;
            @(posedge clk);
            #(0.2 * period_ns);
            cand_first = 1'b0;
            cand_last = 1'b0;
            repeat (FIRST_SPACING - 1)
                @(posedge clk);
        end
    endtask

    // core reset, returns edge r
    task automatic core_reset(input integer edges, input real width_ns, output integer release_edge);
        #(PULSE_START * period_ns);
        rst_n = 1'b0;
        if (edges == 0)
            #(width_ns);
        else begin
            repeat (edges)
                @(posedge clk);
            #(PULSE_START * period_ns);
        end
        rst_n = 1'b1;
        release_edge = edge_count + 1;
    endtask

    // pulse start in a phase window
    task automatic wait_phase(input real low_ns, input real high_ns, output reg found);
        integer waited;
        found = 1'b0;
        for (waited = 0; waited < SEARCH_LIMIT && !found; waited = waited + 1) begin
            @(posedge clk);
            phase_ns = bx_edge_after($realtime + PULSE_START * period_ns);
            found = phase_ns >= low_ns && phase_ns < high_ns;
        end
    endtask

    // -------------------------------------------------------------------------
    // Watchdog
    // -------------------------------------------------------------------------

    initial begin
        #1;
        #((TRIALS * TRIAL_EDGES + 1000) * period_ns);
        fail_now("watchdog: the run did not end");
    end

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    integer release_edge;
    integer pulse_edge;
    integer failed_trials;
    integer trial_errors;
    reg     found;
    real    window_ns;
    reg [31:0] overflow_seen;
    reg [31:0] status_seen;

    initial begin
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
        errors = 0;
        reads_checked = 0;
        failed_trials = 0;
        trial = -1;
        phase_ns = 0.0;
        edge_count = 0;
        axi_request = 1'b0;
        axi_write = 1'b0;
        axi_address = 12'h000;
        axi_wdata = 32'h0;
        axi_timed_out = 1'b0;
        axi_resp = 2'b00;
        axi_rdata = 32'h0;
        axi_handshake_edge = -1;
        axi_state = AXI_IDLE;
        axi_waited = 0;
        axi_released = 0;
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
        next_bready = 1'b0;
        next_arvalid = 1'b0;
        next_rready = 1'b0;
        drive_axi();
        window_ns = BX_PERIOD_NS / TRIALS;

        if (PULSE_START * period_ns + PULSE_NS >= period_ns)
            fail_now($sformatf("a pulse of %0.2f ns holds a clk edge at %0.2f ns", PULSE_NS, period_ns));

        // power-on
        wait_until(POWER_ON);
        #(0.2 * period_ns);
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        bx_rst_n = 1'b0;
        wait_until(CORE_RELEASE);
        #(0.2 * period_ns);
        rst_n = 1'b1;
        release_edge = edge_count + 1;
        wait_until(AXI_RELEASE);
        #(0.2 * period_ns);
        s_axi_aresetn = 1'b1;
        wait_until(BX_RELEASE);
        #(0.2 * period_ns);
        bx_rst_n = 1'b1;

        // enable, then wait for the core
        write_register("CTRL", CTRL, 32'h1);
        check_register("CTRL", CTRL, 32'h1, 0);
        wait_until(release_edge + READY_EDGE);
        check_register("STATUS", STATUS, STATUS_IDLE, release_edge + READY_EDGE);
        $display("period %0.3f ns, bx_clk %0.3f ns, %0d trials, pulse %0.2f ns at %0.2f of a period",
                 period_ns, BX_PERIOD_NS, TRIALS, PULSE_NS, PULSE_START);

        for (trial = 0; trial < TRIALS; trial = trial + 1) begin
            trial_errors = errors;
            phase_ns = -1.0;

            // one accept lost
            send_traffic();
            wait_until(first_word_edge + BUSY_EDGES);
            check_register("ERR_OVERFLOW after traffic", ERR_OVERFLOW, 32'h1, 0);
            check_register("STATUS after traffic", STATUS, STATUS_OVERFLOW, 0);

            // short pulse at the trial's phase
            wait_phase(trial * window_ns, (trial + 1) * window_ns, found);
            if (!found)
                report($sformatf("%s: no edge in %0d gives a phase of %0.3f ns", trial_name(),
                                 SEARCH_LIMIT, trial * window_ns));
            core_reset(0, PULSE_NS, release_edge);
            pulse_edge = release_edge - 1;
            wait_until(release_edge + READY_EDGE);
            check_register("ERR_OVERFLOW after pulse", ERR_OVERFLOW, 32'h0, release_edge + READY_EDGE);
            overflow_seen = axi_rdata;
            check_register("STATUS after pulse", STATUS, STATUS_IDLE, release_edge + READY_EDGE);
            status_seen = axi_rdata;
            check_register("CTRL after pulse", CTRL, 32'h1, release_edge + READY_EDGE);

            // A long reset, which the bx side sees for several of its edges,
            // starts the next trial clean whatever the pulse left.
            @(posedge clk);
            core_reset(LONG_RESET, 0.0, release_edge);
            wait_until(release_edge + READY_EDGE);
            check_register("ERR_OVERFLOW after long reset", ERR_OVERFLOW, 32'h0, release_edge + READY_EDGE);
            check_register("STATUS after long reset", STATUS, STATUS_IDLE, release_edge + READY_EDGE);

            if (errors != trial_errors)
                failed_trials = failed_trials + 1;
            $display("trial %2d  phase %6.3f ns  pulse after edge %0d  ERR_OVERFLOW %0h  STATUS %h  %s",
                     trial, phase_ns, pulse_edge, overflow_seen, status_seen,
                     errors != trial_errors ? "FAIL" : "pass");
        end

        if (reads_checked != 2 + 7 * TRIALS)
            report($sformatf("%0d reads checked, %0d expected", reads_checked, 2 + 7 * TRIALS));
        $display("checked %0d reads, %0d mismatches, %0d of %0d trials failed",
                 reads_checked, errors, failed_trials, TRIALS);
        if (errors != 0)
            $display("CORE PULSE FAIL");
        else
            $display("CORE PULSE PASS");
        $finish;
    end

endmodule
