// ============================================================================
// rsq_mant_div.sv   pivot rsq_mant against its S_DIV mutant
// ============================================================================

module rsq_mant_div #(
    parameter bit FREE_START = 1'b0
) (
    input  logic        clk,
    input  logic        rst_in,
    input  logic        unit_enable,
    input  logic        test_enable,
    input  logic        start,
    input  logic        op_rsqrt,
    input  logic [31:0] app,
    input  logic [31:0] aqq,
    input  logic [63:0] apq
);

    // Reset held in the first cycle, free afterwards
    logic started = 1'b0;
    logic rst_n;

    always_ff @(posedge clk)
        started <= 1'b1;

    assign rst_n = FREE_START ? rst_in : rst_in & started;

    logic [17:0] rsq_mant;
    logic [17:0] rsq_mant_mutant;

    cce_pivot_proof u_pivot (
        .clk             (clk),
        .rst_n           (rst_n),
        .unit_enable     (unit_enable),
        .test_enable     (test_enable),
        .start           (start),
        .op_rsqrt        (op_rsqrt),
        .app             (app),
        .aqq             (aqq),
        .apq             (apq),
        .busy            (),
        .done            (),
        .coef_c          (),
        .coef_s          (),
        .diag_p          (),
        .diag_q          (),
        .mag             (),
        .rsq_mant        (rsq_mant),
        .rsq_shift       (),
        .rsq_bad         (),
        .rsq_mant_mutant (rsq_mant_mutant)
    );

    // Both are one register in the mutant, so they start equal
    always_comb begin
        if (!started)
            a_start_equal : assume (rsq_mant_mutant == rsq_mant);
        a_same_mant : assert (rsq_mant_mutant == rsq_mant);
    end

endmodule
