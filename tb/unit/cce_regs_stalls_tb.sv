// ============================================================================
// cce_regs_stalls_tb.sv   register block read of OUT_STALLS and ID
// ============================================================================

module cce_regs_stalls_tb;

    import cce_pkg::*;

    localparam logic [7:0]  A_ID         = 8'h00;
    localparam logic [7:0]  A_ROTATIONS  = 8'h05;
    localparam logic [7:0]  A_OUT_STALLS = 8'h06;
    localparam logic [7:0]  A_UNLISTED   = 8'h07;
    localparam logic [7:0]  A_NOISE      = 8'h08;
    localparam logic [31:0] ID_VALUE     = 32'h0CCE_0002;

    // ------------------------------------------------------------------------
    // Clock and device
    // ------------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic        ring_req;
    logic        ring_we;
    logic [7:0]  ring_addr;
    logic [31:0] ring_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic        core_ok;
    cfg_t        cfg;
    logic        start;
    logic        abort;
    logic        resume;
    status_t     status;
    logic [15:0] out_stalls;
    logic        mem_req;
    logic [11:0] mem_addr;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    cce_regs dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .ring_req    (ring_req),
        .ring_we     (ring_we),
        .ring_addr   (ring_addr),
        .ring_wdata  (ring_wdata),
        .core_ack    (core_ack),
        .core_rdata  (core_rdata),
        .core_ok     (core_ok),
        .cfg         (cfg),
        .start       (start),
        .abort       (abort),
        .resume      (resume),
        .status      (status),
        .out_stalls  (out_stalls),
        .mem_req     (mem_req),
        .mem_addr    (mem_addr),
        .mem_ack     (1'b0),
        .mem_rdata   (32'd0)
    );

    // ------------------------------------------------------------------------
    // Random source
    // ------------------------------------------------------------------------

    int unsigned rand_state;

    function automatic int unsigned next_rand();
        rand_state = rand_state ^ (rand_state << 13);
        rand_state = rand_state ^ (rand_state >> 17);
        rand_state = rand_state ^ (rand_state << 5);
        return rand_state;
    endfunction

    // ------------------------------------------------------------------------
    // Stall count source: held, or counting up by one at every edge and
    // saturating as the output unit does
    // ------------------------------------------------------------------------

    bit          counting;

    always @(posedge clk)
        if (counting && out_stalls != 16'hFFFF)
            out_stalls <= out_stalls + 16'd1;

    // ------------------------------------------------------------------------
    // Four-phase access, driven as the ring node does
    // ------------------------------------------------------------------------

    int errors;
    int reads;

    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic ok, output logic [31:0] rdata);
        int guard;
        @(negedge clk);
        ring_we    = write;
        ring_addr  = address;
        ring_wdata = data;
        #2;
        ring_req   = 1'b1;
        guard = 0;
        while (core_ack !== 1'b1 && guard < 100) begin
            @(negedge clk);
            guard++;
        end
        ok    = core_ok;
        rdata = core_rdata;
        ring_req = 1'b0;
        while (core_ack !== 1'b0 && guard < 200) begin
            @(negedge clk);
            guard++;
        end
        if (guard >= 100) begin
            $error("%s %02h: handshake not finished", write ? "write" : "read", address);
            errors++;
        end
        @(negedge clk);
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
        logic        ok;
        logic [31:0] rdata;
        access(1'b0, address, 32'd0, ok, rdata);
        reads++;
        if (ok !== 1'b1 || rdata !== expected) begin
            $error("read %02h: ok %b data %08h, expected %08h", address, ok, rdata, expected);
            errors++;
        end
    endtask

    task automatic expect_refused(input bit write, input logic [7:0] address);
        logic        ok;
        logic [31:0] rdata;
        access(write, address, 32'h0000_FFFF, ok, rdata);
        if (ok !== 1'b0) begin
            $error("%s %02h: ok %b, expected a refusal", write ? "write" : "read", address, ok);
            errors++;
        end
    endtask

    // Read while the count runs: the value of one cycle of the access
    task automatic expect_running_read();
        logic        ok;
        logic [31:0] rdata;
        logic [15:0] first;
        first = out_stalls;
        access(1'b0, A_OUT_STALLS, 32'd0, ok, rdata);
        reads++;
        if (ok !== 1'b1 || rdata[31:16] !== 16'd0 || rdata[15:0] < first ||
            rdata[15:0] > out_stalls) begin
            $error("running read: ok %b data %08h, count went from %0d to %0d",
                   ok, rdata, first, out_stalls);
            errors++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rand_state = (seed * 32'h9e37_79b9) ^ 32'h5bd1_e995;
        if (rand_state == 0)
            rand_state = 1;
        $display("cce_regs_stalls_tb: seed %0d", seed);

        errors     = 0;
        reads      = 0;
        counting   = 1'b0;
        rst_n      = 1'b0;
        ring_req   = 1'b0;
        ring_we    = 1'b0;
        ring_addr  = 8'd0;
        ring_wdata = 32'd0;
        status     = '0;
        status.rotations = 16'hBEEF;
        out_stalls = 16'd0;
        repeat (4)
            @(negedge clk);
        rst_n = 1'b1;
        repeat (4)
            @(negedge clk);

        // ID and the neighbours of 0x06
        expect_read(A_ID, ID_VALUE);
        expect_read(A_OUT_STALLS, 32'd0);
        expect_read(A_ROTATIONS, 32'h0000_BEEF);
        expect_refused(1'b0, A_UNLISTED);
        expect_read(A_NOISE, 32'd0);

        // Held values, every bit on its own and at random
        for (int b = 0; b < 16; b++) begin
            out_stalls = 16'(1) << b;
            expect_read(A_OUT_STALLS, {16'd0, out_stalls});
            out_stalls = ~(16'(1) << b);
            expect_read(A_OUT_STALLS, {16'd0, out_stalls});
        end
        for (int n = 0; n < 32; n++) begin
            out_stalls = 16'(next_rand());
            expect_read(A_OUT_STALLS, {16'd0, out_stalls});
        end

        // Writes refused and without effect
        out_stalls = 16'h1234;
        expect_refused(1'b1, A_OUT_STALLS);
        expect_read(A_OUT_STALLS, 32'h0000_1234);
        expect_read(A_NOISE, 32'd0);

        // Reads while the count runs up to saturation
        out_stalls = 16'hFF80;
        counting   = 1'b1;
        for (int n = 0; n < 400 && out_stalls != 16'hFFFF; n++)
            expect_running_read();
        expect_running_read();
        expect_read(A_OUT_STALLS, 32'h0000_FFFF);
        counting = 1'b0;
        expect_read(A_ID, ID_VALUE);

        $display("cce_regs_stalls_tb: %0d reads compared, %0d errors", reads, errors);
        if (errors != 0)
            $fatal(1, "cce_regs_stalls_tb: FAIL");
        $display("cce_regs_stalls_tb: PASS");
        $finish;
    end

endmodule
