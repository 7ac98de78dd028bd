// ============================================================================
// frame_error_ingest.sv   ingest with and without the frame_error reset
// ============================================================================

module frame_error_ingest #(
    parameter bit EVERY_CYCLE = 1'b0
) (
    input  logic        clk,
    input  logic        rst_in,
    input  logic        samp_valid,
    input  logic        samp_last,
    input  logic [63:0] samp_data,
    input  logic        take,
    input  logic        clear,
    input  logic        vec_release,
    input  logic [19:0] rd_coil
);

    // Reset held in the first cycle, free afterwards
    logic started = 1'b0;
    logic rst_n;

    always_ff @(posedge clk)
        started <= 1'b1;

    assign rst_n = rst_in & started;

    // High while the reset is low and up to the first edge after it
    logic fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fresh <= 1'b1;
        else
            fresh <= 1'b0;
    end

    logic design_error;
    logic mutant_error;

    cce_ingest #(
        .PORTS (4)
    ) u_design (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (1'b0),
        .store_clk    (clk),
        .store_enable (),
        .samp_valid   (samp_valid),
        .samp_last    (samp_last),
        .samp_data    (samp_data),
        .samp_ready   (),
        .take         (take),
        .clear        (clear),
        .vec_ready    (),
        .vec_release  (vec_release),
        .rd_coil      (rd_coil),
        .rd_sample    (),
        .frame_error  (design_error)
    );

    cce_ingest_mutant #(
        .PORTS (4)
    ) u_mutant (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (1'b0),
        .store_clk    (clk),
        .store_enable (),
        .samp_valid   (samp_valid),
        .samp_last    (samp_last),
        .samp_data    (samp_data),
        .samp_ready   (),
        .take         (take),
        .clear        (clear),
        .vec_ready    (),
        .vec_release  (vec_release),
        .rd_coil      (rd_coil),
        .rd_sample    (),
        .frame_error  (mutant_error)
    );

    always_comb begin
        if (!fresh || EVERY_CYCLE)
            a_same_error : assert (design_error == mutant_error);
    end

endmodule
