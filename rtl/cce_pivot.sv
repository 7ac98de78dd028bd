// ============================================================================
// cce_pivot.sv   iterative CORDIC rotation and reciprocal square root
// ============================================================================

module cce_pivot (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        unit_enable,
    input  logic        test_enable,
    input  logic        start,
    input  logic        op_rsqrt,
    input  logic [31:0] app,
    input  logic [31:0] aqq,
    input  logic [63:0] apq,
    output logic        busy,
    output logic        done,
    output logic [35:0] coef_c,
    output logic [35:0] coef_s,
    output logic [31:0] diag_p,
    output logic [31:0] diag_q,
    output logic [31:0] mag,
    output logic        sat,
    output logic [17:0] rsq_mant,
    output logic [5:0]  rsq_shift,
    output logic        rsq_bad
);

    localparam int W     = 38;
    localparam int ZW    = 24;
    localparam int LAST  = 17;

    localparam logic signed [W-1:0]  ROTATION_START = 38'sd6186701;
    localparam logic signed [ZW-1:0] HALF_TURN      = 24'sh800000;

    localparam logic [1:0] GAIN_HALF = 2'd0;
    localparam logic [1:0] GAIN_INV  = 2'd1;
    localparam logic [1:0] GAIN_INV2 = 2'd2;

    typedef enum logic [3:0] {
        S_IDLE,
        S_V1,
        S_V2_SETUP,
        S_V2,
        S_R1_SETUP,
        S_R1,
        S_R2_SETUP,
        S_R2,
        S_FINISH,
        S_NORM,
        S_DIV,
        S_SQRT,
        S_RSQ_DONE
    } state_t;

    state_t state_q;
    logic   rotating_q;

    // ------------------------------------------------------------------------
    // CORDIC datapath
    // ------------------------------------------------------------------------

    logic signed [W-1:0]  x_q;
    logic signed [W-1:0]  y_q;
    logic signed [ZW-1:0] z_q;
    logic [4:0]           step_q;
    logic signed [ZW-1:0] phi_q;
    logic                 negative_q;
    logic signed [32:0]   sum_q;
    logic signed [W-1:0]  diag_sum_q;

    logic                 cordic_run;
    logic                 rotating;
    logic                 up;
    logic signed [W-1:0]  x_shifted;
    logic signed [W-1:0]  y_shifted;
    logic signed [W-1:0]  x_iter;
    logic signed [W-1:0]  y_iter;
    logic signed [ZW-1:0] z_plus;
    logic signed [ZW-1:0] z_minus;
    logic signed [ZW-1:0] z_iter;
    logic signed [ZW-1:0] atan;

    function automatic logic [21:0] arctangent(input logic [4:0] step);
        case (step)
            5'd0:    return 22'd2097152;
            5'd1:    return 22'd1238021;
            5'd2:    return 22'd654136;
            5'd3:    return 22'd332050;
            5'd4:    return 22'd166669;
            5'd5:    return 22'd83416;
            5'd6:    return 22'd41718;
            5'd7:    return 22'd20860;
            5'd8:    return 22'd10430;
            5'd9:    return 22'd5215;
            5'd10:   return 22'd2608;
            5'd11:   return 22'd1304;
            5'd12:   return 22'd652;
            5'd13:   return 22'd326;
            5'd14:   return 22'd163;
            5'd15:   return 22'd81;
            5'd16:   return 22'd41;
            default: return 22'd20;
        endcase
    endfunction

    // The angle of the coming step is looked up a cycle ahead, to keep the
    // table off the z adder. atan_q equals arctangent(step_q) in every
    // CORDIC state.
    logic [21:0] atan_q;
    logic [4:0]  atan_step;

    assign atan_step = (cordic_run && step_q != 5'(LAST)) ? step_q + 5'd1 : 5'd0;
    assign atan      = {2'b00, atan_q};

    // Vectoring drives y to zero, rotation drives z to zero. rotating_q
    // marks S_R1 and S_R2 from a register, so the direction of a step does
    // not wait for the state decode.
    assign cordic_run = (state_q == S_V1) || (state_q == S_V2) || (state_q == S_R1) || (state_q == S_R2);
    assign rotating   = rotating_q;
    assign up         = rotating ? z_q[ZW-1] : ~y_q[W-1];
    assign x_shifted  = x_q >>> step_q;
    assign y_shifted  = y_q >>> step_q;
    assign x_iter     = up ? x_q + y_shifted : x_q - y_shifted;
    assign y_iter     = up ? y_q - x_shifted : y_q + x_shifted;

    // Both angle sums are formed before the direction is known, which then
    // only selects, to keep the fan-out of up off the z carry chain.
    assign z_plus     = z_q + atan;
    assign z_minus    = z_q - atan;
    assign z_iter     = up ? z_plus : z_minus;

    // ------------------------------------------------------------------------
    // Constant scaler
    // ------------------------------------------------------------------------

    logic signed [W-1:0] scale_value_q;
    logic signed [W-1:0] scale_acc_q;
    logic [1:0]          scale_kind_q;
    logic [3:0]          scale_term_q;
    logic                scale_run_q;

    logic                term_minus_q;
    logic [4:0]          term_shift_q;
    logic                term_last_q;
    logic [1:0]          decode_kind;
    logic [3:0]          decode_term;
    logic                decode_minus;
    logic [4:0]          decode_shift;
    logic                decode_last;
    logic signed [W-1:0] term_value;
    logic signed [W-1:0] scale_next;

    // Non-adjacent forms of G/2, 1/G and 1/G^2 at 2^-22, most significant
    // first. The term is decoded a cycle ahead to keep the decode off the
    // shift-and-add path.
    always_comb begin
        decode_minus = 1'b0;
        decode_shift = 5'd0;
        decode_last  = 1'b0;
        case ({decode_kind, decode_term})
            {GAIN_HALF, 4'd0}: decode_shift = 5'd0;
            {GAIN_HALF, 4'd1}: begin decode_minus = 1'b1; decode_shift = 5'd2; end
            {GAIN_HALF, 4'd2}: decode_shift = 5'd4;
            {GAIN_HALF, 4'd3}: decode_shift = 5'd6;
            {GAIN_HALF, 4'd4}: begin decode_minus = 1'b1; decode_shift = 5'd8; end
            {GAIN_HALF, 4'd5}: begin decode_minus = 1'b1; decode_shift = 5'd10; end
            {GAIN_HALF, 4'd6}: decode_shift = 5'd13;
            {GAIN_HALF, 4'd7}: decode_shift = 5'd16;
            {GAIN_HALF, 4'd8}: decode_shift = 5'd20;
            {GAIN_HALF, 4'd9}: begin decode_minus = 1'b1; decode_shift = 5'd22; decode_last = 1'b1; end
            {GAIN_INV, 4'd0}:  decode_shift = 5'd1;
            {GAIN_INV, 4'd1}:  decode_shift = 5'd3;
            {GAIN_INV, 4'd2}:  begin decode_minus = 1'b1; decode_shift = 5'd6; end
            {GAIN_INV, 4'd3}:  begin decode_minus = 1'b1; decode_shift = 5'd9; end
            {GAIN_INV, 4'd4}:  begin decode_minus = 1'b1; decode_shift = 5'd12; end
            {GAIN_INV, 4'd5}:  decode_shift = 5'd14;
            {GAIN_INV, 4'd6}:  decode_shift = 5'd16;
            {GAIN_INV, 4'd7}:  begin decode_minus = 1'b1; decode_shift = 5'd20; end
            {GAIN_INV, 4'd8}:  begin decode_minus = 1'b1; decode_shift = 5'd22; decode_last = 1'b1; end
            {GAIN_INV2, 4'd0}: decode_shift = 5'd1;
            {GAIN_INV2, 4'd1}: begin decode_minus = 1'b1; decode_shift = 5'd3; end
            {GAIN_INV2, 4'd2}: begin decode_minus = 1'b1; decode_shift = 5'd7; end
            {GAIN_INV2, 4'd3}: decode_shift = 5'd9;
            {GAIN_INV2, 4'd4}: begin decode_minus = 1'b1; decode_shift = 5'd11; end
            {GAIN_INV2, 4'd5}: decode_shift = 5'd13;
            {GAIN_INV2, 4'd6}: begin decode_minus = 1'b1; decode_shift = 5'd16; end
            {GAIN_INV2, 4'd7}: begin decode_minus = 1'b1; decode_shift = 5'd18; end
            {GAIN_INV2, 4'd8}: decode_shift = 5'd20;
            {GAIN_INV2, 4'd9}: begin decode_minus = 1'b1; decode_shift = 5'd22; decode_last = 1'b1; end
            default:           decode_last = 1'b1;
        endcase
    end

    logic       scale_load;
    logic [1:0] load_kind;

    assign scale_load = (state_q == S_IDLE && start && !op_rsqrt) || state_q == S_V2_SETUP
                        || state_q == S_R1_SETUP || state_q == S_R2_SETUP;

    always_comb begin
        case (state_q)
            S_V2_SETUP: load_kind = GAIN_INV;
            S_R1_SETUP: load_kind = GAIN_INV2;
            default:    load_kind = GAIN_HALF;
        endcase
    end

    assign decode_kind = scale_load ? load_kind : scale_kind_q;
    assign decode_term = scale_load ? 4'd0 : scale_term_q + 4'd1;

    assign term_value = scale_value_q >>> term_shift_q;
    assign scale_next = term_minus_q ? scale_acc_q - term_value : scale_acc_q + term_value;

    // ------------------------------------------------------------------------
    // Start and phase set-up values
    // ------------------------------------------------------------------------

    logic signed [W-1:0] start_x;
    logic signed [W-1:0] start_y;
    logic signed [W-1:0] start_diff;
    logic signed [32:0]  start_sum;
    logic                start_flip;

    assign start_x    = {{4{apq[31]}}, apq[31:0], 2'b00};
    assign start_y    = {{4{apq[63]}}, apq[63:32], 2'b00};
    assign start_flip = apq[31];
    assign start_diff = {{4{app[31]}}, app, 2'b00} - {{4{aqq[31]}}, aqq, 2'b00};
    assign start_sum  = {app[31], app} + {aqq[31], aqq};

    logic signed [W-1:0] gain_u;
    logic signed [W-1:0] rho1_twice;
    logic signed [W-1:0] mag_rounded;
    logic                mag_over;
    logic signed [W-1:0] sum_times_four;
    logic signed [W-1:0] diag_sum;
    logic signed [W-1:0] diag_p_full;
    logic signed [W-1:0] diag_q_full;
    logic                phi_flip;

    assign gain_u         = scale_acc_q <<< 1;
    assign rho1_twice     = x_q <<< 1;
    assign mag_rounded    = (scale_acc_q + 38'sd2) >>> 2;
    assign sum_times_four = ({{5{sum_q[32]}}, sum_q} <<< 2) + 38'sd4;
    assign diag_sum       = negative_q ? sum_times_four - scale_acc_q : sum_times_four + scale_acc_q;
    assign diag_p_full    = diag_sum_q >>> 3;
    assign diag_q_full    = {{5{sum_q[32]}}, sum_q} - diag_p_full;
    assign phi_flip       = phi_q[ZW-1] ^ phi_q[ZW-2];

    // The rounded magnitude overflows 32 bits when scale_acc_q + 2 reaches
    // 2^34. That is decided from scale_acc_q alone, to keep the rounding
    // adder's carry off the select of all 32 bits.
    assign mag_over = (scale_acc_q[W-1:34] != '0 || &scale_acc_q[33:1]) && !(&scale_acc_q[W-1:1]);

    // ------------------------------------------------------------------------
    // Result rounding
    // ------------------------------------------------------------------------

    logic signed [W-1:0] c_rounded;
    logic signed [W-1:0] s_re_rounded;
    logic signed [W-1:0] s_im_rounded;
    logic [17:0]         c_word;
    logic [17:0]         s_re_word;
    logic [17:0]         s_im_word;
    logic [31:0]         diag_p_word;
    logic [31:0]         diag_q_word;

    assign c_rounded    = ((scale_acc_q <<< 1) + 38'sd128) >>> 8;
    assign s_re_rounded = (x_q + 38'sd128) >>> 8;
    assign s_im_rounded = (y_q + 38'sd128) >>> 8;

    logic c_over;
    logic s_re_over;
    logic s_im_over;
    logic diag_p_over;
    logic diag_q_over;

    function automatic logic coefficient_over(input logic signed [W-1:0] value);
        return value > 38'sd65536 || value < -38'sd65536;
    endfunction

    function automatic logic [17:0] coefficient(input logic signed [W-1:0] value);
        if (value > 38'sd65536)
            return 18'sd65536;
        else if (value < -38'sd65536)
            return -18'sd65536;
        else
            return value[17:0];
    endfunction

    function automatic logic over32(input logic signed [W-1:0] value);
        return value > 38'sd2147483647 || value < -38'sd2147483648;
    endfunction

    function automatic logic [31:0] saturate32(input logic signed [W-1:0] value);
        if (value > 38'sd2147483647)
            return 32'h7FFF_FFFF;
        else if (value < -38'sd2147483648)
            return 32'h8000_0000;
        else
            return value[31:0];
    endfunction

    assign c_word      = coefficient(c_rounded);
    assign s_re_word   = coefficient(s_re_rounded);
    assign s_im_word   = coefficient(s_im_rounded);
    assign diag_p_word = saturate32(diag_p_full);
    assign diag_q_word = saturate32(diag_q_full);

    // Clamped results
    assign c_over      = coefficient_over(c_rounded);
    assign s_re_over   = coefficient_over(s_re_rounded);
    assign s_im_over   = coefficient_over(s_im_rounded);
    assign diag_p_over = over32(diag_p_full);
    assign diag_q_over = over32(diag_q_full);

    // ------------------------------------------------------------------------
    // Reciprocal square root datapath
    // ------------------------------------------------------------------------

    logic [31:0] norm_q;
    logic [3:0]  pairs_q;
    logic [33:0] rem_q;
    logic [35:0] quot_q;
    logic [5:0]  count_q;
    logic [20:0] root_rem_q;
    logic [17:0] root_q;

    logic        operand_low;
    logic [33:0] div_diff;
    logic        div_take;
    logic [20:0] sqrt_rem;
    logic [20:0] sqrt_trial;
    logic [20:0] sqrt_diff;
    logic        sqrt_take;
    logic [17:0] root_next;

    assign operand_low = $signed(app) < 32'sd4096;
    assign div_diff    = rem_q - {2'b00, norm_q};
    assign div_take    = ~div_diff[33];
    assign sqrt_rem    = (root_rem_q << 2) | {19'd0, quot_q[35:34]};
    assign sqrt_trial  = {1'b0, root_q, 2'b01};
    assign sqrt_diff   = sqrt_rem - sqrt_trial;
    assign sqrt_take   = ~sqrt_diff[20];
    assign root_next   = {root_q[16:0], sqrt_take};

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic unit_clk;
    logic cordic_clk;
    logic scale_clk;
    logic hold_clk;
    logic root_clk;
    logic rotation_start;
    logic root_start;
    logic cordic_load;
    logic result_load;
    logic root_load;

    assign rotation_start = state_q == S_IDLE && start && !op_rsqrt;
    assign root_start     = state_q == S_IDLE && start && op_rsqrt;
    assign cordic_load    = rotation_start || (state_q != S_IDLE && state_q <= S_R2);
    assign result_load    = (state_q == S_R2 && step_q == 5'd0) || state_q == S_FINISH;
    assign root_load      = root_start || state_q == S_NORM || state_q == S_DIV || state_q == S_SQRT;

    cce_clkgate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (test_enable),
        .gclk        (unit_clk)
    );

    cce_clkgate u_cordic_gate (
        .clk         (clk),
        .enable      (unit_enable & cordic_load),
        .test_enable (test_enable),
        .gclk        (cordic_clk)
    );

    cce_clkgate u_scale_gate (
        .clk         (clk),
        .enable      (unit_enable & (scale_load | scale_run_q)),
        .test_enable (test_enable),
        .gclk        (scale_clk)
    );

    cce_clkgate u_hold_gate (
        .clk         (clk),
        .enable      (unit_enable & (scale_load | result_load)),
        .test_enable (test_enable),
        .gclk        (hold_clk)
    );

    cce_clkgate u_root_gate (
        .clk         (clk),
        .enable      (unit_enable & root_load),
        .test_enable (test_enable),
        .gclk        (root_clk)
    );

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    assign busy = state_q != S_IDLE;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q    <= S_IDLE;
            step_q     <= 5'd0;
            rotating_q <= 1'b0;
            done       <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state_q)
                S_IDLE: begin
                    step_q <= 5'd0;
                    if (start) begin
                        if (!op_rsqrt)
                            state_q <= S_V1;
                        else if (operand_low)
                            state_q <= S_RSQ_DONE;
                        else
                            state_q <= S_NORM;
                    end
                end
                S_V1, S_V2, S_R1: begin
                    step_q <= step_q + 5'd1;
                    if (step_q == 5'(LAST)) begin
                        step_q     <= 5'd0;
                        state_q    <= state_t'(state_q + 4'd1);
                        rotating_q <= 1'b0;
                    end
                end
                S_V2_SETUP: begin
                    state_q <= S_V2;
                end
                S_R1_SETUP, S_R2_SETUP: begin
                    state_q    <= state_t'(state_q + 4'd1);
                    rotating_q <= 1'b1;
                end
                S_R2: begin
                    step_q <= step_q + 5'd1;
                    if (step_q == 5'(LAST)) begin
                        step_q     <= 5'd0;
                        state_q    <= S_FINISH;
                        rotating_q <= 1'b0;
                    end
                end
                S_FINISH: begin
                    state_q <= S_IDLE;
                    done    <= 1'b1;
                end
                S_NORM: begin
                    if (norm_q[31:30] != 2'b00)
                        state_q <= S_DIV;
                end
                S_DIV: begin
                    if (count_q == 6'd34)
                        state_q <= S_SQRT;
                end
                S_SQRT: begin
                    if (count_q == 6'd17)
                        state_q <= S_RSQ_DONE;
                end
                default: begin
                    state_q <= S_IDLE;
                    done    <= 1'b1;
                end
            endcase
        end
    end

    // Datapath registers carry no reset: every operation loads them first.
    // Each group is clocked only in the states that write it, so the case
    // arms need no hold, and a default arm is the start that loads it.
    always_ff @(posedge cordic_clk) begin
        atan_q <= arctangent(atan_step);

        case (state_q)
            S_V1, S_V2, S_R1, S_R2: begin
                x_q <= x_iter;
                y_q <= y_iter;
                z_q <= z_iter;
            end
            S_V2_SETUP: begin
                x_q <= gain_u[W-1] ? ~gain_u : gain_u;
                y_q <= gain_u[W-1] ? ~rho1_twice : rho1_twice;
                z_q <= '0;
            end
            S_R1_SETUP: begin
                x_q <= ROTATION_START;
                y_q <= '0;
                z_q <= z_q >>> 1;
            end
            S_R2_SETUP: begin
                x_q <= phi_flip ? ~y_q : y_q;
                y_q <= '0;
                z_q <= phi_flip ? phi_q + HALF_TURN : phi_q;
            end
            default: begin
                x_q <= start_flip ? ~start_x : start_x;
                y_q <= start_flip ? ~start_y : start_y;
                z_q <= start_flip ? HALF_TURN : '0;
            end
        endcase
    end

    always_ff @(posedge scale_clk or negedge rst_n) begin
        if (!rst_n)
            scale_run_q <= 1'b0;
        else
            scale_run_q <= scale_load || !term_last_q;
    end

    always_ff @(posedge scale_clk) begin
        if (scale_load) begin
            scale_acc_q  <= '0;
            scale_kind_q <= load_kind;
            scale_term_q <= 4'd0;
        end else begin
            scale_acc_q  <= scale_next;
            scale_term_q <= decode_term;
        end
        term_minus_q <= decode_minus;
        term_shift_q <= decode_shift;
        term_last_q  <= decode_last;
    end

    // Set-up values and results: each operation loads only its own. sat
    // collects every clamp of a rotation's results and is cleared at its
    // start.
    always_ff @(posedge hold_clk) begin
        case (state_q)
            S_V2_SETUP: begin
                phi_q         <= z_q;
                negative_q    <= gain_u[W-1];
                scale_value_q <= x_q;
            end
            S_R1_SETUP: begin
                scale_value_q <= x_q;
                mag           <= mag_over ? 32'hFFFF_FFFF : mag_rounded[31:0];
                sat           <= sat | mag_over;
            end
            S_R2_SETUP: begin
                diag_sum_q    <= diag_sum;
                scale_value_q <= x_q;
            end
            S_R2: begin
                diag_p <= diag_p_word;
                diag_q <= diag_q_word;
                sat    <= sat | diag_p_over | diag_q_over;
            end
            S_FINISH: begin
                coef_c <= {18'd0, c_word};
                coef_s <= {s_im_word, s_re_word};
                sat    <= sat | c_over | s_re_over | s_im_over;
            end
            default: begin
                sum_q         <= start_sum;
                scale_value_q <= start_diff;
                sat           <= 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Reciprocal square root sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge root_clk) begin
        case (state_q)
            S_NORM: begin
                if (norm_q[31:30] == 2'b00) begin
                    norm_q  <= norm_q << 2;
                    pairs_q <= pairs_q + 4'd1;
                end
            end
            S_DIV: begin
                rem_q   <= div_take ? {div_diff[32:0], 1'b0} : {rem_q[32:0], 1'b0};
                quot_q  <= {quot_q[34:0], div_take};
                count_q <= count_q + 6'd1;
                if (count_q == 6'd34) begin
                    count_q    <= 6'd0;
                    root_rem_q <= '0;
                    root_q     <= '0;
                end
            end
            S_SQRT: begin
                root_rem_q <= sqrt_take ? sqrt_diff : sqrt_rem;
                root_q     <= root_next;
                quot_q     <= {quot_q[33:0], 2'b00};
                count_q    <= count_q + 6'd1;
                if (count_q == 6'd17) begin
                    rsq_mant  <= root_next[17] ? 18'h1FFFF : root_next;
                    rsq_shift <= 6'd9 - {2'b00, pairs_q};
                end
            end
            default: begin
                norm_q    <= app;
                pairs_q   <= 4'd0;
                rem_q     <= 34'h0_4000_0000;
                quot_q    <= '0;
                count_q   <= 6'd0;
                rsq_bad   <= operand_low;
                rsq_mant  <= 18'd0;
                rsq_shift <= 6'd0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (rotating_q == (state_q == S_R1 || state_q == S_R2))
            else $error("cce_pivot: rotating_q disagrees with the state");
            assert (!cordic_run || atan_q == arctangent(step_q))
            else $error("cce_pivot: atan_q is not the angle of step %0d", step_q);
        end
    end
`endif

endmodule
