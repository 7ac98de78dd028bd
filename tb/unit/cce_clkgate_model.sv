// ============================================================================
// cce_clkgate_model.sv   latch clock gate for the unit testbenches
// ============================================================================

module cce_clkgate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    logic open;

    always_latch begin
        if (!clk)
            open = enable | test_enable;
    end

    assign gclk = clk & open;

endmodule
