// ============================================================================
// scan_shift_tb.sv   scan chain shift testbench
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD      = 50.0;
    localparam real RING_OFFSET = 17.0;
    localparam int  RING_CHAIN  = 7;

    logic       clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    logic [7:0] pattern [];
    logic [7:0] response [];
    int         cycles;
    bit         core_done;
    bit         ring_done;

    // Clocks
    always #(PERIOD / 2) clk = ~clk;

    initial begin
        #(RING_OFFSET);
        forever #(PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Design in shift mode, resets held inactive
    cce u_dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .samp_valid     (1'b0),
        .samp_last      (1'b0),
        .samp_data      (64'd0),
        .samp_ready     (),
        .cmp_valid      (),
        .cmp_last       (),
        .cmp_data       (),
        .cmp_ready      (1'b0),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_data   (8'd0),
        .ring_in_frame  (1'b0),
        .ring_clk_out   (),
        .ring_out_data  (),
        .ring_out_frame (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Patterns
    initial begin
        string path;
        int    file;
        if (!$value$plusargs("patterns=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "scan_shift_tb needs +patterns=FILE and +cycles=N");
        end
        pattern = new[cycles];
        response = new[cycles];
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if ($fscanf(file, "%b\n", pattern[cycle]) != 1) begin
                $fatal(1, "%s ends at cycle %0d", path, cycle);
            end
        end
        $fclose(file);
    end

    // Shift, one domain a process
    // Each falling edge first samples scan_out, then drives the next bit,
    // so the response of cycle t is the pattern of cycle t - length.
    initial begin
        @(negedge clk);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < 8; chain++) begin
                if (chain != RING_CHAIN) begin
                    response[cycle][chain] = scan_out[chain];
                    scan_in[chain] = pattern[cycle][chain];
                end
            end
        end
        core_done = 1'b1;
    end

    initial begin
        @(negedge ring_clk);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge ring_clk);
            response[cycle][RING_CHAIN] = scan_out[RING_CHAIN];
            scan_in[RING_CHAIN] = pattern[cycle][RING_CHAIN];
        end
        ring_done = 1'b1;
    end

    // Responses
    initial begin
        string path;
        int    file;
        if (!$value$plusargs("responses=%s", path)) begin
            $fatal(1, "scan_shift_tb needs +responses=FILE");
        end
        wait (core_done && ring_done);
        file = $fopen(path, "w");
        for (int cycle = 0; cycle < cycles; cycle++) begin
            $fwrite(file, "%b\n", response[cycle]);
        end
        $fclose(file);
        $display("scan_shift_tb: %0d cycles shifted", cycles);
        $finish;
    end

endmodule
