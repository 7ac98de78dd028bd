// ============================================================================
// frame_error_sequencer.sv   sequencer take low right after reset
// ============================================================================

module frame_error_sequencer
    import cce_pkg::*;
(
    input  logic                clk,
    input  logic                rst_in,
    input  cfg_t                cfg,
    input  logic                start,
    input  logic                abort,
    input  logic                resume,
    input  logic                mem_req,
    input  logic [11:0]         mem_addr,
    input  logic                vec_ready,
    input  logic                frame_error,
    input  logic [1:0]          res_valid,
    input  lane_tag_t [1:0]     res_tag,
    input  logic [1:0][63:0]    res_data,
    input  logic [1:0]          res_sat,
    input  logic [63:0]         peek,
    input  logic [31:0]         pv_app,
    input  logic                piv_busy,
    input  logic                piv_done,
    input  logic [31:0]         piv_diag_p,
    input  logic [31:0]         piv_diag_q,
    input  logic [31:0]         piv_mag,
    input  logic [17:0]         piv_rsq_mant,
    input  logic [5:0]          piv_rsq_shift,
    input  logic [4:0]          space,
    input  logic [4:0]          sel_best,
    input  logic                sel_done,
    input  logic                link_last
);

    // Reset held in the first cycle, free afterwards
    logic started = 1'b0;
    logic rst_n;

    always_ff @(posedge clk)
        started <= 1'b1;

    assign rst_n = rst_in & started;

    // High while the reset is low and up to the first edge after it
    logic fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fresh <= 1'b1;
        else
            fresh <= 1'b0;
    end

    logic take;

    cce_seq #(
        .LANES (2)
    ) u_seq (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable  (1'b0),
        .cfg           (cfg),
        .start         (start),
        .abort         (abort),
        .resume        (resume),
        .status        (),
        .mem_req       (mem_req),
        .mem_addr      (mem_addr),
        .mem_ack       (),
        .mem_rdata     (),
        .pivot_gate    (),
        .take          (take),
        .clear         (),
        .vec_release   (),
        .vec_ready     (vec_ready),
        .frame_error   (frame_error),
        .rd_coil       (),
        .rd1_en        (),
        .rd1_addr      (),
        .rd0_en        (),
        .rd0_addr      (),
        .ln_valid      (),
        .ln_op         (),
        .a_sel         (),
        .a_fmt         (),
        .b_sel         (),
        .b_fmt         (),
        .z_sel         (),
        .res_valid     (res_valid),
        .res_tag       (res_tag),
        .res_data      (res_data),
        .res_sat       (res_sat),
        .dw_valid      (),
        .dw_bank       (),
        .dw_mask       (),
        .dw_addr       (),
        .dw_data       (),
        .check_en      (),
        .peek_load     (),
        .peek_sel      (),
        .peek          (peek),
        .pv_load       (),
        .pv_where      (),
        .pv_app        (pv_app),
        .coef_load     (),
        .piv_start     (),
        .piv_rsqrt     (),
        .piv_busy      (piv_busy),
        .piv_done      (piv_done),
        .piv_diag_p    (piv_diag_p),
        .piv_diag_q    (piv_diag_q),
        .piv_mag       (piv_mag),
        .piv_rsq_mant  (piv_rsq_mant),
        .piv_rsq_shift (piv_rsq_shift),
        .word_valid    (),
        .word_data     (),
        .word_last     (),
        .space         (space),
        .out_clear     (),
        .sel_start     (),
        .sel_valid     (),
        .sel_index     (),
        .sel_value     (),
        .sel_end       (),
        .sel_best      (sel_best),
        .sel_done      (sel_done),
        .link_last     (link_last)
    );

    always_comb begin
        if (fresh)
            a_take_low : assert (!take);
    end

endmodule
