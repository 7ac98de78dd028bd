// ============================================================================
// cce_clkgate.sv   integrated clock gate, IHP SG13G2
// ============================================================================

module cce_clkgate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    sg13g2_slgcp_1 u_icg (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
