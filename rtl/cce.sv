// ============================================================================
// cce.sv   coil compression estimator, top level
// ============================================================================

module cce
    import cce_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        samp_valid,
    input  logic        samp_last,
    input  logic [63:0] samp_data,
    output logic        samp_ready,

    output logic        cmp_valid,
    output logic        cmp_last,
    output logic [31:0] cmp_data,
    input  logic        cmp_ready,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_clk_out,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // The scan step rewires these ports.
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Reset and register ring
    // ------------------------------------------------------------------------

    logic core_rst_n;

    cce_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    logic        ring_req;
    logic        ring_we;
    logic [7:0]  ring_addr;
    logic [31:0] ring_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic        core_ok;

    cce_ring u_ring (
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

    cfg_t        cfg;
    status_t     status;
    logic        start;
    logic        abort;
    logic        resume;
    logic        mem_req;
    logic [11:0] mem_addr;
    logic        mem_ack;
    logic [31:0] mem_rdata;
    logic [15:0] out_stalls;

    cce_regs u_regs (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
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
        .out_stalls  (out_stalls),
        .mem_req     (mem_req),
        .mem_addr    (mem_addr),
        .mem_ack     (mem_ack),
        .mem_rdata   (mem_rdata)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic                   pivot_gate;

    logic                   take;
    logic                   ingest_clear;
    logic                   vec_release;
    logic                   vec_ready;
    logic                   frame_error;
    logic [19:0]            rd_coil;
    logic [127:0]           rd_sample;

    logic [3:0]             rd1_en;
    logic [3:0][8:0]        rd1_addr;
    logic [3:0]             rd0_en;
    logic [3:0][8:0]        rd0_addr;

    logic [LANES-1:0]       ln_valid;
    lane_op_t [LANES-1:0]   ln_op;
    logic [LANES-1:0][2:0]  a_sel;
    logic [LANES-1:0][2:0]  a_fmt;
    logic [LANES-1:0][2:0]  b_sel;
    logic [LANES-1:0][2:0]  b_fmt;
    logic [LANES-1:0][2:0]  z_sel;

    logic [LANES-1:0]       res_valid;
    lane_tag_t [LANES-1:0]  res_tag;
    logic [LANES-1:0][63:0] res_data;
    logic [LANES-1:0]       res_sat;

    logic                   dw_valid;
    logic [1:0]             dw_bank;
    logic [1:0]             dw_mask;
    logic [8:0]             dw_addr;
    logic [63:0]            dw_data;
    logic                   check_en;

    logic                   peek_load;
    logic [1:0]             peek_sel;
    logic [63:0]            peek;

    logic                   coef_load;
    logic [2:0]             pv_load;
    logic [10:0]            pv_where;
    logic [31:0]            pv_app;
    logic [31:0]            pv_aqq;
    logic [63:0]            pv_apq;

    logic                   piv_start;
    logic                   piv_rsqrt;
    logic                   piv_busy;
    logic                   piv_done;
    logic [35:0]            piv_coef_c;
    logic [35:0]            piv_coef_s;
    logic [31:0]            piv_diag_p;
    logic [31:0]            piv_diag_q;
    logic [31:0]            piv_mag;
    logic                   piv_sat;
    logic [17:0]            piv_rsq_mant;
    logic [5:0]             piv_rsq_shift;

    logic                   word_valid;
    logic [31:0]            word_data;
    logic                   word_last;
    logic [4:0]             space;
    logic                   out_clear;
    logic                   sel_start;
    logic                   sel_valid;
    logic [4:0]             sel_index;
    logic [31:0]            sel_value;
    logic                   sel_end;
    logic [4:0]             sel_best;
    logic                   sel_done;
    logic                   link_last;

    assign link_last = cmp_valid & cmp_ready & cmp_last;

    cce_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .cfg           (cfg),
        .start         (start),
        .abort         (abort),
        .resume        (resume),
        .status        (status),
        .mem_req       (mem_req),
        .mem_addr      (mem_addr),
        .mem_ack       (mem_ack),
        .mem_rdata     (mem_rdata),
        .pivot_gate    (pivot_gate),
        .take          (take),
        .clear         (ingest_clear),
        .vec_release   (vec_release),
        .vec_ready     (vec_ready),
        .frame_error   (frame_error),
        .rd_coil       (rd_coil),
        .rd1_en        (rd1_en),
        .rd1_addr      (rd1_addr),
        .rd0_en        (rd0_en),
        .rd0_addr      (rd0_addr),
        .ln_valid      (ln_valid),
        .ln_op         (ln_op),
        .a_sel         (a_sel),
        .a_fmt         (a_fmt),
        .b_sel         (b_sel),
        .b_fmt         (b_fmt),
        .z_sel         (z_sel),
        .res_valid     (res_valid),
        .res_tag       (res_tag),
        .res_data      (res_data),
        .res_sat       (res_sat),
        .dw_valid      (dw_valid),
        .dw_bank       (dw_bank),
        .dw_mask       (dw_mask),
        .dw_addr       (dw_addr),
        .dw_data       (dw_data),
        .check_en      (check_en),
        .peek_load     (peek_load),
        .peek_sel      (peek_sel),
        .peek          (peek),
        .pv_load       (pv_load),
        .pv_where      (pv_where),
        .pv_app        (pv_app),
        .coef_load     (coef_load),
        .piv_start     (piv_start),
        .piv_rsqrt     (piv_rsqrt),
        .piv_busy      (piv_busy),
        .piv_done      (piv_done),
        .piv_diag_p    (piv_diag_p),
        .piv_diag_q    (piv_diag_q),
        .piv_mag       (piv_mag),
        .piv_sat       (piv_sat),
        .piv_rsq_mant  (piv_rsq_mant),
        .piv_rsq_shift (piv_rsq_shift),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_last     (word_last),
        .space         (space),
        .out_clear     (out_clear),
        .sel_start     (sel_start),
        .sel_valid     (sel_valid),
        .sel_index     (sel_index),
        .sel_value     (sel_value),
        .sel_end       (sel_end),
        .sel_best      (sel_best),
        .sel_done      (sel_done),
        .link_last     (link_last)
    );

    // ------------------------------------------------------------------------
    // Banks and crossbar
    // ------------------------------------------------------------------------

    logic [3:0][63:0] cap1;
    logic [3:0][63:0] cap0;
    logic [3:0][1:0]  wb_en;
    logic [3:0][8:0]  wb_addr;
    logic [3:0][63:0] wb_data;
    logic [3:0][1:0]  wr_en;
    logic [3:0][8:0]  wr_addr;
    logic [3:0][63:0] wr_data;
    logic [3:0]       wr_check;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        cce_bank u_bank (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .test_enable (scan_en),
            .rd1_en      (rd1_en[b]),
            .rd1_addr    (rd1_addr[b]),
            .rd0_en      (rd0_en[b]),
            .rd0_addr    (rd0_addr[b]),
            .wr_en       (wr_en[b]),
            .wr_addr     (wr_addr[b]),
            .wr_data     (wr_data[b]),
            .wr_check    (wr_check[b]),
            .cap1        (cap1[b]),
            .cap0        (cap0[b]),
            .wb_en       (wb_en[b]),
            .wb_addr     (wb_addr[b]),
            .wb_data     (wb_data[b])
        );
    end

    lane_op_t [LANES-1:0]   lane_op;
    logic [LANES-1:0][47:0] lane_a;
    logic [LANES-1:0][35:0] lane_b;
    logic [LANES-1:0][63:0] lane_z;

    cce_xbar #(
        .LANES (LANES)
    ) u_xbar (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .cap1        (cap1),
        .cap0        (cap0),
        .wb_en       (wb_en),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .sample      (rd_sample),
        .a_sel       (a_sel),
        .a_fmt       (a_fmt),
        .b_sel       (b_sel),
        .b_fmt       (b_fmt),
        .z_sel       (z_sel),
        .op_in       (ln_op),
        .lane_op     (lane_op),
        .lane_a      (lane_a),
        .lane_b      (lane_b),
        .lane_z      (lane_z),
        .res_valid   (res_valid),
        .res_tag     (res_tag),
        .res_data    (res_data),
        .dw_valid    (dw_valid),
        .dw_bank     (dw_bank),
        .dw_mask     (dw_mask),
        .dw_addr     (dw_addr),
        .dw_data     (dw_data),
        .check_en    (check_en),
        .wr_en       (wr_en),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .wr_check    (wr_check),
        .peek_load   (peek_load),
        .peek_sel    (peek_sel),
        .peek        (peek),
        .coef_load   (coef_load),
        .coef_c_in   (piv_coef_c),
        .coef_s_in   (piv_coef_s),
        .pv_load     (pv_load),
        .pv_where    (pv_where),
        .pv_app      (pv_app),
        .pv_aqq      (pv_aqq),
        .pv_apq      (pv_apq)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic lane_clk;
        logic lane_busy;

        cce_clkgate u_gate (
            .clk         (clk),
            .enable      (ln_valid[l] | lane_busy),
            .test_enable (scan_en),
            .gclk        (lane_clk)
        );

        cce_lane u_lane (
            .clk         (lane_clk),
            .root_clk    (clk),
            .test_enable (scan_en),
            .rst_n       (core_rst_n),
            .in_valid    (ln_valid[l]),
            .in_op       (lane_op[l]),
            .in_a        (lane_a[l]),
            .in_b        (lane_b[l]),
            .in_z        (lane_z[l]),
            .out_valid   (res_valid[l]),
            .out_tag     (res_tag[l]),
            .out_data    (res_data[l]),
            .out_sat     (res_sat[l]),
            .busy        (lane_busy)
        );
    end

    // ------------------------------------------------------------------------
    // Pivot unit
    // ------------------------------------------------------------------------

    cce_pivot u_pivot (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .unit_enable (pivot_gate),
        .test_enable (scan_en),
        .start       (piv_start),
        .op_rsqrt    (piv_rsqrt),
        .app         (pv_app),
        .aqq         (pv_aqq),
        .apq         (pv_apq),
        .busy        (piv_busy),
        .done        (piv_done),
        .coef_c      (piv_coef_c),
        .coef_s      (piv_coef_s),
        .diag_p      (piv_diag_p),
        .diag_q      (piv_diag_q),
        .mag         (piv_mag),
        .sat         (piv_sat),
        .rsq_mant    (piv_rsq_mant),
        .rsq_shift   (piv_rsq_shift),
        .rsq_bad     ()
    );

    // ------------------------------------------------------------------------
    // Sample ingest
    // ------------------------------------------------------------------------

    logic store_clk;
    logic store_enable;

    cce_clkgate u_ingest_gate (
        .clk         (clk),
        .enable      (store_enable),
        .test_enable (scan_en),
        .gclk        (store_clk)
    );

    cce_ingest #(
        .PORTS (4)
    ) u_ingest (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .store_clk    (store_clk),
        .store_enable (store_enable),
        .samp_valid   (samp_valid),
        .samp_last    (samp_last),
        .samp_data    (samp_data),
        .samp_ready   (samp_ready),
        .take         (take),
        .clear        (ingest_clear),
        .vec_ready    (vec_ready),
        .vec_release  (vec_release),
        .rd_coil      (rd_coil),
        .rd_sample    (rd_sample),
        .frame_error  (frame_error)
    );

    // ------------------------------------------------------------------------
    // Output unit
    // ------------------------------------------------------------------------

    logic out_clk;
    logic out_enable;

    cce_clkgate u_out_gate (
        .clk         (clk),
        .enable      (out_enable),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    cce_out u_out (
        .clk         (out_clk),
        .root_clk    (clk),
        .rst_n       (core_rst_n),
        .unit_enable (out_enable),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_last  (word_last),
        .space      (space),
        .clear      (out_clear),
        .cmp_valid  (cmp_valid),
        .cmp_last   (cmp_last),
        .cmp_data   (cmp_data),
        .cmp_ready  (cmp_ready),
        .start      (start),
        .stall_count (out_stalls),
        .sel_start  (sel_start),
        .sel_valid  (sel_valid),
        .sel_index  (sel_index),
        .sel_value  (sel_value),
        .sel_end    (sel_end),
        .sel_best   (sel_best),
        .sel_done   (sel_done)
    );

endmodule
