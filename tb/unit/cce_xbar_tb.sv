// ============================================================================
// cce_xbar_tb.sv   pivot bypass window and write-back routing
// ============================================================================

module cce_xbar_tb;

    import cce_pkg::*;

    logic                   clk;
    logic                   rst_n;
    logic [3:0][63:0]       cap1;
    logic [3:0][63:0]       cap0;
    logic [3:0][1:0]        wb_en;
    logic [3:0][8:0]        wb_addr;
    logic [3:0][63:0]       wb_data;
    logic [2:0]             pv_load;
    logic [10:0]            pv_where;
    logic [31:0]            pv_app;
    logic [31:0]            pv_aqq;
    logic [63:0]            pv_apq;
    logic [1:0]             res_valid;
    lane_tag_t [1:0]        res_tag;
    logic [1:0][63:0]       res_data;
    logic [3:0][1:0]        wr_en;
    logic [3:0][8:0]        wr_addr;
    logic [3:0][63:0]       wr_data;
    logic [3:0]             wr_check;
    logic [1:0][47:0]       lane_a;
    logic [1:0][35:0]       lane_b;
    logic [1:0][63:0]       lane_z;
    lane_op_t [1:0]         lane_op;
    logic [63:0]            peek;
    logic                   peek_load;
    logic [1:0]             peek_sel;
    logic                   coef_load;
    logic [35:0]            coef_c_in;
    logic [35:0]            coef_s_in;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    cce_xbar #(
        .LANES (2)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .cap1        (cap1),
        .cap0        (cap0),
        .wb_en       (wb_en),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .sample      (128'd0),
        .a_sel       ('0),
        .a_fmt       ('0),
        .b_sel       ('0),
        .b_fmt       ('0),
        .z_sel       ('0),
        .op_in       ('0),
        .lane_op     (lane_op),
        .lane_a      (lane_a),
        .lane_b      (lane_b),
        .lane_z      (lane_z),
        .res_valid   (res_valid),
        .res_tag     (res_tag),
        .res_data    (res_data),
        .dw_valid    (1'b0),
        .dw_bank     (2'd0),
        .dw_mask     (2'd0),
        .dw_addr     (9'd0),
        .dw_data     (64'd0),
        .check_en    (1'b1),
        .wr_en       (wr_en),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .wr_check    (wr_check),
        .peek_load   (peek_load),
        .peek_sel    (peek_sel),
        .peek        (peek),
        .coef_load   (coef_load),
        .coef_c_in   (coef_c_in),
        .coef_s_in   (coef_s_in),
        .pv_load     (pv_load),
        .pv_where    (pv_where),
        .pv_app      (pv_app),
        .pv_aqq      (pv_aqq),
        .pv_apq      (pv_apq)
    );

    int errors;
    int cases;

    // ------------------------------------------------------------------------
    // Gated groups hold across every edge with their gate closed
    // ------------------------------------------------------------------------

    localparam int GROUPS = 7;

    logic [GROUPS-1:0] group_open;
    logic [127:0]      group_value [GROUPS];
    logic [127:0]      group_held  [GROUPS];
    logic [GROUPS-1:0] closed_at_edge;
    int                holds [GROUPS];
    string             group_name [GROUPS] = '{"coef", "peek", "late 0", "late 1",
                                               "pivot 0", "pivot 1", "pivot 2"};

    always_comb begin
        group_open[0]  = coef_load;
        group_open[1]  = peek_load;
        group_open[2]  = res_valid[0] & res_tag[0][13];
        group_open[3]  = res_valid[1] & res_tag[1][13];
        group_value[0] = 128'({dut.coef_c, dut.coef_s});
        group_value[1] = 128'(peek);
        group_value[2] = 128'({dut.late_tag[0], dut.late_data[0]});
        group_value[3] = 128'({dut.late_tag[1], dut.late_data[1]});
        for (int o = 0; o < 3; o++) begin
            group_open[4 + o]  = pv_load[o] | (dut.pv_window[o] != 4'd0);
            group_value[4 + o] = 128'({dut.pv_word[o], dut.pv_window[o], dut.pv_early[o], dut.pv_value[o]});
        end
    end

    always @(posedge clk) begin
        closed_at_edge <= ~group_open;
        for (int g = 0; g < GROUPS; g++)
            group_held[g] <= group_value[g];
    end

    always @(negedge clk) begin
        if (rst_n) begin
            for (int g = 0; g < GROUPS; g++) begin
                if (closed_at_edge[g]) begin
                    holds[g]++;
                    if (group_value[g] !== group_held[g]) begin
                        errors++;
                        $display("ERROR %s changed with its gate closed", group_name[g]);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coefficients and peek word
    // ------------------------------------------------------------------------

    // Loads are random, inputs change every cycle
    task automatic load_case(input int cycles);
        logic [35:0] coef_c_expected;
        logic [35:0] coef_s_expected;
        logic [63:0] peek_expected;
        coef_c_expected = 'x;
        coef_s_expected = 'x;
        peek_expected   = 'x;
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            coef_load = $urandom_range(7) == 0;
            peek_load = $urandom_range(7) == 0;
            coef_c_in = 36'({$urandom, $urandom});
            coef_s_in = 36'({$urandom, $urandom});
            peek_sel  = 2'($urandom);
            for (int b = 0; b < 4; b++)
                cap1[b] = {$urandom, $urandom};
            if (coef_load) begin
                coef_c_expected = coef_c_in;
                coef_s_expected = coef_s_in;
            end
            if (peek_load)
                peek_expected = cap1[peek_sel];
            @(negedge clk);
            coef_load = 1'b0;
            peek_load = 1'b0;
            coef_c_in = 36'({$urandom, $urandom});
            coef_s_in = 36'({$urandom, $urandom});
            cases++;
            if (peek !== peek_expected || dut.coef_c !== coef_c_expected || dut.coef_s !== coef_s_expected) begin
                errors++;
                $display("ERROR peek %h coefficients %h %h, expected %h %h %h", peek, dut.coef_c, dut.coef_s,
                         peek_expected, coef_c_expected, coef_s_expected);
            end
        end
        cap1 = '0;
    endtask

    // ------------------------------------------------------------------------
    // Bypass window
    // ------------------------------------------------------------------------

    // The macro takes the pivot read at edge P: pv_load is high in the cycle
    // before it and the capture register holds the old word in the cycle
    // after it. A write-back in cycle P + offset reaches the macro at edge
    // P + offset + 1; offsets 0 to 8 lie in the window and must be taken.
    task automatic window_case(input int offset, input int write_bank, input int write_word,
                               input int operand);
        logic [63:0] old_value;
        logic [63:0] new_value;
        logic [63:0] expected;
        logic [63:0] got;
        old_value = {32'h0bad_0000 + 32'(offset), 32'h1111_0000 + 32'(operand)};
        new_value = {32'h600d_0000 + 32'(offset), 32'h2222_0000 + 32'(write_bank)};
        expected  = (offset >= 0 && offset <= 8 && write_bank == 2 && write_word == 77)
                  ? new_value : old_value;

        @(negedge clk);
        pv_load           = 3'(1 << operand);
        pv_where          = {2'd2, 9'd77};
        for (int t = 0; t <= 12; t++) begin
            @(negedge clk);
            pv_load = 3'd0;
            wb_en   = '0;
            cap1    = '0;
            if (t == 1)
                cap1[2] = old_value;
            if (t == offset) begin
                wb_en[write_bank]   = 2'b11;
                wb_addr[write_bank] = 9'(write_word);
                wb_data[write_bank] = new_value;
            end
        end
        @(negedge clk);
        wb_en = '0;
        case (operand)
            0:       got = {32'd0, pv_app};
            1:       got = {32'd0, pv_aqq};
            default: got = pv_apq;
        endcase
        if (operand != 2)
            expected = {32'd0, expected[31:0]};
        cases++;
        if (got !== expected) begin
            errors++;
            $display("ERROR offset %0d bank %0d word %0d operand %0d: %h, expected %h",
                     offset, write_bank, write_word, operand, got, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Late results
    // ------------------------------------------------------------------------

    // A result tagged late reaches its bank one cycle after a result that is
    // not, from the same lane output cycle.
    task automatic late_case();
        @(negedge clk);
        res_valid   = 2'b11;
        res_tag[0]  = {1'b0, 1'b1, 1'b0, 2'b11, 2'd1, 9'd5};
        res_tag[1]  = {1'b0, 1'b1, 1'b1, 2'b11, 2'd1, 9'd6};
        res_data[0] = 64'h1;
        res_data[1] = 64'h2;
        #1;
        cases++;
        if (wr_en[1] != 2'b11 || wr_addr[1] != 9'd5 || wr_data[1] != 64'h1 || !wr_check[1]) begin
            errors++;
            $display("ERROR direct result not routed");
        end
        @(negedge clk);
        res_valid   = 2'b00;
        res_data[1] = 64'h3;
        #1;
        cases++;
        if (wr_en[1] != 2'b11 || wr_addr[1] != 9'd6 || wr_data[1] != 64'h2) begin
            errors++;
            $display("ERROR late result not routed one cycle later");
        end
        @(negedge clk);
        res_tag  = '0;
        res_data = '0;
        @(negedge clk);
    endtask

    initial begin
        errors    = 0;
        cases     = 0;
        rst_n     = 1'b0;
        cap1      = '0;
        cap0      = '0;
        wb_en     = '0;
        wb_addr   = '0;
        wb_data   = '0;
        pv_load   = 3'd0;
        pv_where  = '0;
        res_valid = 2'b00;
        res_tag   = '0;
        res_data  = '0;
        peek_load = 1'b0;
        peek_sel  = 2'd0;
        coef_load = 1'b0;
        coef_c_in = '0;
        coef_s_in = '0;
        for (int g = 0; g < GROUPS; g++)
            holds[g] = 0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        for (int operand = 0; operand < 3; operand++) begin
            for (int offset = 0; offset <= 11; offset++) begin
                window_case(offset, 2, 77, operand);
                window_case(offset, 3, 77, operand);
                window_case(offset, 2, 78, operand);
            end
        end
        late_case();
        load_case(400);

        for (int g = 0; g < GROUPS; g++) begin
            if (holds[g] == 0) begin
                errors++;
                $display("ERROR %s gate never closed", group_name[g]);
            end
        end
        $display("cce_xbar_tb: closed edges checked: coef %0d, peek %0d, late %0d %0d, pivot %0d %0d %0d",
                 holds[0], holds[1], holds[2], holds[3], holds[4], holds[5], holds[6]);
        if (errors == 0)
            $display("PASS cce_xbar_tb: %0d cases", cases);
        else
            $error("FAIL cce_xbar_tb: %0d of %0d cases", errors, cases);
        $finish;
    end

endmodule
