// ============================================================================
// cce_tb_cmp.sv   compression link monitor with random back-pressure
// ============================================================================

module cce_tb_cmp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cmp_valid,
    input  logic        cmp_last,
    input  logic [31:0] cmp_data,
    output logic        cmp_ready
);

    import cce_tb_pkg::*;

    // Settings
    int unsigned ready_percent = 100;
    int unsigned stall_max     = 12;
    bit          hold_check    = 1'b1;
    real         sample_offset = 5.4;

    // Captured words
    logic [31:0]     words [$];
    bit              lasts [$];
    longint unsigned cycle       = 0;
    longint unsigned first_cycle = 0;
    longint unsigned last_cycle  = 0;
    int unsigned     errors      = 0;
    int unsigned     stall_cycles = 0;

    logic        held_valid;
    logic        held_last;
    logic [31:0] held_data;
    int          stall_left;

    always @(posedge clk)
        cycle <= cycle + 1;

    initial begin
        real period;
        period = 12.5;
        if ($value$plusargs("period_ns=%f", period))
            ;
        sample_offset = period * 3.0 / 8.0;
        cmp_ready  = 1'b0;
        held_valid = 1'b0;
        held_last  = 1'b0;
        held_data  = 32'd0;
        stall_left = 0;
    end

    task automatic clear();
        words.delete();
        lasts.delete();
        first_cycle  = 0;
        last_cycle   = 0;
        stall_cycles = 0;
        held_valid   = 1'b0;
    endtask

    // Ready policy, changed at the falling edge
    always @(negedge clk) begin
        if (ready_percent >= 100) begin
            cmp_ready <= 1'b1;
        end else if (stall_left > 0) begin
            stall_left--;
            cmp_ready <= 1'b0;
        end else if ((tb_rand() % 100) >= ready_percent) begin
            stall_left = tb_rand() % stall_max;
            cmp_ready <= 1'b0;
        end else begin
            cmp_ready <= 1'b1;
        end
    end

    // Handshake just before the rising edge
    always @(negedge clk) begin
        #(sample_offset);
        if (rst_n !== 1'b1) begin
            held_valid = 1'b0;
        end else begin
            if (hold_check && held_valid) begin
                if (cmp_valid !== 1'b1 || cmp_last !== held_last ||
                    cmp_data !== held_data) begin
                    errors++;
                    $error("cmp link: word %08h dropped or changed while stalled (valid %b last %b data %08h)",
                           held_data, cmp_valid, cmp_last, cmp_data);
                end
            end
            held_valid = 1'b0;
            if (cmp_valid === 1'b1 && cmp_ready === 1'b1) begin
                if (words.size() == 0)
                    first_cycle = cycle;
                last_cycle = cycle;
                words.push_back(cmp_data);
                lasts.push_back(cmp_last === 1'b1);
                if ($isunknown(cmp_data) || $isunknown(cmp_last)) begin
                    errors++;
                    $error("cmp link: unknown bits in word %0d (%08h, last %b)",
                           words.size() - 1, cmp_data, cmp_last);
                end
            end else if (cmp_valid === 1'b1) begin
                stall_cycles++;
                held_valid = 1'b1;
                held_last  = cmp_last;
                held_data  = cmp_data;
            end
        end
    end

endmodule
