// ============================================================================
// cce_pivot_tb.sv   pivot unit against the model's pivot function
// ============================================================================

module cce_pivot_tb;

    localparam int DEPTH       = 8192;
    localparam int MAX_LATENCY = 110;
    localparam int SHOWN       = 10;

    logic        clk;
    logic        rst_n;
    logic        unit_enable;
    logic        idle_enable;
    logic        start;
    logic        op_rsqrt;
    logic [31:0] app;
    logic [31:0] aqq;
    logic [63:0] apq;
    logic        busy;
    logic        done;
    logic [35:0] coef_c;
    logic [35:0] coef_s;
    logic [31:0] diag_p;
    logic [31:0] diag_q;
    logic [31:0] mag;
    logic        sat;
    logic [17:0] rsq_mant;
    logic [5:0]  rsq_shift;
    logic        rsq_bad;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // The sequencer keeps the unit's gate open while it is busy and around
    // each start. Between operations the gate opens at random, which must
    // leave every result as it was.
    assign unit_enable = busy | start | idle_enable;

    cce_pivot dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .unit_enable (unit_enable),
        .test_enable (1'b0),
        .start     (start),
        .op_rsqrt  (op_rsqrt),
        .app       (app),
        .aqq       (aqq),
        .apq       (apq),
        .busy      (busy),
        .done      (done),
        .coef_c    (coef_c),
        .coef_s    (coef_s),
        .diag_p    (diag_p),
        .diag_q    (diag_q),
        .mag       (mag),
        .sat       (sat),
        .rsq_mant  (rsq_mant),
        .rsq_shift (rsq_shift),
        .rsq_bad   (rsq_bad)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [343:0] vectors [DEPTH];

    function automatic logic [3:0] op_of(input logic [343:0] v);
        return v[343:340];
    endfunction

    // ------------------------------------------------------------------------
    // Random source
    // ------------------------------------------------------------------------

    int unsigned rand_state;

    function automatic int unsigned next_rand();
        rand_state = rand_state * 32'd1664525 + 32'd1013904223;
        return rand_state;
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int errors;
    int checked_rotations;
    int checked_roots;
    int checked_clamps;
    int longest_rotation;
    int longest_root;

    task automatic mismatch(input int index, input string what, input logic [63:0] got,
                            input logic [63:0] want);
        errors++;
        if (errors <= SHOWN)
            $display("MISMATCH vector %0d %s: got %h, expected %h", index, what, got, want);
    endtask

    logic [200:0] rotation_held;
    logic [24:0]  root_held;
    logic         rotation_seen;
    logic         root_seen;

    task automatic run_vector(input int index, input logic [343:0] v);
        int cycles;
        int busy_start;
        logic [200:0] rotation_now;

        op_rsqrt = op_of(v) == 4'd1;
        app      = v[339:308];
        aqq      = v[307:276];
        apq      = {v[275:244], v[243:212]};
        start    = 1'b1;
        @(negedge clk);
        start = 1'b0;

        // Operands change after start, since the unit samples them then
        app = next_rand();
        aqq = next_rand();
        apq = {next_rand(), next_rand()};

        // A start of either kind comes in a random one of the first 80
        // cycles of every operation, and is ignored while busy
        busy_start = 1 + next_rand() % 80;
        cycles = 1;
        while (!done && cycles <= MAX_LATENCY) begin
            start = (cycles == busy_start);
            op_rsqrt = next_rand() % 2 == 1;
            @(negedge clk);
            cycles++;
        end
        start = 1'b0;
        if (!done) begin
            errors++;
            $display("MISMATCH vector %0d: no done within %0d cycles", index, MAX_LATENCY);
            return;
        end

        rotation_now = {coef_c, coef_s, diag_p, diag_q, mag, sat};
        if (op_of(v) == 4'd1) begin
            checked_roots++;
            if (cycles > longest_root)
                longest_root = cycles;
            if (rsq_mant !== v[43:26])
                mismatch(index, "rsq_mant", 64'(rsq_mant), 64'(v[43:26]));
            if (rsq_shift !== v[25:20])
                mismatch(index, "rsq_shift", 64'(rsq_shift), 64'(v[25:20]));
            if (rsq_bad !== v[16])
                mismatch(index, "rsq_bad", 64'(rsq_bad), 64'(v[16]));
            if (rotation_seen && rotation_now !== rotation_held)
                mismatch(index, "rotation results changed by a reciprocal", 64'(rotation_now[63:0]),
                         64'(rotation_held[63:0]));
            root_held = {rsq_mant, rsq_shift, rsq_bad};
            root_seen = 1'b1;
        end else begin
            checked_rotations++;
            if (cycles > longest_rotation)
                longest_rotation = cycles;
            if (coef_c !== v[211:176])
                mismatch(index, "coef_c", 64'(coef_c), 64'(v[211:176]));
            if (coef_s !== v[175:140])
                mismatch(index, "coef_s", 64'(coef_s), 64'(v[175:140]));
            if (diag_p !== v[139:108])
                mismatch(index, "diag_p", 64'(diag_p), 64'(v[139:108]));
            if (diag_q !== v[107:76])
                mismatch(index, "diag_q", 64'(diag_q), 64'(v[107:76]));
            if (mag !== v[75:44])
                mismatch(index, "mag", 64'(mag), 64'(v[75:44]));
            if (sat !== v[0])
                mismatch(index, "sat", 64'(sat), 64'(v[0]));
            if (v[0])
                checked_clamps++;
            if (root_seen && {rsq_mant, rsq_shift, rsq_bad} !== root_held)
                mismatch(index, "reciprocal results changed by a rotation",
                         64'({rsq_mant, rsq_shift, rsq_bad}), 64'(root_held));
            rotation_held = rotation_now;
            rotation_seen = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    string path;
    int    seed;
    int    index;
    int    gap;

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            path = "build/pivot/pivot_vectors.hex";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rand_state = seed;
        errors = 0;
        checked_rotations = 0;
        checked_roots = 0;
        checked_clamps = 0;
        longest_rotation = 0;
        longest_root = 0;
        rotation_seen = 1'b0;
        root_seen = 1'b0;
        for (int n = 0; n < DEPTH; n++)
            vectors[n] = {4'hF, 340'd0};
        $readmemh(path, vectors);

        start = 1'b0;
        idle_enable = 1'b0;
        op_rsqrt = 1'b0;
        app = '0;
        aqq = '0;
        apq = '0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        if (busy !== 1'b0 || done !== 1'b0)
            mismatch(-1, "busy or done after reset", 64'({busy, done}), 64'd0);
        rst_n = 1'b1;
        @(negedge clk);

        index = 0;
        while (index < DEPTH && op_of(vectors[index]) != 4'hF) begin
            gap = next_rand() % 3;
            repeat (gap) begin
                idle_enable = next_rand() % 2 == 1;
                @(negedge clk);
            end
            idle_enable = next_rand() % 2 == 1;
            run_vector(index, vectors[index]);
            index++;
        end

        $display("pivot: %0d rotations (longest %0d cycles, %0d clamped), %0d reciprocals (longest %0d cycles), %0d mismatches",
                 checked_rotations, longest_rotation, checked_clamps, checked_roots, longest_root, errors);
        if (checked_rotations == 0 || checked_roots == 0)
            $fatal(1, "FAIL: no vectors read from %s", path);
        if (checked_clamps == 0)
            $fatal(1, "FAIL: no rotation in %s clamps a result", path);
        if (errors != 0)
            $fatal(1, "FAIL: %0d mismatches", errors);
        $display("PASS");
        $finish;
    end

endmodule
