// ============================================================================
// xprop_tb.sv   unknown control outputs after reset, four states
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

    localparam real CLK_PERIOD   = 12.5;
    localparam real RING_PERIOD  = 50.0;
    localparam real RING_OFFSET  = 7.3;
    localparam real RESET_LENGTH = 400.0;
    localparam int  RUN_CYCLES   = 400;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n;
    logic        ring_rst_n;
    logic        checking = 1'b0;
    int          errors;
    string       reported [string];

    logic        samp_ready;
    logic        cmp_valid;
    logic        cmp_last;
    logic [31:0] cmp_data;
    logic        ring_clk_out;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic [7:0]  scan_out;

    // Clocks
    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(RING_OFFSET);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Functional mode, inputs idle
    cce u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .samp_valid     (1'b0),
        .samp_last      (1'b0),
        .samp_data      (64'd0),
        .samp_ready     (samp_ready),
        .cmp_valid      (cmp_valid),
        .cmp_last       (cmp_last),
        .cmp_data       (cmp_data),
        .cmp_ready      (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (8'd0),
        .ring_in_frame  (1'b0),
        .ring_clk_out   (ring_clk_out),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // Both resets at their minimum length
    // The resets start unknown and fall before the first clock edge,
    // because the design's assertions are not disabled by an unknown reset.
    initial begin
        $timeformat(-9, 1, " ns", 0);
        #1.0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #1.0;
        checking = 1'b1;
        #(RESET_LENGTH - 1.0);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);
        if (errors == 0) begin
            $display("XPROP PASS  control outputs known from reset assertion to %0t", $realtime);
        end else begin
            $error("XPROP FAIL  %0d unknown control outputs", errors);
        end
        $finish;
    end

    // Checks
    // Each output is sampled in the middle of both phases of its clock;
    // only the first unknown sample of each output is reported.
    task automatic expect_known(string name, logic [31:0] value, int bits = 1);
        string text;
        if ($isunknown(value) && !reported.exists(name)) begin
            text = $sformatf("%b", value);
            reported[name] = name;
            errors++;
            $display("XPROP  %s is unknown (%s) at %0t", name, text.substr(32 - bits, 31), $realtime);
        end
    endtask

    always @(clk) begin
        #(CLK_PERIOD / 4);
        if (checking) begin
            expect_known("samp_ready", samp_ready);
            expect_known("cmp_valid", cmp_valid);
            expect_known("cmp_last", cmp_last);
            expect_known("scan_out", scan_out, 8);
            if (cmp_valid === 1'b1) begin
                expect_known("cmp_data", cmp_data, 32);
            end
        end
    end

    always @(ring_clk) begin
        #(RING_PERIOD / 4);
        if (checking) begin
            expect_known("ring_clk_out", ring_clk_out);
            expect_known("ring_out_frame", ring_out_frame);
            expect_known("ring_out_data", ring_out_data, 8);
        end
    end

endmodule
