// ============================================================================
// cce_regs.sv   configuration and status register file
// ============================================================================

module cce_regs
    import cce_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        ring_req,
    input  logic        ring_we,
    input  logic [7:0]  ring_addr,
    input  logic [31:0] ring_wdata,
    output logic        core_ack,
    output logic [31:0] core_rdata,
    output logic        core_ok,

    output cfg_t        cfg,
    output logic        start,
    output logic        abort,
    output logic        resume,
    input  status_t     status,
    input  logic [15:0] out_stalls,
    output logic        mem_req,
    output logic [11:0] mem_addr,
    input  logic        mem_ack,
    input  logic [31:0] mem_rdata
);

    localparam logic [31:0] BLOCK_ID = 32'h0CCE_0002;

    // Register addresses
    localparam logic [7:0] ADDR_ID            = 8'h00;
    localparam logic [7:0] ADDR_CONTROL       = 8'h01;
    localparam logic [7:0] ADDR_STATUS        = 8'h02;
    localparam logic [7:0] ADDR_PROGRESS      = 8'h03;
    localparam logic [7:0] ADDR_JACOBI_CYCLES = 8'h04;
    localparam logic [7:0] ADDR_ROTATIONS     = 8'h05;
    localparam logic [7:0] ADDR_OUT_STALLS    = 8'h06;
    localparam logic [7:0] ADDR_NOISE_COUNT   = 8'h08;
    localparam logic [7:0] ADDR_CAL_COUNT     = 8'h09;
    localparam logic [7:0] ADDR_JOB_CONFIG    = 8'h0A;
    localparam logic [7:0] ADDR_THRESHOLD     = 8'h0B;
    localparam logic [7:0] ADDR_MEM_ADDRESS   = 8'h10;
    localparam logic [7:0] ADDR_MEM_DATA      = 8'h11;

    // ------------------------------------------------------------------------
    // Revision
    // ------------------------------------------------------------------------

    // Each revision bit comes from a kept instance of its own, so that the
    // ID can be changed on metal alone.
    logic [15:0] revision;

    for (genvar i = 0; i < 16; i++) begin : g_revision
        cce_revision_bit #(.VALUE(BLOCK_ID[i])) u_bit (
            .q (revision[i])
        );
    end

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------

    logic request;

    cce_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_req),
        .q     (request)
    );

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_MEMORY,
        ACCESS_DONE
    } access_state_t;

    access_state_t access_state;
    logic          accept;
    logic          read_ok;
    logic          write_ok;
    logic [31:0]   read_value;
    logic          config_address;
    logic          control_start;
    logic          control_abort;
    logic          control_resume;
    logic          memory_open;

    // Ring address, write flag and data are stable while the request is up.
    assign accept = (access_state == ACCESS_IDLE) & request;

    assign config_address = (ring_addr == ADDR_NOISE_COUNT) | (ring_addr == ADDR_CAL_COUNT)
                          | (ring_addr == ADDR_JOB_CONFIG)  | (ring_addr == ADDR_THRESHOLD);
    assign memory_open    = ~status.busy | status.halted;

    assign control_abort  = ring_wdata[1];
    assign control_start  = ring_wdata[0] & ~control_abort;
    assign control_resume = ring_wdata[2] & ~ring_wdata[0] & ~control_abort;

    always_comb begin
        read_ok    = 1'b1;
        read_value = 32'd0;
        case (ring_addr)
            ADDR_ID:            read_value = {BLOCK_ID[31:16], revision};
            ADDR_CONTROL:       read_value = 32'd0;
            ADDR_STATUS:        read_value = {11'd0, status.out_shift, status.err_code, status.phase, 2'd0,
                                              status.sat_other, status.sat_accum, status.halted,
                                              status.error, status.done, status.busy};
            ADDR_PROGRESS:      read_value = {3'd0, status.pivot_index, 3'd0, status.scale,
                                              3'd0, status.round, status.sweeps};
            ADDR_JACOBI_CYCLES: read_value = status.jacobi_cycles;
            ADDR_ROTATIONS:     read_value = {16'd0, status.rotations};
            ADDR_OUT_STALLS:    read_value = {16'd0, out_stalls};
            ADDR_NOISE_COUNT:   read_value = {16'd0, cfg.n_noise};
            ADDR_CAL_COUNT:     read_value = {16'd0, cfg.n_cal};
            ADDR_JOB_CONFIG:    read_value = {cfg.round_halt, 3'd0, cfg.max_sweeps, 3'd0, cfg.k,
                                              3'd0, cfg.rank_margin, 4'd0, cfg.prod_shift};
            ADDR_THRESHOLD:     read_value = cfg.threshold;
            ADDR_MEM_ADDRESS:   read_value = {20'd0, mem_addr};
            ADDR_MEM_DATA:      read_ok    = memory_open;
            default:            read_ok    = 1'b0;
        endcase
    end

    always_comb begin
        case (ring_addr)
            ADDR_CONTROL:     write_ok = ~(control_start & status.busy);
            ADDR_MEM_ADDRESS: write_ok = 1'b1;
            default:          write_ok = config_address & ~status.busy;
        endcase
    end

    // ------------------------------------------------------------------------
    // Handshake and memory window
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            core_ack     <= 1'b0;
            mem_req      <= 1'b0;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (accept) begin
                        if (!ring_we && ring_addr == ADDR_MEM_DATA && memory_open) begin
                            mem_req      <= 1'b1;
                            access_state <= ACCESS_MEMORY;
                        end else begin
                            core_ack     <= 1'b1;
                            access_state <= ACCESS_DONE;
                        end
                    end
                end
                ACCESS_MEMORY: begin
                    if (mem_ack) begin
                        mem_req      <= 1'b0;
                        core_ack     <= 1'b1;
                        access_state <= ACCESS_DONE;
                    end
                end
                default: begin
                    if (!request) begin
                        core_ack     <= 1'b0;
                        access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    // Answer data, configuration and the memory address change only when
    // an access is accepted or the memory window answers.
    logic access_clk;

    cce_clkgate u_access_gate (
        .clk         (clk),
        .enable      (accept | (access_state == ACCESS_MEMORY & mem_ack)),
        .test_enable (test_enable),
        .gclk        (access_clk)
    );

    // Answer data has no reset: the ring node may still be taking it when
    // a core reset clears the acknowledge.
    always_ff @(posedge access_clk) begin
        if (accept) begin
            core_rdata <= read_value;
            core_ok    <= ring_we ? write_ok : read_ok;
        end else if (access_state == ACCESS_MEMORY && mem_ack) begin
            core_rdata <= mem_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Registers and control pulses
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start  <= 1'b0;
            abort  <= 1'b0;
            resume <= 1'b0;
        end else begin
            start  <= 1'b0;
            abort  <= 1'b0;
            resume <= 1'b0;

            if (accept && ring_we && write_ok && ring_addr == ADDR_CONTROL) begin
                start  <= control_start;
                abort  <= control_abort;
                resume <= control_resume;
            end
        end
    end

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg      <= '0;
            mem_addr <= 12'd0;
        end else begin
            if (accept && ring_we && write_ok) begin
                case (ring_addr)
                    ADDR_NOISE_COUNT: cfg.n_noise <= ring_wdata[15:0];
                    ADDR_CAL_COUNT:   cfg.n_cal   <= ring_wdata[15:0];
                    ADDR_JOB_CONFIG: begin
                        cfg.prod_shift  <= ring_wdata[3:0];
                        cfg.rank_margin <= ring_wdata[12:8];
                        cfg.k           <= ring_wdata[20:16];
                        cfg.max_sweeps  <= ring_wdata[27:24];
                        cfg.round_halt  <= ring_wdata[31];
                    end
                    ADDR_THRESHOLD:   cfg.threshold <= ring_wdata;
                    ADDR_MEM_ADDRESS: mem_addr      <= ring_wdata[11:0];
                    default: ;
                endcase
            end

            // The word field advances after every memory window read.
            if (access_state == ACCESS_MEMORY && mem_ack) begin
                mem_addr[8:0] <= mem_addr[8:0] + 9'd1;
            end
        end
    end

endmodule
