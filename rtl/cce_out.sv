// ============================================================================
// cce_out.sv   top-K selection, skid buffer and compression link
// ============================================================================

module cce_out #(
    parameter int DEPTH   = 16,         // buffer entries besides the output register
    parameter int LATENCY = 9           // most cycles from a word's read to word_valid
) (
    input  logic        clk,
    input  logic        root_clk,       // free clock of the stall counter
    input  logic        rst_n,
    output logic        unit_enable,    // clock-gate enable

    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic        word_last,
    output logic [4:0]  space,
    input  logic        clear,

    output logic        cmp_valid,
    output logic        cmp_last,
    output logic [31:0] cmp_data,
    input  logic        cmp_ready,
    input  logic        start,
    output logic [15:0] stall_count,

    input  logic        sel_start,
    input  logic        sel_valid,
    input  logic [4:0]  sel_index,
    input  logic [31:0] sel_value,
    input  logic        sel_end,
    output logic [4:0]  sel_best,
    output logic        sel_done
);

    localparam int PTR_W   = $clog2(DEPTH);
    localparam int COUNT_W = $clog2(DEPTH + 1);
    localparam int MUTE_W  = $clog2(LATENCY + 1);

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    logic [32:0]        entry [DEPTH];
    logic [PTR_W-1:0]   write_ptr;
    logic [PTR_W-1:0]   read_ptr;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_negated;
    logic [MUTE_W-1:0]  mute;
    logic               push;
    logic               pop;
    logic [COUNT_W-1:0] count_kept;
    logic [COUNT_W-1:0] count_taken;
    logic [COUNT_W-1:0] negated_kept;
    logic [COUNT_W-1:0] negated_taken;
    logic [5:0]         free;

    // Words still in flight from reads issued before a clear arrive up to
    // LATENCY cycles later, so they are dropped for that long.
    assign push = word_valid & (mute == '0);
    assign pop  = (count != '0) & (~cmp_valid | cmp_ready);

    // cmp_ready arrives late in the cycle, so pop only selects between next
    // counts formed from registers. count_negated holds -count, which gives
    // count - 1 as its complement, so that synthesis cannot fold pop back
    // into an adder.
    assign count_kept    = push ? count + 1'b1 : count;
    assign count_taken   = push ? count : ~count_negated;
    assign negated_kept  = push ? count_negated - 1'b1 : count_negated;
    assign negated_taken = push ? count_negated : count_negated + 1'b1;

    // Each of the LATENCY words that may be in flight keeps one entry free
    assign free  = 6'(DEPTH + 1) - 6'(count) - 6'(cmp_valid);
    assign space = (free > 6'(LATENCY)) ? 5'(free - 6'(LATENCY)) : 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr     <= '0;
            read_ptr      <= '0;
            count         <= '0;
            count_negated <= '0;
            mute          <= '0;
            cmp_valid     <= 1'b0;
            cmp_last      <= 1'b0;
        end else if (clear) begin
            write_ptr     <= '0;
            read_ptr      <= '0;
            count         <= '0;
            count_negated <= '0;
            mute          <= MUTE_W'(LATENCY);
            cmp_valid     <= 1'b0;
        end else begin
            if (mute != '0) begin
                mute <= mute - 1'b1;
            end
            if (push) begin
                write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
            end
            count         <= pop ? count_taken : count_kept;
            count_negated <= pop ? negated_taken : negated_kept;
            if (pop) begin
                cmp_valid <= 1'b1;
                cmp_last  <= entry[read_ptr][32];
            end else if (cmp_ready) begin
                cmp_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_ptr] <= {word_last, word_data};
        end
        if (pop) begin
            cmp_data <= entry[read_ptr][31:0];
        end
    end

    // ------------------------------------------------------------------------
    // Link stall counter
    // ------------------------------------------------------------------------

    // The counter takes the free clock, because the unit's gate is closed
    // between jobs, when START comes.
    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_count <= '0;
        end else if (start) begin
            stall_count <= '0;
        end else if (cmp_valid && !cmp_ready && stall_count != 16'hFFFF) begin
            stall_count <= stall_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Top-K selection
    // ------------------------------------------------------------------------

    logic [31:0]        chosen;
    logic               first_pass;
    logic               found;
    logic               best_found;
    logic [4:0]         best_index;
    logic signed [31:0] best_value;

    logic [31:0]        chosen_all;
    logic [31:0]        chosen_now;
    logic               found_now;
    logic               candidate;
    logic               better;
    logic               found_next;
    logic [4:0]         index_next;
    logic signed [31:0] value_next;

    // The winner joins the chosen set in the sel_done cycle, from registers.
    // The set is emptied by the sel_start of the first pass after a reset or
    // clear. sel_start may come with the first value of a pass, and sel_end
    // with the last.
    assign chosen_all = chosen | ((sel_done & best_found) ? (32'd1 << sel_best) : 32'd0);
    assign chosen_now = (sel_start & first_pass) ? '0 : chosen_all;
    assign found_now  = found & ~sel_start;
    assign candidate  = sel_valid & ~chosen_now[sel_index];
    assign better     = ~found_now
                      | ($signed(sel_value) > best_value)
                      | (($signed(sel_value) == best_value) & (sel_index < best_index));
    assign found_next = found_now | candidate;
    assign index_next = (candidate & better) ? sel_index : best_index;
    assign value_next = (candidate & better) ? $signed(sel_value) : best_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chosen     <= '0;
            first_pass <= 1'b1;
            found      <= 1'b0;
            best_found <= 1'b0;
            sel_best   <= '0;
            sel_done   <= 1'b0;
        end else if (clear) begin
            first_pass <= 1'b1;
            found      <= 1'b0;
            sel_done   <= 1'b0;
        end else begin
            chosen   <= chosen_now;
            sel_done <= sel_end;
            if (sel_end) begin
                first_pass <= 1'b0;
                found      <= 1'b0;
                best_found <= found_next;
                sel_best   <= found_next ? index_next : 5'd0;
            end else begin
                found <= found_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        best_index <= index_next;
        best_value <= value_next;
    end

    assign unit_enable = clear
                       | word_valid
                       | (mute != '0)
                       | (count != '0)
                       | cmp_valid
                       | sel_start
                       | sel_valid
                       | sel_end
                       | sel_done;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    logic [COUNT_W-1:0] count_check;

    assign count_check = count + count_negated;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (count_check == '0)
            else $error("cce_out: count_negated is not -count");
        end
        if (!clear && push) begin
            assert (count != COUNT_W'(DEPTH) || pop)
            else $error("cce_out: word arrived with the buffer full");
        end
    end
`endif

endmodule
