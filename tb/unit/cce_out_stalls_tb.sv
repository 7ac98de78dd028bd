// ============================================================================
// cce_out_stalls_tb.sv   output unit stall counter against a model
// ============================================================================

module cce_out_stalls_tb;

    localparam int          DEPTH   = 16;
    localparam int          LATENCY = 9;
    localparam int          JOBS    = 24;
    localparam logic [15:0] FULL    = 16'hFFFF;

    // ------------------------------------------------------------------------
    // Clock, gate and device
    // ------------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic        unit_clk;
    logic        unit_enable;
    logic        gate_open;
    logic        word_valid;
    logic [31:0] word_data;
    logic        word_last;
    logic [4:0]  space;
    logic        clear;
    logic        cmp_valid;
    logic        cmp_last;
    logic [31:0] cmp_data;
    logic        cmp_ready;
    logic        start;
    logic [15:0] stall_count;
    logic [4:0]  sel_best;
    logic        sel_done;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    always_latch begin
        if (!clk)
            gate_open = unit_enable;
    end

    assign unit_clk = clk & gate_open;

    cce_out #(
        .DEPTH   (DEPTH),
        .LATENCY (LATENCY)
    ) dut (
        .clk         (unit_clk),
        .root_clk    (clk),
        .rst_n       (rst_n),
        .unit_enable (unit_enable),
        .word_valid  (word_valid),
        .word_data   (word_data),
        .word_last   (word_last),
        .space       (space),
        .clear       (clear),
        .cmp_valid   (cmp_valid),
        .cmp_last    (cmp_last),
        .cmp_data    (cmp_data),
        .cmp_ready   (cmp_ready),
        .start       (start),
        .stall_count (stall_count),
        .sel_start   (1'b0),
        .sel_valid   (1'b0),
        .sel_index   (5'd0),
        .sel_value   (32'd0),
        .sel_end     (1'b0),
        .sel_best    (sel_best),
        .sel_done    (sel_done)
    );

    // ------------------------------------------------------------------------
    // Random source
    // ------------------------------------------------------------------------

    int unsigned rand_state;

    function automatic int unsigned next_rand();
        rand_state = rand_state ^ (rand_state << 13);
        rand_state = rand_state ^ (rand_state >> 17);
        rand_state = rand_state ^ (rand_state << 5);
        return rand_state;
    endfunction

    function automatic int unsigned pick(input int unsigned count);
        return next_rand() % count;
    endfunction

    // ------------------------------------------------------------------------
    // Model and checks
    // ------------------------------------------------------------------------

    // The model counts the edge at which cmp_valid is high and cmp_ready
    // low. A count one edge late is also taken, because the specification
    // fixes the count of a job and not the cycle at which a stall shows.
    logic [15:0] model;
    logic [15:0] model_before;
    int          errors;
    int          cycles;
    int          exact_cycles;
    int          late_cycles;
    int          stall_edges;
    int          idle_low_edges;
    int          transfer_edges;
    int          full_edges;
    int          clears_counted;
    int          starts_counted;
    int          resets_counted;

    function automatic logic [15:0] next_count(input logic [15:0] count);
        if (!rst_n || start)
            return 16'd0;
        if (cmp_valid && !cmp_ready && count != FULL)
            return count + 16'd1;
        return count;
    endfunction

    // Compare the count of the edge just passed
    task automatic check_count();
        if ($isunknown(stall_count)) begin
            $error("cycle %0d: stall_count %h has unknown bits", cycles, stall_count);
            errors++;
        end else if (stall_count === model) begin
            exact_cycles++;
        end else if (stall_count === model_before) begin
            late_cycles++;
        end else begin
            if (errors < 20)
                $error("cycle %0d: stall_count %0d, model %0d (one edge before %0d)",
                       cycles, stall_count, model, model_before);
            errors++;
        end
    endtask

    // One cycle: check, drive at the falling edge, predict the next edge
    task automatic link_cycle(input logic want, input logic ready,
                              input logic start_pulse, input logic clear_pulse);
        @(negedge clk);
        check_count();
        cycles++;
        word_valid = want && (space != 0) && !clear_pulse;
        word_data  = next_rand();
        word_last  = 1'b0;
        cmp_ready  = ready;
        start      = start_pulse;
        clear      = clear_pulse;
        #1;
        stall_edges    += int'(cmp_valid && !cmp_ready);
        idle_low_edges += int'(!cmp_valid && !cmp_ready);
        transfer_edges += int'(cmp_valid && cmp_ready);
        full_edges     += int'(cmp_valid && !cmp_ready && model == FULL);
        if (clear_pulse && model != 0)
            clears_counted++;
        if (start_pulse && model != 0)
            starts_counted++;
        model_before = model;
        model        = next_count(model);
    endtask

    // Drain the buffer at full rate, until no word is offered for longer
    // than a read takes to arrive
    task automatic drain();
        int guard;
        int quiet;
        guard = 0;
        quiet = 0;
        while (quiet < LATENCY + 2 && guard < 1000) begin
            link_cycle(1'b0, 1'b1, 1'b0, 1'b0);
            quiet = cmp_valid ? 0 : quiet + 1;
            guard++;
        end
        if (guard == 1000) begin
            $error("buffer not drained");
            errors++;
        end
        repeat (2)
            link_cycle(1'b0, pick(2), 1'b0, 1'b0);
    endtask

    // A job: START with the link idle, then words with random gaps and a
    // random cmp_ready, which also toggles while no word is offered
    task automatic stall_job(input int words, input int ready_percent, input bit cut);
        int sent;
        int cut_at;
        link_cycle(1'b0, pick(2), 1'b1, 1'b0);
        sent   = 0;
        cut_at = cut ? pick(words) : words + 1;
        while (sent < words) begin
            logic want;
            if (sent == cut_at) begin
                link_cycle(1'b0, 1'b0, 1'b0, 1'b1);
                repeat (LATENCY + 2)
                    link_cycle(1'b0, pick(2), 1'b0, 1'b0);
                return;
            end
            want = pick(100) < 70;
            if (want && space != 0)
                sent++;
            link_cycle(want, pick(100) < ready_percent, 1'b0, 1'b0);
        end
        drain();
    endtask

    // One word held for the given number of edges, then drained
    task automatic held_word(input int edges);
        link_cycle(1'b1, 1'b0, 1'b0, 1'b0);
        while (!cmp_valid)
            link_cycle(1'b0, 1'b0, 1'b0, 1'b0);
        repeat (edges)
            link_cycle(1'b0, 1'b0, 1'b0, 1'b0);
    endtask

    // Point of the sequence at which the model must hold a given count; the
    // device is compared with the model in every cycle
    task automatic expect_model(input string label, input logic [15:0] expected);
        if (model !== expected) begin
            $error("%s: the model counts %0d, the sequence meant %0d", label, model, expected);
            errors++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rand_state = (seed * 32'h9e37_79b9) ^ 32'h5bd1_e995;
        if (rand_state == 0)
            rand_state = 1;
        $display("cce_out_stalls_tb: seed %0d", seed);

        errors         = 0;
        cycles         = 0;
        exact_cycles   = 0;
        late_cycles    = 0;
        stall_edges    = 0;
        idle_low_edges = 0;
        transfer_edges = 0;
        full_edges     = 0;
        clears_counted = 0;
        starts_counted = 0;
        resets_counted = 0;
        model          = 16'd0;
        model_before   = 16'd0;

        rst_n      = 1'b0;
        word_valid = 1'b0;
        word_data  = '0;
        word_last  = 1'b0;
        clear      = 1'b0;
        cmp_ready  = 1'b0;
        start      = 1'b0;
        repeat (3)
            @(negedge clk);
        if (stall_count !== 16'd0) begin
            $error("stall_count %h in reset", stall_count);
            errors++;
        end
        rst_n = 1'b1;

        // Jobs under random back-pressure, some cut by a clear
        for (int job = 0; job < JOBS; job++) begin
            int percent;
            int words;
            bit cut;
            case (pick(4))
                0:       percent = 2;
                1:       percent = 100;
                default: percent = 1 + pick(99);
            endcase
            // One pick a statement, because simulators evaluate a call's
            // arguments in different orders and the seed must mean one job.
            words = 32 * (4 + pick(13));
            cut   = pick(4) == 0;
            stall_job(words, percent, cut);
        end

        // Up to saturation and past it, across a clear
        stall_job(64, 30, 1'b0);
        link_cycle(1'b0, 1'b0, 1'b1, 1'b0);
        held_word(int'(FULL) - 3);
        expect_model("two stalls short of saturation", FULL - 16'd2);
        link_cycle(1'b0, 1'b0, 1'b0, 1'b0);
        expect_model("one stall short of saturation", FULL - 16'd1);
        link_cycle(1'b0, 1'b0, 1'b0, 1'b0);
        expect_model("at saturation", FULL);
        repeat (500)
            link_cycle(1'b0, 1'b0, 1'b0, 1'b0);
        link_cycle(1'b0, 1'b0, 1'b0, 1'b1);
        repeat (LATENCY + 2)
            link_cycle(1'b0, 1'b0, 1'b0, 1'b0);
        held_word(2000);
        drain();
        expect_model("held at saturation across a clear and more stalls", FULL);

        // START clears a saturated count, a reset clears any count
        stall_job(128, 40, 1'b0);
        if (model == 0 || model == FULL) begin
            $error("job after saturation counted %0d stalls", model);
            errors++;
        end
        @(negedge clk);
        check_count();
        rst_n = 1'b0;
        if (model != 0)
            resets_counted++;
        model_before = model;
        model        = 16'd0;
        @(negedge clk);
        if (stall_count !== 16'd0) begin
            $error("stall_count %0d in reset after a count", stall_count);
            errors++;
        end
        model_before = 16'd0;
        rst_n = 1'b1;
        stall_job(64, 50, 1'b0);

        if (stall_edges == 0 || idle_low_edges == 0 || transfer_edges == 0 || full_edges < 2000 ||
            clears_counted == 0 || starts_counted < 2 || resets_counted == 0) begin
            $error("a case was not reached: %0d stall edges, %0d idle edges with cmp_ready low, %0d transfers, %0d stalls at saturation, %0d clears and %0d starts over a count, %0d resets",
                   stall_edges, idle_low_edges, transfer_edges, full_edges, clears_counted,
                   starts_counted, resets_counted);
            errors++;
        end
        $display("cce_out_stalls_tb: %0d cycles, %0d stall edges, %0d idle edges with cmp_ready low, %0d transfers, %0d stalls at saturation",
                 cycles, stall_edges, idle_low_edges, transfer_edges, full_edges);
        $display("cce_out_stalls_tb: %0d clears and %0d starts over a count; count as the model %0d cycles, one edge late %0d",
                 clears_counted, starts_counted, exact_cycles, late_cycles);
        $display("cce_out_stalls_tb: %0d errors", errors);
        if (errors != 0)
            $fatal(1, "cce_out_stalls_tb: FAIL");
        $display("cce_out_stalls_tb: PASS");
        $finish;
    end

endmodule
