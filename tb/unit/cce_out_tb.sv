// ============================================================================
// cce_out_tb.sv   output unit link, skid buffer and top-K selection
// ============================================================================

module cce_out_tb;

    localparam int DEPTH   = 16;
    localparam int LATENCY = 9;
    localparam int JOBS    = 60;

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
    logic        sel_start;
    logic        sel_valid;
    logic [4:0]  sel_index;
    logic [31:0] sel_value;
    logic        sel_end;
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
        .sel_start   (sel_start),
        .sel_valid   (sel_valid),
        .sel_index   (sel_index),
        .sel_value   (sel_value),
        .sel_end     (sel_end),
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

    int errors;

    // ------------------------------------------------------------------------
    // Output words: reads issued while space is not zero, LATENCY cycles
    // through the datapath, then the link with random cmp_ready
    // ------------------------------------------------------------------------

    logic [32:0] pipeline [LATENCY + 1];
    logic        pipeline_valid [LATENCY + 1];
    logic [32:0] sent [$];
    logic        offered;
    logic        offered_taken;
    logic        abort_seen;
    logic [32:0] offered_word;
    int          ready_density;
    int          words_taken;
    int          stall_cycles;
    int          most_held;
    int          burst_left;
    int          issue_density;
    int          space_checks;
    int          space_errors;

    function automatic int pipeline_busy();
        int busy;
        busy = 0;
        for (int k = 0; k <= LATENCY; k++)
            busy += int'(pipeline_valid[k]);
        return busy;
    endfunction

    // Words held in the buffer and the output register: read, arrived and
    // not yet taken. After a clear the words still in flight are dropped.
    function automatic int space_model();
        int held;
        held = sent.size();
        for (int k = 0; k < LATENCY; k++)
            held -= int'(pipeline_valid[k]);
        if (held < 0)
            held = 0;
        return (DEPTH + 1 - held > LATENCY) ? DEPTH + 1 - held - LATENCY : 0;
    endfunction

    // One cycle: advance the read pipeline, drive cmp_ready, check the link
    task automatic link_cycle(input logic want, input logic [32:0] word, input logic abort, output logic issue);
        @(negedge clk);
        issue = want && (space != 0);
        space_checks++;
        if (int'(space) != space_model()) begin
            if (space_errors < 4)
                $error("space %0d with %0d words read and not taken, expected %0d", space, sent.size(), space_model());
            space_errors++;
            errors++;
        end
        if (space == 0 && pipeline_busy() == 0 && !cmp_valid) begin
            $error("space is zero with the buffer empty and no word in flight");
            errors++;
        end

        // Valid and ready rule, and order
        if (offered && !offered_taken && !abort_seen) begin
            if (!cmp_valid || {cmp_last, cmp_data} !== offered_word) begin
                $error("word withdrawn or changed while not taken: valid %b %h, was %h", cmp_valid, {cmp_last, cmp_data}, offered_word);
                errors++;
            end
        end
        abort_seen = 1'b0;

        for (int k = LATENCY; k > 0; k--) begin
            pipeline[k]       = pipeline[k - 1];
            pipeline_valid[k] = pipeline_valid[k - 1];
        end
        pipeline[0]       = word;
        pipeline_valid[0] = issue;
        if (issue)
            sent.push_back(word);
        word_valid = pipeline_valid[LATENCY];
        {word_last, word_data} = pipeline_valid[LATENCY] ? pipeline[LATENCY] : 33'bx;

        clear     = abort;
        if (ready_density > 0) begin
            cmp_ready = (pick(100) < ready_density);
        end else begin
            // Long stalls after bursts at full rate
            if (burst_left == 0) begin
                cmp_ready  = ~cmp_ready;
                burst_left = cmp_ready ? 1 + pick(60) : 1 + pick(40);
            end
            burst_left--;
        end
        #1;
        offered       = cmp_valid;
        offered_word  = {cmp_last, cmp_data};
        offered_taken = cmp_valid & cmp_ready;
        stall_cycles += int'(cmp_valid & ~cmp_ready);
        if (int'(dut.count) + int'(cmp_valid) > most_held)
            most_held = int'(dut.count) + int'(cmp_valid);
        if (offered_taken) begin
            if (sent.size() == 0) begin
                $error("word %h sent that was never read", offered_word);
                errors++;
            end else if (offered_word !== sent[0]) begin
                $error("word %h, expected %h", offered_word, sent[0]);
                errors++;
                void'(sent.pop_front());
            end else begin
                void'(sent.pop_front());
            end
            words_taken++;
        end
        if (abort) begin
            sent.delete();
            abort_seen = 1'b1;
        end
    endtask

    // A job sends K x 32 words; an abort may cut it
    task automatic output_job(input int rank_count, input logic abort_job, output int cycles);
        int words;
        int issued;
        int abort_at;
        words    = rank_count * 32;
        issued   = 0;
        cycles   = 0;
        abort_at = abort_job ? pick(words) : words + 1;
        while (issued < words || sent.size() != 0) begin
            logic want;
            logic issue;
            logic abort;
            abort = (issued == abort_at);
            want  = !abort && (issued < words) && (pick(100) < issue_density);
            link_cycle(want, {issued == words - 1, next_rand()}, abort, issue);
            cycles++;
            issued += int'(issue);
            if (abort) begin
                // Words in flight arrive after the clear and must be dropped
                for (int k = 0; k < LATENCY + 3; k++) begin
                    link_cycle(1'b0, 'x, 1'b0, issue);
                    if (cmp_valid) begin
                        $error("word offered after a clear");
                        errors++;
                    end
                end
                return;
            end
            if (cycles > 100000) begin
                $error("output job stuck with %0d words left", sent.size());
                errors++;
                return;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Top-K selection against a direct search
    // ------------------------------------------------------------------------

    int selections;
    int ties;

    task automatic select_job(input int rank_count);
        logic [31:0] chosen;
        logic [31:0] value [32];
        int          order [32];
        int          spread;
        chosen = '0;
        for (int rank = 0; rank < rank_count; rank++) begin
            int expect_index;
            int tie_count;
            spread = pick(3) == 0 ? 3 : 1000;
            for (int i = 0; i < 32; i++) begin
                value[i] = pick(4) == 0 ? 32'(int'(pick(spread)) - int'(spread / 2)) : next_rand();
                if (spread == 3)
                    value[i] = 32'(int'(pick(spread)) - 1);
                order[i] = i;
            end
            for (int i = 31; i > 0; i--) begin
                int j;
                int swap;
                j        = pick(i + 1);
                swap     = order[i];
                order[i] = order[j];
                order[j] = swap;
            end

            expect_index = -1;
            tie_count    = 0;
            for (int i = 0; i < 32; i++) begin
                if (!chosen[i]) begin
                    if (expect_index < 0 || $signed(value[i]) > $signed(value[expect_index])) begin
                        expect_index = i;
                    end else if ($signed(value[i]) == $signed(value[expect_index])) begin
                        tie_count++;
                    end
                end
            end
            ties += int'(tie_count != 0);

            // sel_start in the sel_done cycle or later, alone or with the
            // first value, gaps, sel_end with the last value or after it
            if (rank == 0 || pick(2) == 0)
                @(negedge clk);
            clear     = 1'b0;
            sel_start = 1'b1;
            sel_valid = 1'b0;
            sel_end   = 1'b0;
            if (pick(2) == 0) begin
                @(negedge clk);
                sel_start = 1'b0;
            end
            for (int i = 0; i < 32; i++) begin
                while (pick(4) == 0) begin
                    sel_valid = 1'b0;
                    sel_index = 'x;
                    sel_value = 'x;
                    @(negedge clk);
                    sel_start = 1'b0;
                end
                sel_valid = 1'b1;
                sel_index = 5'(order[i]);
                sel_value = value[order[i]];
                sel_end   = (i == 31) && pick(2) == 0;
                @(negedge clk);
                sel_start = 1'b0;
            end
            sel_valid = 1'b0;
            sel_index = 'x;
            sel_value = 'x;
            if (!sel_end) begin
                repeat (pick(3))
                    @(negedge clk);
                sel_end = 1'b1;
                @(negedge clk);
            end
            sel_end = 1'b0;
            if (sel_done !== 1'b1 || sel_best !== 5'(expect_index)) begin
                $error("rank %0d: sel_done %b sel_best %0d, expected %0d", rank, sel_done, sel_best, expect_index);
                errors++;
            end
            chosen[expect_index] = 1'b1;
            selections++;
        end
    endtask

    // sel_done is one cycle long and sel_best holds between passes
    logic       done_before;
    logic [4:0] best_before;

    always @(negedge clk) begin
        if (rst_n && done_before && (sel_done !== 1'b0 || sel_best !== best_before)) begin
            $error("sel_done %b sel_best %0d in the cycle after sel_done", sel_done, sel_best);
            errors++;
        end
        done_before = sel_done;
        best_before = sel_best;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int unsigned seed;
        int          cycles;
        logic        unused;
        if (!$value$plusargs("seed=%d", seed))
            seed = $urandom;
        rand_state = (seed * 32'h9e37_79b9) ^ 32'h5bd1_e995;
        if (rand_state == 0)
            rand_state = 1;
        $display("cce_out_tb: seed %0d", seed);

        errors        = 0;
        words_taken   = 0;
        stall_cycles  = 0;
        most_held     = 0;
        burst_left    = 0;
        issue_density = 100;
        space_checks  = 0;
        space_errors  = 0;
        selections    = 0;
        ties          = 0;
        offered       = 1'b0;
        offered_taken = 1'b0;
        abort_seen    = 1'b0;
        ready_density = 100;
        for (int k = 0; k <= LATENCY; k++)
            pipeline_valid[k] = 1'b0;

        rst_n      = 1'b0;
        word_valid = 1'b0;
        word_data  = '0;
        word_last  = 1'b0;
        clear      = 1'b0;
        cmp_ready  = 1'b0;
        sel_start  = 1'b0;
        sel_valid  = 1'b0;
        sel_index  = '0;
        sel_value  = '0;
        sel_end    = 1'b0;
        repeat (3) begin
            @(negedge clk);
            if (cmp_valid !== 1'b0 || sel_done !== 1'b0) begin
                $error("cmp_valid or sel_done high in reset");
                errors++;
            end
        end
        rst_n = 1'b1;
        @(negedge clk);

        // Full rate: one word a cycle once the pipeline is full
        output_job(16, 1'b0, cycles);
        if (cycles > 16 * 32 + LATENCY + 4) begin
            $error("full-rate job took %0d cycles for %0d words", cycles, 16 * 32);
            errors++;
        end
        $display("cce_out_tb: K = 16 at full rate in %0d cycles", cycles);

        for (int job = 0; job < JOBS; job++) begin
            int rank_count;
            rank_count = 4 + pick(13);
            case (pick(5))
                0:       ready_density = 100;
                1:       ready_density = 50;
                2:       ready_density = 10;
                3:       ready_density = 0;
                default: ready_density = 1 + pick(99);
            endcase
            issue_density = pick(2) == 0 ? 100 : 50 + pick(50);
            link_cycle(1'b0, 'x, 1'b1, unused);
            select_job(rank_count);
            output_job(rank_count, pick(6) == 0, cycles);
        end

        repeat (4)
            link_cycle(1'b0, 'x, 1'b0, unused);
        if (sent.size() != 0) begin
            $error("%0d words never sent", sent.size());
            errors++;
        end
        if (ties == 0 || stall_cycles == 0 || most_held != DEPTH + 1) begin
            $error("ties %0d, stalls %0d, most words held %0d: a case was not reached", ties, stall_cycles, most_held);
            errors++;
        end
        $display("cce_out_tb: %0d words taken, %0d stall cycles, at most %0d words held", words_taken, stall_cycles, most_held);
        $display("cce_out_tb: space checked in %0d cycles, %0d wrong", space_checks, space_errors);
        $display("cce_out_tb: %0d selections, %0d with ties, %0d errors", selections, ties, errors);
        if (errors != 0)
            $fatal(1, "cce_out_tb: FAIL");
        $display("cce_out_tb: PASS");
        $finish;
    end

endmodule
