// ============================================================================
// cce_xbar.sv   operand and write-back paths between lanes and banks
// ============================================================================

module cce_xbar
    import cce_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_enable,

    // bank capture and write-back registers
    input  logic [3:0][63:0]        cap1,
    input  logic [3:0][63:0]        cap0,
    input  logic [3:0][1:0]         wb_en,
    input  logic [3:0][8:0]         wb_addr,
    input  logic [3:0][63:0]        wb_data,

    // ingest samples, two ports for each of lanes 0 and 1
    input  logic [127:0]            sample,

    // operand selects, valid in the cycle before the lane input register;
    // the addend, lane 0's A operand, the peek register and the pivot
    // operands come from port 1 only
    input  logic [LANES-1:0][2:0]   a_sel,
    input  logic [LANES-1:0][2:0]   a_fmt,
    input  logic [LANES-1:0][2:0]   b_sel,
    input  logic [LANES-1:0][2:0]   b_fmt,
    input  logic [LANES-1:0][2:0]   z_sel,
    input  lane_op_t [LANES-1:0]    op_in,

    // lane inputs
    output lane_op_t [LANES-1:0]    lane_op,
    output logic [LANES-1:0][47:0]  lane_a,
    output logic [LANES-1:0][35:0]  lane_b,
    output logic [LANES-1:0][63:0]  lane_z,

    // lane results
    input  logic [LANES-1:0]        res_valid,
    input  lane_tag_t [LANES-1:0]   res_tag,
    input  logic [LANES-1:0][63:0]  res_data,

    // direct writes from the sequencer
    input  logic                    dw_valid,
    input  logic [1:0]              dw_bank,
    input  logic [1:0]              dw_mask,
    input  logic [8:0]              dw_addr,
    input  logic [63:0]             dw_data,
    input  logic                    check_en,

    // bank write inputs
    output logic [3:0][1:0]         wr_en,
    output logic [3:0][8:0]         wr_addr,
    output logic [3:0][63:0]        wr_data,
    output logic [3:0]              wr_check,

    // word taken to the sequencer
    input  logic                    peek_load,
    input  logic [1:0]              peek_sel,
    output logic [63:0]             peek,

    // rotation coefficients
    input  logic                    coef_load,
    input  logic [35:0]             coef_c_in,
    input  logic [35:0]             coef_s_in,

    // pivot operands with write-back bypass
    input  logic [2:0]              pv_load,
    input  logic [10:0]             pv_where,
    output logic [31:0]             pv_app,
    output logic [31:0]             pv_aqq,
    output logic [63:0]             pv_apq
);

    // ------------------------------------------------------------------------
    // Operand formats
    // ------------------------------------------------------------------------

    localparam logic [2:0] FA_ELEM8  = 3'd0;
    localparam logic [2:0] FA_ELEM8C = 3'd1;
    localparam logic [2:0] FA_VEC0   = 3'd2;
    localparam logic [2:0] FA_VEC1   = 3'd3;
    localparam logic [2:0] FA_SAMPLE = 3'd4;
    localparam logic [2:0] FA_FWD8   = 3'd5;

    localparam logic [2:0] FB_SAMPLE = 3'd0;
    localparam logic [2:0] FB_ELEMB  = 3'd1;
    localparam logic [2:0] FB_COEF_C = 3'd2;
    localparam logic [2:0] FB_COEF_S = 3'd3;
    localparam logic [2:0] FB_COEFN  = 3'd4;
    localparam logic [2:0] FB_RECIP  = 3'd5;
    localparam logic [2:0] FB_ONE    = 3'd6;

    // Capture select: bit 2 picks port 0, bits 1:0 the bank
    function automatic logic [63:0] capture(input logic [2:0] sel,
                                            input logic [3:0][63:0] c1,
                                            input logic [3:0][63:0] c0);
        return sel[2] ? c0[sel[1:0]] : c1[sel[1:0]];
    endfunction

    logic [35:0] coef_c;
    logic [35:0] coef_s;
    logic [35:0] coef_n;

    logic coef_clk;

    cce_clkgate u_coef_gate (
        .clk         (clk),
        .enable      (coef_load),
        .test_enable (test_enable),
        .gclk        (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
        coef_c <= coef_c_in;
        coef_s <= coef_s_in;
    end

    assign coef_n = {18'(-signed'(coef_s[35:18])), 18'(-signed'(coef_s[17:0]))};

    // ------------------------------------------------------------------------
    // Lane operands
    // ------------------------------------------------------------------------

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [63:0] word_a;
        logic [63:0] word_b;
        logic [63:0] word_z;
        logic [31:0] samp_a;
        logic [31:0] samp_b;

        if (l == 0) begin : g_a_port1
            assign word_a = cap1[a_sel[l][1:0]];
        end else begin : g_a_both
            assign word_a = capture(a_sel[l], cap1, cap0);
        end
        assign word_b = capture(b_sel[l], cap1, cap0);
        assign word_z = cap1[z_sel[l][1:0]];

        // Lanes 0 and 1 own the four sample ports; a third lane takes none.
        if (l < 2) begin : g_sample
            assign samp_a = sample[64*l +: 32];
            assign samp_b = sample[64*l+32 +: 32];
        end else begin : g_no_sample
            assign samp_a = 32'd0;
            assign samp_b = 32'd0;
        end

        always_comb begin
            case (a_fmt[l])
                FA_ELEM8:  lane_a[l] = {word_a[63:40], word_a[31:8]};
                FA_ELEM8C: lane_a[l] = {~word_a[63:40], word_a[31:8]};
                FA_VEC0:   lane_a[l] = {word_a[31:16], 8'd0, word_a[15:0], 8'd0};
                FA_VEC1:   lane_a[l] = {word_a[63:48], 8'd0, word_a[47:32], 8'd0};
                FA_FWD8:   lane_a[l] = {res_data[l][63:40], res_data[l][31:8]};
                FA_SAMPLE: lane_a[l] = {{8{samp_a[31]}}, samp_a[31:16], {8{samp_a[15]}}, samp_a[15:0]};
                default:   lane_a[l] = 48'd0;
            endcase
        end

        always_comb begin
            case (b_fmt[l])
                FB_ELEMB:  lane_b[l] = {word_b[63:46], word_b[31:14]};
                FB_COEF_C: lane_b[l] = coef_c;
                FB_COEF_S: lane_b[l] = coef_s;
                FB_COEFN:  lane_b[l] = coef_n;
                FB_RECIP:  lane_b[l] = {18'd0, word_b[17:0]};
                FB_ONE:    lane_b[l] = {18'd0, 18'h10000};
                default:   lane_b[l] = {{2{samp_b[31]}}, samp_b[31:16], {2{samp_b[15]}}, samp_b[15:0]};
            endcase
        end

        assign lane_z[l] = z_sel[l][2] ? res_data[l] : word_z;

        // A reciprocal word carries its own shift
        always_comb begin
            lane_op[l] = op_in[l];
            if (b_fmt[l] == FB_RECIP)
                lane_op[l].shift = word_b[22:18];
        end
    end

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------

    // Tag: 15 output word or packed vector, 14 rotation element (checked)
    // or flag, 13 late, 12:11 macro mask, 10:9 bank, 8:0 word. A result
    // tagged late is held one cycle here, so the second result of a rotated
    // pair reaches its bank one cycle after the first.
    logic [LANES-1:0]        late_valid;
    lane_tag_t [LANES-1:0]   late_tag;
    logic [LANES-1:0][63:0]  late_data;
    logic [LANES-1:0]        back_valid;
    lane_tag_t [LANES-1:0]   back_tag;
    logic [LANES-1:0][63:0]  back_data;

    for (genvar l = 0; l < LANES; l++) begin : g_late
        logic late_clk;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                late_valid[l] <= 1'b0;
            else
                late_valid[l] <= res_valid[l] & res_tag[l][13];
        end

        cce_clkgate u_late_gate (
            .clk         (clk),
            .enable      (res_valid[l] & res_tag[l][13]),
            .test_enable (test_enable),
            .gclk        (late_clk)
        );

        always_ff @(posedge late_clk) begin
            late_tag[l]  <= res_tag[l];
            late_data[l] <= res_data[l];
        end

        always_comb begin
            if (late_valid[l]) begin
                back_valid[l] = 1'b1;
                back_tag[l]   = late_tag[l];
                back_data[l]  = late_data[l];
            end else begin
                back_valid[l] = res_valid[l] & ~res_tag[l][13];
                back_tag[l]   = res_tag[l];
                back_data[l]  = res_data[l];
            end
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        always_comb begin
            wr_en[b]    = 2'b00;
            wr_addr[b]  = dw_addr;
            wr_data[b]  = dw_data;
            wr_check[b] = 1'b0;
            if (dw_valid && dw_bank == 2'(b))
                wr_en[b] = dw_mask;
            for (int l = 0; l < LANES; l++) begin
                if (back_valid[l] && back_tag[l][10:9] == 2'(b) && back_tag[l][12:11] != 2'b00) begin
                    wr_en[b]    = back_tag[l][12:11];
                    wr_addr[b]  = back_tag[l][8:0];
                    wr_check[b] = back_tag[l][14] & check_en;
                    if (back_tag[l][15])
                        wr_data[b] = {2{back_data[l][47:32], back_data[l][15:0]}};
                    else
                        wr_data[b] = back_data[l];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word to the sequencer
    // ------------------------------------------------------------------------

    logic peek_clk;

    cce_clkgate u_peek_gate (
        .clk         (clk),
        .enable      (peek_load),
        .test_enable (test_enable),
        .gclk        (peek_clk)
    );

    always_ff @(posedge peek_clk) begin
        peek <= cap1[peek_sel];
    end

    // ------------------------------------------------------------------------
    // Pivot operands
    // ------------------------------------------------------------------------

    // An operand is loaded from its capture register and then replaced by
    // every write-back to the same word in the 9 cycles after its read, so
    // it holds the value that the sequential order would give.
    logic [2:0][10:0] pv_word;
    logic [2:0][3:0]  pv_window;
    logic [2:0][63:0] pv_value;
    logic [2:0]       pv_early;

    for (genvar o = 0; o < 3; o++) begin : g_pivot
        logic       hit;
        logic [1:0] bank;
        logic       operand_clk;

        assign bank = pv_word[o][10:9];
        assign hit  = (pv_window[o] != 4'd0) && (wb_en[bank] != 2'b00)
                    && (wb_addr[bank] == pv_word[o][8:0]);

        // An operand changes only at its load and inside its window
        cce_clkgate u_operand_gate (
            .clk         (clk),
            .enable      (pv_load[o] | (pv_window[o] != 4'd0)),
            .test_enable (test_enable),
            .gclk        (operand_clk)
        );

        always_ff @(posedge operand_clk or negedge rst_n) begin
            if (!rst_n) begin
                pv_window[o] <= 4'd0;
                pv_early[o]  <= 1'b0;
            end else if (pv_load[o]) begin
                pv_window[o] <= 4'd9;
                pv_early[o]  <= 1'b0;
            end else if (pv_window[o] != 4'd0) begin
                pv_window[o] <= pv_window[o] - 4'd1;
                pv_early[o]  <= pv_early[o] | hit;
            end
        end

        // The write-back of the read's own cycle comes before its capture.
        always_ff @(posedge operand_clk) begin
            if (pv_load[o])
                pv_word[o] <= pv_where;
            if (hit)
                pv_value[o] <= wb_data[bank];
            else if (pv_window[o] == 4'd8 && !pv_early[o])
                pv_value[o] <= cap1[bank];
        end
    end

    assign pv_app = pv_value[0][31:0];
    assign pv_aqq = pv_value[1][31:0];
    assign pv_apq = pv_value[2];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // No two writers meet at one bank
    for (genvar b = 0; b < 4; b++) begin : g_check
        logic [LANES:0] writers;

        always_comb begin
            writers[LANES] = dw_valid && dw_bank == 2'(b);
            for (int l = 0; l < LANES; l++)
                writers[l] = back_valid[l] && back_tag[l][10:9] == 2'(b) && back_tag[l][12:11] != 2'b00;
        end

        a_one_writer : assert property (@(posedge clk) disable iff (!rst_n) (writers & (writers - 1'b1)) == '0);
    end

    // A late result never meets a direct one of its own lane
    for (genvar l = 0; l < LANES; l++) begin : g_late_check
        a_late_alone : assert property (@(posedge clk) disable iff (!rst_n)
            !(late_valid[l] && res_valid[l] && !res_tag[l][13]));
    end

endmodule
