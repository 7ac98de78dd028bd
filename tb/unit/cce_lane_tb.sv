// ============================================================================
// cce_lane_tb.sv   lane against the exact lane formula
// ============================================================================

module cce_lane_tb;

    import cce_pkg::*;

    // ------------------------------------------------------------------------
    // Clock, gate and device
    // ------------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic        in_valid;
    lane_op_t    in_op;
    logic [47:0] in_a;
    logic [35:0] in_b;
    logic [63:0] in_z;
    logic        out_valid;
    lane_tag_t   out_tag;
    logic [63:0] out_data;
    logic        out_sat;
    logic        busy;
    logic        gate_open;
    logic        lane_clk;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // The lane runs on a clock gated by its own enable, as at the top
    always_latch begin
        if (!clk)
            gate_open = in_valid | busy;
    end

    assign lane_clk = clk & gate_open;

    cce_lane dut (
        .clk         (lane_clk),
        .root_clk    (clk),
        .test_enable (1'b0),
        .rst_n       (rst_n),
        .in_valid    (in_valid),
        .in_op       (in_op),
        .in_a        (in_a),
        .in_b        (in_b),
        .in_z        (in_z),
        .out_valid   (out_valid),
        .out_tag     (out_tag),
        .out_data    (out_data),
        .out_sat     (out_sat),
        .busy        (busy)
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

    function automatic int unsigned pick(input int unsigned count);
        return next_rand() % count;
    endfunction

    // Mostly uniform, sometimes a full-scale or small value
    function automatic logic [31:0] operand(input int width);
        logic [31:0] value;
        case (pick(8))
            0:       value = 32'(1) << (width - 1);
            1:       value = (32'(1) << (width - 1)) - 1;
            2:       value = 32'(pick(5)) - 2;
            default: value = next_rand();
        endcase
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Reference: the lane formula on exact integers
    // ------------------------------------------------------------------------

    typedef struct {
        logic [47:0] a;
        logic [35:0] b;
        logic        b_conj;
        logic        s_conj;
        logic        negate;
    } product_t;

    typedef struct {
        int          count;
        product_t    product [2];
        logic        add_z;
        logic [4:0]  shift;
        logic        narrow;
        lane_tag_t   tag;
        logic [63:0] z;
    } operation_t;

    typedef struct {
        longint      cycle;
        lane_tag_t   tag;
        logic [63:0] data;
        logic        sat;
    } result_t;

    // s_conj and negate act on each product, which is the sum's rule when
    // both products of a sum carry the same values
    function automatic void exact_sum(input operation_t op, output longint sum_re, output longint sum_im);
        sum_re = 0;
        sum_im = 0;
        for (int k = 0; k < op.count; k++) begin
            longint a_re;
            longint a_im;
            longint b_re;
            longint b_im;
            longint p_re;
            longint p_im;
            a_re = longint'(signed'(op.product[k].a[23:0]));
            a_im = longint'(signed'(op.product[k].a[47:24]));
            b_re = longint'(signed'(op.product[k].b[17:0]));
            b_im = longint'(signed'(op.product[k].b[35:18]));
            if (op.product[k].b_conj)
                b_im = -b_im;
            p_re = a_re * b_re - a_im * b_im;
            p_im = a_re * b_im + a_im * b_re;
            if (op.product[k].s_conj)
                p_im = -p_im;
            if (op.product[k].negate) begin
                p_re = -p_re;
                p_im = -p_im;
            end
            sum_re += p_re;
            sum_im += p_im;
        end
    endfunction

    function automatic logic [32:0] finish(input longint sum, input operation_t op, input logic [31:0] z);
        longint value;
        longint high;
        longint low;
        value = sum;
        if (op.shift != 0)
            value = (value + (longint'(1) << (op.shift - 1))) >>> op.shift;
        if (op.add_z)
            value += longint'(signed'(z));
        high = op.narrow ? 32767 : 64'sh7fff_ffff;
        low  = op.narrow ? -32768 : -64'sh8000_0000;
        if (value > high)
            return {1'b1, 32'(high)};
        if (value < low)
            return {1'b1, 32'(low)};
        return {1'b0, 32'(value)};
    endfunction

    function automatic result_t expect_result(input operation_t op);
        result_t     result;
        longint      sum_re;
        longint      sum_im;
        logic [32:0] part_re;
        logic [32:0] part_im;
        exact_sum(op, sum_re, sum_im);
        part_re     = finish(sum_re, op, op.z[31:0]);
        part_im     = finish(sum_im, op, op.z[63:32]);
        result.tag  = op.tag;
        result.data = {part_im[31:0], part_re[31:0]};
        result.sat  = part_re[32] | part_im[32];
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Driver and checker
    // ------------------------------------------------------------------------

    longint  cycle;
    result_t expected [$];
    int      checked;
    int      saturated;
    int      errors;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            in_valid = 1'b0;
            in_op    = 'x;
            in_a     = 'x;
            in_b     = 'x;
            in_z     = 'x;
        end
    endtask

    task automatic issue(input operation_t op);
        result_t result;
        for (int k = 0; k < op.count; k++) begin
            @(negedge clk);
            in_valid      = 1'b1;
            in_a          = op.product[k].a;
            in_b          = op.product[k].b;
            in_op         = '0;
            in_op.first   = (k == 0);
            in_op.last    = (k == op.count - 1);
            in_op.b_conj  = op.product[k].b_conj;
            in_op.s_conj  = op.product[k].s_conj;
            in_op.negate  = op.product[k].negate;
            in_z          = 'x;
            in_op.add_z   = 1'bx;
            in_op.shift   = 'x;
            in_op.narrow  = 1'bx;
            in_op.tag     = 'x;
            if (k == op.count - 1) begin
                in_z         = op.z;
                in_op.add_z  = op.add_z;
                in_op.shift  = op.shift;
                in_op.narrow = op.narrow;
                in_op.tag    = op.tag;
            end
        end
        result       = expect_result(op);
        result.cycle = cycle + 5;
        expected.push_back(result);
    endtask

    always @(negedge clk) begin
        if (rst_n && out_valid) begin
            result_t result;
            if (expected.size() == 0) begin
                $error("unexpected result %h", out_data);
                errors++;
            end else begin
                result = expected.pop_front();
                if (cycle != result.cycle || out_data !== result.data || out_sat !== result.sat || out_tag !== result.tag) begin
                    $error("cycle %0d (expected %0d): tag %h data %h sat %b, expected tag %h data %h sat %b",
                           cycle, result.cycle, out_tag, out_data, out_sat, result.tag, result.data, result.sat);
                    errors++;
                end
                checked++;
                saturated += int'(result.sat);
            end
        end
        if (rst_n && expected.size() != 0 && cycle > expected[0].cycle) begin
            $error("result for cycle %0d missing", expected[0].cycle);
            void'(expected.pop_front());
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Group gates: a register holds across every edge with its gate closed
    // ------------------------------------------------------------------------

    localparam int GROUPS = 5;

    logic [GROUPS-1:0] group_open;
    logic [191:0]      group_value [GROUPS];
    logic [191:0]      group_held  [GROUPS];
    int                group_holds [GROUPS];
    string             group_name  [GROUPS] = '{"operands", "z_in", "z_pre", "scaled", "result"};

    always_comb begin
        group_open[0]  = in_valid;
        group_open[1]  = in_valid & in_op.last & in_op.add_z;
        group_open[2]  = dut.valid_in & dut.op_in.last & dut.op_in.add_z;
        group_open[3]  = dut.valid_pre & (dut.scaled_used | dut.scaled_live);
        group_open[4]  = dut.valid_sum & dut.op_sum.last;
        group_value[0] = 192'({dut.op_in, dut.a_in, dut.b_in});
        group_value[1] = 192'(dut.z_in);
        group_value[2] = 192'(dut.z_pre);
        group_value[3] = 192'({dut.scaled_im, dut.scaled_re});
        group_value[4] = 192'({out_tag, out_data});
    end

    logic [GROUPS-1:0] closed_at_edge;

    always @(posedge clk) begin
        closed_at_edge <= ~group_open;
        for (int g = 0; g < GROUPS; g++)
            group_held[g] <= group_value[g];
    end

    always @(negedge clk) begin
        if (rst_n && cycle > 4) begin
            for (int g = 0; g < GROUPS; g++) begin
                if (closed_at_edge[g]) begin
                    group_holds[g]++;
                    if (group_value[g] !== group_held[g]) begin
                        $error("cycle %0d: %s changed with its gate closed", cycle, group_name[g]);
                        errors++;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    function automatic product_t random_product(input logic s_conj, input logic negate);
        product_t    product;
        logic [31:0] part [4];
        for (int i = 0; i < 4; i++)
            part[i] = operand(i < 2 ? 24 : 18);
        product.a      = {part[1][23:0], part[0][23:0]};
        product.b      = {part[3][17:0], part[2][17:0]};
        product.b_conj = 1'(next_rand());
        product.s_conj = s_conj;
        product.negate = negate;
        return product;
    endfunction

    function automatic operation_t random_operation(input logic mixed_flags);
        operation_t op;
        logic       s_conj;
        logic       negate;
        s_conj       = 1'(next_rand());
        negate       = 1'(next_rand());
        op.count     = 1 + pick(2);
        op.product[0] = random_product(s_conj, negate);
        op.product[1] = random_product(s_conj, negate);
        if (mixed_flags) begin
            op.product[1].s_conj = 1'(next_rand());
            op.product[1].negate = 1'(next_rand());
        end
        op.add_z  = pick(4) != 0;
        op.narrow = pick(4) == 0;
        op.tag    = 16'(next_rand());
        op.z      = {operand(32), operand(32)};
        case (pick(4))
            0:       op.shift = 5'(pick(32));
            1:       op.shift = 5'(10 + pick(12));
            default: op.shift = op.narrow ? 5'(25 + pick(7)) : 5'(10 + pick(8));
        endcase
        return op;
    endfunction

    // Full-scale element times coefficients near 1.0 and at pi/4
    task automatic full_scale();
        logic [23:0] elements [4];
        logic [17:0] coefficients [8][2];
        operation_t  op;
        elements[0] = 24'h7f_ffff;
        elements[1] = 24'h80_0000;
        elements[2] = 24'h7f_fffe;
        elements[3] = 24'h80_0001;
        coefficients[0] = '{18'h1_0000, 18'h0_0000};
        coefficients[1] = '{18'h0_ffff, 18'h0_0001};
        coefficients[2] = '{18'h0_b505, 18'h0_b505};
        coefficients[3] = '{18'h0_8000, 18'h0_8000};
        coefficients[4] = '{18'h1_ffff, 18'h1_ffff};
        coefficients[5] = '{18'h2_0000, 18'h2_0000};
        coefficients[6] = '{18'h3_4afb, 18'h0_b505};
        coefficients[7] = '{18'h2_0000, 18'h1_ffff};
        for (int ea = 0; ea < 4; ea++) begin
            for (int eb = 0; eb < 4; eb++) begin
                for (int k = 0; k < 8; k++) begin
                    for (int flags = 0; flags < 32; flags++) begin
                        op.count              = 1 + flags[4];
                        op.product[0].a       = {elements[eb], elements[ea]};
                        op.product[0].b       = {coefficients[k][1], coefficients[k][0]};
                        op.product[0].b_conj  = flags[0];
                        op.product[0].s_conj  = flags[1];
                        op.product[0].negate  = flags[2];
                        op.product[1]         = op.product[0];
                        op.product[1].b_conj  = flags[3];
                        op.add_z              = flags[3];
                        op.narrow             = 1'b0;
                        op.shift              = 5'((k * 3 + flags) % 4 == 0 ? 0 : 16 + (flags % 3));
                        op.tag                = 16'(flags * 64 + k * 4 + ea);
                        op.z                  = {32'h7fff_ffff >> k, 32'h8000_0000 >> k};
                        issue(op);
                    end
                end
            end
        end
    endtask

    // Results pushed past both limits at both widths
    task automatic saturation();
        operation_t op;
        for (int i = 0; i < 400; i++) begin
            op = random_operation(1'b0);
            op.product[0].a = {24'h7f_ffff, 24'h7f_ffff};
            op.product[0].b = {18'h1_ffff, 18'h1_ffff};
            if (i[0]) begin
                op.product[0].a = {24'h80_0000, 24'h7f_ffff};
            end
            op.product[1] = op.product[0];
            op.add_z  = 1'b1;
            op.narrow = i[1];
            op.shift  = 5'(i[1] ? 20 + pick(12) : 9 + pick(4));
            op.z      = i[2] ? {32'h7fff_0000, 32'h7fff_0000} : {32'h8000_ffff, 32'h8000_ffff};
            issue(op);
        end
    endtask

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = $urandom;
        rand_state = (seed * 32'h9e37_79b9) ^ 32'h5bd1_e995;
        if (rand_state == 0)
            rand_state = 1;
        $display("cce_lane_tb: seed %0d", seed);
        cycle     = 0;
        checked   = 0;
        saturated = 0;
        errors    = 0;
        for (int g = 0; g < GROUPS; g++)
            group_holds[g] = 0;
        rst_n     = 1'b0;
        in_valid  = 1'b0;
        in_op     = '0;
        in_a      = '0;
        in_b      = '0;
        in_z      = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        idle(2);

        full_scale();
        idle(8);
        saturation();
        idle(8);

        // Random sums, back to back and with gaps
        for (int i = 0; i < 20000; i++) begin
            issue(random_operation(1'b0));
            if (pick(4) == 0)
                idle(1 + pick(3));
        end
        idle(8);

        // Products of one sum with different s_conj and negate
        for (int i = 0; i < 2000; i++) begin
            issue(random_operation(1'b1));
        end
        idle(10);

        if (expected.size() != 0) begin
            $error("%0d results never came", expected.size());
            errors++;
        end
        for (int g = 0; g < GROUPS; g++) begin
            if (group_holds[g] == 0) begin
                $error("%s gate never closed", group_name[g]);
                errors++;
            end
        end
        $display("cce_lane_tb: closed edges checked: operands %0d, z_in %0d, z_pre %0d, scaled %0d, result %0d",
                 group_holds[0], group_holds[1], group_holds[2], group_holds[3], group_holds[4]);
        if (saturated == 0) begin
            $error("no result saturated");
            errors++;
        end
        $display("cce_lane_tb: %0d results checked, %0d saturated, %0d errors", checked, saturated, errors);
        if (errors != 0)
            $fatal(1, "cce_lane_tb: FAIL");
        $display("cce_lane_tb: PASS");
        $finish;
    end

endmodule
