// ============================================================================
// patch_logic.sv   release 1.3 change on the base's existing nets
// ============================================================================

// Inputs are nets of the release 1.2 layout: register outputs, the buffered
// cmp_ready input and the old D nets of the answer registers. Outputs are
// the counter's next state and the new D nets of the answer registers.
module cce_eco_r1v3 (
    input  logic        cmp_valid,
    input  logic        cmp_ready,
    input  logic        start,
    input  logic        ring_we,
    input  logic [7:0]  ring_addr,
    input  logic [1:0]  access_state,
    input  logic        request,
    input  logic [15:0] rdata_in,
    input  logic        ok_in,
    input  logic [15:0] count,
    output logic [15:0] count_next,
    output logic [15:0] rdata_out,
    output logic        ok_out
);

    localparam logic [7:0] ADDR_OUT_STALLS = 8'h06;

    // ------------------------------------------------------------------------
    // Stall counter
    // ------------------------------------------------------------------------

    logic stall;

    assign stall = cmp_valid & ~cmp_ready & ~&count;

    always_comb begin
        if (start) begin
            count_next = 16'd0;
        end else if (stall) begin
            count_next = count + 16'd1;
        end else begin
            count_next = count;
        end
    end

    // ------------------------------------------------------------------------
    // Read path at 0x06
    // ------------------------------------------------------------------------

    // The base answers 0 with a refusal at 0x06, so its D nets are 0 there
    // and the counter's bits and the acknowledge can be ORed in.
    logic accept;
    logic selected;

    assign accept   = (access_state == 2'd0) & request;
    assign selected = accept & (ring_addr == ADDR_OUT_STALLS);

    assign rdata_out = rdata_in | ({16{selected}} & count);
    assign ok_out    = ok_in | (selected & ~ring_we);

endmodule
