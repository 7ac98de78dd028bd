// ============================================================================
// cce_tb_ring.sv   register ring master and node output checker
// ============================================================================

`timescale 1ns/1ps

module cce_tb_ring (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    output logic [7:0] ring_in_data,
    output logic       ring_in_frame,
    input  logic       ring_clk_out,
    input  logic [7:0] ring_out_data,
    input  logic       ring_out_frame
);

    import cce_tb_pkg::*;

    // Frame format
    localparam logic [7:0] NODE      = 8'h0C;
    localparam int         LATENCY   = 12;
    localparam int         FRAME_LEN = 8;
    localparam int         MAX_LEN   = 16;
    localparam int         HISTORY   = 64;
    localparam int         FRAMES    = 256;

    // How a frame must leave the node, from the ring reset around it
    localparam int SERVED  = 0;   // whole and unchanged but for the answer
    localparam int DROPPED = 1;   // not at all
    localparam int EITHER  = 2;   // whole or not at all
    localparam int CUT     = 3;   // a leading part, then idle

    real sample_offset = 18.75;
    real period_ns     = 50.0;

    // Input history, one entry a rising edge
    longint unsigned edge_count   = 0;
    longint unsigned release_edge = 0;
    logic [7:0]      in_data  [HISTORY];
    bit              in_frame [HISTORY];
    int              in_pos   [HISTORY];
    int              in_id    [HISTORY];

    int              frame_id   = -1;
    int              frame_pos  = 0;
    int              idle_run   = 0;
    bit              prev_frame = 1'b0;
    bit              prev_reset = 1'b1;

    // Per frame, indexed by id modulo FRAMES
    logic [7:0]      frame_in    [FRAMES][MAX_LEN];
    logic [7:0]      frame_out   [FRAMES][MAX_LEN];
    bit              frame_seen  [FRAMES][MAX_LEN];
    int              frame_len   [FRAMES];
    int              frame_class [FRAMES];

    bit          busy         = 1'b0;
    bit          check_enable = 1'b0;
    int unsigned errors       = 0;
    int unsigned frames_sent  = 0;

    initial begin
        ring_in_data  = 8'h00;
        ring_in_frame = 1'b0;
        for (int i = 0; i < HISTORY; i++) begin
            in_data[i]  = 8'h00;
            in_frame[i] = 1'b0;
            in_pos[i]   = -1;
            in_id[i]    = -1;
        end
        if ($value$plusargs("ring_period_ns=%f", period_ns))
            ;
        sample_offset = period_ns * 3.0 / 8.0;
    end

    task automatic scramble();
        ring_in_data  = 8'(tb_rand());
        ring_in_frame = 1'b0;
    endtask

    task automatic error(input string message);
        errors++;
        $error("%0t: ring: %s", $realtime, message);
    endtask

    // ========================================================================
    // Input recorder
    // ========================================================================

    always @(posedge ring_clk) begin
        int  slot;
        bit  in_reset;

        slot     = int'(edge_count % HISTORY);
        in_reset = (ring_rst_n !== 1'b1);
        if (!in_reset && prev_reset)
            release_edge = edge_count;
        prev_reset = in_reset;

        in_data[slot]  = ring_in_data;
        in_frame[slot] = (ring_in_frame === 1'b1);
        if (ring_in_frame === 1'b1) begin
            if (!prev_frame) begin
                longint unsigned cycle;
                frame_id++;
                frame_pos = 0;
                frame_len[frame_id % FRAMES] = 0;
                for (int p = 0; p < MAX_LEN; p++)
                    frame_seen[frame_id % FRAMES][p] = 1'b0;

                // Cycle 1 begins at the first rising edge after the release,
                // and a first byte taken at edge n was in cycle n - release.
                cycle = edge_count - release_edge;
                if (in_reset || cycle <= 2)
                    frame_class[frame_id % FRAMES] = DROPPED;
                else if (cycle == 3)
                    frame_class[frame_id % FRAMES] = EITHER;
                else
                    frame_class[frame_id % FRAMES] = SERVED;
            end else begin
                frame_pos++;
            end
            in_pos[slot] = frame_pos;
            in_id[slot]  = frame_id;
            if (frame_pos < MAX_LEN) begin
                frame_in[frame_id % FRAMES][frame_pos] = ring_in_data;
                frame_len[frame_id % FRAMES] = frame_pos + 1;
            end
            idle_run = 0;
        end else begin
            in_pos[slot] = -1;
            in_id[slot]  = -1;
            idle_run++;
        end
        prev_frame = (ring_in_frame === 1'b1);

        // A reset that meets a frame still inside the node cuts it
        if (in_reset) begin
            for (int k = 1; k <= LATENCY + MAX_LEN; k++) begin
                int back;
                back = int'((edge_count + HISTORY - k) % HISTORY);
                if (in_id[back] >= 0 && frame_class[in_id[back] % FRAMES] != DROPPED)
                    frame_class[in_id[back] % FRAMES] = CUT;
            end
        end
        edge_count <= edge_count + 1;
    end

    // ========================================================================
    // Output checker, just before the next node's capturing edge
    // ========================================================================

    // Bytes that the node replaces in a frame for itself
    function automatic bit answer_byte(input int id, input int pos);
        if (frame_in[id % FRAMES][0] != NODE || frame_len[id % FRAMES] < FRAME_LEN)
            return 1'b0;
        if (pos == 7)
            return 1'b1;
        return pos >= 3 && pos <= 6 && !frame_in[id % FRAMES][1][0];
    endfunction

    function automatic bit read_data_byte(input int id, input int pos);
        return answer_byte(id, pos) && pos != 7 && frame_in[id % FRAMES][2] == REG_MEM_DATA;
    endfunction

    always @(negedge ring_clk) begin
        #(sample_offset);
        if (check_enable && edge_count >= LATENCY) begin
            int         slot;
            int         id;
            int         pos;
            bit         answer;
            bit         idle_out;
            bit         same_out;
            logic [7:0] expected;

            // edge_count is the index of the edge about to come
            slot = int'((edge_count - LATENCY) % HISTORY);
            id   = in_id[slot];
            pos  = in_pos[slot];

            // A reset asserted since the last rising edge has already
            // cleared the output.
            if (ring_rst_n !== 1'b1 && id >= 0 && frame_class[id % FRAMES] != DROPPED)
                frame_class[id % FRAMES] = CUT;

            // Read data of the memory window may be unknown where it comes
            // from a word never written; the frame bit and every other byte,
            // and every other register's read data, may not.
            idle_out = (ring_out_frame === 1'b0 && ring_out_data === 8'h00);
            if ($isunknown(ring_out_frame) ||
                ($isunknown(ring_out_data) && !(in_frame[slot] && read_data_byte(id, pos)))) begin
                error($sformatf("unknown output (frame %b data %h)", ring_out_frame, ring_out_data));
            end else if (!in_frame[slot]) begin
                if (!idle_out)
                    error($sformatf("output (frame %b data %h) %0d edges after an idle input",
                                    ring_out_frame, ring_out_data, LATENCY));
            end else begin
                answer   = answer_byte(id, pos);
                expected = in_data[slot];
                same_out = (ring_out_frame === 1'b1) && (answer || ring_out_data === expected);
                if (ring_out_frame === 1'b1 && pos < MAX_LEN) begin
                    frame_out[id % FRAMES][pos]  = ring_out_data;
                    frame_seen[id % FRAMES][pos] = 1'b1;
                end
                case (frame_class[id % FRAMES])
                    SERVED:
                        if (!same_out)
                            error($sformatf("frame %0d byte %0d out as (frame %b data %h), sent %h",
                                            id, pos, ring_out_frame, ring_out_data, expected));
                    DROPPED:
                        if (!idle_out)
                            error($sformatf("frame %0d byte %0d out as (frame %b data %h), the frame must be dropped",
                                            id, pos, ring_out_frame, ring_out_data));
                    default:
                        if (!same_out && !idle_out)
                            error($sformatf("frame %0d byte %0d out as (frame %b data %h) near a ring reset, sent %h",
                                            id, pos, ring_out_frame, ring_out_data, expected));
                endcase
            end
        end
    end

    // Forwarded clock in phase with ring_clk
    always @(posedge ring_clk) begin
        #(period_ns / 4.0);
        if (check_enable && ring_clk_out !== 1'b1)
            error($sformatf("ring_clk_out is %b a quarter period after the ring_clk rise", ring_clk_out));
    end

    always @(negedge ring_clk) begin
        #(period_ns / 4.0);
        if (check_enable && ring_clk_out !== 1'b0)
            error($sformatf("ring_clk_out is %b a quarter period after the ring_clk fall", ring_clk_out));
    end

    // ========================================================================
    // Master
    // ========================================================================

    task automatic lock();
        while (busy)
            @(negedge ring_clk);
        busy = 1'b1;
    endtask

    task automatic unlock();
        busy = 1'b0;
    endtask

    // Send a frame after at least gap idle cycles; returns its id and the
    // edge that takes its first byte.
    task automatic send_frame(input logic [7:0] bytes [MAX_LEN], input int length,
                              input int gap, output int id,
                              output longint unsigned first_edge);
        @(negedge ring_clk);
        while (idle_run < gap)
            @(negedge ring_clk);
        id         = frame_id + 1;
        first_edge = edge_count;
        for (int p = 0; p < length; p++) begin
            ring_in_frame = 1'b1;
            ring_in_data  = bytes[p];
            @(negedge ring_clk);
        end
        ring_in_frame = 1'b0;
        ring_in_data  = 8'h00;
        frames_sent++;
    endtask

    // Wait until the frame has left the node and return its answer, or
    // ST_LOST when it did not come out whole.
    task automatic collect(input int id, input longint unsigned first_edge, input int length,
                           output logic [7:0] status, output logic [31:0] data);
        int seen;
        while (edge_count <= first_edge + length + LATENCY)
            @(negedge ring_clk);
        #(sample_offset + 1.0);
        seen = 0;
        for (int p = 0; p < length; p++)
            if (frame_seen[id % FRAMES][p])
                seen++;
        case (frame_class[id % FRAMES])
            SERVED:
                if (seen != length)
                    error($sformatf("frame %0d came out with %0d of %0d bytes", id, seen, length));
            DROPPED:
                if (seen != 0)
                    error($sformatf("frame %0d came out with %0d bytes, it must be dropped whole",
                                    id, seen));
            EITHER:
                if (seen != 0 && seen != length)
                    error($sformatf("frame %0d came out with %0d of %0d bytes, not whole or none",
                                    id, seen, length));
            default:
                ;
        endcase
        if (seen != length || length < FRAME_LEN) begin
            status = ST_LOST;
            data   = 32'd0;
        end else begin
            status = frame_out[id % FRAMES][7];
            data   = {frame_out[id % FRAMES][3], frame_out[id % FRAMES][4],
                      frame_out[id % FRAMES][5], frame_out[id % FRAMES][6]};
        end
    endtask

    // One access of length bytes (8 normally); gap is the idle time before.
    // A single server process does the work, because Verilator copies a
    // task's body into every caller.
    bit              request_valid   = 1'b0;
    bit              request_done    = 1'b0;
    bit              request_write;
    logic [7:0]      request_address;
    logic [31:0]     request_wdata;
    logic [7:0]      request_node;
    logic [6:0]      request_command;
    int              request_gap;
    int              request_length;
    logic [7:0]      answer_status;
    logic [31:0]     answer_data;

    task automatic access(input bit write, input logic [7:0] address,
                          input logic [31:0] wdata, input logic [7:0] node,
                          input logic [6:0] command_high, input int gap, input int length,
                          output logic [7:0] status, output logic [31:0] rdata);
        request_write   = write;
        request_address = address;
        request_wdata   = wdata;
        request_node    = node;
        request_command = command_high;
        request_gap     = gap;
        request_length  = length;
        request_done    = 1'b0;
        request_valid   = 1'b1;
        while (!request_done)
            @(posedge request_done);
        request_done = 1'b0;
        status = answer_status;
        rdata  = answer_data;
    endtask

    initial begin : server
        logic [7:0]      bytes [MAX_LEN];
        int              id;
        longint unsigned first_edge;
        logic [7:0]      status;
        logic [31:0]     rdata;

        forever begin
            while (!request_valid)
                @(posedge request_valid);
            request_valid = 1'b0;

            for (int p = 0; p < MAX_LEN; p++)
                bytes[p] = 8'(tb_rand());
            bytes[0] = request_node;
            bytes[1] = {request_command, request_write};
            bytes[2] = request_address;
            bytes[3] = request_wdata[31:24];
            bytes[4] = request_wdata[23:16];
            bytes[5] = request_wdata[15:8];
            bytes[6] = request_wdata[7:0];
            bytes[7] = ST_NONE;
            send_frame(bytes, request_length, request_gap, id, first_edge);
            collect(id, first_edge, request_length, status, rdata);

            if (status != ST_LOST && request_node == NODE) begin
                if (request_write && rdata !== request_wdata)
                    error($sformatf("write frame %0d data changed from %08h to %08h",
                                    id, request_wdata, rdata));
                if (!request_write && status != ST_OK && rdata !== 32'd0)
                    error($sformatf("read frame %0d answered %02h with data %08h, not 0",
                                    id, status, rdata));
                if (status != ST_OK && status != ST_NOT_READY && status != ST_REFUSED)
                    error($sformatf("frame %0d answered with unknown status %02h", id, status));
            end
            if (status != ST_LOST && request_node != NODE) begin
                if (status != ST_NONE || rdata !== request_wdata)
                    error($sformatf("frame %0d for node %02h was changed (status %02h data %08h)",
                                    id, request_node, status, rdata));
            end
            answer_status = status;
            answer_data   = rdata;
            request_done  = 1'b1;
        end
    end

endmodule
