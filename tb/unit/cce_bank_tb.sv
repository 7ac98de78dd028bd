// ============================================================================
// cce_bank_tb.sv   bank ports against a shadow memory
// ============================================================================

module cce_bank_tb;

    logic        clk;
    logic        rst_n;
    logic        rd1_en;
    logic [8:0]  rd1_addr;
    logic        rd0_en;
    logic [8:0]  rd0_addr;
    logic [1:0]  wr_en;
    logic [8:0]  wr_addr;
    logic [63:0] wr_data;
    logic        wr_check;
    logic [63:0] cap1;
    logic [63:0] cap0;
    logic [1:0]  wb_en;
    logic [8:0]  wb_addr;
    logic [63:0] wb_data;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    cce_bank dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .rd1_en      (rd1_en),
        .rd1_addr    (rd1_addr),
        .rd0_en      (rd0_en),
        .rd0_addr    (rd0_addr),
        .wr_en       (wr_en),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .wr_check    (wr_check),
        .cap1        (cap1),
        .cap0        (cap0),
        .wb_en       (wb_en),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data)
    );

    // ------------------------------------------------------------------------
    // Shadow memory and expected captures
    // ------------------------------------------------------------------------

    // A request presented before edge n reaches the macro at edge n+1 and
    // its capture register at edge n+2.
    logic [63:0] shadow [512];
    logic [63:0] expect1 [4];
    logic [63:0] expect0 [4];
    logic        check1 [4];
    logic        check0 [4];
    int unsigned seed;
    int          errors;
    int          reads;

    function automatic int unsigned next_random();
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        return seed;
    endfunction

    task automatic write_word(input logic [8:0] addr, input logic [1:0] mask, input logic [63:0] data);
        if (mask[0])
            shadow[addr][31:0] = data[31:0];
        if (mask[1])
            shadow[addr][63:32] = data[63:32];
    endtask

    initial begin
        seed     = 32'h2545_f491;
        errors   = 0;
        reads    = 0;
        rst_n    = 1'b0;
        rd1_en   = 1'b0;
        rd0_en   = 1'b0;
        wr_en    = 2'b00;
        wr_check = 1'b0;
        rd1_addr = '0;
        rd0_addr = '0;
        wr_addr  = '0;
        wr_data  = '0;
        for (int k = 0; k < 4; k++) begin
            check1[k] = 1'b0;
            check0[k] = 1'b0;
        end
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;

        // Fill every word through port 0
        for (int a = 0; a < 512; a++) begin
            @(negedge clk);
            wr_en   = 2'b11;
            wr_addr = 9'(a);
            wr_data = {next_random(), next_random()};
            write_word(wr_addr, wr_en, wr_data);
        end
        @(negedge clk);
        wr_en = 2'b00;
        repeat (3) @(negedge clk);

        // Random traffic without conflicts
        for (int n = 0; n < 20000; n++) begin
            logic [31:0] r;
            @(negedge clk);
            r        = next_random();
            rd1_en   = r[0];
            rd1_addr = 9'(next_random());
            wr_en    = r[2] ? 2'(r[4:3]) : 2'b00;
            wr_addr  = 9'(next_random());
            wr_data  = {next_random(), next_random()};
            rd0_en   = r[1] & ~|wr_en;
            rd0_addr = 9'(next_random());
            if (rd1_en && |wr_en && rd1_addr == wr_addr)
                wr_addr = wr_addr + 9'd1;

            // Reads see the memory before this cycle's write
            expect1[0] = shadow[rd1_addr];
            expect0[0] = shadow[rd0_addr];
            check1[0]  = rd1_en;
            check0[0]  = rd0_en;
            write_word(wr_addr, wr_en, wr_data);
        end
        @(negedge clk);
        rd1_en = 1'b0;
        rd0_en = 1'b0;
        wr_en  = 2'b00;
        repeat (4) @(posedge clk);

        $display("cce_bank_tb: closed edges checked: cap1 %0d, cap0 %0d, port 0 %0d", holds[0], holds[1], holds[2]);
        if (errors == 0 && reads > 10000 && holds[0] > 0 && holds[1] > 0 && holds[2] > 0)
            $display("PASS cce_bank_tb: %0d reads checked", reads);
        else
            $error("FAIL cce_bank_tb: %0d errors in %0d reads", errors, reads);
        $finish;
    end

    // Gated groups hold across every edge with their gate closed
    logic [2:0]  group_open;
    logic [72:0] group_value [3];
    logic [72:0] group_held  [3];
    logic [2:0]  closed_at_edge;
    int          holds [3];

    assign group_open     = {|wr_en | rd0_en, dut.rd0_taken, dut.rd1_taken};
    assign group_value[0] = 73'(cap1);
    assign group_value[1] = 73'(cap0);
    assign group_value[2] = {wb_addr, wb_data};

    initial begin
        for (int g = 0; g < 3; g++)
            holds[g] = 0;
    end

    always @(posedge clk) begin
        closed_at_edge <= ~group_open;
        for (int g = 0; g < 3; g++)
            group_held[g] <= group_value[g];
    end

    always @(negedge clk) begin
        if (rst_n) begin
            for (int g = 0; g < 3; g++) begin
                if (closed_at_edge[g]) begin
                    holds[g]++;
                    if (group_value[g] !== group_held[g]) begin
                        errors++;
                        $error("group %0d (cap1, cap0, port 0) changed with its gate closed", g);
                    end
                end
            end
        end
    end

    // Captures are compared in the cycle after the macro read
    always @(posedge clk) begin
        if (check1[3]) begin
            reads++;
            if (cap1 !== expect1[3]) begin
                errors++;
                $error("port 1 capture %h, expected %h", cap1, expect1[3]);
            end
        end
        if (check0[3]) begin
            reads++;
            if (cap0 !== expect0[3]) begin
                errors++;
                $error("port 0 capture %h, expected %h", cap0, expect0[3]);
            end
        end
        expect1[3] <= expect1[2];
        expect0[3] <= expect0[2];
        check1[3]  <= check1[2];
        check0[3]  <= check0[2];
        expect1[2] <= expect1[1];
        expect0[2] <= expect0[1];
        check1[2]  <= check1[1];
        check0[2]  <= check0[1];
        expect1[1] <= expect1[0];
        expect0[1] <= expect0[0];
        check1[1]  <= check1[0];
        check0[1]  <= check0[0];
    end

endmodule
