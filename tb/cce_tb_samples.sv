// ============================================================================
// cce_tb_samples.sv   sample link driver with random gaps
// ============================================================================

module cce_tb_samples (
    input  logic        clk,
    output logic        samp_valid,
    output logic        samp_last,
    output logic [63:0] samp_data,
    input  logic        samp_ready
);

    import cce_tb_pkg::*;

    // Settings
    int unsigned gap_percent   = 0;
    int unsigned gap_max       = 8;
    real         sample_offset = 5.4;

    // Counters
    longint unsigned cycle           = 0;
    longint unsigned beats_taken     = 0;
    longint unsigned vectors_taken   = 0;
    longint unsigned last_taken_cycle [$];
    longint unsigned first_beat_cycle = 0;

    longint unsigned idle_cycles  = 0;
    longint unsigned stall_cycles = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Link occupancy just before each rising edge
    always @(negedge clk) begin
        #(sample_offset);
        if (samp_valid !== 1'b1)
            idle_cycles++;
        else if (samp_ready !== 1'b1)
            stall_cycles++;
    end

    initial begin
        real period;
        samp_valid = 1'b0;
        samp_last  = 1'b0;
        samp_data  = 64'd0;
        period     = 12.5;
        if ($value$plusargs("period_ns=%f", period))
            ;
        sample_offset = period * 3.0 / 8.0;
    end

    // Random start state before the first reset
    task automatic scramble();
        samp_valid = tb_rand() % 2;
        samp_last  = tb_rand() % 2;
        samp_data  = {tb_rand(), tb_rand()};
    endtask

    task automatic idle();
        @(negedge clk);
        samp_valid = 1'b0;
        samp_last  = 1'b0;
        samp_data  = {tb_rand(), tb_rand()};
    endtask

    task automatic clear_counters();
        beats_taken   = 0;
        vectors_taken = 0;
        idle_cycles   = 0;
        stall_cycles  = 0;
        last_taken_cycle.delete();
    endtask

    // One beat, held until taken. Returns 0 when max_wait cycles pass
    // without samp_ready. Inputs change at the falling edge and the
    // handshake is judged just before the rising edge. A single server
    // process does the work, because Verilator copies a task's body into
    // every caller.
    bit              request_valid = 1'b0;
    bit              request_done  = 1'b0;
    logic [63:0]     request_data;
    logic            request_last;
    int              request_wait;
    bit              answer_taken;

    task automatic send_beat(input logic [63:0] data, input logic last,
                             input int max_wait, output bit taken);
        request_data  = data;
        request_last  = last;
        request_wait  = max_wait;
        request_done  = 1'b0;
        request_valid = 1'b1;
        while (!request_done)
            @(posedge request_done);
        request_done = 1'b0;
        taken = answer_taken;
    endtask

    initial begin : server
        int waited;
        int gap;
        bit taken;

        forever begin
            while (!request_valid)
                @(posedge request_valid);
            request_valid = 1'b0;

            if (gap_percent != 0 && (tb_rand() % 100) < gap_percent) begin
                gap = 1 + tb_rand() % gap_max;
                repeat (gap) begin
                    @(negedge clk);
                    samp_valid = 1'b0;
                    samp_last  = 1'(tb_rand());
                    samp_data  = {tb_rand(), tb_rand()};
                end
            end

            @(negedge clk);
            samp_valid = 1'b1;
            samp_last  = request_last;
            samp_data  = request_data;
            waited     = 0;
            taken      = 1'b0;
            forever begin
                #(sample_offset);
                if (samp_ready === 1'b1) begin
                    taken = 1'b1;
                    break;
                end
                waited++;
                if (waited >= request_wait)
                    break;
                @(negedge clk);
            end

            // Valid drops 1 ps after the taking edge, so that a caller that
            // pauses never repeats a beat, and rises again at the next
            // falling edge if another beat follows. Changing it at the edge
            // itself would race the design's gated flops.
            if (!taken) begin
                samp_valid = 1'b0;
            end else begin
                @(posedge clk);
                #0.001;
                samp_valid = 1'b0;
                samp_last  = 1'b0;
                if (beats_taken == 0)
                    first_beat_cycle = cycle;
                beats_taken++;
                if (request_last) begin
                    vectors_taken++;
                    last_taken_cycle.push_back(cycle);
                end
            end
            answer_taken = taken;
            request_done = 1'b1;
        end
    end

    // A beat offered once for exactly one cycle, taken or not
    task automatic offer_beat(input logic [63:0] data, input logic last,
                              output bit taken);
        @(negedge clk);
        samp_valid = 1'b1;
        samp_last  = last;
        samp_data  = data;
        #(sample_offset);
        taken = (samp_ready === 1'b1);
        @(negedge clk);
        samp_valid = 1'b0;
        samp_last  = 1'b0;
    endtask

    // Mean cycles between accepted vectors, leaving out the first skip
    function automatic longint unsigned vector_interval(input int skip, input int count);
        if (count > last_taken_cycle.size())
            count = last_taken_cycle.size();
        if (count < skip + 2)
            return 0;
        return (last_taken_cycle[count-1] - last_taken_cycle[skip] + count - 2 - skip) /
               (count - 1 - skip);
    endfunction

endmodule
