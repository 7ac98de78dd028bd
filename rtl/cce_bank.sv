// ============================================================================
// cce_bank.sv   column bank, two macros with port registers
// ============================================================================

module cce_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        rd1_en,
    input  logic [8:0]  rd1_addr,
    input  logic        rd0_en,
    input  logic [8:0]  rd0_addr,

    input  logic [1:0]  wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic        wr_check,

    output logic [63:0] cap1,
    output logic [63:0] cap0,

    output logic [1:0]  wb_en,
    output logic [8:0]  wb_addr,
    output logic [63:0] wb_data
);

    logic       rd1_q;
    logic       rd0_q;
    logic [8:0] rd1_addr_q;
    logic       rd1_taken;
    logic       rd0_taken;

    logic [31:0] p0_rdata [2];
    logic [31:0] p1_rdata [2];

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // Port 0 carries either a write or a read, so one address register serves
    // both and the macro pins see a register output only.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd1_q     <= 1'b0;
            rd0_q     <= 1'b0;
            wb_en     <= 2'b00;
            rd1_taken <= 1'b0;
            rd0_taken <= 1'b0;
        end else begin
            rd1_q     <= rd1_en;
            rd0_q     <= rd0_en & ~|wr_en;
            wb_en     <= wr_en;
            rd1_taken <= rd1_q;
            rd0_taken <= rd0_q;
        end
    end

    always_ff @(posedge clk) begin
        rd1_addr_q <= rd1_addr;
    end

    // Port 0 address and data load only for a write or a read of port 0,
    // the only cycles in which the macro or the pivot bypass looks at them.
    logic port0_clk;

    cce_clkgate u_port0_gate (
        .clk         (clk),
        .enable      (|wr_en | rd0_en),
        .test_enable (test_enable),
        .gclk        (port0_clk)
    );

    always_ff @(posedge port0_clk) begin
        wb_addr <= |wr_en ? wr_addr : rd0_addr;
        wb_data <= wr_data;
    end

    // ------------------------------------------------------------------------
    // Macros: 0 real parts, 1 imaginary parts
    // ------------------------------------------------------------------------

    for (genvar m = 0; m < 2; m++) begin : g_macro
        cce_sram_512x32 u_sram (
            .clk      (clk),
            .p0_en    (wb_en[m] | rd0_q),
            .p0_we    (wb_en[m]),
            .p0_addr  (wb_addr),
            .p0_wdata (wb_data[32*m +: 32]),
            .p0_rdata (p0_rdata[m]),
            .p1_en    (rd1_q),
            .p1_addr  (rd1_addr_q),
            .p1_rdata (p1_rdata[m])
        );
    end

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------

    // Read data is valid for one cycle only, so each capture register loads
    // on the edge after every read, whatever the rest of the design does.
    logic cap1_clk;
    logic cap0_clk;

    cce_clkgate u_cap1_gate (
        .clk         (clk),
        .enable      (rd1_taken),
        .test_enable (test_enable),
        .gclk        (cap1_clk)
    );

    cce_clkgate u_cap0_gate (
        .clk         (clk),
        .enable      (rd0_taken),
        .test_enable (test_enable),
        .gclk        (cap0_clk)
    );

    always_ff @(posedge cap1_clk) begin
        cap1 <= {p1_rdata[1], p1_rdata[0]};
    end

    always_ff @(posedge cap0_clk) begin
        cap0 <= {p0_rdata[1], p0_rdata[0]};
    end

    // ------------------------------------------------------------------------
    // Schedule checks
    // ------------------------------------------------------------------------

    logic [8:0] rd_hist_addr [2][9];
    logic       rd_hist_en   [2][9];
    logic       wr_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 9; k++) begin
                rd_hist_en[0][k] <= 1'b0;
                rd_hist_en[1][k] <= 1'b0;
            end
        end else begin
            rd_hist_en[0][0] <= rd0_en;
            rd_hist_en[1][0] <= rd1_en;
            for (int k = 1; k < 9; k++) begin
                rd_hist_en[0][k] <= rd_hist_en[0][k-1];
                rd_hist_en[1][k] <= rd_hist_en[1][k-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        rd_hist_addr[0][0] <= rd0_addr;
        rd_hist_addr[1][0] <= rd1_addr;
        for (int k = 1; k < 9; k++) begin
            rd_hist_addr[0][k] <= rd_hist_addr[0][k-1];
            rd_hist_addr[1][k] <= rd_hist_addr[1][k-1];
        end
    end

    always_comb begin
        wr_seen = 1'b0;
        for (int k = 0; k < 9; k++) begin
            if (rd_hist_en[0][k] && rd_hist_addr[0][k] == wr_addr)
                wr_seen = 1'b1;
            if (rd_hist_en[1][k] && rd_hist_addr[1][k] == wr_addr)
                wr_seen = 1'b1;
        end
    end

    // Port 0 takes a read or a write, never both
    a_port0_conflict : assert property (
        @(posedge clk) disable iff (!rst_n) !(rd0_en && |wr_en));

    // No read and write of one word in one cycle
    a_read_write_same_word : assert property (
        @(posedge clk) disable iff (!rst_n) !(rd1_en && |wr_en && rd1_addr == wr_addr));

    // A rotated element is written at most 9 edges after its last read
    a_rotation_latency : assert property (
        @(posedge clk) disable iff (!rst_n) !(|wr_en && wr_check) || wr_seen);

endmodule
