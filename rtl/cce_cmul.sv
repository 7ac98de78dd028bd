// ============================================================================
// cce_cmul.sv   three-multiplier complex multiply-add
// ============================================================================

// The sum register is loaded three edges after the operands. The addend and
// accumulate enter the last stage, two cycles after their operands, and
// accumulate adds the sum register as it stands then.
module cce_cmul (
    input  logic        clk,

    input  logic [23:0] a,              // Re A
    input  logic [23:0] b,              // Im A
    input  logic [17:0] c,              // Re B
    input  logic [17:0] d,              // Im B
    input  logic        b_conj,
    input  logic        s_conj,
    input  logic        negate,

    input  logic [63:0] addend_re,
    input  logic [63:0] addend_im,
    input  logic        accumulate,

    output logic [63:0] sum_re,
    output logic [63:0] sum_im
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    // Tree 0 is k1 = c (a +- b), tree 1 is k2 = a (+-d - c), tree 2 is
    // k3 = b (c +- d). Every row of a tree is a non-negative integer below
    // 2^TREE_W, and so is every tree's total, so no carry is lost.
    localparam int TREE_W = 44;
    localparam int ROWS   = 11;
    localparam int WIDE_W = 64;

    function automatic int mcand_width(input int tree);
        return (tree == 0) ? 25 : 24;
    endfunction

    function automatic int digit_count(input int tree);
        return (tree == 0) ? 9 : 10;
    endfunction

    // Each Booth row carries its sign bit inverted, which adds 2^(n + 2i)
    function automatic logic [WIDE_W-1:0] row_bias(input int tree);
        logic [WIDE_W-1:0] bias;
        bias = '0;
        for (int i = 0; i < digit_count(tree); i++) begin
            bias = bias + (WIDE_W'(1) << (mcand_width(tree) + 2 * i));
        end
        return bias;
    endfunction

    // k1 and k3 rows meet in Re, k1 and k2 rows in Im, with equal bias
    localparam logic [WIDE_W-1:0] BIAS     = row_bias(0) + row_bias(2);
    localparam logic [WIDE_W-1:0] NEG_BIAS = ~BIAS + WIDE_W'(1);

    // ------------------------------------------------------------------------
    // Carry-save adders
    // ------------------------------------------------------------------------

    function automatic logic [2*TREE_W-1:0] csa(
        input logic [TREE_W-1:0] x,
        input logic [TREE_W-1:0] y,
        input logic [TREE_W-1:0] z
    );
        logic [TREE_W-1:0] s;
        logic [TREE_W-1:0] m;
        s = x ^ y ^ z;
        m = (x & y) | (x & z) | (y & z);
        return {m[TREE_W-2:0], 1'b0, s};
    endfunction

    function automatic logic [2*WIDE_W-1:0] csa_wide(
        input logic [WIDE_W-1:0] x,
        input logic [WIDE_W-1:0] y,
        input logic [WIDE_W-1:0] z
    );
        logic [WIDE_W-1:0] s;
        logic [WIDE_W-1:0] m;
        s = x ^ y ^ z;
        m = (x & y) | (x & z) | (y & z);
        return {m[WIDE_W-2:0], 1'b0, s};
    endfunction

    // Radix-4 Booth digit of {y[2i+1], y[2i], y[2i-1]} as {neg, two, one}
    function automatic logic [2:0] booth(input logic [2:0] bits, input logic flip);
        logic one;
        logic two;
        logic neg;
        one = bits[1] ^ bits[0];
        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        neg = bits[2] ^ flip;
        return {neg, two, one};
    endfunction

    // ------------------------------------------------------------------------
    // Stage A: pre-adds and Booth recoding
    // ------------------------------------------------------------------------

    // s_conj uses conj(A B) = c (a - b) + b (c - d) + j (c (a - b) - a (c + d)),
    // so both parts keep the shared k1 and every sign lands on a Booth digit.
    // The d pre-adds reach +2^18 when c = d = -2^17 and d changes sign,
    // so they are formed in 20 bits, which the ten Booth digits cover. The
    // sign change of d is an inversion with its +1 folded into each sum.
    logic               d_minus;
    logic [19:0]        c_wide;
    logic [19:0]        d_flipped;
    logic signed [24:0] pre_ab;
    logic signed [19:0] pre_dc;
    logic signed [19:0] pre_cd;
    logic [20:0]        mult [3];
    logic [2:0]         flip;

    assign d_minus   = s_conj ^ b_conj;
    assign c_wide    = 20'(signed'(c));
    assign d_flipped = 20'(signed'(d)) ^ {20{d_minus}};
    assign pre_ab    = s_conj ? 25'(signed'(a)) - 25'(signed'(b)) : 25'(signed'(a)) + 25'(signed'(b));
    assign pre_dc    = d_flipped + ~c_wide + {18'd0, d_minus, ~d_minus};
    assign pre_cd    = d_flipped + c_wide + 20'(d_minus);

    // Multipliers sign-extended to 20 bits, with the zero below bit 0
    assign mult[0] = {c_wide, 1'b0};
    assign mult[1] = {pre_dc, 1'b0};
    assign mult[2] = {pre_cd, 1'b0};

    // Re = k1 - k3 normally and k1 + k3 under s_conj, before negate
    assign flip[0] = negate;
    assign flip[1] = negate;
    assign flip[2] = ~(negate ^ s_conj);

    logic [2:0]  digit [3][10];
    logic [9:0]  one_a [3];
    logic [9:0]  two_a [3];
    logic [9:0]  neg_a [3];
    logic [24:0] mcand_a [3];

    always_comb begin
        for (int t = 0; t < 3; t++) begin
            for (int i = 0; i < 10; i++) begin
                digit[t][i] = booth(mult[t][2*i +: 3], flip[t]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < 3; t++) begin
            for (int i = 0; i < digit_count(t); i++) begin
                neg_a[t][i] <= digit[t][i][2];
                two_a[t][i] <= digit[t][i][1];
                one_a[t][i] <= digit[t][i][0];
            end
        end
        mcand_a[0] <= pre_ab;
        mcand_a[1] <= 25'(signed'(a));
        mcand_a[2] <= 25'(signed'(b));
    end

    // ------------------------------------------------------------------------
    // Stage B: partial products and reduction to carry-save Re and Im
    // ------------------------------------------------------------------------

    logic [TREE_W-1:0] tree_sum [3];
    logic [TREE_W-1:0] tree_carry [3];

    for (genvar t = 0; t < 3; t++) begin : g_tree
        localparam int N = mcand_width(t);
        localparam int D = digit_count(t);

        logic [TREE_W-1:0] row [ROWS];
        logic [TREE_W-1:0] level1 [8];
        logic [TREE_W-1:0] level2 [6];
        logic [TREE_W-1:0] level3 [4];
        logic [TREE_W-1:0] level4 [3];

        // Booth rows, sign bit inverted, each row's +1 in the row above
        always_comb begin
            for (int i = 0; i < ROWS; i++) begin
                row[i] = '0;
            end
            for (int i = 0; i < D; i++) begin
                logic [N:0] part;
                for (int j = 0; j <= N; j++) begin
                    logic x_one;
                    logic x_two;
                    x_one = mcand_a[t][(j < N) ? j : N - 1];
                    x_two = (j == 0) ? 1'b0 : mcand_a[t][j - 1];
                    part[j] = ((one_a[t][i] & x_one) | (two_a[t][i] & x_two)) ^ neg_a[t][i];
                end
                row[i] = row[i] | (TREE_W'({~part[N], part[N-1:0]}) << (2 * i));
                row[i + 1] = row[i + 1] | (TREE_W'(neg_a[t][i]) << (2 * i));
            end
        end

        // 11 rows to 2 in five levels
        assign {level1[1], level1[0]} = csa(row[0], row[1], row[2]);
        assign {level1[3], level1[2]} = csa(row[3], row[4], row[5]);
        assign {level1[5], level1[4]} = csa(row[6], row[7], row[8]);
        assign level1[6] = row[9];
        assign level1[7] = row[10];

        assign {level2[1], level2[0]} = csa(level1[0], level1[1], level1[2]);
        assign {level2[3], level2[2]} = csa(level1[3], level1[4], level1[5]);
        assign level2[4] = level1[6];
        assign level2[5] = level1[7];

        assign {level3[1], level3[0]} = csa(level2[0], level2[1], level2[2]);
        assign {level3[3], level3[2]} = csa(level2[3], level2[4], level2[5]);

        assign {level4[1], level4[0]} = csa(level3[0], level3[1], level3[2]);
        assign level4[2] = level3[3];

        assign {tree_carry[t], tree_sum[t]} = csa(level4[0], level4[1], level4[2]);
    end

    // Shared k1 meets k3 for Re and k2 for Im
    logic [TREE_W-1:0] re_sum_x;
    logic [TREE_W-1:0] re_carry_x;
    logic [TREE_W-1:0] im_sum_x;
    logic [TREE_W-1:0] im_carry_x;
    logic [TREE_W-1:0] re_sum_b;
    logic [TREE_W-1:0] re_carry_b;
    logic [TREE_W-1:0] im_sum_b;
    logic [TREE_W-1:0] im_carry_b;

    assign {re_carry_x, re_sum_x} = csa(tree_sum[0], tree_carry[0], tree_sum[2]);
    assign {re_carry_b, re_sum_b} = csa(re_sum_x, re_carry_x, tree_carry[2]);
    assign {im_carry_x, im_sum_x} = csa(tree_sum[0], tree_carry[0], tree_sum[1]);
    assign {im_carry_b, im_sum_b} = csa(im_sum_x, im_carry_x, tree_carry[1]);

    logic [TREE_W-1:0] re_sum_r;
    logic [TREE_W-1:0] re_carry_r;
    logic [TREE_W-1:0] im_sum_r;
    logic [TREE_W-1:0] im_carry_r;

    always_ff @(posedge clk) begin
        re_sum_r   <= re_sum_b;
        re_carry_r <= re_carry_b;
        im_sum_r   <= im_sum_b;
        im_carry_r <= im_carry_b;
    end

    // ------------------------------------------------------------------------
    // Stage C: remove the bias, add addend and previous sum, carry-propagate
    // ------------------------------------------------------------------------

    logic [WIDE_W-1:0] feedback_re;
    logic [WIDE_W-1:0] feedback_im;
    logic [WIDE_W-1:0] re_unbiased [2];
    logic [WIDE_W-1:0] im_unbiased [2];
    logic [WIDE_W-1:0] re_added [2];
    logic [WIDE_W-1:0] im_added [2];
    logic [WIDE_W-1:0] re_final [2];
    logic [WIDE_W-1:0] im_final [2];

    assign feedback_re = accumulate ? sum_re : '0;
    assign feedback_im = accumulate ? sum_im : '0;

    assign {re_unbiased[1], re_unbiased[0]} = csa_wide(WIDE_W'(re_sum_r), WIDE_W'(re_carry_r), NEG_BIAS);
    assign {re_added[1], re_added[0]}       = csa_wide(re_unbiased[0], re_unbiased[1], addend_re);
    assign {re_final[1], re_final[0]}       = csa_wide(re_added[0], re_added[1], feedback_re);

    assign {im_unbiased[1], im_unbiased[0]} = csa_wide(WIDE_W'(im_sum_r), WIDE_W'(im_carry_r), NEG_BIAS);
    assign {im_added[1], im_added[0]}       = csa_wide(im_unbiased[0], im_unbiased[1], addend_im);
    assign {im_final[1], im_final[0]}       = csa_wide(im_added[0], im_added[1], feedback_im);

    always_ff @(posedge clk) begin
        sum_re <= re_final[0] + re_final[1];
        sum_im <= im_final[0] + im_final[1];
    end

endmodule
