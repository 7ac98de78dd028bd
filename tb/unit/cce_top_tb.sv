// ============================================================================
// cce_top_tb.sv   top-level jobs: pivot clamps and stops at a release
// ============================================================================

`timescale 1ns/1ps

module cce_top_tb;

    import cce_tb_pkg::*;

    localparam real RESET_NS    = 400.0;
    localparam real GRACE_NS    = 250.0;
    localparam int  BEAT_WAIT   = 200000;
    localparam int  MEM_ENTRIES = 4096;
    localparam int  SHOWN       = 8;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real  clk_period  = 12.5;
    real  ring_period = 50.0;
    real  ring_shift  = 0.0;
    logic clk         = 1'b0;
    logic ring_clk    = 1'b0;
    logic rst_n       = 1'b0;
    logic ring_rst_n  = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        #(clk_period / 2.0);
        forever begin
            clk = ~clk;
            #(clk_period / 2.0);
        end
    end

    // A shift set by a test stretches one low half of ring_clk, which moves
    // the ring's phase against clk between jobs.
    initial begin
        real phase;
        phase = 2.0;
        void'($value$plusargs("ring_phase_ns=%f", phase));
        #(phase);
        forever begin
            ring_clk = 1'b1;
            #(ring_period / 2.0);
            ring_clk = 1'b0;
            #(ring_period / 2.0 + ring_shift);
            ring_shift = 0.0;
        end
    end

    // ========================================================================
    // Design and bench units
    // ========================================================================

    logic        samp_valid = 1'b0;
    logic        samp_last  = 1'b0;
    logic [63:0] samp_data  = 64'd0;
    logic        samp_ready;
    logic        cmp_valid;
    logic        cmp_last;
    logic [31:0] cmp_data;
    logic        cmp_ready;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    logic        ring_clk_out;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic [7:0]  scan_out;

    cce dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .samp_valid     (samp_valid),
        .samp_last      (samp_last),
        .samp_data      (samp_data),
        .samp_ready     (samp_ready),
        .cmp_valid      (cmp_valid),
        .cmp_last       (cmp_last),
        .cmp_data       (cmp_data),
        .cmp_ready      (cmp_ready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_clk_out   (ring_clk_out),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    cce_tb_cmp u_cmp (
        .clk       (clk),
        .rst_n     (rst_n),
        .cmp_valid (cmp_valid),
        .cmp_last  (cmp_last),
        .cmp_data  (cmp_data),
        .cmp_ready (cmp_ready)
    );

    cce_tb_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_clk_out   (ring_clk_out),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame)
    );

    cce_tb_case u_case ();

    // ========================================================================
    // Bookkeeping
    // ========================================================================

    int unsigned errors = 0;
    int unsigned checks = 0;
    string       where  = "reset";

    task automatic fail(input string message);
        errors++;
        $display("%0t: ERROR %s: %s", $realtime, where, message);
    endtask

    task automatic expect_equal(input string what, input logic [31:0] actual,
                                input logic [31:0] expected);
        checks++;
        if (actual !== expected)
            fail($sformatf("%s is %08h, expected %08h", what, actual, expected));
    endtask

    // Ring accesses issued by the node, seen at the request to the core
    int  issues     = 0;
    real issue_time = 0.0;

    always @(posedge dut.ring_req) begin
        issues++;
        issue_time = $realtime;
    end

    // First byte of each frame on the ring input
    real frame_time = 0.0;
    bit  frame_prev = 1'b0;

    always @(posedge ring_clk) begin
        if (ring_in_frame === 1'b1 && !frame_prev)
            frame_time = $realtime;
        frame_prev = (ring_in_frame === 1'b1);
    end

    // A release that reaches the ingest with no vector held. The design's
    // own check says the same where assertions run, and this one also
    // covers a build without them.
    int releases_lost  = 0;
    int vectors_stored = 0;

    always @(posedge clk) begin
        if (dut.u_ingest.running === 1'b1 && dut.vec_release === 1'b1 && dut.vec_ready !== 1'b1) begin
            releases_lost++;
            fail("vec_release with no vector in the ingest");
        end
    end

    always @(posedge dut.vec_ready)
        vectors_stored++;

    // ========================================================================
    // Register access
    // ========================================================================

    // One server process makes every access, because Verilator copies a
    // task's body into every caller.
    bit          reg_request = 1'b0;
    bit          reg_done    = 1'b0;
    bit          reg_write_op;
    logic [7:0]  reg_address;
    logic [31:0] reg_wdata;
    logic [7:0]  reg_status;
    logic [31:0] reg_rdata;

    initial begin : register_server
        forever begin
            while (!reg_request)
                @(posedge reg_request);
            reg_request = 1'b0;
            u_ring.lock();
            u_ring.access(reg_write_op, reg_address, reg_wdata, 8'h0C, 7'd0, 16, 8,
                          reg_status, reg_rdata);
            u_ring.unlock();
            reg_done = 1'b1;
        end
    end

    task automatic reg_post(input bit write, input logic [7:0] address, input logic [31:0] wdata);
        reg_write_op = write;
        reg_address  = address;
        reg_wdata    = wdata;
        reg_done     = 1'b0;
        reg_request  = 1'b1;
    endtask

    task automatic reg_wait(input logic [7:0] expected, output logic [31:0] rdata);
        while (!reg_done)
            @(posedge reg_done);
        reg_done = 1'b0;
        checks++;
        if (reg_status !== expected)
            fail($sformatf("%s %02h (data %08h) answered %02h, expected %02h",
                           reg_write_op ? "write" : "read", reg_address, reg_wdata,
                           reg_status, expected));
        rdata = reg_rdata;
    endtask

    task automatic reg_access(input bit write, input logic [7:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata);
        reg_post(write, address, wdata);
        reg_wait(ST_OK, rdata);
    endtask

    task automatic configure(input int n_noise, input int n_cal, input logic [31:0] config_word,
                             input logic [31:0] threshold);
        logic [31:0] rdata;
        reg_access(1'b1, REG_NOISE_COUNT, n_noise, rdata);
        reg_access(1'b1, REG_CAL_COUNT, n_cal, rdata);
        reg_access(1'b1, REG_JOB_CONFIG, config_word, rdata);
        reg_access(1'b1, REG_THRESHOLD, threshold, rdata);
    endtask

    // Poll STATUS until BUSY falls or, with a phase, until that phase
    task automatic poll_status(input int phase, input real limit_us, output logic [31:0] status);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        forever begin
            reg_access(1'b0, REG_STATUS, 32'd0, status);
            if (!st_busy(status) || (phase != 0 && st_phase(status) >= phase))
                break;
            if ($realtime > deadline) begin
                fail($sformatf("STATUS %08h after %0.1f us", status, limit_us));
                break;
            end
        end
    endtask

    // ========================================================================
    // Sample link
    // ========================================================================

    // Beats go out at the falling edge, and the handshake is judged 3/8 of
    // a period later, just before the rising edge. One server process, as
    // for the ring.
    logic [63:0] beat_data [16];
    bit          beat_last [16];
    int          beat_count;
    bit          beat_full_rate;
    bit          beat_request = 1'b0;
    bit          beat_done    = 1'b0;
    int          beats_taken;
    real         beat_edge;

    initial begin : sample_server
        int waited;
        bit taken;

        forever begin
            while (!beat_request)
                @(posedge beat_request);
            beat_request = 1'b0;
            beats_taken  = 0;
            for (int b = 0; b < beat_count; b++) begin
                @(negedge clk);
                samp_valid = 1'b1;
                samp_last  = beat_last[b];
                samp_data  = beat_data[b];
                waited     = 0;
                taken      = 1'b0;
                forever begin
                    #(clk_period * 3.0 / 8.0);
                    if (samp_ready === 1'b1) begin
                        taken = 1'b1;
                        break;
                    end
                    waited++;
                    if (beat_full_rate || waited >= BEAT_WAIT)
                        break;
                    @(negedge clk);
                end
                if (!taken) begin
                    samp_valid = 1'b0;
                    break;
                end
                @(posedge clk);
                beat_edge = $realtime;
                beats_taken++;

                // Valid falls 1 ps after the taking edge, not at it, so that
                // no input change races the design's gated flops.
                #0.001;
                samp_valid = 1'b0;
                samp_last  = 1'b0;
            end
            beat_done = 1'b1;
        end
    end

    task automatic send_beats(input int count, input bit full_rate, input string label);
        beat_count     = count;
        beat_full_rate = full_rate;
        beat_done      = 1'b0;
        beat_request   = 1'b1;
        while (!beat_done)
            @(posedge beat_done);
        beat_done = 1'b0;
        checks++;
        if (beats_taken != count)
            fail($sformatf("%s: %0d of %0d beats taken", label, beats_taken, count));
    endtask

    // ========================================================================
    // Whole job against a model case
    // ========================================================================

    task automatic feed_vectors(input bit noise, input int count);
        for (int v = 0; v < count; v++) begin
            for (int b = 0; b < 16; b++) begin
                beat_data[b] = noise ? u_case.noise_beat(v, b) : u_case.cal_beat(v, b);
                beat_last[b] = (b == 15);
            end
            send_beats(16, 1'b0, $sformatf("%s vector %0d", noise ? "noise" : "calibration", v));
        end
    endtask

    task automatic run_case_job(input string name, input real limit_us);
        logic [31:0] status;
        logic [31:0] progress;
        logic [31:0] rotations;
        logic [31:0] rdata;
        int          count;

        where = {"case ", name};
        if (!u_case.load(name)) begin
            fail("case not found");
            return;
        end
        configure(u_case.n_noise, u_case.n_cal, u_case.job_config, u_case.threshold);
        u_cmp.clear();
        reg_access(1'b1, REG_CONTROL, CTRL_START, rdata);
        feed_vectors(1'b1, u_case.n_noise);
        poll_status(PH_CAL, limit_us, status);
        feed_vectors(1'b0, u_case.n_cal);
        poll_status(0, limit_us, status);
        $display("%0t: case %s: STATUS %08h, model %08h", $realtime, name, status,
                 u_case.expected_status);
        expect_equal("STATUS", status, u_case.expected_status);
        reg_access(1'b0, REG_PROGRESS, 32'd0, progress);
        expect_equal("PROGRESS (ROUND left out)", progress & ~32'h0000_1F00,
                     u_case.expected_progress);
        reg_access(1'b0, REG_ROTATIONS, 32'd0, rotations);
        expect_equal("ROTATIONS", rotations, u_case.expected_rotations);

        count = u_case.expected_words;
        checks++;
        if (u_cmp.words.size() != count)
            fail($sformatf("%0d words on the compression link, model %0d", u_cmp.words.size(), count));
        for (int w = 0; w < count && w < u_cmp.words.size(); w++) begin
            checks++;
            if (u_cmp.words[w] !== u_case.expected_word(w) || u_cmp.lasts[w] != (w == count - 1)) begin
                fail($sformatf("word %0d is %08h last %0d, model %08h", w, u_cmp.words[w],
                               u_cmp.lasts[w], u_case.expected_word(w)));
                break;
            end
        end
        $display("%0t: case %s: %0d words compared", $realtime, name, u_cmp.words.size());
    endtask

    // ------------------------------------------------------------------------
    // Memory words after the job
    // ------------------------------------------------------------------------

    // Each entry is {MEM_ADDRESS[11:0], word}; consecutive words of one
    // macro are read without a new address, since each read advances it.
    logic [43:0] memory [MEM_ENTRIES];

    task automatic check_memory(input string name);
        logic [11:0] pointer;
        logic [31:0] rdata;
        int          count;
        int          wrong;

        for (int n = 0; n < MEM_ENTRIES; n++)
            memory[n] = '1;
        $readmemh({"tests/cases/", name, "/memory.hex"}, memory);
        pointer = '1;
        count   = 0;
        wrong   = 0;
        for (int n = 0; n < MEM_ENTRIES && memory[n] !== '1; n++) begin
            if (memory[n][43:32] != pointer)
                reg_access(1'b1, REG_MEM_ADDRESS, {20'd0, memory[n][43:32]}, rdata);
            reg_access(1'b0, REG_MEM_DATA, 32'd0, rdata);
            pointer = {memory[n][43:41], memory[n][40:32] + 9'd1};
            count++;
            checks++;
            if (rdata !== memory[n][31:0]) begin
                wrong++;
                if (wrong <= SHOWN)
                    fail($sformatf("bank %0d macro %0d word %0d is %08h, model %08h",
                                   memory[n][43:42], memory[n][41], memory[n][40:32], rdata,
                                   memory[n][31:0]));
            end
        end
        if (count == 0)
            fail("no memory words to compare");
        $display("%0t: case %s: %0d memory words compared, %0d differ", $realtime, name, count, wrong);
    endtask

    // ========================================================================
    // Test saturation: a job whose Jacobi phase clamps a pivot diagonal
    // ========================================================================

    task automatic test_saturation(input string name);
        run_case_job(name, 20000.0);
        check_memory(name);
    endtask

    // ========================================================================
    // Test stops: abort and framing error against a vector's release
    // ========================================================================

    localparam logic [31:0] STOP_CONFIG = 32'h0004_0E00;

    // Ring edges move against clk edges only by a shift of ring_clk, so
    // the offset of the next ring edge after a clk edge sets the phase.
    task automatic set_ring_phase(input real offset);
        real clk_edge;
        real now;
        while (u_ring.busy)
            @(posedge ring_clk);
        @(posedge clk);
        clk_edge = $realtime;
        @(posedge ring_clk);
        now = $realtime - clk_edge;
        while (now >= clk_period)
            now -= clk_period;
        ring_shift = offset - now;
        while (ring_shift < 0.0)
            ring_shift += clk_period;
        repeat (2)
            @(posedge ring_clk);
        where = $sformatf("ring phase %0.2f ns", offset);
    endtask

    // START, then one noise vector at full rate from 20 to 24 cycles after
    // the START's issue, ending at edge E. The delay is chosen so that a
    // ring edge falls target cycles after E. With abort set, a CONTROL write
    // of ABORT is issued at that edge; without it a lone beat with
    // samp_last, a framing error, is transferred at E + target cycles.
    task automatic stop_job(input bit abort, input int target);
        logic [31:0] status;
        logic [31:0] rdata;
        logic [31:0] expected;
        real         start_issue;
        real         first_edge;
        real         vector_end;
        real         abort_issue;
        real         call_time;
        int          latency;
        int          delay;
        int          issued_before;
        int          stored_before;
        int          measured;
        string       label;

        label = $sformatf("%s %0d cycles after E", abort ? "abort issued" : "bad beat", target);
        u_cmp.clear();
        stored_before = vectors_stored;
        issued_before = issues;
        reg_post(1'b1, REG_CONTROL, CTRL_START);
        wait (issues != issued_before);
        start_issue = issue_time;
        latency = int'((start_issue - frame_time) / ring_period);

        // Edge 1 is the first clk edge after the issue
        @(posedge clk);
        first_edge = $realtime;
        delay = abort ? -1 : 20;
        abort_issue = 0.0;
        for (int d = 20; d <= 24 && delay < 0; d++) begin
            vector_end = first_edge + (d + 14) * clk_period;
            for (int k = 1; k < 200; k++) begin
                real edge_time;
                edge_time = start_issue + k * ring_period;
                if (edge_time >= vector_end + target * clk_period &&
                    edge_time < vector_end + (target + 1) * clk_period) begin
                    delay = d;
                    abort_issue = edge_time;
                end
            end
        end
        if (delay < 0) begin
            fail($sformatf("%s: no ring edge in that cycle", label));
            delay = 20;
        end

        repeat (delay - 2)
            @(posedge clk);
        for (int b = 0; b < 16; b++) begin
            beat_data[b] = {tb_rand(), tb_rand()};
            beat_last[b] = (b == 15);
        end
        send_beats(16, 1'b1, {label, ": vector"});
        vector_end = beat_edge;
        reg_wait(ST_OK, rdata);

        if (abort) begin
            // The first byte is taken one ring cycle after the call
            call_time = abort_issue - (latency + 1) * ring_period;
            if (call_time < $realtime)
                fail($sformatf("%s: too late to send the frame", label));
            else
                #(call_time - $realtime + 1.0);
            issued_before = issues;
            reg_post(1'b1, REG_CONTROL, CTRL_ABORT);
            reg_wait(ST_OK, rdata);
            measured = int'($floor((issue_time - vector_end) / clk_period));
            checks++;
            if (issues != issued_before + 1 || measured != target)
                fail($sformatf("%s: issued %0.2f cycles after E", label,
                               (issue_time - vector_end) / clk_period));
            expected = {16'd0, 4'(ERR_ABORT), 4'(PH_ERROR), 8'h04};
        end else begin
            #(vector_end + (target - 1) * clk_period - $realtime + 1.0);
            beat_data[0] = {tb_rand(), tb_rand()};
            beat_last[0] = 1'b1;
            send_beats(1, 1'b1, {label, ": bad beat"});
            measured = int'((beat_edge - vector_end) / clk_period);
            checks++;
            if (measured != target)
                fail($sformatf("%s: bad beat transferred %0d cycles after E", label, measured));
            expected = {16'd0, 4'(ERR_FRAME), 4'(PH_ERROR), 8'h04};

            // BUSY falls within 256 cycles of the error
            repeat (300)
                @(posedge clk);
        end

        reg_access(1'b0, REG_STATUS, 32'd0, status);
        expect_equal({label, ": STATUS"}, status, expected);
        expect_equal({label, ": vectors stored"}, vectors_stored - stored_before, 1);
        checks++;
        if (u_cmp.words.size() != 0)
            fail($sformatf("%s: %0d words sent", label, u_cmp.words.size()));
    endtask

    task automatic test_stops();
        int lost_before;

        configure(40, 8, STOP_CONFIG, 32'd0);
        for (int phase = 0; phase < 5; phase++) begin
            set_ring_phase((0.1 + 0.2 * phase) * clk_period);
            for (int target = 256; target <= 269; target++) begin
                lost_before = releases_lost;
                stop_job(1'b1, target);
                if (releases_lost != lost_before)
                    $display("%0t: %s: abort %0d cycles after E: %0d releases without a vector",
                             $realtime, where, target, releases_lost - lost_before);
            end
        end
        where = "framing";
        for (int target = 256; target <= 275; target++) begin
            lost_before = releases_lost;
            stop_job(1'b0, target);
            if (releases_lost != lost_before)
                $display("%0t: %s: bad beat %0d cycles after E: %0d releases without a vector",
                         $realtime, where, target, releases_lost - lost_before);
        end
        $display("%0t: stops: %0d aborts and %0d framing errors, %0d releases without a vector",
                 $realtime, 5 * 14, 20, releases_lost);

        // The next job runs to the model's result
        run_case_job("job_k4", 20000.0);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        string       test;
        string       name;
        int unsigned seed;
        int unsigned total;

        if (!$value$plusargs("test=%s", test))
            test = "stops";
        if (!$value$plusargs("case=%s", name))
            name = "pivot_clamp";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        tb_seed(seed);

        // Both resets at the minimum length, the ring idle after them
        u_ring.scramble();
        #(RESET_NS + clk_period);
        rst_n = 1'b1;
        #(clk_period * 1.5);
        ring_rst_n = 1'b1;
        repeat (4)
            @(posedge ring_clk);
        u_ring.check_enable = 1'b1;
        #(GRACE_NS);

        $display("test %s, clk %0.2f ns, seed %0d", test, clk_period, seed);
        if (test == "saturation")
            test_saturation(name);
        else if (test == "stops")
            test_stops();
        else
            fail($sformatf("unknown test %s", test));

        #1000.0;
        total = errors + u_ring.errors + u_cmp.errors;
        $display("%0d checks, %0d errors (bench %0d, ring %0d, cmp %0d)", checks, total, errors,
                 u_ring.errors, u_cmp.errors);
        if (total != 0)
            $fatal(1, "BENCH FAIL");
        $display("BENCH PASS");
        $finish;
    end

    // Watchdog
    initial begin
        real limit;
        limit = 30000.0;
        void'($value$plusargs("limit_us=%f", limit));
        #(limit * 1000.0);
        $display("watchdog: %s not finished after %0.1f us", where, limit);
        $fatal(1, "BENCH FAIL");
    end

endmodule
