// ============================================================================
// cce_lane.sv   complex multiply-accumulate lane
// ============================================================================

module cce_lane (
    input  logic                clk,            // behind the lane gate
    input  logic                root_clk,
    input  logic                test_enable,
    input  logic                rst_n,
    input  logic                in_valid,
    input  cce_pkg::lane_op_t   in_op,
    input  logic [47:0]         in_a,
    input  logic [35:0]         in_b,
    input  logic [63:0]         in_z,
    output logic                out_valid,
    output cce_pkg::lane_tag_t  out_tag,
    output logic [63:0]         out_data,
    output logic                out_sat,
    output logic                busy            // clock-gate enable, with in_valid
);

    import cce_pkg::*;

    // Floor shift of the exact sum, then clamp to 16 or 32 bits
    function automatic logic [32:0] saturate(
        input logic [63:0] sum,
        input logic [4:0]  shift,
        input logic        narrow
    );
        logic [63:0] shifted;
        logic        over;
        logic [31:0] value;
        shifted = $signed(sum) >>> shift;
        if (narrow) begin
            over  = (shifted[63:15] != '0) && (shifted[63:15] != '1);
            value = over ? (shifted[63] ? 32'hffff_8000 : 32'h0000_7fff) : 32'(signed'(shifted[15:0]));
        end else begin
            over  = (shifted[63:31] != '0) && (shifted[63:31] != '1);
            value = over ? (shifted[63] ? 32'h8000_0000 : 32'h7fff_ffff) : shifted[31:0];
        end
        return {over, value};
    endfunction

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        valid_in;
    lane_op_t    op_in;
    logic [47:0] a_in;
    logic [35:0] b_in;
    logic [63:0] z_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_in <= 1'b0;
        end else begin
            valid_in <= in_valid;
        end
    end

    // Every group gate below opens on a valid bit that also holds the lane
    // gate open, so each enable is already within the lane's own.
    logic operand_clk;
    logic z_in_clk;

    cce_clkgate u_operand_gate (
        .clk         (root_clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gclk        (operand_clk)
    );

    cce_clkgate u_z_in_gate (
        .clk         (root_clk),
        .enable      (in_valid & in_op.last & in_op.add_z),
        .test_enable (test_enable),
        .gclk        (z_in_clk)
    );

    // Operands hold while no product enters, so the multiplier stays quiet
    always_ff @(posedge operand_clk) begin
        op_in <= in_op;
        a_in  <= in_a;
        b_in  <= in_b;
    end

    always_ff @(posedge z_in_clk) begin
        z_in <= in_z;
    end

    // ------------------------------------------------------------------------
    // Command pipeline beside the multiplier
    // ------------------------------------------------------------------------

    logic        valid_pre;
    logic        valid_mul;
    logic        valid_sum;
    lane_op_t    op_pre;
    lane_op_t    op_mul;
    lane_op_t    op_sum;
    logic [63:0] z_pre;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pre <= 1'b0;
            valid_mul <= 1'b0;
            valid_sum <= 1'b0;
        end else begin
            valid_pre <= valid_in;
            valid_mul <= valid_pre;
            valid_sum <= valid_mul;
        end
    end

    always_ff @(posedge clk) begin
        op_pre <= op_in;
        op_mul <= op_pre;
        op_sum <= op_mul;
    end

    // Z loads only for a last product that adds Z
    logic z_pre_clk;

    cce_clkgate u_z_pre_gate (
        .clk         (root_clk),
        .enable      (valid_in & op_in.last & op_in.add_z),
        .test_enable (test_enable),
        .gclk        (z_pre_clk)
    );

    always_ff @(posedge z_pre_clk) begin
        z_pre <= z_in;
    end

    // Addend: scaled Z and the rounding half in separate registers, built
    // while the products are reduced. The half lies below the lowest bit of
    // the scaled Z, so an OR adds them. The scaled Z loads for a product
    // that adds Z and once more to clear it, so it is zero for every other
    // product without a mask in the last stage.
    logic        scaled_clk;
    logic        scaled_used;
    logic        scaled_live;
    logic [63:0] scaled_re;
    logic [63:0] scaled_im;
    logic [30:0] half;
    logic [63:0] addend_re;
    logic [63:0] addend_im;

    assign scaled_used = op_pre.last & op_pre.add_z;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_live <= 1'b1;
        end else if (valid_pre) begin
            scaled_live <= scaled_used;
        end
    end

    cce_clkgate u_scaled_gate (
        .clk         (root_clk),
        .enable      (valid_pre & (scaled_used | scaled_live)),
        .test_enable (test_enable),
        .gclk        (scaled_clk)
    );

    always_ff @(posedge scaled_clk) begin
        scaled_re <= scaled_used ? 64'(signed'(z_pre[31:0])) << op_pre.shift : '0;
        scaled_im <= scaled_used ? 64'(signed'(z_pre[63:32])) << op_pre.shift : '0;
    end

    always_ff @(posedge clk) begin
        half <= op_pre.last ? 31'((64'(1) << op_pre.shift) >> 1) : '0;
    end

    assign addend_re = scaled_re | 64'(half);
    assign addend_im = scaled_im | 64'(half);

    // ------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------

    logic [63:0] sum_re;
    logic [63:0] sum_im;

    cce_cmul u_cmul (
        .clk        (clk),
        .a          (a_in[23:0]),
        .b          (a_in[47:24]),
        .c          (b_in[17:0]),
        .d          (b_in[35:18]),
        .b_conj     (op_in.b_conj),
        .s_conj     (op_in.s_conj),
        .negate     (op_in.negate),
        .addend_re  (addend_re),
        .addend_im  (addend_im),
        .accumulate (~op_mul.first),
        .sum_re     (sum_re),
        .sum_im     (sum_im)
    );

    // ------------------------------------------------------------------------
    // Round, saturate and output register
    // ------------------------------------------------------------------------

    logic [32:0] result_re;
    logic [32:0] result_im;

    assign result_re = saturate(sum_re, op_sum.shift, op_sum.narrow);
    assign result_im = saturate(sum_im, op_sum.shift, op_sum.narrow);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sat   <= 1'b0;
        end else begin
            out_valid <= valid_sum & op_sum.last;
            out_sat   <= valid_sum & op_sum.last & (result_re[32] | result_im[32]);
        end
    end

    logic result_clk;

    cce_clkgate u_result_gate (
        .clk         (root_clk),
        .enable      (valid_sum & op_sum.last),
        .test_enable (test_enable),
        .gclk        (result_clk)
    );

    // The crossbar forwards a chain's value only while out_valid is high
    always_ff @(posedge result_clk) begin
        out_tag  <= op_sum.tag;
        out_data <= {result_im[31:0], result_re[31:0]};
    end

    assign busy = valid_in | valid_pre | valid_mul | valid_sum | out_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    // A later product of a sum must follow its predecessor in the next cycle
    always_ff @(posedge clk) begin
        if (valid_in && !op_in.first) begin
            assert (valid_pre && !op_pre.last)
            else $error("cce_lane: product without first follows no open sum");
        end
    end

    // Addend as an ungated register forms it from the command and Z
    function automatic logic [63:0] addend(
        input logic [31:0] z,
        input logic        use_z,
        input logic [4:0]  shift,
        input logic        last
    );
        logic [63:0] scaled;
        logic [63:0] half;
        scaled = use_z ? (64'(signed'(z)) << shift) : '0;
        half   = (64'(1) << shift) >> 1;
        return last ? (scaled | half) : '0;
    endfunction

    logic [63:0] z_in_full;
    logic [63:0] z_pre_full;
    logic [63:0] addend_re_full;
    logic [63:0] addend_im_full;

    always_ff @(posedge clk) begin
        z_in_full      <= in_z;
        z_pre_full     <= z_in_full;
        addend_re_full <= addend(z_pre_full[31:0], op_pre.add_z, op_pre.shift, op_pre.last);
        addend_im_full <= addend(z_pre_full[63:32], op_pre.add_z, op_pre.shift, op_pre.last);
    end

    always_ff @(posedge clk) begin
        if (valid_mul) begin
            assert (addend_re == addend_re_full && addend_im == addend_im_full)
            else $error("cce_lane: gated addend differs from the ungated one");
        end
    end
`endif

endmodule
