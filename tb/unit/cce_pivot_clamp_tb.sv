// ============================================================================
// cce_pivot_clamp_tb.sv   pivot sat flag with forced magnitude and coefficients
// ============================================================================

module cce_pivot_clamp_tb;

    localparam int MAX_LATENCY = 110;

    // Codes of the pivot unit's states in which the clamped results load
    localparam logic [3:0] S_R1_SETUP = 4'd4;
    localparam logic [3:0] S_FINISH   = 4'd8;

    localparam logic signed [37:0] ACC_MAG_TOP = 38'sh3_FFFF_FFFD;
    localparam logic signed [37:0] COEF_TOP    = 38'sd65536;

    logic        clk;
    logic        rst_n;
    logic        start;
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

    cce_pivot dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .unit_enable (busy | start),
        .test_enable (1'b0),
        .start       (start),
        .op_rsqrt    (1'b0),
        .app         (app),
        .aqq         (aqq),
        .apq         (apq),
        .busy        (busy),
        .done        (done),
        .coef_c      (coef_c),
        .coef_s      (coef_s),
        .diag_p      (diag_p),
        .diag_q      (diag_q),
        .mag         (mag),
        .sat         (sat),
        .rsq_mant    (rsq_mant),
        .rsq_shift   (rsq_shift),
        .rsq_bad     (rsq_bad)
    );

    // ------------------------------------------------------------------------
    // Operands and results
    // ------------------------------------------------------------------------

    typedef enum int {F_NONE, F_MAG, F_C, F_S_RE, F_S_IM} target_t;

    typedef struct packed {
        logic [35:0] coef_c;
        logic [35:0] coef_s;
        logic [31:0] diag_p;
        logic [31:0] diag_q;
        logic [31:0] mag;
        logic        sat;
    } result_t;

    logic [31:0] app_set [3];
    logic [31:0] aqq_set [3];
    logic [63:0] apq_set [3];
    result_t     plain   [3];

    initial begin
        app_set[0] = 32'd1_000_000_000;
        aqq_set[0] = -32'sd300_000_000;
        apq_set[0] = {-32'sd700_000_000, 32'sd500_000_000};
        app_set[1] = 32'd12_345_678;
        aqq_set[1] = 32'd987_654_321;
        apq_set[1] = {32'sd3_000_000, -32'sd40_000_000};
        app_set[2] = -32'sd1_500_000_000;
        aqq_set[2] = -32'sd1_400_000_000;
        apq_set[2] = {32'sd100_000, 32'sd2_000};
    end

    function automatic result_t sample();
        return '{coef_c, coef_s, diag_p, diag_q, mag, sat};
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int errors;
    int rotations;
    int raised;

    // Forces take a static value
    logic signed [37:0] force_value;

    task automatic fail(input string what);
        errors++;
        $display("MISMATCH %s", what);
    endtask

    task automatic wait_state(input logic [3:0] code);
        int cycles;
        cycles = 0;
        while (dut.state_q != code && cycles < MAX_LATENCY) begin
            @(negedge clk);
            cycles++;
        end
        if (dut.state_q != code)
            fail($sformatf("state %0d not reached", code));
    endtask

    // One rotation of operand set n, with one rounded value forced in the
    // state that loads its clamp. The result is read at done.
    task automatic rotate(input int n, input target_t target, input logic signed [37:0] value,
                          output result_t result);
        int cycles;

        app   = app_set[n];
        aqq   = aqq_set[n];
        apq   = apq_set[n];
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;

        case (target)
            F_MAG: begin
                wait_state(S_R1_SETUP);
                force_value = value;
                force dut.scale_acc_q = force_value;
                @(negedge clk);

                // The force held off the scaler's load at S_R1_SETUP, and
                // a released variable keeps its forced value, so the load's
                // zero is forced last
                force dut.scale_acc_q = '0;
                release dut.scale_acc_q;
            end
            F_C: begin
                wait_state(S_FINISH);
                force_value = value;
                force dut.c_rounded = force_value;
                @(negedge clk);
                release dut.c_rounded;
            end
            F_S_RE: begin
                wait_state(S_FINISH);
                force_value = value;
                force dut.s_re_rounded = force_value;
                @(negedge clk);
                release dut.s_re_rounded;
            end
            F_S_IM: begin
                wait_state(S_FINISH);
                force_value = value;
                force dut.s_im_rounded = force_value;
                @(negedge clk);
                release dut.s_im_rounded;
            end
            default: ;
        endcase

        cycles = 0;
        while (!done && cycles < MAX_LATENCY) begin
            @(negedge clk);
            cycles++;
        end
        if (!done)
            fail($sformatf("set %0d: no done within %0d cycles", n, MAX_LATENCY));
        result = sample();
        rotations++;
        @(negedge clk);
    endtask

    // A forced rotation must set sat and clamp its own result alone, and
    // the plain rotation after it must clear sat again.
    task automatic forced(input int n, input target_t target, input logic signed [37:0] value,
                          input logic want_sat);
        result_t got;
        result_t want;
        string   label;

        label = $sformatf("set %0d %s %0d", n, target.name(), value);
        want  = plain[n];
        want.sat = want_sat;
        case (target)
            F_MAG:  want.mag = 32'hFFFF_FFFF;
            F_C:    want.coef_c = {18'd0, value > COEF_TOP ? 18'sd65536 :
                                          value < -COEF_TOP ? -18'sd65536 : value[17:0]};
            F_S_RE: want.coef_s[17:0] = value > COEF_TOP ? 18'sd65536 :
                                        value < -COEF_TOP ? -18'sd65536 : value[17:0];
            F_S_IM: want.coef_s[35:18] = value > COEF_TOP ? 18'sd65536 :
                                         value < -COEF_TOP ? -18'sd65536 : value[17:0];
            default: ;
        endcase

        rotate(n, target, value, got);
        if (got.sat !== want_sat)
            fail($sformatf("%s: sat %b, expected %b", label, got.sat, want_sat));
        if (got !== want)
            fail($sformatf("%s: results %h, expected %h", label, got, want));
        if (got.sat === 1'b1)
            raised++;

        rotate(n, F_NONE, '0, got);
        if (got !== plain[n])
            fail($sformatf("%s: next rotation %h, expected %h (sat %b)", label, got, plain[n],
                           got.sat));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        errors = 0;
        rotations = 0;
        raised = 0;
        start = 1'b0;
        app = '0;
        aqq = '0;
        apq = '0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // Plain results, none clamped
        for (int n = 0; n < 3; n++) begin
            rotate(n, F_NONE, '0, plain[n]);
            if (plain[n].sat !== 1'b0)
                fail($sformatf("set %0d: sat %b without a force", n, plain[n].sat));
        end

        // Magnitude: scale_acc_q + 2 reaching 2^34 clamps
        forced(0, F_MAG, ACC_MAG_TOP, 1'b0);
        forced(0, F_MAG, ACC_MAG_TOP + 38'sd1, 1'b1);
        forced(1, F_MAG, 38'sd1 <<< 35, 1'b1);
        forced(2, F_MAG, -38'sd4, 1'b1);

        // Coefficients: beyond +-65536 clamps
        forced(0, F_C, COEF_TOP, 1'b0);
        forced(1, F_C, COEF_TOP + 38'sd1, 1'b1);
        forced(2, F_C, -COEF_TOP - 38'sd1, 1'b1);
        forced(0, F_S_RE, -COEF_TOP, 1'b0);
        forced(1, F_S_RE, COEF_TOP + 38'sd1, 1'b1);
        forced(2, F_S_RE, -COEF_TOP - 38'sd1, 1'b1);
        forced(0, F_S_IM, COEF_TOP, 1'b0);
        forced(1, F_S_IM, -COEF_TOP - 38'sd1, 1'b1);
        forced(2, F_S_IM, COEF_TOP + 38'sd1, 1'b1);

        $display("pivot clamps: %0d rotations, %0d with sat forced up, %0d mismatches",
                 rotations, raised, errors);
        if (raised == 0)
            $fatal(1, "FAIL: no forced clamp set sat");
        if (errors != 0)
            $fatal(1, "FAIL: %0d mismatches", errors);
        $display("PASS");
        $finish;
    end

endmodule
