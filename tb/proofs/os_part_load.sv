// ============================================================================
// os_part_load.sv   sequencer output peak against the os_part_load mutant
// ============================================================================

module os_part_load
    import cce_pkg::*;
#(
    parameter bit CONTROL = 1'b0
) (
    input  logic                clk,
    input  logic                rst_in,
    input  cfg_t                cfg_free,
    input  logic                start_free,
    input  logic                abort_free,
    input  logic                resume_free,
    input  logic                mem_req_free,
    input  logic [11:0]         mem_addr_free,
    input  logic                vec_ready_free,
    input  logic                frame_error_free,
    input  logic [1:0]          res_valid_free,
    input  lane_tag_t [1:0]     res_tag_free,
    input  logic [1:0][63:0]    res_data_free,
    input  logic [1:0]          res_sat_free,
    input  logic [63:0]         peek_free,
    input  logic [31:0]         pv_app_free,
    input  logic                piv_busy_free,
    input  logic                piv_done_free,
    input  logic [31:0]         piv_diag_p_free,
    input  logic [31:0]         piv_diag_q_free,
    input  logic [31:0]         piv_mag_free,
    input  logic [17:0]         piv_rsq_mant_free,
    input  logic [5:0]          piv_rsq_shift_free,
    input  logic [4:0]          space_free,
    input  logic [4:0]          sel_best_free,
    input  logic                sel_done_free,
    input  logic                link_last_free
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

    // Inputs change only after a rising edge, as from the registers that
    // drive them in the design
    cfg_t                cfg;
    logic                start;
    logic                abort;
    logic                resume;
    logic                mem_req;
    logic [11:0]         mem_addr;
    logic                vec_ready;
    logic                frame_error;
    logic [1:0]          res_valid;
    lane_tag_t [1:0]     res_tag;
    logic [1:0][63:0]    res_data;
    logic [1:0]          res_sat;
    logic [63:0]         peek;
    logic [31:0]         pv_app;
    logic                piv_busy;
    logic                piv_done;
    logic [31:0]         piv_diag_p;
    logic [31:0]         piv_diag_q;
    logic [31:0]         piv_mag;
    logic [17:0]         piv_rsq_mant;
    logic [5:0]          piv_rsq_shift;
    logic [4:0]          space;
    logic [4:0]          sel_best;
    logic                sel_done;
    logic                link_last;

    always_ff @(posedge clk) begin
        cfg <= cfg_free;
        start <= start_free;
        abort <= abort_free;
        resume <= resume_free;
        mem_req <= mem_req_free;
        mem_addr <= mem_addr_free;
        vec_ready <= vec_ready_free;
        frame_error <= frame_error_free;
        res_valid <= res_valid_free;
        res_tag <= res_tag_free;
        res_data <= res_data_free;
        res_sat <= res_sat_free;
        peek <= peek_free;
        pv_app <= pv_app_free;
        piv_busy <= piv_busy_free;
        piv_done <= piv_done_free;
        piv_diag_p <= piv_diag_p_free;
        piv_diag_q <= piv_diag_q_free;
        piv_mag <= piv_mag_free;
        piv_rsq_mant <= piv_rsq_mant_free;
        piv_rsq_shift <= piv_rsq_shift_free;
        space <= space_free;
        sel_best <= sel_best_free;
        sel_done <= sel_done_free;
        link_last <= link_last_free;
    end

    cce_seq #(
        .LANES (2)
    ) u_seq (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (1'b0),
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
        .take          (),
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

    // The mutant's part register loads at every edge, and its peak takes it
    localparam logic [2:0] OS_SELECT  = 3'd0;
    localparam logic [2:0] OS_MEASURE = 3'd2;

    logic [31:0] mutant_part_q;
    logic [31:0] mutant_peak;
    logic        mutant_part_clk;
    logic        mutant_peak_load;
    logic        mutant_peak_clk;

    cce_clkgate u_mutant_part_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (1'b0),
        .gclk        (mutant_part_clk)
    );

    always_ff @(posedge mutant_part_clk) begin
        mutant_part_q <= u_seq.os_part;
    end

    assign mutant_peak_load = ((u_seq.phase != PH_OUTPUT || u_seq.stopping) && (mutant_peak != 32'd0))
                           || ((u_seq.phase == PH_OUTPUT) && !u_seq.stopping && (u_seq.os_state == OS_MEASURE)
                               && (mutant_part_q > mutant_peak))
                           || !u_seq.primed;

    cce_clkgate u_mutant_peak_gate (
        .clk         (clk),
        .enable      (mutant_peak_load),
        .test_enable (1'b0),
        .gclk        (mutant_peak_clk)
    );

    always_ff @(posedge mutant_peak_clk or negedge rst_n) begin
        if (!rst_n)
            mutant_peak <= 32'd0;
        else if (u_seq.phase != PH_OUTPUT || u_seq.stopping)
            mutant_peak <= 32'd0;
        else
            mutant_peak <= mutant_part_q;
    end

    // Output phase in the cycle before
    logic output_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            output_before <= 1'b0;
        else
            output_before <= u_seq.phase == PH_OUTPUT;
    end

    // The peak is the only reader of the part register. Helper properties
    // make the induction close: the phase starts in OS_SELECT with a count
    // of zero, both part registers agree after a cycle of the phase and
    // hold zero after a cycle without a flagged result, os_part_live is
    // high only after a cycle of the phase, and the phase never runs
    // before the first edge after reset. All hold in reset too, so they are not held back by
    // fresh. Scan is off (test_enable low), as in operation: a pulse of
    // test_enable in the first cycle of the phase would let the peak take
    // a stale part register.
    always_comb begin
        if (!CONTROL) begin
            a_same_peak    : assert (mutant_peak == u_seq.os_peak);
            a_phase_start  : assert (output_before || (u_seq.os_state == OS_SELECT && u_seq.os_count == 6'd0));
            a_same_part    : assert (!output_before || u_seq.os_part_q == mutant_part_q);
            a_part_zero    : assert (!output_before || u_seq.os_part_live || mutant_part_q == 32'd0);
            a_live         : assert (!u_seq.os_part_live || output_before);
            a_primed       : assert (u_seq.primed || u_seq.phase != PH_OUTPUT);
        end
        if (!fresh && CONTROL)
            a_part_differs : assert (u_seq.os_part_q == mutant_part_q);
    end

endmodule
