// ============================================================================
// cce_ring_tb.sv   ring node, register file and crossing testbench
// ============================================================================

module cce_ring_tb;

    import cce_pkg::*;

    localparam logic [7:0] NODE     = 8'h0C;
    localparam int         LATENCY  = 12;
    localparam realtime    RESET_NS = 400.0;

    localparam logic [7:0] ST_OK        = 8'h01;
    localparam logic [7:0] ST_NOT_READY = 8'h02;
    localparam logic [7:0] ST_REFUSED   = 8'h03;

    localparam logic [7:0] A_ID        = 8'h00;
    localparam logic [7:0] A_CONTROL   = 8'h01;
    localparam logic [7:0] A_STATUS    = 8'h02;
    localparam logic [7:0] A_PROGRESS  = 8'h03;
    localparam logic [7:0] A_CYCLES    = 8'h04;
    localparam logic [7:0] A_ROTATIONS = 8'h05;
    localparam logic [7:0] A_STALLS    = 8'h06;
    localparam logic [7:0] A_NOISE     = 8'h08;
    localparam logic [7:0] A_CAL       = 8'h09;
    localparam logic [7:0] A_CONFIG    = 8'h0A;
    localparam logic [7:0] A_THRESHOLD = 8'h0B;
    localparam logic [7:0] A_MEM_ADDR  = 8'h10;
    localparam logic [7:0] A_MEM_DATA  = 8'h11;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // ring_clk runs 8 ps slow of 50 ns, so its phase to clk slides through
    // every position during a run.
    logic clk      = 1'b0;
    logic ring_clk = 1'b0;
    realtime ring_half_ns = 25.004;

    initial begin
        #3.1;
        forever #6.25 clk = ~clk;
    end

    initial begin
        int phase;
        if (!$value$plusargs("ring_phase=%d", phase)) phase = 17;
        #(phase * 1.0);
        forever #(ring_half_ns) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        rst_n      = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        test_mode  = 1'b0;
    logic        core_rst_n;
    logic [7:0]  ring_in_data  = 8'h00;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic        ring_clk_out;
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
    logic        mem_req;
    logic [11:0] mem_addr;
    logic        mem_ack   = 1'b0;
    logic [31:0] mem_rdata = 32'd0;

    cce_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    cce_ring #(.NODE_ID(NODE)) u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_clk_out   (ring_clk_out),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .ring_req       (ring_req),
        .ring_we        (ring_we),
        .ring_addr      (ring_addr),
        .ring_wdata     (ring_wdata),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .core_ok        (core_ok)
    );

    cce_regs u_regs (
        .clk         (clk),
        .rst_n       (core_rst_n),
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
        .out_stalls  (16'h5A3C),
        .mem_req     (mem_req),
        .mem_addr    (mem_addr),
        .mem_ack     (mem_ack),
        .mem_rdata   (mem_rdata)
    );

    // ------------------------------------------------------------------------
    // Sequencer stand-in
    // ------------------------------------------------------------------------

    // Checks start after the first reset: with a random power-up state a
    // flop keeps its value until the first clock edge inside the reset.
    bit started     = 1'b0;
    int errors      = 0;
    int start_count = 0;
    int abort_count = 0;
    int resume_count = 0;
    int mem_wait    = -1;

    function automatic logic [31:0] mem_word(input logic [11:0] address);
        return {~address, 8'h5A, address};
    endfunction

    // The window read is answered 1 to 8 cycles after the request.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mem_ack  <= 1'b0;
            mem_wait <= -1;
        end else begin
            mem_ack <= 1'b0;
            if (mem_req && !mem_ack) begin
                if (mem_wait < 0) begin
                    mem_wait <= $urandom_range(0, 6);
                end else if (mem_wait == 0) begin
                    mem_ack   <= 1'b1;
                    mem_rdata <= mem_word(mem_addr);
                    mem_wait  <= -1;
                end else begin
                    mem_wait <= mem_wait - 1;
                end
            end
        end
    end

    // Configuration, memory address and answer hold while the access gate
    // of the register block is closed
    logic         access_open;
    logic         access_closed_at_edge;
    logic [127:0] access_value;
    logic [127:0] access_held;
    int           access_holds = 0;
    int           core_resets  = 0;
    int           core_resets_at_edge;

    // Access state 1 is the memory window
    assign access_open  = u_regs.accept | (u_regs.access_state == 2'd1 & mem_ack);
    assign access_value = 128'({cfg, mem_addr, core_rdata, core_ok});

    always @(negedge core_rst_n)
        core_resets++;

    always @(posedge clk) begin
        access_closed_at_edge <= ~access_open & core_rst_n;
        access_held           <= access_value;
        core_resets_at_edge   <= core_resets;
    end

    always @(negedge clk) begin
        if (started && core_rst_n && core_resets == core_resets_at_edge && access_closed_at_edge === 1'b1) begin
            access_holds++;
            if (access_value !== access_held) begin
                $error("register block changed with its access gate closed");
                errors++;
            end
        end
    end

    logic start_prev, abort_prev, resume_prev;

    always @(posedge clk) begin
        if (!started) begin
            start_count  = 0;
            abort_count  = 0;
            resume_count = 0;
        end
        start_prev  <= start;
        abort_prev  <= abort;
        resume_prev <= resume;
        if (start) start_count++;
        if (abort) abort_count++;
        if (resume) resume_count++;
        if ((start && start_prev) || (abort && abort_prev) || (resume && resume_prev)) begin
            $error("control pulse longer than one cycle");
            errors++;
        end
        if (mem_req && status.busy && !status.halted) begin
            $error("memory window read while a job runs");
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Ring monitor
    // ------------------------------------------------------------------------

    // Every ring edge logs the pins of the cycle before it, so a byte in
    // input cycle n is expected on the output at n + LATENCY.
    int          cycle = 0;
    bit          log_in_frame  [int];
    logic [7:0]  log_in_data   [int];
    bit          log_out_frame [int];
    logic [7:0]  log_out_data  [int];
    realtime     log_time      [int];
    int          last_ring_reset = -1000;
    int          in_start = 0;
    int          out_start = 0;

    always @(posedge ring_clk) begin
        int source;
        int position;
        bit hit;
        bit is_write;

        log_in_frame[cycle]  = ring_in_frame;
        log_in_data[cycle]   = ring_in_data;
        log_out_frame[cycle] = ring_out_frame;
        log_out_data[cycle]  = ring_out_data;
        log_time[cycle]      = $realtime;
        if (!ring_rst_n) last_ring_reset = cycle;

        if (ring_in_frame && (cycle == 0 || !log_in_frame[cycle-1])) in_start = cycle;

        if (!started) begin
            // no checks before the first reset
        end else if (ring_out_frame) begin
            if (cycle == 0 || !log_out_frame[cycle-1]) out_start = cycle;
            source   = cycle - LATENCY;
            position = cycle - out_start;
            if (!ring_rst_n) begin
                $error("ring output frame during ring reset at cycle %0d", cycle);
                errors++;
            end
            if (source < 0 || !log_in_frame[source] || !log_in_frame.exists(out_start - LATENCY) ||
                !log_in_frame[out_start - LATENCY] ||
                (out_start - LATENCY > 0 && log_in_frame[out_start - LATENCY - 1])) begin
                $error("output byte at cycle %0d has no input frame byte %0d cycles before", cycle, LATENCY);
                errors++;
            end else begin
                hit      = (log_in_data[out_start - LATENCY] == NODE);
                is_write = position >= 1 && log_in_data[out_start - LATENCY + 1][0];
                if (!hit || position < 3 || position > 7 || (is_write && position < 7)) begin
                    if (ring_out_data !== log_in_data[source]) begin
                        $error("cycle %0d: byte %0d of a passing frame is %02x, sent %02x",
                               cycle, position, ring_out_data, log_in_data[source]);
                        errors++;
                    end
                end else if (position == 7 && !(ring_out_data inside {ST_OK, ST_NOT_READY, ST_REFUSED})) begin
                    $error("cycle %0d: status byte %02x", cycle, ring_out_data);
                    errors++;
                end
            end
        end else begin
            if (ring_out_data !== 8'h00) begin
                $error("idle ring output data %02x at cycle %0d", ring_out_data, cycle);
                errors++;
            end
            source = cycle - LATENCY;
            if (source >= 0 && log_in_frame[source] && source - last_ring_reset > 12) begin
                $error("input byte of cycle %0d was dropped without a ring reset", source);
                errors++;
            end
        end
        cycle++;
    end

    // Handshake times in ring cycles, from the request edge to the answer
    // (request falling) and to the link being free again
    bit measure     = 1'b0;
    int req_rise    = -1;
    int answer_max  = 0;
    int free_max    = 0;
    bit answered    = 1'b0;

    always @(posedge ring_clk) begin
        if (measure) begin
            if (ring_req && req_rise < 0) begin
                req_rise = cycle;
                answered = 1'b0;
            end
            if (req_rise >= 0 && !ring_req && !answered) begin
                answered = 1'b1;
                if (cycle - req_rise > answer_max) answer_max = cycle - req_rise;
            end
            if (req_rise >= 0 && answered && u_ring.link_free) begin
                if (cycle - req_rise > free_max) free_max = cycle - req_rise;
                req_rise = -1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring master
    // ------------------------------------------------------------------------

    typedef struct packed {
        int          start;
        bit          seen;
        int          length;
        logic [63:0] bytes;
    } frame_t;

    // Bytes are launched 1 ns after the ring edge, as from an upstream node.
    task automatic send(input logic [63:0] bytes, input int length, output int first);
        @(posedge ring_clk);
        #1;
        first = cycle;
        for (int i = 0; i < length; i++) begin
            ring_in_frame = 1'b1;
            ring_in_data  = (i < 8) ? bytes[63 - 8*i -: 8] : 8'($urandom);
            @(posedge ring_clk);
            #1;
        end
        ring_in_frame = 1'b0;
        ring_in_data  = 8'($urandom);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(posedge ring_clk);
            #1;
            ring_in_data = 8'($urandom);
        end
    endtask

    task automatic collect(input int first, input int length, output frame_t result);
        wait (cycle > first + LATENCY + length + 1);
        result.start  = first;
        result.seen   = log_out_frame[first + LATENCY] &&
                        !log_out_frame[first + LATENCY - 1];
        result.length = 0;
        result.bytes  = '0;
        if (result.seen) begin
            while (log_out_frame[first + LATENCY + result.length]) begin
                if (result.length < 8) begin
                    result.bytes[63 - 8*result.length -: 8] = log_out_data[first + LATENCY + result.length];
                end
                result.length++;
                wait (cycle > first + LATENCY + result.length);
            end
        end
    endtask

    function automatic logic [63:0] frame_bytes(input logic [7:0] node, input logic [7:0] command,
                                                input logic [7:0] address, input logic [31:0] data,
                                                input logic [7:0] status_byte);
        return {node, command, address, data, status_byte};
    endfunction

    // One access to this node with the normal spacing after it.
    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [7:0] answer, output logic [31:0] rdata);
        int     first;
        frame_t result;
        send(frame_bytes(NODE, {7'd0, write}, address, data, 8'h00), 8, first);
        idle(16);
        collect(first, 8, result);
        if (!result.seen || result.length != 8) begin
            $error("frame to the node came out with length %0d", result.length);
            errors++;
        end
        answer = result.bytes[7:0];
        rdata  = result.bytes[39:8];
        if (!write && answer != ST_OK && rdata != 32'd0) begin
            $error("answer %02x carries data %08x", answer, rdata);
            errors++;
        end
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [31:0] value);
        logic [7:0]  answer;
        logic [31:0] rdata;
        access(1'b0, address, 32'd0, answer, rdata);
        if (answer != ST_OK || rdata !== value) begin
            $error("read %02x: status %02x data %08x, expected OK %08x", address, answer, rdata, value);
            errors++;
        end
    endtask

    task automatic expect_write(input logic [7:0] address, input logic [31:0] value,
                                input logic [7:0] expected);
        logic [7:0]  answer;
        logic [31:0] rdata;
        access(1'b1, address, value, answer, rdata);
        if (answer != expected) begin
            $error("write %02x = %08x: status %02x, expected %02x", address, value, answer, expected);
            errors++;
        end
    endtask

    task automatic expect_read_status(input logic [7:0] address, input logic [7:0] expected);
        logic [7:0]  answer;
        logic [31:0] rdata;
        access(1'b0, address, 32'd0, answer, rdata);
        if (answer != expected) begin
            $error("read %02x: status %02x, expected %02x", address, answer, expected);
            errors++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Register tests
    // ------------------------------------------------------------------------

    task automatic test_registers();
        logic [31:0] value;
        int          count;

        expect_read(A_ID, 32'h0CCE_0002);
        expect_read(A_CONTROL, 32'd0);

        // Configuration
        value = $urandom;
        expect_write(A_NOISE, value, ST_OK);
        expect_read(A_NOISE, {16'd0, value[15:0]});
        value = $urandom;
        expect_write(A_CAL, value, ST_OK);
        expect_read(A_CAL, {16'd0, value[15:0]});
        value = $urandom;
        expect_write(A_CONFIG, value, ST_OK);
        expect_read(A_CONFIG, value & 32'h8F1F_1F0F);
        if (cfg.prod_shift != value[3:0] || cfg.rank_margin != value[12:8] || cfg.k != value[20:16] ||
            cfg.max_sweeps != value[27:24] || cfg.round_halt != value[31]) begin
            $error("JOB_CONFIG fields do not reach the configuration");
            errors++;
        end
        value = $urandom;
        expect_write(A_THRESHOLD, value, ST_OK);
        expect_read(A_THRESHOLD, value);
        if (cfg.threshold != value) begin
            $error("THRESHOLD does not reach the configuration");
            errors++;
        end

        // Status
        status.busy          = 1'b1;
        status.done          = 1'b0;
        status.error         = 1'b1;
        status.err_code      = ERR_PIVOT;
        status.phase         = PH_CHOLESKY;
        status.halted        = 1'b0;
        status.sat_accum     = 1'b1;
        status.sat_other     = 1'b0;
        status.sweeps        = 8'hA5;
        status.round         = 5'd30;
        status.scale         = 5'd17;
        status.out_shift     = 5'd19;
        status.pivot_index   = 5'd9;
        status.jacobi_cycles = $urandom;
        status.rotations     = 16'hBEEF;
        expect_read(A_STATUS, 32'h0013_2215);
        expect_read(A_PROGRESS, 32'h0911_1EA5);
        expect_read(A_CYCLES, status.jacobi_cycles);
        expect_read(A_ROTATIONS, 32'h0000_BEEF);

        // Busy: configuration and start refused, abort and resume taken
        value = $urandom;
        expect_write(A_NOISE, value, ST_REFUSED);
        expect_write(A_CAL, value, ST_REFUSED);
        expect_write(A_CONFIG, value, ST_REFUSED);
        expect_write(A_THRESHOLD, value, ST_REFUSED);
        expect_read(A_THRESHOLD, cfg.threshold);
        count = start_count;
        expect_write(A_CONTROL, 32'h1, ST_REFUSED);
        expect_write(A_CONTROL, 32'h5, ST_REFUSED);
        if (start_count != count) begin
            $error("start pulse while busy");
            errors++;
        end
        count = abort_count;
        expect_write(A_CONTROL, 32'h7, ST_OK);
        if (abort_count != count + 1 || start_count != 0 || resume_count != 0) begin
            $error("abort write did not give exactly one abort pulse");
            errors++;
        end
        count = resume_count;
        expect_write(A_CONTROL, 32'h4, ST_OK);
        if (resume_count != count + 1) begin
            $error("resume write did not give one resume pulse");
            errors++;
        end

        // Memory window
        expect_write(A_MEM_ADDR, 32'hFFFF_F9FE, ST_OK);
        expect_read(A_MEM_ADDR, 32'h0000_09FE);
        expect_read_status(A_MEM_DATA, ST_REFUSED);
        expect_read(A_MEM_ADDR, 32'h0000_09FE);
        status.halted = 1'b1;
        expect_read(A_MEM_DATA, mem_word(12'h9FE));
        expect_read(A_MEM_DATA, mem_word(12'h9FF));
        expect_read(A_MEM_DATA, mem_word(12'h800));
        expect_read(A_MEM_ADDR, 32'h0000_0801);
        status = '0;
        for (int i = 0; i < 4; i++) begin
            value = $urandom;
            expect_write(A_MEM_ADDR, value, ST_OK);
            expect_read(A_MEM_DATA, mem_word(value[11:0]));
        end
        expect_write(A_MEM_DATA, 32'd0, ST_REFUSED);

        // Idle: start pulses, read-only and unmapped addresses refused
        count = start_count;
        expect_write(A_CONTROL, 32'h5, ST_OK);
        if (start_count != count + 1) begin
            $error("start write did not give one start pulse");
            errors++;
        end
        expect_write(A_CONTROL, 32'h0, ST_OK);
        expect_write(A_ID, 32'd0, ST_REFUSED);
        expect_write(A_STATUS, 32'd0, ST_REFUSED);
        expect_write(A_PROGRESS, 32'd0, ST_REFUSED);
        expect_write(A_CYCLES, 32'd0, ST_REFUSED);
        expect_write(A_ROTATIONS, 32'd0, ST_REFUSED);
        expect_write(A_STALLS, 32'd0, ST_REFUSED);
        expect_read(A_STALLS, 32'h0000_5A3C);
        for (int i = 0; i < 8; i++) begin
            logic [7:0] address;
            address = 8'($urandom_range(18, 255));
            expect_read_status(address, ST_REFUSED);
            expect_write(address, $urandom, ST_REFUSED);
        end
        expect_read_status(8'h07, ST_REFUSED);
        for (int address = 12; address < 16; address++) begin
            expect_read_status(8'(address), ST_REFUSED);
        end
        if (start_count != 1 || abort_count != 1 || resume_count != 1) begin
            $error("unexpected control pulses: start %0d abort %0d resume %0d",
                   start_count, abort_count, resume_count);
            errors++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Traffic test: other nodes, odd lengths and close frames
    // ------------------------------------------------------------------------

    // Reference of the register file for random traffic
    logic [31:0] model [logic [7:0]];

    typedef struct packed {
        int          first;
        int          length;
        int          gap_before;
        int          pick;
        logic [7:0]  node;
        bit          write;
        logic [31:0] data;
    } sent_t;

    sent_t sent_queue [$];

    // The driver sends without waiting for answers, so short gaps put two
    // frames in the node at once. The checker takes them in order.
    task automatic test_traffic(input int frames);
        logic [7:0]  targets [4] = '{A_NOISE, A_CAL, A_THRESHOLD, A_MEM_ADDR};
        logic [31:0] masks   [4] = '{32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_0FFF};
        logic [31:0] data;
        int          served = 0;
        int          not_ready = 0;
        int          close = 0;

        foreach (targets[i]) begin
            data = $urandom;
            expect_write(targets[i], data, ST_OK);
            model[targets[i]] = data & masks[i];
        end

        fork
            begin
                sent_t item;
                int    gap = 16;
                for (int n = 0; n < frames; n++) begin
                    item.pick       = $urandom_range(0, 3);
                    item.data       = $urandom;
                    item.write      = $urandom_range(0, 1);
                    item.length     = 8;
                    item.gap_before = gap;
                    item.node       = ($urandom_range(0, 2) == 0) ? 8'($urandom) : NODE;
                    if ($urandom_range(0, 5) == 0) item.length = $urandom_range(1, 12);
                    // A write without a STATUS slot only after a full gap, so its fate is known
                    if (item.length == 7 && gap < 16) item.length = 8;
                    send({item.node, 7'($urandom), item.write, targets[item.pick], item.data,
                          item.node == NODE ? 8'h00 : 8'($urandom)}, item.length, item.first);
                    sent_queue.push_back(item);
                    // At least one idle cycle separates frames.
                    gap = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 15) : $urandom_range(16, 20);
                    idle(gap);
                end
            end
            begin
                sent_t      item;
                frame_t     result;
                logic [7:0] address;
                for (int n = 0; n < frames; n++) begin
                    wait (sent_queue.size() > 0);
                    item    = sent_queue.pop_front();
                    address = targets[item.pick];
                    collect(item.first, item.length, result);
                    if (item.gap_before < 16) close++;
                    if (!result.seen || result.length != item.length) begin
                        $error("frame of %0d bytes came out with %0d", item.length, result.length);
                        errors++;
                    end else if (item.node == NODE && item.length >= 8) begin
                        if (result.bytes[7:0] == ST_OK) begin
                            served++;
                            if (item.write) begin
                                model[address] = item.data & masks[item.pick];
                            end else if (result.bytes[39:8] !== model[address]) begin
                                $error("read %02x gave %08x, expected %08x", address, result.bytes[39:8], model[address]);
                                errors++;
                            end
                        end else if (result.bytes[7:0] == ST_NOT_READY) begin
                            not_ready++;
                            if (item.gap_before >= 16) begin
                                $error("NOT_READY after a gap of %0d cycles", item.gap_before);
                                errors++;
                            end
                        end else begin
                            $error("status %02x in random traffic", result.bytes[7:0]);
                            errors++;
                        end
                    end else if (item.node == NODE && item.write && item.length == 7) begin
                        model[address] = item.data & masks[item.pick];
                    end
                end
            end
        join
        idle(16);

        foreach (targets[i]) begin
            expect_read(targets[i], model[targets[i]]);
        end
        $display("traffic: %0d frames, %0d after a short gap, %0d served, %0d not ready",
                 frames, close, served, not_ready);
    endtask

    // ------------------------------------------------------------------------
    // Reset tests
    // ------------------------------------------------------------------------

    typedef enum int {
        RESET_CORE,
        RESET_RING,
        RESET_BOTH
    } reset_kind_t;

    realtime reset_rise     = 0;
    realtime ring_fall      = 0;
    int      post_early     = 0;
    int      post_not_ready = 0;

    // Both resets: the ring reset follows the core reset by the skew.
    task automatic pulse_reset(input reset_kind_t kind, input realtime skew);
        if (kind != RESET_RING) rst_n = 1'b0;
        if (kind == RESET_BOTH) #(skew);
        ring_fall = $realtime;
        if (kind != RESET_CORE) ring_rst_n = 1'b0;
        #(RESET_NS);
        if (kind != RESET_RING) rst_n = 1'b1;
        if (kind == RESET_BOTH) #(skew);
        if (kind != RESET_CORE) ring_rst_n = 1'b1;
        reset_rise = $realtime;
    endtask

    // Registers that the reset tests use: THRESHOLD is the target, NOISE_COUNT
    // and CAL_COUNT guard against a write to a wrong address. A negative
    // offset asserts the reset before the transfer frame starts.
    task automatic reset_trial(input reset_kind_t kind, input bit write, input realtime offset,
                               input int post_offset);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] guard;
        logic [31:0] post_value;
        logic [31:0] threshold_now;
        logic [31:0] noise_now;
        logic [31:0] cal_now;
        int          first;
        int          post_first;
        int          release_cycle;
        int          post_cycle;
        frame_t      result;
        frame_t      post;
        logic [7:0]  answer;
        bit          core_reset;
        bit          ring_reset;
        bit          post_served;
        realtime     post_issue;
        realtime     reset_fall;
        realtime     first_time;
        realtime     issue_time;
        logic [31:0] read_expected;
        logic [31:0] threshold_expected;

        core_reset = (kind != RESET_RING);
        ring_reset = (kind != RESET_CORE);
        old_value  = $urandom;
        new_value  = $urandom;
        guard      = $urandom;
        post_value = $urandom;
        expect_write(A_THRESHOLD, old_value, ST_OK);
        expect_write(A_NOISE, guard, ST_OK);
        expect_write(A_CAL, guard ^ 32'h5555, ST_OK);

        // Transfer with the reset at the given offset from its first byte
        fork
            begin
                if (offset < 0) #(-offset);
                send(frame_bytes(NODE, {7'd0, write}, A_THRESHOLD, write ? new_value : 32'd0, 8'h00), 8, first);
            end
            begin
                if (offset > 0) #(offset);
                reset_fall = $realtime;
                pulse_reset(kind, $urandom_range(0, 40));
            end
        join
        first_time = log_time[first] - 2.0 * ring_half_ns;
        issue_time = log_time[first] + (write ? 7 : 3) * ring_half_ns * 2.0;

        // First access after the reset, a read or a write of CAL_COUNT, with
        // its first byte in cycle post_offset + 1. Cycle 1 starts at the first
        // ring edge after the release. The frame keeps the normal spacing
        // from the transfer frame.
        release_cycle = cycle + 1;
        post_cycle    = release_cycle + post_offset;
        if (post_cycle < first + 24) post_cycle = first + 24;
        if (post_cycle > release_cycle) idle(post_cycle - release_cycle);
        send(frame_bytes(NODE, {7'd0, write}, A_CAL, post_value, 8'h00), 8, post_first);
        post_cycle = post_first - release_cycle + 1;
        if (post_first != release_cycle + post_offset && post_first != first + 24) begin
            $error("testbench: post-reset frame at cycle %0d", post_cycle);
            errors++;
        end
        post_issue = log_time[post_first] + (write ? 7 : 3) * ring_half_ns * 2.0;
        post_cycle = post_first - release_cycle + 1;
        idle(16);
        collect(first, 8, result);
        collect(post_first, 8, post);

        // The transfer's own frame
        answer = result.bytes[7:0];
        if (!ring_reset) begin
            if (!result.seen || result.length != 8 || !(answer inside {ST_OK, ST_NOT_READY})) begin
                $error("core reset: transfer frame length %0d status %02x", result.length, answer);
                errors++;
            end
        end
        if (ring_reset && result.seen && first_time > ring_fall) begin
            $error("frame that started in a ring reset was taken (offset %0.1f)", offset);
            errors++;
        end
        // With a core reset, an access is served before it with the old
        // value or after it with the reset value, never in between.
        read_expected      = old_value;
        threshold_expected = 32'd0;
        if (core_reset && result.seen && result.length == 8 && answer == ST_OK) begin
            if (issue_time > reset_rise) begin
                read_expected = 32'd0;
                if (write) threshold_expected = new_value;
            end else if (issue_time > reset_fall) begin
                $error("access issued inside the core reset was answered OK");
                errors++;
            end
        end
        if (result.seen && result.length == 8 && answer == ST_OK && !write && result.bytes[39:8] !== read_expected) begin
            $error("read in flight at a reset returned %08x, expected %08x", result.bytes[39:8], read_expected);
            errors++;
        end
        if (kind == RESET_RING && result.seen && result.length == 8 && answer != ST_OK) begin
            $error("ring reset: complete transfer frame with status %02x", answer);
            errors++;
        end

        // The first access after the reset
        post_served = post.seen && post.length == 8 && post.bytes[7:0] == ST_OK;
        if (ring_reset) begin
            if (post_cycle <= 2 && post.seen) begin
                $error("frame starting in cycle %0d after the ring reset was taken", post_cycle);
                errors++;
            end
            if (post_cycle >= 4 && !post.seen) begin
                $error("frame starting in cycle %0d after the ring reset was dropped", post_cycle);
                errors++;
            end
            if (post.seen && post.length != 8) begin
                $error("post-reset frame cut to %0d bytes", post.length);
                errors++;
            end
        end
        if (post.seen && post.length == 8 && !(post.bytes[7:0] inside {ST_OK, ST_NOT_READY})) begin
            $error("post-reset status %02x", post.bytes[7:0]);
            errors++;
        end
        if (post.seen && post.bytes[7:0] == ST_NOT_READY &&
            (!core_reset || post_issue > reset_rise + 250.0)) begin
            $error("post-reset access issued %0.1f ns after the reset answered NOT_READY",
                   post_issue - reset_rise);
            errors++;
        end
        if (post_cycle <= 2) post_early++;
        if (post.seen && post.bytes[7:0] == ST_NOT_READY) post_not_ready++;

        // Register contents
        idle(8);
        read_back(A_THRESHOLD, threshold_now);
        read_back(A_NOISE, noise_now);
        read_back(A_CAL, cal_now);
        if (core_reset) begin
            if (threshold_now !== threshold_expected || noise_now !== 32'd0) begin
                $error("after a core reset THRESHOLD %08x NOISE_COUNT %08x", threshold_now, noise_now);
                errors++;
            end
            if (cal_now !== ((write && post_served) ? {16'd0, post_value[15:0]} : 32'd0)) begin
                $error("after a core reset CAL_COUNT %08x", cal_now);
                errors++;
            end
        end else begin
            if (noise_now !== {16'd0, guard[15:0]}) begin
                $error("ring reset changed NOISE_COUNT to %08x", noise_now);
                errors++;
            end
            if (threshold_now !== old_value && !(write && threshold_now === new_value)) begin
                $error("ring reset left THRESHOLD %08x (before %08x, written %08x)", threshold_now, old_value, new_value);
                errors++;
            end
            if (result.seen && result.length == 8 && answer == ST_OK && write && threshold_now !== new_value) begin
                $error("write answered OK was not performed");
                errors++;
            end
            if (cal_now !== ((write && post_served) ? {16'd0, post_value[15:0]}
                                                    : {16'd0, guard[15:0] ^ 16'h5555})) begin
                $error("after a ring reset CAL_COUNT %08x", cal_now);
                errors++;
            end
        end
        if (post_served && !write && post.bytes[39:8] !== cal_now) begin
            $error("post-reset read gave %08x, register holds %08x", post.bytes[39:8], cal_now);
            errors++;
        end
    endtask

    task automatic read_back(input logic [7:0] address, output logic [31:0] value);
        logic [7:0] answer;
        access(1'b0, address, 32'd0, answer, value);
        if (answer != ST_OK) begin
            $error("read back of %02x: status %02x", address, answer);
            errors++;
        end
    endtask

    // Offsets run from 400 ns before the transfer frame to 1400 ns after its
    // first byte, one clk cycle a step, for a read and a write each.
    task automatic test_resets(input reset_kind_t kind);
        int trials = 0;
        post_early     = 0;
        post_not_ready = 0;
        for (int i = 0; i < 288; i++) begin
            reset_trial(kind, i[0], -400.0 + (i / 2) * 12.5 + $urandom_range(0, 12), (i / 2) % 6);
            trials++;
        end
        $display("resets %s: %0d trials, %0d first accesses in cycle 1 or 2, %0d answered NOT_READY",
                 kind.name(), trials, post_early, post_not_ready);
    endtask

    // In test mode the tester drives both resets directly, so the node
    // must serve accesses after a reset pulse with the synchronizers out of
    // the path.
    task automatic test_test_mode();
        logic [31:0] value;
        value = $urandom;
        test_mode = 1'b1;
        pulse_reset(RESET_BOTH, 0.0);
        idle(8);
        expect_read(A_ID, 32'h0CCE_0002);
        expect_write(A_THRESHOLD, value, ST_OK);
        expect_read(A_THRESHOLD, value);
        test_mode = 1'b0;
        pulse_reset(RESET_BOTH, 0.0);
        idle(8);
        expect_read(A_THRESHOLD, 32'd0);
        $display("test mode: accesses served with the reset synchronizers bypassed");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        string test;
        int    seed;

        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        if (!$value$plusargs("test=%s", test)) test = "all";
        status = '0;

        // Both resets fall at 1 ns, so the asynchronous resets see an edge.
        #1;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #200;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        started    = 1'b1;
        start_count  = 0;
        abort_count  = 0;
        resume_count = 0;
        idle(8);

        measure = 1'b1;
        if (test == "all" || test == "registers") test_registers();
        if (test == "all" || test == "traffic") test_traffic(400);
        measure = 1'b0;
        $display("handshake: answer at most %0d ring cycles after the request edge, link free after %0d",
                 answer_max, free_max);
        if (test == "all" || test == "reset_core") test_resets(RESET_CORE);
        if (test == "all" || test == "reset_ring") test_resets(RESET_RING);
        if (test == "all" || test == "reset_both") test_resets(RESET_BOTH);
        if (test == "all" || test == "test_mode") test_test_mode();

        $display("register block: %0d closed edges checked", access_holds);
        if (access_holds == 0) begin
            $error("access gate never closed");
            errors++;
        end
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #50ms;
        $error("watchdog");
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
