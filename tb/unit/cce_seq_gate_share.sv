// ============================================================================
// cce_seq_gate_share.sv   open share of the sequencer clock gates
// ============================================================================

module cce_seq_gate_share (
    input logic       clk,
    input logic       rst_n,
    input logic       slow_load,
    input logic       rd0_load,
    input logic       pv_where_load,
    input logic       dw_load,
    input logic       acc_load,
    input logic       ch_check_load,
    input logic       ce_k_load_en,
    input logic       ce_row_load_en,
    input logic       wh_diag_load,
    input logic       wh_trace_load,
    input logic       jr_peak_load,
    input logic       jr_high_load,
    input logic       os_part_load,
    input logic       os_peak_load,
    input logic       out_index_load,
    input logic       mem_rdata_load,
    input logic       busy
);

    localparam int GATES = 16;

    // Gate names
    localparam string NAME [GATES] = '{
        "slow", "rd0", "pv_where", "dw", "acc", "ch_check", "ce_factor", "ce_row",
        "wh_diag", "wh_trace", "jr_peak", "jr_high", "os_part", "os_peak", "out_index",
        "mem_rdata"
    };

    logic [GATES-1:0] open;
    longint           cycles;
    longint           busy_cycles;
    longint           count [GATES];

    assign open = {mem_rdata_load, out_index_load, os_peak_load, os_part_load, jr_high_load,
                   jr_peak_load, wh_trace_load, wh_diag_load, ce_row_load_en, ce_k_load_en,
                   ch_check_load, acc_load, dw_load, pv_where_load, rd0_load, slow_load};

    initial begin
        cycles      = 0;
        busy_cycles = 0;
        for (int g = 0; g < GATES; g++)
            count[g] = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            cycles++;
            if (busy)
                busy_cycles++;
            for (int g = 0; g < GATES; g++)
                if (open[g])
                    count[g]++;
        end
    end

    final begin
        $display("gate share: %0d cycles, busy %.3f", cycles,
                 real'(busy_cycles) / real'(cycles > 0 ? cycles : 1));
        for (int g = 0; g < GATES; g++)
            $display("gate share: %-10s %.4f", NAME[g], real'(count[g]) / real'(cycles > 0 ? cycles : 1));
    end

endmodule

bind cce_seq cce_seq_gate_share u_gate_share (
    .clk             (clk),
    .rst_n           (rst_n),
    .slow_load       (slow_load),
    .rd0_load        (rd0_load),
    .pv_where_load   (pv_where_load),
    .dw_load         (dw_load),
    .acc_load        (acc_load),
    .ch_check_load   (ch_check_load),
    .ce_k_load_en    (ce_k_load_en),
    .ce_row_load_en  (ce_row_load_en),
    .wh_diag_load    (wh_diag_load),
    .wh_trace_load   (wh_trace_load),
    .jr_peak_load    (jr_peak_load),
    .jr_high_load    (jr_high_load),
    .os_part_load    (os_part_load),
    .os_peak_load    (os_peak_load),
    .out_index_load  (out_index_load),
    .mem_rdata_load  (mem_rdata_load),
    .busy            (busy)
);
