// ============================================================================
// cce_ingest_tb.sv   sample ingest framing, store and read ports
// ============================================================================

module cce_ingest_tb;

    localparam int PORTS   = 4;
    localparam int VECTORS = 600;

    // ------------------------------------------------------------------------
    // Clock, gate and device
    // ------------------------------------------------------------------------

    logic                clk;
    logic                rst_n;
    logic                store_clk;
    logic                store_enable;
    logic                gate_open;
    logic                samp_valid;
    logic                samp_last;
    logic [63:0]         samp_data;
    logic                samp_ready;
    logic                take;
    logic                clear;
    logic                vec_ready;
    logic                vec_release;
    logic [PORTS*5-1:0]  rd_coil;
    logic [PORTS*32-1:0] rd_sample;
    logic                frame_error;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    always_latch begin
        if (!clk)
            gate_open = store_enable;
    end

    assign store_clk = clk & gate_open;

    cce_ingest #(
        .PORTS (PORTS)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (1'b0),
        .store_clk    (store_clk),
        .store_enable (store_enable),
        .samp_valid   (samp_valid),
        .samp_last    (samp_last),
        .samp_data    (samp_data),
        .samp_ready   (samp_ready),
        .take         (take),
        .clear        (clear),
        .vec_ready    (vec_ready),
        .vec_release  (vec_release),
        .rd_coil      (rd_coil),
        .rd_sample    (rd_sample),
        .frame_error  (frame_error)
    );

    // ------------------------------------------------------------------------
    // Gated registers against their ungated behaviour
    // ------------------------------------------------------------------------

    // The read ports must match a register loaded on every edge, and the
    // write staging must hold across every edge with its gate closed.
    logic [PORTS*32-1:0] read_every_edge;
    logic [68:0]         write_held;
    logic                write_closed;
    int                  read_compares;
    int                  write_holds;
    int                  gate_errors;

    always @(posedge clk) begin
        for (int p = 0; p < PORTS; p++)
            read_every_edge[p * 32 +: 32] <= dut.sample[dut.read_half][rd_coil[p * 5 +: 5]];
        write_closed <= ~(dut.accept & dut.keep_beat);
        write_held   <= {dut.write_target, dut.write_beat, dut.write_data};
    end

    always @(negedge clk) begin
        if (rst_n) begin
            if (!$isunknown(read_every_edge)) begin
                read_compares++;
                if (rd_sample !== read_every_edge) begin
                    $error("read ports %h, ungated %h", rd_sample, read_every_edge);
                    gate_errors++;
                end
            end
            if (write_closed === 1'b1) begin
                write_holds++;
                if ({dut.write_target, dut.write_beat, dut.write_data} !== write_held) begin
                    $error("write staging changed with its gate closed");
                    gate_errors++;
                end
            end
        end
    end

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
    // Expected behaviour, by the framing rules
    // ------------------------------------------------------------------------

    typedef logic [31:0] vector_t [32];

    vector_t     stored [$];
    vector_t     building;
    int          position;
    logic        lost;
    logic        storing;
    logic        error_due;
    int          errors;
    int          completed;
    int          read_vectors;
    int          framing_errors;
    int          early_count;
    int          late_count;
    int          dropped;
    int          stalls;
    int          mid_clears;

    task automatic model_beat(input logic last, input logic [63:0] data);
        logic violation;
        if (lost) begin
            if (last) begin
                lost     = 1'b0;
                position = 0;
            end
            return;
        end
        if (position == 0)
            storing = take & ~clear;
        else
            storing = storing & take & ~clear;
        violation = (last && position != 15) || (!last && position == 15);
        if (violation) begin
            error_due = take;
            framing_errors += int'(take);
            early_count += int'(last);
            late_count += int'(!last);
            dropped += int'(storing);
            storing  = 1'b0;
            lost     = ~last;
            position = 0;
            return;
        end
        building[2 * position]     = data[31:0];
        building[2 * position + 1] = data[63:32];
        if (last) begin
            if (storing) begin
                stored.push_back(building);
                completed++;
            end
            storing  = 1'b0;
            position = 0;
        end else begin
            position++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Source: vectors with gaps, wrong samp_last now and then
    // ------------------------------------------------------------------------

    int          beat_index;
    int          beat_count;
    logic        wrong_frames;
    logic        accept_seen;

    task automatic next_beat();
        if (beat_index == beat_count) begin
            beat_index = 0;
            beat_count = 16;
            if (wrong_frames) begin
                case (pick(40))
                    0:       beat_count = 1 + pick(15);
                    1:       beat_count = 17 + pick(8);
                    default: beat_count = 16;
                endcase
            end
        end
        samp_data  = {next_rand(), next_rand()};
        samp_last  = (beat_index == beat_count - 1);
        beat_index++;
    endtask

    // ------------------------------------------------------------------------
    // Sink: reads every coil in a random order, then releases
    // ------------------------------------------------------------------------

    logic [31:0] read_expected [PORTS];
    logic        read_pending [PORTS];
    logic [31:0] coils_left;
    int          release_wait;
    int          sink_speed;
    int          source_gaps;

    // ------------------------------------------------------------------------
    // Cycle loop
    // ------------------------------------------------------------------------

    int          cycles;
    int          take_low;
    int          clears;

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = $urandom;
        rand_state = (seed * 32'h9e37_79b9) ^ 32'h5bd1_e995;
        if (rand_state == 0)
            rand_state = 1;
        $display("cce_ingest_tb: seed %0d", seed);

        errors         = 0;
        gate_errors    = 0;
        read_compares  = 0;
        write_holds    = 0;
        completed      = 0;
        read_vectors   = 0;
        framing_errors = 0;
        dropped        = 0;
        early_count    = 0;
        late_count     = 0;
        stalls         = 0;
        mid_clears     = 0;
        position       = 0;
        lost           = 1'b0;
        storing        = 1'b0;
        error_due      = 1'b0;
        beat_index     = 0;
        beat_count     = 0;
        wrong_frames   = 1'b0;
        accept_seen    = 1'b0;
        coils_left     = '1;
        release_wait   = 0;
        sink_speed     = 2;
        source_gaps    = 5;
        take_low       = 0;
        clears         = 0;
        for (int p = 0; p < PORTS; p++)
            read_pending[p] = 1'b0;

        rst_n       = 1'b0;
        samp_valid  = 1'b0;
        samp_last   = 1'b0;
        samp_data   = '0;
        take        = 1'b0;
        clear       = 1'b0;
        vec_release = 1'b0;
        rd_coil     = '0;

        // In reset the link is not ready
        repeat (3) begin
            @(negedge clk);
            if (samp_ready !== 1'b0) begin
                $error("samp_ready high in reset");
                errors++;
            end
        end
        rst_n = 1'b1;
        next_beat();

        for (cycles = 0; completed < VECTORS && cycles < 200000; cycles++) begin
            logic expect_ready;
            logic accept;

            @(negedge clk);

            // Results of the edge just passed
            if (frame_error !== error_due) begin
                $error("cycle %0d: frame_error %b, expected %b", cycles, frame_error, error_due);
                errors++;
            end
            error_due = 1'b0;
            for (int p = 0; p < PORTS; p++) begin
                if (read_pending[p] && rd_sample[p * 32 +: 32] !== read_expected[p]) begin
                    $error("port %0d read %h, expected %h", p, rd_sample[p * 32 +: 32], read_expected[p]);
                    errors++;
                end
                read_pending[p] = 1'b0;
            end
            if (vec_ready && stored.size() == 0) begin
                $error("vec_ready with no vector stored");
                errors++;
            end

            // Phase of the test
            wrong_frames = (completed > 100);
            if (completed > 200 && completed < 260)
                sink_speed = 12;
            else
                sink_speed = 2;
            source_gaps = (completed > 300 && completed < 450) ? 2 : 5;

            // take and clear
            clear = 1'b0;
            if (take_low > 0) begin
                take_low--;
                take = (take_low == 0);
            end else if (completed > 40 && pick(600) == 0) begin
                take_low = pick(2) == 0 ? 1 : 1 + pick(40);
                take = 1'b0;
            end else begin
                take = 1'b1;
            end
            if (completed > 60 && pick(900) == 0) begin
                clear = 1'b1;
                clears++;
            end

            // Source: a beat is held until it is taken
            if (accept_seen)
                next_beat();
            if (!samp_valid || accept_seen)
                samp_valid = (pick(source_gaps) != 0);

            // Sink
            vec_release = 1'b0;
            rd_coil     = 'x;
            if (vec_ready && !clear && stored.size() != 0) begin
                if (coils_left == 0) begin
                    if (release_wait == 0) begin
                        vec_release = 1'b1;
                    end else begin
                        release_wait--;
                    end
                end else if (pick(sink_speed) == 0) begin
                    for (int p = 0; p < PORTS; p++) begin
                        logic [4:0] coil;
                        coil = 5'(pick(32));
                        if (pick(2) == 0) begin
                            for (int k = 0; k < 32; k++) begin
                                if (coils_left[5'(coil + k)]) begin
                                    coil = 5'(coil + k);
                                    break;
                                end
                            end
                        end
                        rd_coil[p * 5 +: 5] = coil;
                        coils_left[coil]    = 1'b0;
                        read_expected[p]    = stored[0][coil];
                        read_pending[p]     = 1'b1;
                    end
                    if (coils_left == 0)
                        release_wait = pick(3) == 0 ? pick(sink_speed * 4) : 0;
                end
            end

            #1;

            // The link is ready unless a phase takes vectors and both halves wait
            expect_ready = ~take | (stored.size() < 2);
            if (samp_ready !== expect_ready) begin
                $error("samp_ready %b, expected %b with %0d vectors stored", samp_ready, expect_ready, stored.size());
                errors++;
            end

            stalls += int'(take & ~samp_ready);
            mid_clears += int'(clear & storing & (position != 0));
            accept = samp_valid & samp_ready;
            accept_seen = accept;
            if (accept)
                model_beat(samp_last, samp_data);
            if (!accept && (clear || !take))
                storing = 1'b0;
            if (vec_release) begin
                void'(stored.pop_front());
                read_vectors++;
                coils_left = '1;
            end
            if (clear) begin
                stored.delete();
                coils_left   = '1;
                release_wait = 0;
                for (int p = 0; p < PORTS; p++)
                    read_pending[p] = 1'b0;
            end

        end

        if (completed < VECTORS) begin
            $error("only %0d vectors completed", completed);
            errors++;
        end
        $display("cce_ingest_tb: %0d read port compares, %0d closed write edges checked", read_compares, write_holds);
        errors += gate_errors;
        if (read_compares == 0 || write_holds == 0) begin
            $error("gated registers not checked");
            errors++;
        end
        if (early_count == 0 || late_count == 0 || mid_clears == 0 || dropped == 0 || stalls == 0) begin
            $error("a case was not reached");
            errors++;
        end
        $display("cce_ingest_tb: %0d cycles, %0d vectors stored, %0d read, %0d stall cycles", cycles, completed, read_vectors, stalls);
        $display("cce_ingest_tb: %0d early and %0d late samp_last, %0d partial vectors dropped, %0d clears, %0d of them mid-vector",
                 early_count, late_count, dropped, clears, mid_clears);
        $display("cce_ingest_tb: %0d errors", errors);
        if (errors != 0)
            $fatal(1, "cce_ingest_tb: FAIL");
        $display("cce_ingest_tb: PASS");
        $finish;
    end

endmodule
