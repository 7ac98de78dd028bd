// ============================================================================
// cce_tb.sv   self-checking top-level testbench of cce
// ============================================================================

`timescale 1ns/1ps

module cce_tb;

    import cce_tb_pkg::*;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    localparam real RING_PERIOD_NS = 50.0;
    localparam real RESET_MIN_NS   = 400.0;
    localparam real CORE_GRACE_NS  = 250.0;

    real  clk_period  = 12.5;
    real  ring_period = RING_PERIOD_NS;
    real  ring_phase  = 0.0;
    logic clk         = 1'b0;
    logic ring_clk    = 1'b0;
    logic rst_n;
    logic ring_rst_n;

    initial begin
        if ($value$plusargs("period_ns=%f", clk_period))
            ;
        if ($value$plusargs("ring_period_ns=%f", ring_period))
            ;
    end

    initial begin
        #(clk_period / 2.0);
        forever begin
            clk = ~clk;
            #(clk_period / 2.0);
        end
    end

    initial begin
        #0.001;
        #(ring_phase);
        forever begin
            ring_clk = ~ring_clk;
            #(ring_period / 2.0);
        end
    end

    // ========================================================================
    // Design and bench units
    // ========================================================================

    logic        samp_valid;
    logic        samp_last;
    logic [63:0] samp_data;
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
    logic        scan_en   = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in   = 8'd0;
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
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    cce_tb_samples u_samples (
        .clk        (clk),
        .samp_valid (samp_valid),
        .samp_last  (samp_last),
        .samp_data  (samp_data),
        .samp_ready (samp_ready)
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
    // Result bookkeeping
    // ========================================================================

    string       test_name = "workload";
    string       case_name = "";
    string       case_list = "";
    int unsigned seed      = 1;
    int unsigned errors    = 0;
    int unsigned checks    = 0;
    bit          verbose   = 1'b0;

    // Job state, with the last STATUS that any poll read
    logic [31:0] last_status     = 32'd0;
    int          last_phase      = 0;
    int          phase_order [$];
    bit          job_active      = 1'b0;
    bit          output_allowed  = 1'b1;
    real         core_reset_rise = -1.0e9;
    real         limit_us        = 6000.0;
    bit          test_go         = 1'b0;
    bit          known_test      = 1'b0;

    // Background processes
    int          children        = 0;
    bit          feed_stop       = 1'b0;
    bit          poll_on         = 1'b0;
    bit          full_scale      = 1'b0;

    // Register server
    bit          tolerate_lost       = 1'b0;
    bit          tolerate_not_ready  = 1'b0;
    bit          reg_request         = 1'b0;
    bit          reg_done            = 1'b0;
    bit          reg_write_op;
    logic [7:0]  reg_address;
    logic [31:0] reg_wdata;
    logic [7:0]  reg_expected_status;
    bit          reg_compare;
    logic [31:0] reg_expected_data;
    logic [31:0] reg_rdata;

    task automatic fail(input string message);
        errors++;
        $error("%0t: %s", $realtime, message);
    endtask

    task automatic expect_equal(input string what, input logic [31:0] actual,
                                input logic [31:0] expected);
        checks++;
        if (actual !== expected)
            fail($sformatf("%s is %08h, expected %08h", what, actual, expected));
    endtask

    task automatic note(input string message);
        $display("%0t: %s", $realtime, message);
    endtask

    // ========================================================================
    // Continuous checks
    // ========================================================================

    bit  xcheck_enable = 1'b0;
    real clk_sample    = 4.6875;

    initial clk_sample = clk_period * 3.0 / 8.0;

    // Control outputs known, and quiet in core reset
    always @(negedge clk) begin
        #(clk_sample);
        if (xcheck_enable) begin
            if ($isunknown({samp_ready, cmp_valid, cmp_last, ring_out_frame, ring_clk_out}))
                fail($sformatf("unknown control output: samp_ready %b cmp_valid %b cmp_last %b ring_out_frame %b ring_clk_out %b",
                               samp_ready, cmp_valid, cmp_last, ring_out_frame, ring_clk_out));
            if (rst_n === 1'b0 && (samp_ready !== 1'b0 || cmp_valid !== 1'b0))
                fail($sformatf("core reset: samp_ready %b cmp_valid %b, both must be low",
                               samp_ready, cmp_valid));
            if (cmp_valid === 1'b1 && !output_allowed)
                fail($sformatf("cmp_valid high with no job that may send (last phase read %0d)",
                               last_phase));
        end
    end

    // Ring output idle in ring reset
    always @(negedge ring_clk) begin
        #(ring_period * 3.0 / 8.0);
        if (xcheck_enable && ring_rst_n === 1'b0 &&
            (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00))
            fail($sformatf("ring reset: ring output frame %b data %h, must be idle",
                           ring_out_frame, ring_out_data));
    end

    // ========================================================================
    // Reset control
    // ========================================================================

    task automatic reset_core(input real length_ns);
        output_allowed = 1'b0;
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        core_reset_rise = $realtime;
    endtask

    task automatic reset_ring(input real length_ns);
        ring_rst_n = 1'b0;
        #(length_ns);
        ring_rst_n = 1'b1;
    endtask

    task automatic reset_both(input real length_ns, input real skew_ns);
        output_allowed = 1'b0;
        rst_n      = 1'b0;
        #(skew_ns);
        ring_rst_n = 1'b0;
        #(length_ns);
        rst_n      = 1'b1;
        core_reset_rise = $realtime;
        #(skew_ns);
        ring_rst_n = 1'b1;
    endtask

    // Start of every run: bench inputs random, both resets low at the
    // minimum length, ring input idle for a frame gap afterwards.
    task automatic power_on();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        u_samples.scramble();
        u_ring.scramble();
        #(clk_period);
        xcheck_enable = 1'b1;
        #(RESET_MIN_NS - clk_period + (tb_rand() % 40000) / 1000.0);
        rst_n      = 1'b1;
        #((tb_rand() % 20000) / 1000.0);
        ring_rst_n = 1'b1;
        core_reset_rise = $realtime;
        u_samples.idle();
        repeat (4)
            @(posedge ring_clk);
        u_ring.check_enable = 1'b1;
        output_allowed = 1'b0;
        wait_ns(CORE_GRACE_NS);
    endtask

    task automatic wait_ns(input real length_ns);
        #(length_ns);
    endtask

    // Background processes of a test are counted in children, because
    // 'wait fork' inside these tasks does not build in Verilator 5.046.
    task automatic wait_children();
        while (children != 0)
            @(posedge clk);
    endtask

    // Bounded waits on bench state
    task automatic wait_vectors(input int count);
        int cycles;
        cycles = 0;
        while (u_samples.vectors_taken < count && cycles < 4000000) begin
            @(posedge clk);
            cycles++;
        end
    endtask

    task automatic wait_words(input int count);
        while (u_cmp.words.size() < count && job_active)
            @(posedge clk);
    endtask

    task automatic wait_cmp_valid();
        while (cmp_valid !== 1'b1 && job_active)
            @(posedge clk);
    endtask

    task automatic wait_ring_idle();
        while (u_ring.busy)
            @(posedge ring_clk);
    endtask

    task automatic wait_clk(input int cycles);
        repeat (cycles)
            @(posedge clk);
    endtask

    // ========================================================================
    // Register access
    // ========================================================================

    task automatic ring_raw(input bit write, input logic [7:0] address,
                            input logic [31:0] wdata,
                            output logic [7:0] status, output logic [31:0] rdata);
        u_ring.lock();
        u_ring.access(write, address, wdata, 8'h0C, 7'd0, 16, 8, status, rdata);
        u_ring.unlock();
    endtask

    // Register operations run in one server process, because Verilator
    // copies a task's body into every caller. A read is repeated while it
    // is lost (ring reset) or NOT_READY (core reset) if the test allows it.
    task automatic reg_operation(input bit write, input logic [7:0] address,
                                 input logic [31:0] wdata, input logic [7:0] expected_status,
                                 input bit compare, input logic [31:0] expected_data,
                                 output logic [31:0] rdata);
        reg_write_op        = write;
        reg_address         = address;
        reg_wdata           = wdata;
        reg_expected_status = expected_status;
        reg_compare         = compare;
        reg_expected_data   = expected_data;
        reg_done            = 1'b0;
        reg_request         = 1'b1;
        while (!reg_done)
            @(posedge reg_done);
        reg_done = 1'b0;
        rdata    = reg_rdata;
    endtask

    initial begin : register_server
        logic [7:0]  status;
        logic [31:0] data;
        int          tries;

        forever begin
            while (!reg_request)
                @(posedge reg_request);
            reg_request = 1'b0;

            tries = 0;
            forever begin
                ring_raw(reg_write_op, reg_address, reg_wdata, status, data);
                tries++;
                if (tries > 40 || reg_write_op)
                    break;
                if (status === ST_LOST && tolerate_lost)
                    continue;
                if (status === ST_NOT_READY && tolerate_not_ready)
                    continue;
                break;
            end
            checks++;
            if (status !== reg_expected_status)
                fail($sformatf("%s %02h (data %08h) answered %02h, expected %02h",
                               operation_name(reg_write_op), reg_address, reg_wdata,
                               status, reg_expected_status));
            else if (reg_compare && data !== reg_expected_data)
                fail($sformatf("register %02h is %08h, expected %08h",
                               reg_address, data, reg_expected_data));
            reg_rdata = data;
            reg_done  = 1'b1;
        end
    end

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                             input logic [7:0] expected);
        logic [31:0] rdata;
        reg_operation(1'b1, address, data, expected, 1'b0, 32'd0, rdata);
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        reg_operation(1'b0, address, 32'd0, ST_OK, 1'b0, 32'd0, data);
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
        logic [31:0] data;
        reg_operation(1'b0, address, 32'd0, ST_OK, 1'b1, expected, data);
    endtask

    task automatic read_refused(input logic [7:0] address);
        logic [31:0] data;
        reg_operation(1'b0, address, 32'd0, ST_REFUSED, 1'b0, 32'd0, data);
    endtask

    // ========================================================================
    // Job control
    // ========================================================================

    task automatic read_status(output logic [31:0] status);
        reg_read(REG_STATUS, status);
        if (verbose && status !== last_status)
            note($sformatf("STATUS %08h", status));
        last_status = status;
        if (phase_order.size() == 0 || phase_order[$] != st_phase(status))
            phase_order.push_back(st_phase(status));
        last_phase = st_phase(status);
    endtask

    task automatic configure(input int n_noise, input int n_cal,
                             input logic [31:0] config_word, input logic [31:0] threshold);
        reg_write(REG_NOISE_COUNT, n_noise, ST_OK);
        reg_write(REG_CAL_COUNT, n_cal, ST_OK);
        reg_write(REG_JOB_CONFIG, config_word, ST_OK);
        reg_write(REG_THRESHOLD, threshold, ST_OK);
    endtask

    task automatic start_job();
        phase_order.delete();
        u_samples.clear_counters();
        u_cmp.clear();
        output_allowed = 1'b1;
        reg_write(REG_CONTROL, CTRL_START, ST_OK);
        job_active = 1'b1;
    endtask

    // Poll STATUS until BUSY falls; returns the final STATUS
    task automatic wait_idle(input real limit_us, output logic [31:0] status);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        forever begin
            read_status(status);
            if (!st_busy(status)) begin
                output_allowed = 1'b0;
                break;
            end
            if ($realtime > deadline) begin
                fail($sformatf("job still busy after %0.1f us, STATUS %08h", limit_us, status));
                break;
            end
        end
        job_active = 1'b0;
    endtask

    // Poll STATUS until the phase reaches at least the given one
    task automatic wait_phase(input int phase, input real limit_us,
                              output logic [31:0] status);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        forever begin
            read_status(status);
            if (st_phase(status) >= phase || !st_busy(status))
                break;
            if ($realtime > deadline) begin
                fail($sformatf("phase %0d not reached after %0.1f us, STATUS %08h",
                               phase, limit_us, status));
                break;
            end
        end
    endtask

    // Phase sequence of a job that ends normally
    task automatic check_phase_order(input int final_phase);
        int previous;
        previous = 0;
        foreach (phase_order[i]) begin
            if (phase_order[i] < previous && phase_order[i] != PH_IDLE)
                fail($sformatf("phase went back from %0d to %0d", previous, phase_order[i]));
            previous = phase_order[i];
        end
        checks++;
        if (previous != final_phase)
            fail($sformatf("job ended in phase %0d, expected %0d", previous, final_phase));
    endtask

    // ========================================================================
    // Sample feeding
    // ========================================================================

    localparam int BEAT_WAIT = 200000;

    task automatic send_vector_beats(input bit noise, input int vector,
                                     output bit ok);
        bit taken;
        ok = 1'b1;
        for (int b = 0; b < 16; b++) begin
            logic [63:0] beat;
            beat = noise ? u_case.noise_beat(vector, b) : u_case.cal_beat(vector, b);
            u_samples.send_beat(beat, b == 15, BEAT_WAIT, taken);
            if (!taken) begin
                fail($sformatf("vector %0d (%0d noise vectors first) beat %0d not taken in %0d cycles",
                               noise ? vector : u_case.n_noise + vector, u_case.n_noise, b,
                               BEAT_WAIT));
                ok = 1'b0;
                return;
            end
        end
    endtask

    // Noise vectors at once, calibration vectors once STATUS shows the
    // calibration phase, as the link rules ask of the source.
    task automatic feed_job(input int n_noise, input int n_cal);
        bit ok;
        for (int v = 0; v < n_noise && !feed_stop; v++) begin
            send_vector_beats(1'b1, v, ok);
            if (!ok)
                return;
        end
        while (!feed_stop && job_active && last_phase < PH_CAL)
            wait_ns(200.0);
        for (int v = 0; v < n_cal && !feed_stop && job_active; v++) begin
            send_vector_beats(1'b0, v, ok);
            if (!ok)
                return;
        end
    endtask

    // Random beats, for the link between jobs
    // Random beats between jobs, whole vectors when framed, else with
    // samp_last at random; the last beat always carries samp_last, so the
    // link is at beat 0 again afterwards.
    task automatic feed_random(input int beats, input bit framed);
        bit taken;
        if (framed)
            beats = 16 * ((beats + 15) / 16);
        for (int b = 0; b < beats; b++) begin
            u_samples.send_beat({tb_rand(), tb_rand()},
                                framed ? (b % 16 == 15) : (b == beats - 1 || tb_rand() % 4 == 0),
                                BEAT_WAIT, taken);
            if (!taken) begin
                fail($sformatf("beat %0d offered between jobs was not taken", b));
                return;
            end
        end
    endtask

    // ========================================================================
    // Result checks against the model
    // ========================================================================

    task automatic check_words();
        int count;
        count = u_case.expected_words;
        checks++;
        if (u_cmp.words.size() != count)
            fail($sformatf("compression link carried %0d words, expected %0d",
                           u_cmp.words.size(), count));
        for (int w = 0; w < count && w < u_cmp.words.size(); w++) begin
            if (u_cmp.words[w] !== u_case.expected_word(w)) begin
                fail($sformatf("T[%0d][%0d] is %08h, model %08h",
                               w / 32, w % 32, u_cmp.words[w], u_case.expected_word(w)));
                break;
            end
            if (u_cmp.lasts[w] != (w == count - 1))
                fail($sformatf("cmp_last is %0d on word %0d of %0d", u_cmp.lasts[w], w, count));
        end
    endtask

    task automatic check_final_status(input logic [31:0] status);
        logic [31:0] progress;
        logic [31:0] rotations;
        expect_equal("STATUS after the job", status, u_case.expected_status);
        // The model gives no round number for a finished job, so the
        // ROUND field is left out.
        reg_read(REG_PROGRESS, progress);
        expect_equal("PROGRESS after the job (ROUND left out)", progress & ~32'h0000_1F00,
                     u_case.expected_progress);
        reg_read(REG_ROTATIONS, rotations);
        expect_equal("ROTATIONS after the job", rotations, u_case.expected_rotations);
    endtask

    // One whole job from the loaded case, checked against the model
    task automatic run_case_job(input real limit_us, input bit report_figures);
        logic [31:0] status;
        logic [31:0] jacobi_cycles;
        logic [31:0] rotations;

        configure(u_case.n_noise, u_case.n_cal, u_case.job_config, u_case.threshold);
        start_job();
        children += 1;
        fork
            begin
                feed_job(u_case.n_noise, u_case.n_cal);
                children--;
            end
        join_none
        wait_idle(limit_us, status);
        feed_stop = 1'b1;
        wait_children();
        feed_stop = 1'b0;
        u_samples.idle();

        if (report_figures) begin
            longint unsigned interval;
            interval = u_samples.vector_interval(2, u_case.n_noise);
            reg_read(REG_JACOBI_CYCLES, jacobi_cycles);
            reg_read(REG_ROTATIONS, rotations);
            note($sformatf("sample link: %0d beats, %0d cycles with a beat refused, %0d idle cycles",
                           u_samples.beats_taken, u_samples.stall_cycles, u_samples.idle_cycles));
            if (interval == 0)
                fail("too few noise vectors to measure the vector interval");
            else
                $display("FIGURE vector_cycles %0d", interval);
            if (rotations[15:0] == 0)
                fail("no rotations counted, rotation_cycles cannot be measured");
            else
                $display("FIGURE rotation_cycles %0d",
                         (jacobi_cycles + rotations[15:0] - 1) / rotations[15:0]);
        end

        check_phase_order(int'(u_case.expected_status[11:8]));
        check_final_status(status);
        check_words();
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // Register reset values and access rules while idle
    task automatic test_registers();
        logic [7:0]  status;
        logic [31:0] data;

        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_CONTROL, 32'd0);
        reg_expect(REG_STATUS, 32'd0);
        reg_expect(REG_PROGRESS, 32'd0);
        reg_expect(REG_JACOBI_CYCLES, 32'd0);
        reg_expect(REG_ROTATIONS, 32'd0);
        reg_expect(REG_OUT_STALLS, 32'd0);
        reg_expect(REG_NOISE_COUNT, 32'd0);
        reg_expect(REG_CAL_COUNT, 32'd0);
        reg_expect(REG_JOB_CONFIG, 32'd0);
        reg_expect(REG_THRESHOLD, 32'd0);
        reg_expect(REG_MEM_ADDRESS, 32'd0);

        // Unlisted bits read 0
        reg_write(REG_NOISE_COUNT, 32'hA5A5_1234, ST_OK);
        reg_expect(REG_NOISE_COUNT, 32'h0000_1234);
        reg_write(REG_CAL_COUNT, 32'h5A5A_0021, ST_OK);
        reg_expect(REG_CAL_COUNT, 32'h0000_0021);
        reg_write(REG_JOB_CONFIG, 32'hFFFF_FFFF, ST_OK);
        reg_expect(REG_JOB_CONFIG, 32'h8F1F_1F0F);
        reg_write(REG_THRESHOLD, 32'hDEAD_BEEF, ST_OK);
        reg_expect(REG_THRESHOLD, 32'hDEAD_BEEF);
        reg_write(REG_MEM_ADDRESS, 32'hFFFF_F5A3, ST_OK);
        reg_expect(REG_MEM_ADDRESS, 32'h0000_05A3);

        // Read-only and unlisted addresses refuse writes
        reg_write(REG_ID, 32'h1, ST_REFUSED);
        reg_write(REG_STATUS, 32'h1, ST_REFUSED);
        reg_write(REG_PROGRESS, 32'h1, ST_REFUSED);
        reg_write(REG_JACOBI_CYCLES, 32'h1, ST_REFUSED);
        reg_write(REG_ROTATIONS, 32'h1, ST_REFUSED);
        reg_write(REG_MEM_DATA, 32'h1, ST_REFUSED);
        reg_write(REG_OUT_STALLS, 32'h1, ST_REFUSED);
        reg_write(8'h0C, 32'h1, ST_REFUSED);
        reg_write(8'hFF, 32'h1, ST_REFUSED);
        read_refused(8'h07);
        read_refused(8'h12);
        read_refused(8'h80);
        reg_expect(REG_ID, ID_VALUE);

        // Controls with no job
        reg_write(REG_CONTROL, 32'd0, ST_OK);
        reg_write(REG_CONTROL, CTRL_ABORT, ST_OK);
        reg_write(REG_CONTROL, CTRL_RESUME, ST_OK);
        reg_expect(REG_STATUS, 32'd0);

        // Memory window word field wraps within bank and macro
        reg_write(REG_MEM_ADDRESS, {20'd0, 2'd3, 1'b1, 9'h1FE}, ST_OK);
        reg_read(REG_MEM_DATA, data);
        reg_read(REG_MEM_DATA, data);
        reg_expect(REG_MEM_ADDRESS, {20'd0, 2'd3, 1'b1, 9'h000});

        // Frames for other nodes pass unchanged
        u_ring.lock();
        u_ring.access(1'b1, REG_NOISE_COUNT, 32'h0000_0077, 8'h0B, 7'h55, 16, 8, status, data);
        u_ring.access(1'b0, REG_ID, 32'h1234_5678, 8'h8C, 7'h00, 16, 8, status, data);
        u_ring.access(1'b1, REG_NOISE_COUNT, 32'h0000_0078, 8'h0D, 7'h00, 16, 11, status, data);
        u_ring.unlock();
        reg_expect(REG_NOISE_COUNT, 32'h0000_1234);

        // Command bits 7:1 are ignored
        u_ring.lock();
        u_ring.access(1'b0, REG_ID, 32'd0, 8'h0C, 7'h7F, 16, 8, status, data);
        u_ring.unlock();
        checks++;
        if (status !== ST_OK || data !== ID_VALUE)
            fail($sformatf("read with command bits 7:1 set answered %02h %08h", status, data));

        // Longer frames keep their length and answer in byte 7; a cut
        // write frame is not performed, a cut MEM_DATA read still advances
        u_ring.lock();
        u_ring.access(1'b0, REG_ID, 32'd0, 8'h0C, 7'h00, 16, 13, status, data);
        u_ring.unlock();
        reg_write(REG_THRESHOLD, 32'h0000_0042, ST_OK);
        u_ring.lock();
        u_ring.access(1'b1, REG_THRESHOLD, 32'h0000_0099, 8'h0C, 7'h00, 16, 10, status, data);
        u_ring.access(1'b1, REG_THRESHOLD, 32'h0000_0077, 8'h0C, 7'h00, 16, 6, status, data);
        u_ring.unlock();
        reg_expect(REG_THRESHOLD, 32'h0000_0099);
        reg_write(REG_MEM_ADDRESS, {20'd0, 2'd1, 1'b0, 9'd40}, ST_OK);
        u_ring.lock();
        u_ring.access(1'b0, REG_MEM_DATA, 32'd0, 8'h0C, 7'h00, 16, 3, status, data);
        u_ring.access(1'b0, REG_NOISE_COUNT, 32'd0, 8'h0C, 7'h00, 16, 5, status, data);
        u_ring.unlock();
        reg_expect(REG_MEM_ADDRESS, {20'd0, 2'd1, 1'b0, 9'd41});
        reg_expect(REG_NOISE_COUNT, 32'h0000_1234);
    endtask

    // Answer codes with the ring clock drifting against clk. The two clocks
    // are asynchronous, but the nominal periods are an exact 4:1 ratio, so
    // without the drift every answer crosses at one fixed phase.
    task automatic test_answer_drift();
        ring_period = RING_PERIOD_NS + 0.3;
        for (int n = 0; n < 16; n++) begin
            reg_expect(REG_ID, ID_VALUE);
            read_refused(8'h07);
            reg_write(REG_THRESHOLD, 32'(n), ST_OK);
            reg_write(REG_STATUS, 32'h1, ST_REFUSED);
        end
        reg_expect(REG_THRESHOLD, 32'd15);
        ring_period = RING_PERIOD_NS;
    endtask

    // ------------------------------------------------------------------------
    // Resets across a register access
    // ------------------------------------------------------------------------

    localparam int RESET_CORE = 0;
    localparam int RESET_RING = 1;
    localparam int RESET_BOTH = 2;

    function automatic string operation_name(input bit write);
        if (write)
            return "write";
        return "read";
    endfunction

    function automatic string reset_kind_name(input int kind);
        case (kind)
            RESET_CORE: return "core";
            RESET_RING: return "ring";
            default:    return "both";
        endcase
    endfunction

    task automatic apply_reset(input int kind, input real length_ns);
        case (kind)
            RESET_CORE: reset_core(length_ns);
            RESET_RING: reset_ring(length_ns);
            default:    reset_both(length_ns, (tb_rand() % 2) ? 0.0 : (tb_rand() % 5000) / 1000.0);
        endcase
    endtask

    function automatic logic [31:0] nonzero_random();
        logic [31:0] value;
        value = tb_rand();
        if (value == 0)
            value = 32'h0000_0100;
        return value;
    endfunction

    // Register values that a core reset must restore
    task automatic check_reset_values(input string when);
        logic [31:0] data;
        reg_read(REG_THRESHOLD, data);
        expect_equal({"THRESHOLD ", when}, data, 32'd0);
        reg_read(REG_NOISE_COUNT, data);
        expect_equal({"NOISE_COUNT ", when}, data, 32'd0);
        reg_read(REG_STATUS, data);
        expect_equal({"STATUS ", when}, data, 32'd0);
    endtask

    // One access with a reset asserted offset ring edges after its first
    // byte (-1: just before it) and a fraction of a cycle later.
    task automatic reset_during_access(input int kind, input bit write, input int offset,
                                       input real fraction);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] marker;
        logic [31:0] rdata;
        logic [31:0] data;
        logic [7:0]  status;
        real         reset_fall;
        real         reset_rise;
        string       label;

        old_value = nonzero_random();
        new_value = nonzero_random() | 32'h8000_0000;
        if (new_value == old_value)
            new_value = ~old_value;
        marker = {16'd0, 16'(tb_rand() | 1)};
        reg_write(REG_THRESHOLD, old_value, ST_OK);
        reg_write(REG_NOISE_COUNT, marker, ST_OK);
        label = $sformatf("%s reset at edge %0d plus %0.2f of a %s", reset_kind_name(kind),
                          offset, fraction, operation_name(write));

        fork
            begin
                u_ring.lock();
                u_ring.access(write, REG_THRESHOLD, write ? new_value : 32'd0, 8'h0C, 7'd0, 16, 8,
                              status, rdata);
                u_ring.unlock();
            end
            begin
                @(posedge ring_in_frame);
                if (offset < 0) begin
                    #(fraction * ring_period / 2.0);
                end else begin
                    @(posedge ring_clk);
                    repeat (offset)
                        @(posedge ring_clk);
                    #(fraction * ring_period);
                end
                reset_fall = $realtime;
                apply_reset(kind, RESET_MIN_NS);
                reset_rise = $realtime;
            end
        join
        wait_ns(CORE_GRACE_NS + 2.0 * ring_period);

        // Answer of the access in flight
        checks++;
        case (kind)
            RESET_CORE: begin
                if (status != ST_OK && status != ST_NOT_READY)
                    fail($sformatf("%s: answered %02h, expected OK or NOT_READY", label, status));
                if (offset < 0 && status != ST_NOT_READY)
                    fail($sformatf("%s: frame taken in core reset answered %02h, expected NOT_READY",
                                   label, status));
            end
            RESET_RING: begin
                if (status != ST_OK && status != ST_LOST)
                    fail($sformatf("%s: answered %02h, expected OK or a lost answer", label, status));
            end
            default: begin
                if (status != ST_OK && status != ST_NOT_READY && status != ST_LOST)
                    fail($sformatf("%s: answered %02h", label, status));
            end
        endcase
        if (!write && status == ST_OK && rdata !== old_value)
            fail($sformatf("%s: read answered OK with %08h, the register held %08h",
                           label, rdata, old_value));

        // Register contents after the reset
        if (kind == RESET_RING) begin
            reg_read(REG_THRESHOLD, data);
            checks++;
            if (!(data === old_value || (write && data === new_value)))
                fail($sformatf("%s: THRESHOLD is %08h, neither old %08h nor written %08h",
                               label, data, old_value, new_value));
            if (write && status == ST_OK && data !== new_value)
                fail($sformatf("%s: write answered OK but THRESHOLD is %08h", label, data));
            reg_read(REG_NOISE_COUNT, data);
            expect_equal({label, ": NOISE_COUNT"}, data, marker);
        end else begin
            check_reset_values({"after ", label});
        end
    endtask

    // A read whose first byte comes in the given ring cycle after the reset
    // ends (cycle 1 begins at the first ring_clk rise after the release),
    // then a read once the core's grace time has passed.
    task automatic access_after_reset(input int kind, input int cycle);
        logic [31:0] value;
        logic [31:0] rdata;
        logic [7:0]  status;
        string       label;
        bit          good;

        value = nonzero_random();
        reg_write(REG_THRESHOLD, value, ST_OK);
        if (kind != RESET_RING)
            value = 32'd0;
        label = $sformatf("read in cycle %0d after a %s reset", cycle, reset_kind_name(kind));
        wait_ns((tb_rand() % 50000) / 1000.0);
        apply_reset(kind, RESET_MIN_NS);
        @(posedge ring_clk);
        repeat (cycle - 1)
            @(posedge ring_clk);
        u_ring.lock();
        u_ring.access(1'b0, REG_THRESHOLD, 32'd0, 8'h0C, 7'd0, 0, 8, status, rdata);
        u_ring.unlock();

        // The ring node drops a frame begun in cycle 1 or 2 after its own
        // reset, may drop one begun in cycle 3, and serves later ones. The
        // core answers NOT_READY until 250 ns after its reset.
        checks++;
        good = (status == ST_OK && rdata === value);
        if (kind != RESET_CORE && cycle <= 2)
            good = (status == ST_LOST);
        else if (kind != RESET_CORE && cycle == 3)
            good = good || status == ST_LOST || (kind == RESET_BOTH && status == ST_NOT_READY);
        else if (kind != RESET_RING)
            good = good || status == ST_NOT_READY;
        if (!good)
            fail($sformatf("%s: answered %02h with %08h (register %08h)", label, status, rdata, value));

        wait_ns(CORE_GRACE_NS);
        reg_expect(REG_THRESHOLD, value);
        reg_expect(REG_ID, ID_VALUE);
    endtask

    // A beat offered in the first clk cycle after a core reset ends is
    // taken and discarded, since no job runs.
    task automatic beat_after_reset(input int kind);
        bit taken;
        wait_ns((tb_rand() % 20000) / 1000.0);
        fork
            apply_reset(kind, RESET_MIN_NS);
            begin
                wait_ns(100.0);
                u_samples.scramble();
            end
        join
        u_samples.send_beat({tb_rand(), tb_rand()}, 1'b0, 8, taken);
        checks++;
        if (!taken)
            fail($sformatf("beat offered right after a %s reset not taken within 8 cycles",
                           reset_kind_name(kind)));
        u_samples.idle();
        feed_random(15, 1'b0);
        wait_ns(CORE_GRACE_NS);
    endtask

    task automatic test_reset_sweep();
        int first;
        int last;
        first = -1;
        last  = 20;
        for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
            for (int cycle = 1; cycle <= 5; cycle++)
                access_after_reset(kind, cycle);
            beat_after_reset(kind);
            for (int offset = first; offset <= last; offset++) begin
                reset_during_access(kind, 1'b1, offset, (tb_rand() % 1000) / 1000.0);
                reset_during_access(kind, 1'b0, offset, (tb_rand() % 1000) / 1000.0);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Start checks, requests while busy, framing
    // ------------------------------------------------------------------------

    task automatic expect_job_error(input string label, input int code, input int phase_at_end);
        logic [31:0] status;
        wait_idle(50.0, status);
        checks++;
        if (st_busy(status) || !st_error(status) || st_done(status) ||
            st_code(status) != code || st_phase(status) != phase_at_end)
            fail($sformatf("%s: STATUS %08h, expected error code %0d in phase %0d",
                           label, status, code, phase_at_end));

        // A job left running is aborted so that later checks start clean
        if (st_busy(status)) begin
            reg_write(REG_CONTROL, CTRL_ABORT, ST_OK);
            wait_idle(50.0, status);
        end
    endtask

    // A refused start: the job ends at once, takes no sample, sends no word
    task automatic refused_start(input string label, input int n_noise, input int n_cal,
                                 input int k, input int code);
        logic [31:0] status;
        configure(n_noise, n_cal, job_config(0, 16, k, 1, 1'b0), 32'd0);
        start_job();
        read_status(status);
        checks++;
        if (st_busy(status) || !st_error(status) || st_code(status) != code ||
            st_phase(status) != PH_ERROR)
            fail($sformatf("%s: STATUS %08h right after START, expected error code %0d",
                           label, status, code));
        job_active = 1'b0;
        feed_random(16, 1'b1);
        checks++;
        if (u_cmp.words.size() != 0)
            fail($sformatf("%s: %0d words sent", label, u_cmp.words.size()));
    endtask

    task automatic test_start_checks();
        refused_start("N_noise 31",        31, 32,  4, ERR_FEW);
        refused_start("N_noise 0",          0, 32,  4, ERR_FEW);
        refused_start("N_noise 31, K 3",   31, 32,  3, ERR_FEW);
        refused_start("K 3",               32, 32,  3, ERR_CONFIG);
        refused_start("K 17",              32, 32, 17, ERR_CONFIG);
        refused_start("K 0",               32, 32,  0, ERR_CONFIG);
        refused_start("K 31",              40, 32, 31, ERR_CONFIG);
        refused_start("N_cal 0",           32,  0,  4, ERR_CONFIG);
        refused_start("N_cal 0, K 2",     100,  0,  2, ERR_CONFIG);
    endtask

    // Every request of the access rules while a job waits for samples
    task automatic test_busy_requests();
        logic [31:0] status;
        logic [31:0] data;
        logic [31:0] config_word;

        config_word = job_config(2, 12, 5, 3, 1'b0);
        configure(40, 33, config_word, 32'h0000_5000);
        reg_write(REG_MEM_ADDRESS, {20'd0, 2'd2, 1'b0, 9'd17}, ST_OK);
        start_job();
        read_status(status);
        checks++;
        if (!st_busy(status) || st_phase(status) != PH_NOISE || st_done(status) || st_error(status))
            fail($sformatf("STATUS %08h after START, expected busy in the noise phase", status));

        reg_write(REG_CONTROL, CTRL_START, ST_REFUSED);
        reg_write(REG_CONTROL, CTRL_START | CTRL_RESUME, ST_REFUSED);
        reg_write(REG_NOISE_COUNT, 32'd99, ST_REFUSED);
        reg_write(REG_CAL_COUNT, 32'd99, ST_REFUSED);
        reg_write(REG_JOB_CONFIG, 32'd0, ST_REFUSED);
        reg_write(REG_THRESHOLD, 32'd1, ST_REFUSED);
        reg_expect(REG_NOISE_COUNT, 32'd40);
        reg_expect(REG_CAL_COUNT, 32'd33);
        reg_expect(REG_JOB_CONFIG, config_word);
        reg_expect(REG_THRESHOLD, 32'h0000_5000);
        read_refused(REG_MEM_DATA);
        reg_expect(REG_MEM_ADDRESS, {20'd0, 2'd2, 1'b0, 9'd17});
        reg_write(REG_MEM_ADDRESS, {20'd0, 2'd1, 1'b1, 9'd300}, ST_OK);
        reg_expect(REG_MEM_ADDRESS, {20'd0, 2'd1, 1'b1, 9'd300});
        reg_write(REG_CONTROL, CTRL_RESUME, ST_OK);
        reg_write(REG_CONTROL, 32'd0, ST_OK);
        reg_expect(REG_CONTROL, 32'd0);
        read_status(status);
        checks++;
        if (!st_busy(status) || st_phase(status) != PH_NOISE || st_halted(status))
            fail($sformatf("STATUS %08h after refused requests, expected the job unchanged", status));

        // Abort with START and RESUME in the same write: only the abort acts
        reg_write(REG_CONTROL, CTRL_ABORT | CTRL_START | CTRL_RESUME, ST_OK);
        expect_job_error("abort in the noise phase", ERR_ABORT, PH_ERROR);
        reg_write(REG_CONTROL, CTRL_ABORT, ST_OK);
        read_status(status);
        checks++;
        if (st_code(status) != ERR_ABORT || st_busy(status))
            fail($sformatf("abort while in error changed STATUS to %08h", status));
        reg_read(REG_MEM_DATA, data);
        reg_expect(REG_MEM_ADDRESS, {20'd0, 2'd1, 1'b1, 9'd301});
    endtask

    // samp_last on a wrong beat ends the job with the framing error, and
    // the link goes on taking and discarding beats.
    task automatic framing_error(input bit early, input int beat_index);
        bit    taken;
        string label;
        int    beats;

        if (early)
            label = $sformatf("samp_last early, on beat %0d", beat_index);
        else
            label = "samp_last missing on beat 15";
        configure(32, 32, job_config(0, 16, 4, 1, 1'b0), 32'd0);
        start_job();

        // One good vector, then the bad one
        for (int b = 0; b < 16; b++) begin
            u_samples.send_beat({tb_rand(), tb_rand()}, b == 15, BEAT_WAIT, taken);
            if (!taken)
                fail($sformatf("%s: beat %0d of the good vector not taken", label, b));
        end
        beats = early ? beat_index + 1 : 20;
        for (int b = 0; b < beats; b++) begin
            u_samples.send_beat({tb_rand(), tb_rand()}, early && b == beat_index,
                                BEAT_WAIT, taken);
            if (!taken)
                fail($sformatf("%s: beat %0d of the bad vector not taken", label, b));
        end

        // The good vector still fills one half. The bad one is dropped, so
        // the store is never full and samp_ready stays high.
        for (int c = 1; c <= 16; c++) begin
            @(negedge clk);
            #(clk_sample);
            checks++;
            if (samp_ready !== 1'b1) begin
                fail($sformatf("%s: samp_ready low %0d cycles after the bad vector", label, c));
                break;
            end
        end
        u_samples.idle();
        expect_job_error(label, ERR_FRAME, PH_ERROR);
        feed_random(40, 1'b0);
    endtask

    task automatic test_framing();
        framing_error(1'b1, 2 + tb_rand() % 13);
        framing_error(1'b0, 15);
    endtask

    // ------------------------------------------------------------------------
    // Memory window and the per-round flush-point check
    // ------------------------------------------------------------------------

    // Word address of U(i,j), i <= j, in bank j mod 4
    function automatic int u_word(input int i, input int j);
        int b;
        int m;
        b = j % 4;
        m = j / 4;
        return m * (b + 1) + 2 * m * (m - 1) + i;
    endfunction

    // Word address of V(r,j) in bank j mod 4, macro r / 16
    function automatic int v_word(input int r, input int j);
        return 264 + 16 * (j / 4) + (r % 16);
    endfunction

    function automatic logic [31:0] mem_address(input int bank, input int macro, input int word);
        return {20'd0, 2'(bank), 1'(macro), 9'(word)};
    endfunction

    task automatic mem_read_run(input int bank, input int macro, input int word, input int count,
                                ref logic [31:0] data [$]);
        logic [31:0] value;
        data.delete();
        reg_write(REG_MEM_ADDRESS, mem_address(bank, macro, word), ST_OK);
        for (int n = 0; n < count; n++) begin
            reg_read(REG_MEM_DATA, value);
            data.push_back(value);
        end
    endtask

    // Column j of W (rows 0 to j) and column j of V, compared with the
    // model's state after the given round
    task automatic compare_column(input int round, input int j);
        logic [31:0] re [$];
        logic [31:0] im [$];
        logic [31:0] v_low [$];
        logic [31:0] v_high [$];
        int          bad;

        bad = 0;
        mem_read_run(j % 4, 0, u_word(0, j), j + 1, re);
        mem_read_run(j % 4, 1, u_word(0, j), j + 1, im);
        for (int i = 0; i <= j; i++) begin
            logic [63:0] expected;
            expected = u_case.w_after(round, i, j);
            checks++;
            if ({im[i], re[i]} !== expected) begin
                bad++;
                if (bad <= 4)
                    fail($sformatf("round %0d: W(%0d,%0d) is %08h %08h, model %08h %08h",
                                   round, i, j, re[i], im[i], expected[31:0], expected[63:32]));
            end
        end
        mem_read_run(j % 4, 0, v_word(0, j), 16, v_low);
        mem_read_run(j % 4, 1, v_word(16, j), 16, v_high);
        for (int r = 0; r < 32; r++) begin
            logic [31:0] actual;
            logic [31:0] expected;
            actual   = r < 16 ? v_low[r] : v_high[r - 16];
            expected = u_case.v_after(round, r, j);
            checks++;
            if (actual !== expected) begin
                bad++;
                if (bad <= 8)
                    fail($sformatf("round %0d: V(%0d,%0d) is %08h, model %08h",
                                   round, r, j, actual, expected));
            end
        end
    endtask

    // Columns compared at each flush point: the pair of rotation 0
    // (round, 31), the pair of the round's last rotation and two at random
    // (all 32 with +full_snapshot).
    task automatic compare_round(input int round);
        int columns [$];
        bit full;
        full = $test$plusargs("full_snapshot");
        if (full) begin
            for (int j = 0; j < 32; j++)
                columns.push_back(j);
        end else begin
            columns.push_back(31);
            columns.push_back(round);
            columns.push_back((round + 15) % 31);
            columns.push_back((round + 31 - 15) % 31);
            columns.push_back(tb_rand() % 32);
        end
        foreach (columns[n])
            compare_column(round, columns[n]);
        note($sformatf("round %0d compared with the model over %0d columns of W and V",
                       round, columns.size()));
    endtask

    task automatic wait_halted(input real limit_us, output logic [31:0] status);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        forever begin
            read_status(status);
            if (st_halted(status) || !st_busy(status))
                break;
            if ($realtime > deadline) begin
                fail($sformatf("no halt after %0.1f us, STATUS %08h", limit_us, status));
                break;
            end
        end
    endtask

    // Job with round_halt: compare W and V at the first two round
    // boundaries, then resume at every boundary until the job ends.
    task automatic test_rounds();
        logic [31:0] status;
        logic [31:0] progress;
        int          halts;

        // Back-pressure on the compression link as well, for K = 4
        u_cmp.ready_percent = 60;
        u_cmp.stall_max     = 16;
        configure(u_case.n_noise, u_case.n_cal, u_case.job_config | 32'h8000_0000, u_case.threshold);
        start_job();
        children += 1;
        fork
            begin
                feed_job(u_case.n_noise, u_case.n_cal);
                children--;
            end
        join_none

        halts = 0;
        forever begin
            wait_halted(limit_us, status);
            if (!st_busy(status))
                break;
            checks++;
            if (st_phase(status) != PH_JACOBI)
                fail($sformatf("halted in phase %0d, STATUS %08h", st_phase(status), status));
            if (halts < 2 && u_case.rounds > halts)
                compare_round(halts);
            halts++;
            reg_write(REG_CONTROL, CTRL_RESUME, ST_OK);
            do
                read_status(status);
            while (st_halted(status) && st_busy(status));
        end
        feed_stop = 1'b1;
        wait_children();
        feed_stop = 1'b0;
        job_active = 1'b0;
        u_samples.idle();

        checks++;
        if (halts != 31 * int'(u_case.expected_progress[7:0]))
            fail($sformatf("%0d halts, expected one a round (%0d)", halts,
                           31 * int'(u_case.expected_progress[7:0])));
        check_phase_order(PH_DONE);
        check_final_status(status);
        check_words();
    endtask

    // ------------------------------------------------------------------------
    // Resets in mid-traffic
    // ------------------------------------------------------------------------

    task automatic poll_loop();
        logic [31:0] status;
        while (poll_on) begin
            read_status(status);
            if (!st_busy(status))
                output_allowed = 1'b0;
        end
    endtask

    // Beat offered across the end of a core reset must be taken soon after
    task automatic expect_beat_after_reset(input string label);
        longint unsigned taken_before;
        taken_before = u_samples.beats_taken;
        repeat (12)
            @(posedge clk);
        checks++;
        if (u_samples.beats_taken == taken_before)
            fail($sformatf("%s: the beat offered as the reset ended was not taken in 12 cycles",
                           label));
    endtask

    task automatic test_resets();
        logic [31:0]     status;
        longint unsigned beats_before;

        // Core reset in the noise phase, sample link and ring busy
        configure(u_case.n_noise, u_case.n_cal, u_case.job_config, u_case.threshold);
        start_job();
        tolerate_not_ready = 1'b1;
        poll_on = 1'b1;
        children += 2;
        fork
            begin
                feed_job(u_case.n_noise, u_case.n_cal);
                children--;
            end
            begin
                poll_loop();
                children--;
            end
        join_none
        wait_vectors(2 + tb_rand() % 3);
        wait_ns((tb_rand() % 40000) / 1000.0);
        reset_core(RESET_MIN_NS);
        job_active = 1'b0;
        expect_beat_after_reset("core reset in the noise phase");
        wait_ns(CORE_GRACE_NS);
        poll_on   = 1'b0;
        feed_stop = 1'b1;
        wait_children();
        feed_stop = 1'b0;
        tolerate_not_ready = 1'b0;
        u_samples.idle();
        check_reset_values("after a core reset in the noise phase");
        reg_expect(REG_ID, ID_VALUE);
        checks++;
        if (u_cmp.words.size() != 0)
            fail("words sent by a job cut by a core reset");

        // Ring resets in the noise, Jacobi and output phases: the job goes on
        configure(u_case.n_noise, u_case.n_cal, u_case.job_config, u_case.threshold);
        start_job();
        tolerate_lost = 1'b1;
        children += 1;
        fork
            begin
                feed_job(u_case.n_noise, u_case.n_cal);
                children--;
            end
        join_none
        wait_vectors(3 + tb_rand() % 4);
        poll_on = 1'b1;
        children += 1;
        fork
            begin
                poll_loop();
                children--;
            end
        join_none
        wait_ns(100.0 + (tb_rand() % 1200000) / 1000.0);
        beats_before = u_samples.beats_taken;
        reset_ring(RESET_MIN_NS);
        note($sformatf("ring reset in the noise phase: %0d beats taken while it was low",
                       u_samples.beats_taken - beats_before));
        poll_on = 1'b0;
        wait_ring_idle();
        wait_phase(PH_JACOBI, limit_us, status);
        poll_on = 1'b1;
        children += 1;
        fork
            begin
                poll_loop();
                children--;
            end
        join_none
        wait_ns(2000.0 + (tb_rand() % 20000000) / 1000.0);
        reset_ring(RESET_MIN_NS);
        note("ring reset in the Jacobi phase");
        poll_on = 1'b0;
        wait_ring_idle();
        wait_phase(PH_OUTPUT, limit_us, status);
        if (st_busy(status)) begin
            wait_ns((tb_rand() % 3000000) / 1000.0);
            reset_ring(RESET_MIN_NS);
            note("ring reset in the output phase");
        end else begin
            note("the output phase ended before a poll saw it; no ring reset in it");
        end
        wait_idle(limit_us, status);
        feed_stop = 1'b1;
        wait_children();
        feed_stop = 1'b0;
        tolerate_lost = 1'b0;
        u_samples.idle();
        check_phase_order(PH_DONE);
        check_final_status(status);
        check_words();

        // Both resets in the calibration phase of a third job
        configure(u_case.n_noise, u_case.n_cal, u_case.job_config, u_case.threshold);
        start_job();
        children += 1;
        fork
            begin
                feed_job(u_case.n_noise, u_case.n_cal);
                children--;
            end
        join_none
        wait_phase(PH_CAL, limit_us, status);
        wait_vectors(u_case.n_noise + 1);
        tolerate_lost      = 1'b1;
        tolerate_not_ready = 1'b1;
        poll_on = 1'b1;
        children += 1;
        fork
            begin
                poll_loop();
                children--;
            end
        join_none
        wait_ns((tb_rand() % 1500000) / 1000.0);
        reset_both(RESET_MIN_NS, 0.0);
        job_active = 1'b0;
        expect_beat_after_reset("both resets in the calibration phase");
        wait_ns(CORE_GRACE_NS);
        poll_on   = 1'b0;
        feed_stop = 1'b1;
        wait_children();
        feed_stop = 1'b0;
        tolerate_lost      = 1'b0;
        tolerate_not_ready = 1'b0;
        u_samples.idle();
        check_reset_values("after both resets in the calibration phase");
        access_after_reset(RESET_CORE, 1);
        access_after_reset(RESET_RING, 4);
    endtask

    // ------------------------------------------------------------------------
    // Aborts in every phase
    // ------------------------------------------------------------------------

    task automatic abort_job(input string label, input int phase, input bit halt,
                             input int sweeps, input int ready_mode);
        logic [31:0] status;
        logic [31:0] config_word;

        config_word = u_case.job_config;
        if (halt)
            config_word[31] = 1'b1;
        if (sweeps >= 0)
            config_word[27:24] = 4'(sweeps);
        configure(u_case.n_noise, u_case.n_cal, config_word, u_case.threshold);
        if (ready_mode == 1)
            u_cmp.ready_percent = 0;
        else if (ready_mode == 2)
            u_cmp.ready_percent = 50;
        start_job();
        children += 1;
        fork
            begin
                feed_job(u_case.n_noise, u_case.n_cal);
                children--;
            end
        join_none

        if (phase == PH_NOISE)
            wait_vectors(1 + tb_rand() % 4);
        else if (halt)
            wait_halted(limit_us, status);
        else
            wait_phase(phase, limit_us, status);
        if (ready_mode == 1)
            wait_cmp_valid();
        else if (ready_mode == 2)
            wait_words(5 + tb_rand() % 60);
        else
            wait_ns((tb_rand() % 5000000) / 1000.0);

        u_cmp.hold_check = 1'b0;
        reg_write(REG_CONTROL, CTRL_ABORT, ST_OK);
        output_allowed = 1'b0;
        read_status(status);
        checks++;
        if (st_busy(status) || !st_error(status) || st_code(status) != ERR_ABORT ||
            st_phase(status) != PH_ERROR || st_done(status))
            fail($sformatf("abort %s: STATUS %08h at the next read", label, status));
        job_active = 1'b0;
        feed_stop  = 1'b1;
        wait_children();
        feed_stop  = 1'b0;
        u_samples.idle();
        feed_random(24 + tb_rand() % 40, tb_rand() % 2);
        u_cmp.ready_percent = 100;
        wait_clk(4);
        u_cmp.hold_check = 1'b1;

        checks++;
        foreach (u_cmp.lasts[w])
            if (u_cmp.lasts[w])
                fail($sformatf("abort %s: cmp_last sent on word %0d", label, w));
        if (u_cmp.words.size() >= u_case.k * 32)
            fail($sformatf("abort %s: %0d words sent", label, u_cmp.words.size()));
        note($sformatf("abort %s: %0d words had been sent", label, u_cmp.words.size()));
    endtask

    task automatic test_aborts();
        logic [31:0] status;
        abort_job("in the noise phase",                 PH_NOISE,    1'b0, -1, 0);
        abort_job("in the Cholesky phase",              PH_CHOLESKY, 1'b0, -1, 0);
        abort_job("in the calibration phase",           PH_CAL,      1'b0, -1, 0);
        abort_job("in the whitening phase",             PH_WHITEN,   1'b0, -1, 0);
        abort_job("in the Jacobi phase",                PH_JACOBI,   1'b0, -1, 0);
        abort_job("while halted",                       PH_JACOBI,   1'b1, -1, 0);
        abort_job("in the output phase, word held",     PH_OUTPUT,   1'b0,  0, 1);
        abort_job("in the output phase, words flowing", PH_OUTPUT,   1'b0,  0, 2);

        // The next job sees none of the samples offered since
        run_case_job(limit_us, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Rank rule and saturation
    // ------------------------------------------------------------------------

    // Noise vectors of the case, or every coil at full scale

    function automatic logic [63:0] noise_or_full_scale(input int vector, input int beat);
        return full_scale ? {4{16'h8000}} : u_case.noise_beat(vector, beat);
    endfunction

    task automatic feed_noise_only(input int vectors);
        bit taken;
        for (int v = 0; v < vectors && !feed_stop; v++)
            for (int b = 0; b < 16; b++) begin
                u_samples.send_beat(noise_or_full_scale(v, b), b == 15, BEAT_WAIT, taken);
                if (!taken) begin
                    fail($sformatf("noise vector %0d beat %0d not taken", v, b));
                    return;
                end
            end
    endtask

    // The case's noise scan with another rank margin, up to the calibration
    // phase or the pivot error
    task automatic margin_job(input string label, input int margin, input int expected_index);
        logic [31:0] status;
        logic [31:0] progress;
        logic [31:0] config_word;

        config_word = u_case.job_config;
        config_word[12:8] = 5'(margin);
        configure(32, u_case.n_cal, config_word, u_case.threshold);
        start_job();
        children += 1;
        fork
            begin
                feed_noise_only(32);
                children--;
            end
        join_none
        wait_phase(PH_CAL, limit_us, status);
        feed_stop = 1'b1;
        wait_children();
        feed_stop = 1'b0;
        u_samples.idle();
        if (expected_index < 0) begin
            checks++;
            if (!st_busy(status) || st_phase(status) != PH_CAL)
                fail($sformatf("%s: STATUS %08h, expected the calibration phase", label, status));
            reg_write(REG_CONTROL, CTRL_ABORT, ST_OK);
            wait_idle(50.0, status);
        end else begin
            wait_idle(50.0, status);
            checks++;
            if (st_busy(status) || !st_error(status) || st_code(status) != ERR_PIVOT ||
                st_phase(status) != PH_ERROR)
                fail($sformatf("%s: STATUS %08h, expected the pivot error", label, status));
            reg_read(REG_PROGRESS, progress);
            expect_equal({label, ": PIVOT_INDEX"}, 32'(progress[28:24]), 32'(expected_index));
        end
        checks++;
        if (u_cmp.words.size() != 0)
            fail($sformatf("%s: %0d words sent", label, u_cmp.words.size()));
        job_active = 1'b0;
        output_allowed = 1'b0;
    endtask

    // Full-scale samples saturate the first accumulation; the flag is
    // sticky to the end of the job and cleared by the next START.
    task automatic saturation_job();
        logic [31:0] status;

        full_scale = 1'b1;
        configure(32, 32, job_config(0, 12, 4, 1, 1'b0), 32'd0);
        start_job();
        children += 1;
        fork
            begin
                feed_noise_only(32);
                children--;
            end
        join_none
        wait_phase(PH_CHOLESKY, limit_us, status);
        checks++;
        if (!status[4])
            fail($sformatf("full-scale samples: SAT_ACCUM clear in STATUS %08h", status));
        feed_stop = 1'b1;
        wait_children();
        feed_stop = 1'b0;
        full_scale = 1'b0;
        u_samples.idle();
        if (st_busy(status))
            wait_idle(limit_us, status);
        checks++;
        if (!status[4])
            fail($sformatf("SAT_ACCUM not held after the job ended, STATUS %08h", status));
        configure(31, 32, job_config(0, 12, 4, 1, 1'b0), 32'd0);
        start_job();
        read_status(status);
        checks++;
        if (status[5:4] != 2'b00)
            fail($sformatf("START did not clear the saturation flags, STATUS %08h", status));
        job_active = 1'b0;
        output_allowed = 1'b0;
    endtask

    // Comma-separated plusarg list
    function automatic void split_list(input string text, ref string items [$]);
        int start;
        items.delete();
        start = 0;
        for (int n = 0; n <= text.len(); n++)
            if (n == text.len() || text[n] == ",") begin
                if (n > start)
                    items.push_back(text.substr(start, n - 1));
                start = n + 1;
            end
    endfunction

    // Every case named in +cases=, each as one job against the model
    task automatic run_case_list(input string list);
        string items [$];
        split_list(list, items);
        foreach (items[n]) begin
            if (!u_case.load(items[n])) begin
                fail($sformatf("case %s could not be loaded", items[n]));
                continue;
            end
            run_case_job(limit_us, 1'b0);
        end
    endtask

    task automatic test_pivots(input string list);
        run_case_list(list);
        void'(u_case.load("job_k4"));
        margin_job("N_noise 32, margin 30", 30, -1);
        margin_job("margin 0", 0, 0);
        saturation_job();
    endtask

    // ------------------------------------------------------------------------
    // Whole jobs
    // ------------------------------------------------------------------------

    // Sustained job: vectors back to back, no back-pressure; the first job
    // after reset, so it starts with every clock gate closed.
    task automatic test_workload();
        u_samples.gap_percent = 0;
        u_cmp.ready_percent   = 100;
        run_case_job(limit_us, 1'b1);
    endtask

    // Random gaps on the sample link and random cmp_ready back-pressure
    task automatic test_stalls();
        u_samples.gap_percent = 25;
        u_samples.gap_max     = 24;
        u_cmp.ready_percent   = 55;
        u_cmp.stall_max       = 24;
        run_case_job(limit_us, 1'b0);
        note($sformatf("compression link stalled %0d cycles with a word offered",
                       u_cmp.stall_cycles));
        checks++;
        if (u_cmp.stall_cycles == 0)
            fail("no cmp_ready stall met an offered word");
    endtask

    // ------------------------------------------------------------------------
    // Output stall counter
    // ------------------------------------------------------------------------

    localparam int unsigned STALL_LIMIT = 65535;

    // The case's job with MAX_SWEEPS 0 goes from the whitening phase
    // straight to the output phase, which keeps the run short. Its words
    // are counted but not compared with the model.
    task automatic short_job_start();
        logic [31:0] config_word;
        config_word = u_case.job_config;
        config_word[27:24] = 4'd0;
        configure(u_case.n_noise, u_case.n_cal, config_word, u_case.threshold);
        start_job();
        children += 1;
        fork
            begin
                feed_job(u_case.n_noise, u_case.n_cal);
                children--;
            end
        join_none
    endtask

    task automatic short_job_end(input string label);
        logic [31:0] status;
        int          count;
        wait_idle(limit_us, status);
        feed_stop = 1'b1;
        wait_children();
        feed_stop = 1'b0;
        u_samples.idle();
        count = u_case.k * 32;
        checks++;
        if (st_busy(status) || !st_done(status) || st_error(status) || st_phase(status) != PH_DONE)
            fail($sformatf("%s: STATUS %08h after the job, expected DONE", label, status));
        if (u_cmp.words.size() != count || !u_cmp.lasts[count - 1])
            fail($sformatf("%s: %0d words sent, expected %0d ending with cmp_last",
                           label, u_cmp.words.size(), count));
    endtask

    function automatic int unsigned saturated(input longint value);
        if (value < 0)
            return 0;
        if (value > STALL_LIMIT)
            return STALL_LIMIT;
        return int'(value);
    endfunction

    // A read while the count runs gives the count of one cycle between the
    // request and the answer. The bench counts a stall just before the edge
    // at which the design does, and two cycles of slack below allow for a
    // registered stall condition.
    task automatic expect_running_count(input string label);
        longint      at_request;
        longint      at_answer;
        logic [31:0] data;
        at_request = u_cmp.stall_cycles;
        reg_read(REG_OUT_STALLS, data);
        at_answer = u_cmp.stall_cycles;
        checks++;
        if (data > saturated(at_answer) || data < saturated(at_request - 2))
            fail($sformatf("%s: OUT_STALLS read %08h, the link stalled %0d to %0d cycles",
                           label, data, at_request, at_answer));
        note($sformatf("%s: OUT_STALLS %0d, link stalled %0d to %0d cycles",
                       label, data, at_request, at_answer));
    endtask

    task automatic wait_stalls(input int unsigned count);
        while (u_cmp.stall_cycles < count && job_active)
            @(posedge clk);
    endtask

    // Reset value and refused write, an exact count under random
    // back-pressure, the clear at core reset, saturation on a link held for
    // over 65,535 cycles across a refused START, and the clear at START
    task automatic test_out_stalls();
        logic [31:0] status;

        reg_expect(REG_OUT_STALLS, 32'd0);
        reg_write(REG_OUT_STALLS, 32'h0000_1234, ST_REFUSED);
        reg_expect(REG_OUT_STALLS, 32'd0);

        // Count of a job with random stalls
        u_cmp.ready_percent = 50;
        u_cmp.stall_max     = 24;
        short_job_start();
        short_job_end("random stalls");
        checks++;
        if (u_cmp.stall_cycles == 0 || u_cmp.stall_cycles >= STALL_LIMIT)
            fail($sformatf("random stalls: the link stalled %0d cycles", u_cmp.stall_cycles));
        reg_expect(REG_OUT_STALLS, 32'(u_cmp.stall_cycles));
        reg_write(REG_OUT_STALLS, 32'd0, ST_REFUSED);
        reg_expect(REG_OUT_STALLS, 32'(u_cmp.stall_cycles));
        note($sformatf("random stalls: %0d stall cycles counted by the bench", u_cmp.stall_cycles));

        // Core reset clears it
        reset_core(RESET_MIN_NS);
        wait_ns(CORE_GRACE_NS);
        reg_expect(REG_OUT_STALLS, 32'd0);

        // First word held past saturation, then the rest at full rate
        u_cmp.ready_percent = 0;
        short_job_start();
        wait_phase(PH_OUTPUT, limit_us, status);
        wait_cmp_valid();
        wait_stalls(40000);
        expect_running_count("first word held");
        reg_write(REG_CONTROL, CTRL_START, ST_REFUSED);
        wait_stalls(STALL_LIMIT + 200);
        expect_running_count("first word held past saturation");
        u_cmp.ready_percent = 100;
        short_job_end("long stall");
        checks++;
        if (u_cmp.stall_cycles <= STALL_LIMIT)
            fail($sformatf("long stall: the link stalled only %0d cycles", u_cmp.stall_cycles));
        reg_expect(REG_OUT_STALLS, 32'(STALL_LIMIT));

        // START clears the saturated count. The job gets no sample and is
        // aborted in the noise phase, so it stalls the link in no cycle.
        configure(u_case.n_noise, u_case.n_cal, u_case.job_config, u_case.threshold);
        start_job();
        expect_running_count("right after START");
        reg_write(REG_CONTROL, CTRL_ABORT, ST_OK);
        expect_job_error("abort after START", ERR_ABORT, PH_ERROR);
        job_active = 1'b0;
        reg_expect(REG_OUT_STALLS, 32'd0);
        reg_expect(REG_ID, ID_VALUE);
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        if ($value$plusargs("test=%s", test_name))
            ;
        if ($value$plusargs("case=%s", case_name))
            ;
        if ($value$plusargs("cases=%s", case_list))
            ;
        if ($value$plusargs("seed=%d", seed))
            ;
        if ($value$plusargs("limit_us=%f", limit_us))
            ;
        $timeformat(-9, 1, " ns", 0);
        verbose = $test$plusargs("verbose");
        tb_seed(seed);
        ring_phase = (tb_rand() % 50000) / 1000.0;
        note($sformatf("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns, ring phase %0.3f ns",
                       test_name, seed, clk_period, ring_period, ring_phase));

        power_on();

        if (case_name == "")
            case_name = default_case(test_name);
        if (case_list == "" && test_name == "pivots")
            case_list = "dup_coil,near_dup_coil,quiet_coil,limit_zero";
        if (case_name != "" && !u_case.load(case_name))
            fail($sformatf("case %s could not be loaded", case_name));

        known_test = 1'b0;
        test_go    = 1'b1;
        #1;
        if (!known_test) begin
            fail($sformatf("unknown test %s", test_name));
            finish_run();
        end
    end

    // Case of each test when +case= is not given
    function automatic string default_case(input string test);
        case (test)
            "workload":   return "job_k4";
            "rounds":     return "job_k4";
            "stalls":     return "job_k16";
            "resets":     return "correlated";
            "aborts":     return "sat_accum";
            "pivots":     return "job_k4";
            "out_stalls": return "job_k4";
            default:      return "";
        endcase
    endfunction

    // Each test is a process of its own, so that the simulator's code for
    // one test stays small.

    `define CCE_TB_TEST(NAME, BODY) \
        initial begin \
            while (!test_go) \
                @(posedge test_go); \
            if (test_name == NAME) begin \
                known_test = 1'b1; \
                BODY; \
                finish_run(); \
            end \
        end

    `CCE_TB_TEST("workload",    test_workload())
    `CCE_TB_TEST("stalls",      test_stalls())
    `CCE_TB_TEST("rounds",      test_rounds())
    `CCE_TB_TEST("resets",      test_resets())
    `CCE_TB_TEST("aborts",      test_aborts())
    `CCE_TB_TEST("pivots",      test_pivots(case_list))
    `CCE_TB_TEST("cases",       run_case_list(case_list))
    `CCE_TB_TEST("reset_sweep", test_reset_sweep())
    `CCE_TB_TEST("errors",      test_errors())
    `CCE_TB_TEST("out_stalls",  test_out_stalls())

    `undef CCE_TB_TEST

    task automatic test_errors();
        test_registers();
        test_answer_drift();
        test_start_checks();
        run_case_list("few_noise");
        test_busy_requests();
        test_framing();
    endtask

    task automatic finish_run();
        int unsigned total;
        wait_ns(1000.0);
        total = errors + u_ring.errors + u_cmp.errors;
        note($sformatf("%0d checks, %0d errors (bench %0d, ring %0d, cmp %0d)",
                       checks, total, errors, u_ring.errors, u_cmp.errors));
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Watchdog
    initial begin
        real limit;
        limit = 6000.0;
        if ($value$plusargs("limit_us=%f", limit))
            ;
        #(limit * 1000.0);
        $error("watchdog: run not finished after %0.1f us", limit);
        note($sformatf("at the watchdog: STATUS %08h, samp_valid %b samp_ready %b, %0d beats taken, cmp_valid %b cmp_ready %b, %0d words, ring busy %b",
                       last_status, samp_valid, samp_ready, u_samples.beats_taken,
                       cmp_valid, cmp_ready, u_cmp.words.size(), u_ring.busy));
        $display("BENCH FAIL");
        $finish;
    end

endmodule
