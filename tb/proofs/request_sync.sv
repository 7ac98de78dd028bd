// ============================================================================
// request_sync.sv   register block against its request-sync mutant
// ============================================================================

module request_sync
    import cce_pkg::*;
#(
    parameter int RESET_EDGES = 8
) (
    input  logic        clk,
    input  logic        ring_clk,
    input  logic        rst_req_n,
    input  logic        ring_rst_free,
    input  logic [7:0]  ring_in_data_free,
    input  logic        ring_in_frame_free,
    input  status_t     status_free,
    input  logic [15:0] out_stalls_free,
    input  logic        mem_ack_free,
    input  logic [31:0] mem_rdata_free
);

    // Core reset: falls with rst_req_n at any time and rises at a ring_clk
    // edge once it has been low for RESET_EDGES edges of ring_clk, the
    // interface's 400 ns at 50 ns. It is low from the start.
    logic       released = 1'b0;
    logic [3:0] low_edges = 4'd0;
    logic       rst_n;

    assign rst_n = rst_req_n & released;

    always_ff @(posedge ring_clk) begin
        if (rst_n)
            low_edges <= 4'd0;
        else if (low_edges != 4'd15)
            low_edges <= low_edges + 4'd1;
    end

    always_ff @(posedge ring_clk or negedge rst_req_n) begin
        if (!rst_req_n)
            released <= 1'b0;
        else if (low_edges >= 4'(RESET_EDGES))
            released <= 1'b1;
    end

    // Ring reset held at the first ring_clk edge, free afterwards
    logic ring_started = 1'b0;
    logic ring_rst_n;

    always_ff @(posedge ring_clk)
        ring_started <= 1'b1;

    assign ring_rst_n = ring_rst_free & ring_started;

    // Inputs change only after a rising edge of their clock
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    status_t     status;
    logic [15:0] out_stalls;
    logic        mem_ack;
    logic [31:0] mem_rdata;

    always_ff @(posedge ring_clk) begin
        ring_in_data  <= ring_in_data_free;
        ring_in_frame <= ring_in_frame_free;
    end

    always_ff @(posedge clk) begin
        status     <= status_free;
        out_stalls <= out_stalls_free;
        mem_ack    <= mem_ack_free;
        mem_rdata  <= mem_rdata_free;
    end

    // The top's core reset synchronizer, the ring node and both register
    // blocks. The ring talks to the design's block, and the mutant's block
    // sees the same inputs, so equal outputs in every cycle mean that a ring
    // talking to the mutant sees the same answers.
    typedef struct packed {
        logic        core_ack;
        logic [31:0] core_rdata;
        logic        core_ok;
        cfg_t        cfg;
        logic        start;
        logic        abort;
        logic        resume;
        logic        mem_req;
        logic [11:0] mem_addr;
    } regs_out_t;

    regs_out_t design_out;
    regs_out_t mutant_out;

    logic        core_rst_n;
    logic        ring_req;
    logic        ring_we;
    logic [7:0]  ring_addr;
    logic [31:0] ring_wdata;

    cce_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    cce_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (1'b0),
        .core_rst_n     (core_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_clk_out   (),
        .ring_out_data  (),
        .ring_out_frame (),
        .ring_req       (ring_req),
        .ring_we        (ring_we),
        .ring_addr      (ring_addr),
        .ring_wdata     (ring_wdata),
        .core_ack       (design_out.core_ack),
        .core_rdata     (design_out.core_rdata),
        .core_ok        (design_out.core_ok)
    );


    cce_regs u_design (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (1'b0),
        .ring_req    (ring_req),
        .ring_we     (ring_we),
        .ring_addr   (ring_addr),
        .ring_wdata  (ring_wdata),
        .core_ack    (design_out.core_ack),
        .core_rdata  (design_out.core_rdata),
        .core_ok     (design_out.core_ok),
        .cfg         (design_out.cfg),
        .start       (design_out.start),
        .abort       (design_out.abort),
        .resume      (design_out.resume),
        .status      (status),
        .out_stalls  (out_stalls),
        .mem_req     (design_out.mem_req),
        .mem_addr    (design_out.mem_addr),
        .mem_ack     (mem_ack),
        .mem_rdata   (mem_rdata)
    );

    cce_regs_mutant u_mutant (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (1'b0),
        .ring_req    (ring_req),
        .ring_we     (ring_we),
        .ring_addr   (ring_addr),
        .ring_wdata  (ring_wdata),
        .core_ack    (mutant_out.core_ack),
        .core_rdata  (mutant_out.core_rdata),
        .core_ok     (mutant_out.core_ok),
        .cfg         (mutant_out.cfg),
        .start       (mutant_out.start),
        .abort       (mutant_out.abort),
        .resume      (mutant_out.resume),
        .status      (status),
        .out_stalls  (out_stalls),
        .mem_req     (mutant_out.mem_req),
        .mem_addr    (mutant_out.mem_addr),
        .mem_ack     (mem_ack),
        .mem_rdata   (mem_rdata)
    );

    // Both blocks start equal, as one block would
    logic first = 1'b1;

    always_ff @(posedge clk)
        first <= 1'b0;

    always_comb begin
        if (first) begin
            a_start_answer : assume (mutant_out.core_rdata == design_out.core_rdata
                                     && mutant_out.core_ok == design_out.core_ok);
            a_start_gate   : assume (u_mutant.u_access_gate.open == u_design.u_access_gate.open);
        end
        a_same_outputs : assert (mutant_out == design_out);
    end

endmodule
