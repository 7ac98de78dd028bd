// ============================================================================
// cce_seq.sv   job sequencer and operand schedules
// ============================================================================

module cce_seq
    import cce_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_enable,

    // register file
    input  cfg_t                     cfg,
    input  logic                     start,
    input  logic                     abort,
    input  logic                     resume,
    output status_t                  status,
    input  logic                     mem_req,
    input  logic [11:0]              mem_addr,
    output logic                     mem_ack,
    output logic [31:0]              mem_rdata,

    // pivot unit clock gate
    output logic                     pivot_gate,

    // ingest
    output logic                     take,
    output logic                     clear,
    output logic                     vec_release,
    input  logic                     vec_ready,
    input  logic                     frame_error,
    output logic [19:0]              rd_coil,

    // bank reads
    output logic [3:0]               rd1_en,
    output logic [3:0][8:0]          rd1_addr,
    output logic [3:0]               rd0_en,
    output logic [3:0][8:0]          rd0_addr,

    // lane commands and operand selects
    output logic [LANES-1:0]         ln_valid,
    output lane_op_t [LANES-1:0]     ln_op,
    output logic [LANES-1:0][2:0]    a_sel,
    output logic [LANES-1:0][2:0]    a_fmt,
    output logic [LANES-1:0][2:0]    b_sel,
    output logic [LANES-1:0][2:0]    b_fmt,
    output logic [LANES-1:0][2:0]    z_sel,

    // lane results
    input  logic [LANES-1:0]         res_valid,
    input  lane_tag_t [LANES-1:0]    res_tag,
    input  logic [LANES-1:0][63:0]   res_data,
    input  logic [LANES-1:0]         res_sat,

    // direct writes
    output logic                     dw_valid,
    output logic [1:0]               dw_bank,
    output logic [1:0]               dw_mask,
    output logic [8:0]               dw_addr,
    output logic [63:0]              dw_data,
    output logic                     check_en,

    // words taken from the banks
    output logic                     peek_load,
    output logic [1:0]               peek_sel,
    input  logic [63:0]              peek,
    output logic [2:0]               pv_load,
    output logic [10:0]              pv_where,
    input  logic [31:0]              pv_app,

    // pivot unit
    output logic                     coef_load,
    output logic                     piv_start,
    output logic                     piv_rsqrt,
    input  logic                     piv_busy,
    input  logic                     piv_done,
    input  logic [31:0]              piv_diag_p,
    input  logic [31:0]              piv_diag_q,
    input  logic [31:0]              piv_mag,
    input  logic                     piv_sat,
    input  logic [17:0]              piv_rsq_mant,
    input  logic [5:0]               piv_rsq_shift,

    // output unit
    output logic                     word_valid,
    output logic [31:0]              word_data,
    output logic                     word_last,
    input  logic [4:0]               space,
    output logic                     out_clear,
    output logic                     sel_start,
    output logic                     sel_valid,
    output logic [4:0]               sel_index,
    output logic [31:0]              sel_value,
    output logic                     sel_end,
    input  logic [4:0]               sel_best,
    input  logic                     sel_done,
    input  logic                     link_last
);

    // ------------------------------------------------------------------------
    // Lane count
    // ------------------------------------------------------------------------

    // Every schedule issues to one lane pair per bank pair. A third lane would
    // elaborate, stay idle and be removed by synthesis, so it is refused. The
    // instance of a module that does not exist stops Verilator, which reports
    // an elaboration $fatal only as a warning under -Wno-fatal.
    if (LANES != 2) begin : g_lanes_check
        $fatal(1, "cce: LANES = %0d is not supported, the schedules are built for two lanes only", LANES);
        cce_lanes_must_be_two u_refused ();
    end

    // ------------------------------------------------------------------------
    // Codes and word addresses
    // ------------------------------------------------------------------------

    localparam logic [2:0] FA_ELEM8  = 3'd0;
    localparam logic [2:0] FA_ELEM8C = 3'd1;
    localparam logic [2:0] FA_VEC0   = 3'd2;
    localparam logic [2:0] FA_VEC1   = 3'd3;
    localparam logic [2:0] FA_SAMPLE = 3'd4;
    localparam logic [2:0] FA_FWD8   = 3'd5;
    localparam logic [2:0] FA_ZERO   = 3'd7;

    localparam logic [2:0] FB_SAMPLE = 3'd0;
    localparam logic [2:0] FB_ELEMB  = 3'd1;
    localparam logic [2:0] FB_COEF_C = 3'd2;
    localparam logic [2:0] FB_COEF_S = 3'd3;
    localparam logic [2:0] FB_COEFN  = 3'd4;
    localparam logic [2:0] FB_RECIP  = 3'd5;
    localparam logic [2:0] FB_ONE    = 3'd6;

    localparam logic [3:0] Z_FORWARD = 4'b1000;

    // Peek purposes
    localparam logic [2:0] PK_NONE   = 3'd0;
    localparam logic [2:0] PK_MEMORY = 3'd1;
    localparam logic [2:0] PK_COPY   = 3'd2;
    localparam logic [2:0] PK_LIMIT  = 3'd3;
    localparam logic [2:0] PK_SELECT = 3'd4;

    // Base word of column j in the upper-triangle region of bank j mod 4
    function automatic logic [8:0] base_u(input logic [4:0] j);
        logic [8:0] m;
        logic [8:0] b;
        m = 9'(j[4:2]);
        b = 9'(j[1:0]);
        return m * (b + 9'd1) + 9'd2 * m * (m - 9'd1);
    endfunction

    // Base word of column j in the factor region
    function automatic logic [8:0] base_l(input logic [4:0] j);
        logic [8:0] m;
        logic [8:0] b;
        m = 9'(j[4:2]);
        b = 9'(j[1:0]);
        return 9'd120 + 9'd8 * b + m * (9'd32 - b) - 9'd2 * m * (m - 9'd1);
    endfunction

    // Base word of column j in the whitening region, the factor layout at 264
    function automatic logic [8:0] base_z(input logic [4:0] j);
        return base_l(j) + 9'd144 - 9'd8 * 9'(j[1:0]);
    endfunction

    // Tag: 15 output word or packed vector, 14 flag, 13 late, 12:11 macro
    // mask, 10:9 bank, 8:0 word
    function automatic lane_tag_t make_tag(input logic [1:0] bank, input logic [8:0] word,
                                           input logic [1:0] mask, input logic late,
                                           input logic flag, input logic top);
        return {top, flag, late, mask, bank, word};
    endfunction

    function automatic lane_op_t make_op(input logic first, input logic last,
                                         input logic b_conj, input logic s_conj,
                                         input logic negate, input logic add_z,
                                         input logic [4:0] shift, input logic narrow,
                                         input lane_tag_t tag);
        lane_op_t op;
        op.first  = first;
        op.last   = last;
        op.b_conj = b_conj;
        op.s_conj = s_conj;
        op.negate = negate;
        op.add_z  = add_z;
        op.shift  = shift;
        op.narrow = narrow;
        op.tag    = tag;
        return op;
    endfunction

    // ------------------------------------------------------------------------
    // Issue bundle
    // ------------------------------------------------------------------------

    // A slot holds one product for one lane. Slot 0 leaves with its bank
    // reads; slot 2 addresses the ingest; slot 3 meets the capture registers
    // and feeds the lane input register.
    typedef struct packed {
        logic       valid;
        lane_op_t   op;
        logic [2:0] a_sel;
        logic [2:0] a_fmt;
        logic [2:0] b_sel;
        logic [2:0] b_fmt;
        logic [3:0] z_sel;
        logic [4:0] coil_a;
        logic [4:0] coil_b;
    } slot_t;

    // Beside the slots: a word taken to the sequencer, and vector bounds
    typedef struct packed {
        logic [2:0] peek;
        logic [1:0] peek_sel;
        logic       vec_first;
        logic       vec_last;
    } side_t;

    typedef struct packed {
        slot_t [LANES-1:0] slot;
        logic [3:0]        rd1;
        logic [3:0][8:0]   rd1_word;
        logic [3:0]        rd0;
        logic [3:0][8:0]   rd0_word;
        side_t             side;
    } issue_t;

    typedef struct packed {
        logic        valid;
        logic [1:0]  bank;
        logic [1:0]  mask;
        logic [8:0]  word;
        logic [63:0] data;
    } direct_t;

    typedef struct packed {
        logic [2:0]  load;
        logic [10:0] where;
    } pivot_read_t;

    issue_t      issue;
    direct_t     direct;
    pivot_read_t pivot_read;

    // Read of one word for a slot: port 1 unless the bank's port 1 is taken
    function automatic logic [2:0] read_sel(input issue_t bundle, input logic [1:0] bank);
        return {bundle.rd1[bank], bank};
    endfunction

    function automatic issue_t add_read(input issue_t bundle, input logic [1:0] bank,
                                        input logic [8:0] word);
        issue_t result;
        result = bundle;
        if (!bundle.rd1[bank]) begin
            result.rd1[bank]      = 1'b1;
            result.rd1_word[bank] = word;
        end else begin
            result.rd0[bank]      = 1'b1;
            result.rd0_word[bank] = word;
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Job state
    // ------------------------------------------------------------------------

    phase_t      phase;
    logic        busy;
    logic        stopping;
    err_t        stop_code;
    logic        accumulating;
    logic        quiet;
    logic [4:0]  quiet_count;
    logic        issue_any;
    logic        halted;

    // Selected column of V for each rank
    logic [15:0][4:0] out_index;

    assign busy         = (phase != PH_IDLE) && (phase != PH_DONE) && (phase != PH_ERROR);
    assign accumulating = (phase == PH_NOISE) || (phase == PH_CAL);
    assign quiet        = (quiet_count == 5'd20);

    // Gates of registers that the free clock loaded at every edge, or that
    // have a reset, are open during reset and at the first edge after it.
    // The registers without a reset then leave X as they did ungated, and
    // those with one are reset at a clock edge also in a simulator that
    // starts with the reset already low and sees no reset edge. The gated
    // logic is written so that this extra load keeps the register's value.
    logic primed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            primed <= 1'b0;
        else
            primed <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Slot pipeline
    // ------------------------------------------------------------------------

    slot_t [LANES-1:0] slot0;
    slot_t [LANES-1:0] slot1;
    slot_t [LANES-1:0] slot2;
    slot_t [LANES-1:0] slot3;
    side_t             side0;
    side_t             side1;
    side_t             side2;
    side_t             side3;
    logic [2:0]        side4_peek;
    logic              vec_kill;
    logic [2:0]        pv_stage;
    logic [10:0]       pv_stage_where;

    // A vector start is issued two cycles before its ready flag can be seen,
    // so it is taken back when the vector turns out to be missing.
    assign vec_kill = side2.vec_first & ~vec_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side4_peek <= PK_NONE;
            rd1_en     <= 4'd0;
            rd0_en     <= 4'd0;
            pv_stage   <= 3'd0;
            pv_load    <= 3'd0;
        end else begin
            rd1_en     <= issue.rd1;
            rd0_en     <= issue.rd0;
            pv_stage   <= pivot_read.load;
            pv_load    <= pv_stage;
            side4_peek <= side3.peek;
        end
    end

    // A slot splits into the operation fields, which change with nearly
    // every issue and stay on the free clock, and the addend select and
    // sample coils, which the rotations leave at zero. The second part
    // travels with the side fields behind one gate. A stage may hold
    // anything but zero only while its live flag is set, and it only ever
    // loads the stage before it or zero, so the gate opens while any stage
    // or the issue is live.
    localparam int SLOW_BITS = 14;
    localparam int FAST_BITS = $bits(slot_t) - SLOW_BITS;

    typedef struct packed {
        logic [LANES-1:0][SLOW_BITS-1:0] slot;
        side_t                           side;
    } slow_t;

    logic [LANES-1:0][FAST_BITS-1:0] fast_in;
    logic [LANES-1:0][FAST_BITS-1:0] fast0;
    logic [LANES-1:0][FAST_BITS-1:0] fast1;
    logic [LANES-1:0][FAST_BITS-1:0] fast2;
    logic [LANES-1:0][FAST_BITS-1:0] fast3;
    slow_t                           slow_in;
    slow_t                           slow0;
    slow_t                           slow1;
    slow_t                           slow2;
    slow_t                           slow3;
    logic                            slow_live;
    logic [3:0]                      stage_slow_live;
    logic                            slow_load;
    logic                            slow_clk;

    for (genvar l = 0; l < LANES; l++) begin : g_slot_split
        assign fast_in[l]      = issue.slot[l][$bits(slot_t)-1:SLOW_BITS];
        assign slow_in.slot[l] = issue.slot[l][SLOW_BITS-1:0];
        assign slot0[l]        = {fast0[l], slow0.slot[l]};
        assign slot1[l]        = {fast1[l], slow1.slot[l]};
        assign slot2[l]        = {fast2[l], slow2.slot[l]};
        assign slot3[l]        = {fast3[l], slow3.slot[l]};
    end

    assign slow_in.side = issue.side;
    assign side0        = slow0.side;
    assign side1        = slow1.side;
    assign side2        = slow2.side;
    assign side3        = slow3.side;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_slow_live <= 4'd0;
        else
            stage_slow_live <= {stage_slow_live[2:0], slow_live};
    end

    assign slow_load = slow_live || (|stage_slow_live) || !primed;

    cce_clkgate u_slow_gate (
        .clk         (clk),
        .enable      (slow_load),
        .test_enable (test_enable),
        .gclk        (slow_clk)
    );

    // Operation fields
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fast0 <= '0;
            fast1 <= '0;
            fast2 <= '0;
            fast3 <= '0;
        end else if (vec_kill) begin
            fast0 <= '0;
            fast1 <= '0;
            fast2 <= '0;
            fast3 <= '0;
        end else begin
            fast0 <= fast_in;
            fast1 <= fast0;
            fast2 <= fast1;
            fast3 <= fast2;
        end
    end

    // Addend selects, coils and side fields
    always_ff @(posedge slow_clk or negedge rst_n) begin
        if (!rst_n) begin
            slow0 <= '0;
            slow1 <= '0;
            slow2 <= '0;
            slow3 <= '0;
        end else if (vec_kill) begin
            slow0 <= '0;
            slow1 <= '0;
            slow2 <= '0;
            slow3 <= '0;
        end else begin
            slow0 <= slow_in;
            slow1 <= slow0;
            slow2 <= slow1;
            slow3 <= slow2;
        end
    end

    // Port 0 read addresses and pivot read places. A word is nonzero only
    // with its enable bit, so the gates open while an enable is set now or
    // next. Port 1 reads nearly every cycle and stays on the free clock.
    logic rd0_load;
    logic pv_where_load;
    logic rd0_clk;
    logic pv_where_clk;

    assign rd0_load      = (|issue.rd0) || (|rd0_en) || !primed;
    assign pv_where_load = (|pivot_read.load) || (|pv_stage) || (|pv_load) || !primed;

    cce_clkgate u_rd0_gate (
        .clk         (clk),
        .enable      (rd0_load),
        .test_enable (test_enable),
        .gclk        (rd0_clk)
    );

    cce_clkgate u_pv_where_gate (
        .clk         (clk),
        .enable      (pv_where_load),
        .test_enable (test_enable),
        .gclk        (pv_where_clk)
    );

    always_ff @(posedge clk) begin
        rd1_addr <= issue.rd1_word;
    end

    always_ff @(posedge rd0_clk) begin
        rd0_addr <= issue.rd0_word;
    end

    always_ff @(posedge pv_where_clk) begin
        pv_stage_where <= pivot_read.where;
        pv_where       <= pv_stage_where;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_slot_out
        assign ln_valid[l] = slot3[l].valid;
        assign ln_op[l]    = slot3[l].op;
        assign a_sel[l]    = slot3[l].a_sel;
        assign a_fmt[l]    = slot3[l].a_fmt;
        assign b_sel[l]    = slot3[l].b_sel;
        assign b_fmt[l]    = slot3[l].b_fmt;
        assign z_sel[l]    = {slot3[l].z_sel[3], slot3[l].z_sel[1:0]};
    end

    // Reads for the addend, the pivot operands, the peek register and lane
    // 0's A operand always take port 1, the only port wired there.
    for (genvar l = 0; l < LANES; l++) begin : g_port_check
        a_addend_port : assert property (@(posedge clk) disable iff (!rst_n)
            !(slot3[l].valid && slot3[l].op.add_z && slot3[l].op.last && !slot3[l].z_sel[3] && slot3[l].z_sel[2]));
    end

    a_lane0_port : assert property (@(posedge clk) disable iff (!rst_n)
        !(slot3[0].valid && slot3[0].a_fmt != FA_FWD8 && slot3[0].a_fmt != FA_ZERO
          && slot3[0].a_fmt != FA_SAMPLE && slot3[0].a_sel[2]));

    a_single_read : assert property (@(posedge clk) disable iff (!rst_n)
        !((issue.side.peek != PK_NONE || pivot_read.load != 3'd0) && issue.rd0 != 4'd0));

    assign rd_coil     = {slot2[1].coil_b, slot2[1].coil_a, slot2[0].coil_b, slot2[0].coil_a};
    assign peek_load   = (side3.peek != PK_NONE);
    assign peek_sel    = side3.peek_sel;

    // The ingest swaps halves at the edge that ends a release, after the
    // last sample read of the old vector. A stop empties the ingest, so a
    // release still in the side pipeline is held back.
    assign vec_release = side2.vec_last & ~stopping;

    // Direct writes. Every field of a direct write is zero without its
    // valid bit.
    logic dw_load;
    logic dw_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dw_valid <= 1'b0;
        else
            dw_valid <= direct.valid;
    end

    assign dw_load = direct.valid || dw_valid || !primed;

    cce_clkgate u_dw_gate (
        .clk         (clk),
        .enable      (dw_load),
        .test_enable (test_enable),
        .gclk        (dw_clk)
    );

    always_ff @(posedge dw_clk) begin
        dw_bank <= direct.bank;
        dw_mask <= direct.mask;
        dw_addr <= direct.word;
        dw_data <= direct.data;
    end

    always_comb begin
        issue_any = direct.valid || (pivot_read.load != 3'd0) || (issue.rd1 != 4'd0)
                  || (issue.rd0 != 4'd0);
        for (int l = 0; l < LANES; l++)
            issue_any = issue_any || issue.slot[l].valid;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            quiet_count <= 5'd0;
        else if (issue_any)
            quiet_count <= 5'd0;
        else if (!quiet)
            quiet_count <= quiet_count + 5'd1;
    end

    // ------------------------------------------------------------------------
    // Accumulation: R += x x^H and C += y y^H
    // ------------------------------------------------------------------------

    // Lane 0 walks banks 0 and 3, lane 1 banks 1 and 2, 264 words each, so
    // both reach the end of a vector in the same cycle.
    logic [1:0]       acc_second;
    logic [1:0][8:0]  acc_word;
    logic [1:0][4:0]  acc_row;
    logic [1:0][4:0]  acc_col;
    logic [1:0][1:0]  acc_bank;
    logic [1:0]       acc_bank_end;
    logic             acc_fresh;
    logic [15:0]      acc_vectors;
    logic [15:0]      acc_target;
    logic             acc_run;
    logic             acc_go;
    logic             acc_vec_end;
    logic             acc_finished;
    issue_t           acc_issue;

    assign acc_target   = (phase == PH_NOISE) ? cfg.n_noise : cfg.n_cal;
    assign acc_run      = accumulating && !stopping && (acc_vectors != acc_target);
    assign acc_go       = acc_run && (!acc_fresh || vec_ready) && !vec_kill;
    assign acc_vec_end  = acc_second[0] && acc_bank_end[0];
    assign acc_finished = accumulating && (acc_vectors == acc_target) && quiet;

    // Walk gate. The walk and the vector count leave their reset values
    // only by a step, which sets acc_dirty until the phase ends.
    logic acc_dirty;
    logic acc_load;
    logic acc_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acc_dirty <= 1'b0;
        else if (!accumulating)
            acc_dirty <= 1'b0;
        else if (acc_go)
            acc_dirty <= 1'b1;
    end

    assign acc_load = acc_go || ((vec_kill || !accumulating) && acc_dirty) || !primed;

    cce_clkgate u_acc_gate (
        .clk         (clk),
        .enable      (acc_load),
        .test_enable (test_enable),
        .gclk        (acc_clk)
    );

    for (genvar l = 0; l < 2; l++) begin : g_acc
        assign acc_bank[l]     = acc_second[l] ? 2'(3 - l) : 2'(l);
        assign acc_bank_end[l] = (acc_row[l] == acc_col[l]) && (acc_col[l] >= 5'd28);

        always_ff @(posedge acc_clk or negedge rst_n) begin
            if (!rst_n) begin
                acc_second[l] <= 1'b0;
                acc_word[l]   <= 9'd0;
                acc_row[l]    <= 5'd0;
                acc_col[l]    <= 5'(l);
            end else if (vec_kill || !accumulating) begin
                acc_second[l] <= 1'b0;
                acc_word[l]   <= 9'd0;
                acc_row[l]    <= 5'd0;
                acc_col[l]    <= 5'(l);
            end else begin
                if (acc_bank_end[l]) begin
                    acc_second[l] <= ~acc_second[l];
                    acc_word[l]   <= 9'd0;
                    acc_row[l]    <= 5'd0;
                    acc_col[l]    <= acc_second[l] ? 5'(l) : 5'(3 - l);
                end else if (acc_row[l] == acc_col[l]) begin
                    acc_word[l]   <= acc_word[l] + 9'd1;
                    acc_row[l]    <= 5'd0;
                    acc_col[l]    <= acc_col[l] + 5'd4;
                end else begin
                    acc_word[l]   <= acc_word[l] + 9'd1;
                    acc_row[l]    <= acc_row[l] + 5'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acc_fresh <= 1'b1;
        else if (!accumulating || vec_kill)
            acc_fresh <= 1'b1;
        else if (acc_go)
            acc_fresh <= acc_vec_end;
    end

    always_ff @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n)
            acc_vectors <= 16'd0;
        else if (!accumulating)
            acc_vectors <= 16'd0;
        else if (acc_go && acc_vec_end)
            acc_vectors <= acc_vectors + 16'd1;
    end

    always_comb begin
        acc_issue = '0;
        if (acc_go) begin
            for (int l = 0; l < 2; l++) begin
                acc_issue.slot[l].valid  = 1'b1;
                acc_issue.slot[l].op     = make_op(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, acc_vectors != 16'd0,
                                                   5'(cfg.prod_shift), 1'b0,
                                                   make_tag(acc_bank[l], acc_word[l], 2'b11,
                                                            1'b0, 1'b0, 1'b0));
                acc_issue.slot[l].a_fmt  = FA_SAMPLE;
                acc_issue.slot[l].b_fmt  = FB_SAMPLE;
                acc_issue.slot[l].z_sel  = {2'b00, acc_bank[l]};
                acc_issue.slot[l].coil_a = acc_row[l];
                acc_issue.slot[l].coil_b = acc_col[l];
                acc_issue.rd1[acc_bank[l]]      = 1'b1;
                acc_issue.rd1_word[acc_bank[l]] = acc_word[l];
            end
            acc_issue.side.vec_first = acc_fresh;
            acc_issue.side.vec_last  = acc_vec_end;
        end
    end

    // ------------------------------------------------------------------------
    // Cholesky factorization
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        CH_COPY,
        CH_PIVOT,
        CH_CHECK,
        CH_RSQRT,
        CH_RECIP,
        CH_COLUMN,
        CH_TRAIL,
        CH_DRAIN,
        CH_END
    } ch_state_t;

    ch_state_t          ch_state;
    ch_state_t          ch_after;
    logic [4:0]         ch_k;
    logic [5:0]         ch_count;
    logic [4:0]         ch_copied;
    logic [4:0]         ch_i;
    logic [4:0]         ch_j;
    logic               ch_pass;
    logic               ch_half;
    logic signed [31:0] ch_pivot;
    logic signed [31:0] ch_limit;
    logic               ch_reject;
    logic [4:0]         ch_index;
    logic [1:0]         ch_bank;
    logic [5:0]         ch_i_skip;
    logic [5:0]         ch_j_skip;
    issue_t             ch_issue;
    direct_t            ch_direct;
    pivot_read_t        ch_pivot_read;

    assign ch_bank   = ch_k[1:0];
    assign ch_reject = (ch_pivot < 32'sd4096) || (ch_pivot <= ch_limit);

    // Next index above i or j that lies outside bank k mod 4
    assign ch_i_skip = (2'(ch_i + 5'd1) == ch_bank) ? 6'(ch_i) + 6'd2 : 6'(ch_i) + 6'd1;
    assign ch_j_skip = (2'(ch_j + 5'd1) == ch_bank) ? 6'(ch_j) + 6'd2 : 6'(ch_j) + 6'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ch_state  <= CH_COPY;
            ch_after  <= CH_PIVOT;
            ch_k      <= 5'd0;
            ch_count  <= 6'd0;
            ch_copied <= 5'd0;
            ch_i      <= 5'd0;
            ch_j      <= 5'd0;
            ch_pass   <= 1'b0;
            ch_half   <= 1'b0;
            ch_index  <= 5'd0;
        end else if (phase != PH_CHOLESKY || stopping) begin
            ch_state  <= CH_COPY;
            ch_k      <= 5'd0;
            ch_count  <= 6'd0;
            ch_copied <= 5'd0;
            ch_half   <= 1'b0;
        end else begin
            case (ch_state)
                CH_COPY: begin
                    if (ch_count != 6'd32)
                        ch_count <= ch_count + 6'd1;
                    if (side4_peek == PK_COPY) begin
                        ch_copied <= ch_copied + 5'd1;
                        if (ch_copied == 5'd31) begin
                            ch_state <= CH_PIVOT;
                            ch_count <= 6'd0;
                        end
                    end
                end
                CH_PIVOT: begin
                    if (ch_count != 6'd2)
                        ch_count <= ch_count + 6'd1;
                    if (side4_peek == PK_LIMIT) begin
                        ch_state <= CH_CHECK;
                        ch_count <= 6'd0;
                    end
                end
                CH_CHECK: begin
                    ch_index <= ch_k;
                    if (!ch_reject)
                        ch_state <= CH_RSQRT;
                end
                CH_RSQRT: begin
                    if (piv_done)
                        ch_state <= CH_RECIP;
                end
                CH_RECIP: begin
                    if (ch_k == 5'd31) begin
                        ch_state <= CH_DRAIN;
                        ch_after <= CH_END;
                    end else begin
                        ch_state <= CH_COLUMN;
                        ch_pass  <= (ch_k > 5'd27);
                        ch_i     <= (ch_k > 5'd27) ? ch_k + 5'd1 : ch_k + 5'd4;
                        ch_half  <= 1'b0;
                    end
                end
                CH_COLUMN: begin
                    if (!ch_pass) begin
                        ch_half <= ~ch_half;
                        if (ch_half) begin
                            if (ch_i > 5'd27) begin
                                ch_pass <= 1'b1;
                                ch_i    <= ch_k + 5'd1;
                            end else begin
                                ch_i    <= ch_i + 5'd4;
                            end
                        end
                    end else if (ch_i_skip > 6'd31) begin
                        ch_state <= CH_DRAIN;
                        ch_after <= CH_TRAIL;
                        ch_pass  <= 1'b0;
                        ch_j     <= ch_k + 5'd1;
                        ch_i     <= ch_k + 5'd1;
                    end else begin
                        ch_i     <= 5'(ch_i_skip);
                    end
                end
                CH_TRAIL: begin
                    if (!ch_pass) begin
                        if (ch_i != ch_j) begin
                            ch_i <= ch_i + 5'd1;
                        end else if (ch_j_skip > 6'd31) begin
                            if (ch_k > 5'd27) begin
                                ch_state <= CH_DRAIN;
                                ch_after <= CH_PIVOT;
                            end else begin
                                ch_pass <= 1'b1;
                                ch_j    <= ch_k + 5'd4;
                                ch_i    <= ch_k + 5'd1;
                                ch_half <= 1'b0;
                            end
                        end else begin
                            ch_j <= 5'(ch_j_skip);
                            ch_i <= ch_k + 5'd1;
                        end
                    end else begin
                        ch_half <= ~ch_half;
                        if (ch_half) begin
                            if (ch_i != ch_j) begin
                                ch_i <= ch_i + 5'd1;
                            end else if (ch_j > 5'd27) begin
                                ch_state <= CH_DRAIN;
                                ch_after <= CH_PIVOT;
                            end else begin
                                ch_j <= ch_j + 5'd4;
                                ch_i <= ch_k + 5'd1;
                            end
                        end
                    end
                end
                CH_DRAIN: begin
                    if (quiet) begin
                        ch_state <= ch_after;
                        ch_count <= 6'd0;
                        if (ch_after == CH_PIVOT)
                            ch_k <= ch_k + 5'd1;
                    end
                end
                default: ;
            endcase
        end
    end

    // The pivot check compares registered values, one cycle after the limit
    // word arrives.
    logic ch_check_load;
    logic ch_check_clk;

    assign ch_check_load = (ch_state == CH_PIVOT) && (side4_peek == PK_LIMIT);

    cce_clkgate u_ch_check_gate (
        .clk         (clk),
        .enable      (ch_check_load),
        .test_enable (test_enable),
        .gclk        (ch_check_clk)
    );

    always_ff @(posedge ch_check_clk) begin
        ch_pivot <= signed'(pv_app);
        ch_limit <= signed'(peek[31:0]) >>> cfg.rank_margin;
    end

    always_comb begin
        logic [2:0] sel_a;
        logic [2:0] sel_b;
        logic [2:0] sel_z;
        ch_issue      = '0;
        ch_direct     = '0;
        ch_pivot_read = '0;
        sel_a         = 3'd0;
        sel_b         = 3'd0;
        sel_z         = 3'd0;
        if (phase == PH_CHOLESKY && !stopping) begin
            case (ch_state)
                CH_COPY: begin
                    if (ch_count != 6'd32) begin
                        sel_a = read_sel(ch_issue, ch_count[1:0]);
                        ch_issue = add_read(ch_issue, ch_count[1:0], base_u(ch_count[4:0]) + 9'(ch_count[4:0]));
                        ch_issue.side.peek     = PK_COPY;
                        ch_issue.side.peek_sel = sel_a[1:0];
                    end
                    if (side4_peek == PK_COPY) begin
                        ch_direct.valid = 1'b1;
                        ch_direct.bank  = ch_copied[1:0];
                        ch_direct.mask  = 2'b11;
                        ch_direct.word  = base_l(ch_copied);
                        ch_direct.data  = peek;
                    end
                end
                CH_PIVOT: begin
                    if (ch_count == 6'd0) begin
                        sel_a = read_sel(ch_issue, ch_bank);
                        ch_issue = add_read(ch_issue, ch_bank, base_u(ch_k) + 9'(ch_k));
                        ch_pivot_read.load  = 3'b001;
                        ch_pivot_read.where = {sel_a[1:0], base_u(ch_k) + 9'(ch_k)};
                    end
                    if (ch_count == 6'd1) begin
                        sel_a = read_sel(ch_issue, ch_bank);
                        ch_issue = add_read(ch_issue, ch_bank, base_l(ch_k));
                        ch_issue.side.peek     = PK_LIMIT;
                        ch_issue.side.peek_sel = sel_a[1:0];
                    end
                end
                CH_RECIP: begin
                    ch_direct.valid = 1'b1;
                    ch_direct.bank  = ch_bank;
                    ch_direct.mask  = 2'b01;
                    ch_direct.word  = 9'(RECIP_BASE) + 9'(ch_k[4:2]);
                    ch_direct.data  = {40'd0, piv_rsq_shift, piv_rsq_mant};
                end
                CH_COLUMN: begin
                    // L(i,k) = conj(U(k,i)) r_k; a partner in bank k mod 4
                    // takes two cycles with a zero second product.
                    if (!ch_pass) begin
                        if (!ch_half) begin
                            sel_a = read_sel(ch_issue, ch_bank);
                            ch_issue = add_read(ch_issue, ch_bank, base_u(ch_i) + 9'(ch_k));
                            sel_b = read_sel(ch_issue, ch_bank);
                            ch_issue = add_read(ch_issue, ch_bank, 9'(RECIP_BASE) + 9'(ch_k[4:2]));
                            ch_issue.slot[0].valid = 1'b1;
                            ch_issue.slot[0].op    = make_op(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 5'd0, 1'b0, '0);
                            ch_issue.slot[0].a_sel = sel_a;
                            ch_issue.slot[0].a_fmt = FA_ELEM8;
                            ch_issue.slot[0].b_sel = sel_b;
                            ch_issue.slot[0].b_fmt = FB_RECIP;
                        end else begin
                            ch_issue.slot[0].valid = 1'b1;
                            ch_issue.slot[0].op    = make_op(1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0,
                                                             piv_rsq_shift[4:0], 1'b0,
                                                             make_tag(ch_bank, base_l(ch_k) + 9'(ch_i - ch_k),
                                                                      2'b11, 1'b0, 1'b0, 1'b0));
                            ch_issue.slot[0].a_fmt = FA_ZERO;
                            ch_issue.slot[0].b_fmt = FB_ONE;
                        end
                    end else begin
                        sel_a = read_sel(ch_issue, ch_i[1:0]);
                        ch_issue = add_read(ch_issue, ch_i[1:0], base_u(ch_i) + 9'(ch_k));
                        sel_b = read_sel(ch_issue, ch_bank);
                        ch_issue = add_read(ch_issue, ch_bank, 9'(RECIP_BASE) + 9'(ch_k[4:2]));
                        ch_issue.slot[0].valid = 1'b1;
                        ch_issue.slot[0].op    = make_op(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 5'd0, 1'b0,
                                                         make_tag(ch_bank, base_l(ch_k) + 9'(ch_i - ch_k),
                                                                  2'b11, 1'b0, 1'b0, 1'b0));
                        ch_issue.slot[0].a_sel = sel_a;
                        ch_issue.slot[0].a_fmt = FA_ELEM8;
                        ch_issue.slot[0].b_sel = sel_b;
                        ch_issue.slot[0].b_fmt = FB_RECIP;
                    end
                end
                CH_TRAIL: begin
                    // U(i,j) -= L(i,k) conj(L(j,k)); columns in bank k mod 4
                    // take two cycles with a zero second product.
                    if (!ch_pass || !ch_half) begin
                        sel_a = read_sel(ch_issue, ch_bank);
                        ch_issue = add_read(ch_issue, ch_bank, base_l(ch_k) + 9'(ch_i - ch_k));
                        sel_b = read_sel(ch_issue, ch_bank);
                        ch_issue = add_read(ch_issue, ch_bank, base_l(ch_k) + 9'(ch_j - ch_k));
                        ch_issue.slot[0].valid = 1'b1;
                        ch_issue.slot[0].a_sel = sel_a;
                        ch_issue.slot[0].a_fmt = FA_ELEM8;
                        ch_issue.slot[0].b_sel = sel_b;
                        ch_issue.slot[0].b_fmt = FB_ELEMB;
                    end else begin
                        ch_issue.slot[0].valid = 1'b1;
                        ch_issue.slot[0].a_fmt = FA_ZERO;
                        ch_issue.slot[0].b_fmt = FB_ONE;
                    end
                    if (!ch_pass || ch_half) begin
                        sel_z = read_sel(ch_issue, ch_j[1:0]);
                        ch_issue = add_read(ch_issue, ch_j[1:0], base_u(ch_j) + 9'(ch_i));
                        ch_issue.slot[0].z_sel = {1'b0, sel_z};
                        ch_issue.slot[0].op    = make_op(!ch_pass, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 5'd8, 1'b0,
                                                         make_tag(ch_j[1:0], base_u(ch_j) + 9'(ch_i),
                                                                  2'b11, 1'b0, 1'b0, 1'b0));
                    end else begin
                        ch_issue.slot[0].op    = make_op(1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 5'd0, 1'b0, '0);
                    end
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Chain engine: whitening passes and back substitution
    // ------------------------------------------------------------------------

    // Four chains run in lockstep on one row program, two a lane: in a frame
    // of five cycles lane l serves chain 2l in cycles 0 and 1 and chain 2l+1
    // in cycles 2 and 3. A chain's running value is taken from its lane's
    // output register exactly five cycles after the product that made it.
    // Chain c works on column 4g+c (whitening, bank c) or rank 4g+c.
    typedef enum logic [1:0] {
        CE_Z,
        CE_W,
        CE_BACK
    } ce_mode_t;

    typedef enum logic [1:0] {
        CE_START,
        CE_CHAIN,
        CE_FINAL
    } ce_kind_t;

    logic        ce_run;
    logic        ce_start;
    logic        ce_go;
    ce_mode_t    ce_mode;
    logic [4:0]  ce_shift;
    logic [2:0]  ce_group;
    logic [2:0]  ce_first_group;
    logic [2:0]  ce_last_group;
    logic [4:0]  ce_row;
    ce_kind_t    ce_kind;
    logic [4:0]  ce_k;
    logic [2:0]  ce_slot;
    logic [4:0]  ce_length;
    logic        ce_two;
    logic        ce_more;
    logic        ce_row_last;
    logic [4:0]  ce_row_next;
    logic [4:0]  ce_k_first;
    logic [4:0]  ce_k_next;
    logic [4:0]  ce_row_first;
    issue_t      ce_issue;

    assign ce_length    = (ce_mode == CE_BACK) ? 5'd31 - ce_row : ce_row;
    assign ce_two       = (ce_mode == CE_BACK) ? (6'(ce_k) > 6'(ce_row) + 6'd1) : (6'(ce_k) + 6'd1 < 6'(ce_row));
    assign ce_more      = (ce_mode == CE_BACK) ? (6'(ce_k) > 6'(ce_row) + 6'd2) : (6'(ce_k) + 6'd2 < 6'(ce_row));
    assign ce_k_first   = (ce_mode == CE_BACK) ? 5'd31 : 5'd0;
    assign ce_k_next    = (ce_mode == CE_BACK) ? ce_k - 5'd2 : ce_k + 5'd2;
    assign ce_row_first = (ce_mode == CE_BACK) ? 5'd31 : 5'd0;
    assign ce_row_next  = (ce_mode == CE_BACK) ? ce_row - 5'd1 : ce_row + 5'd1;
    assign ce_row_last  = (ce_mode == CE_BACK) ? (ce_row == 5'd0)
                        : (ce_mode == CE_W)    ? (ce_row == {ce_group, 2'd3})
                        :                        (ce_row == 5'd31);
    assign ce_go        = ce_run && !stopping;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ce_run      <= 1'b0;
            ce_group    <= 3'd0;
            ce_row      <= 5'd0;
            ce_kind     <= CE_START;
            ce_k        <= 5'd0;
            ce_slot     <= 3'd0;
        end else if (ce_start) begin
            ce_run      <= 1'b1;
            ce_group    <= ce_first_group;
            ce_row      <= ce_row_first;
            ce_kind     <= CE_START;
            ce_slot     <= 3'd0;
        end else if (!ce_go) begin
            ce_run      <= 1'b0;
        end else begin
            ce_slot <= (ce_slot == 3'd4) ? 3'd0 : ce_slot + 3'd1;
            if (ce_slot == 3'd4) begin
                case (ce_kind)
                    CE_START: begin
                        ce_kind <= (ce_length != 5'd0) ? CE_CHAIN : CE_FINAL;
                        ce_k    <= ce_k_first;
                    end
                    CE_CHAIN: begin
                        ce_kind <= ce_more ? CE_CHAIN : CE_FINAL;
                        ce_k    <= ce_k_next;
                    end
                    default: begin
                        ce_kind <= CE_START;
                        if (!ce_row_last) begin
                            ce_row <= ce_row_next;
                        end else if (ce_group != ce_last_group) begin
                            ce_group <= ce_group + 3'd1;
                            ce_row   <= ce_row_first;
                        end else begin
                            ce_run      <= 1'b0;
                        end
                    end
                endcase
            end
        end
    end

    // The second index of a chain operation and the factor words of both
    // products are registered as the chain index is loaded, to keep the
    // factor address arithmetic off the read path.
    logic             ce_k_load_en;
    logic [4:0]       ce_k_load;
    logic [4:0]       ce_k_second;
    logic [1:0][1:0]  ce_factor_bank;
    logic [1:0][8:0]  ce_factor_word;
    logic             ce_factor_clk;

    assign ce_k_load_en = ce_go && (ce_slot == 3'd4) && (ce_kind != CE_FINAL);
    assign ce_k_load    = (ce_kind == CE_START) ? ce_k_first : ce_k_next;

    cce_clkgate u_ce_factor_gate (
        .clk         (clk),
        .enable      (ce_k_load_en),
        .test_enable (test_enable),
        .gclk        (ce_factor_clk)
    );

    always_ff @(posedge ce_factor_clk) begin
        logic [4:0] second;
        second      = (ce_mode == CE_BACK) ? ce_k_load - 5'd1 : ce_k_load + 5'd1;
        ce_k_second <= second;
        if (ce_mode == CE_BACK) begin
            ce_factor_bank[0] <= ce_row[1:0];
            ce_factor_bank[1] <= ce_row[1:0];
            ce_factor_word[0] <= base_l(ce_row) + 9'(ce_k_load - ce_row);
            ce_factor_word[1] <= base_l(ce_row) + 9'(second - ce_row);
        end else begin
            ce_factor_bank[0] <= ce_k_load[1:0];
            ce_factor_bank[1] <= second[1:0];
            ce_factor_word[0] <= base_l(ce_k_load) + 9'(ce_row - ce_k_load);
            ce_factor_word[1] <= base_l(second) + 9'(ce_row - second);
        end
    end

    // Column bases of the row, registered as the row loads
    logic       ce_row_load_en;
    logic [4:0] ce_row_load;
    logic [8:0] ce_row_base_u;
    logic [8:0] ce_row_base_z;
    logic       ce_row_clk;

    assign ce_row_load_en = ce_start || (ce_go && ce_slot == 3'd4 && ce_kind == CE_FINAL);
    assign ce_row_load    = (ce_start || ce_row_last) ? ce_row_first : ce_row_next;

    cce_clkgate u_ce_row_gate (
        .clk         (clk),
        .enable      (ce_row_load_en),
        .test_enable (test_enable),
        .gclk        (ce_row_clk)
    );

    always_ff @(posedge ce_row_clk) begin
        ce_row_base_u <= base_u(ce_row_load);
        ce_row_base_z <= base_z(ce_row_load);
    end

    // Frame contents
    always_comb begin
        logic [2:0] sel_lane [2];
        logic [2:0] sel_shared;
        logic [4:0] kk;
        logic       product;
        logic       pair;
        logic       second;
        ce_issue   = '0;
        sel_lane   = '{3'd0, 3'd0};
        sel_shared = 3'd0;
        pair       = ce_slot[1];
        product    = ce_slot[0];
        second     = (ce_kind == CE_CHAIN) && product && ce_two;
        kk         = second ? ce_k_second : ce_k;
        if (ce_go && ce_slot != 3'd4 && (product || (ce_kind == CE_CHAIN && ce_two))) begin
            for (int l = 0; l < 2; l++) begin
                logic [1:0] chain;
                logic [4:0] column;
                logic [3:0] rank;
                logic       active;
                logic [1:0] read_bank;
                logic [8:0] read_word;
                logic [1:0] x_bank;
                logic [8:0] x_word;
                chain  = {l[0], pair};
                column = {ce_group[2:0], chain};
                rank   = {ce_group[1:0], chain};
                x_bank = 2'(ce_row) + {l[0], 1'b0};
                x_word = 9'(ZTMP_BASE) + {4'd0, chain, 3'd0} + 9'(ce_row[4:2]);
                case (ce_mode)
                    CE_Z:    active = 1'b1;
                    CE_W:    active = (ce_row <= column);
                    default: active = ({ce_group, chain} < cfg.k);
                endcase
                read_bank = chain;
                read_word = 9'd0;
                if (ce_kind == CE_START) begin
                    case (ce_mode)
                        CE_Z: begin
                            if (ce_row <= column) begin
                                read_bank = chain;
                                read_word = base_u(column) + 9'(ce_row);
                            end else begin
                                read_bank = ce_row[1:0];
                                read_word = ce_row_base_u + 9'(column);
                            end
                        end
                        CE_W: begin
                            read_bank = ce_row[1:0];
                            read_word = ce_row_base_z + 9'(column - ce_row);
                        end
                        default: begin
                            read_bank = out_index[rank][1:0];
                            read_word = 9'(V_BASE) + {2'd0, out_index[rank][4:2], ce_row[3:0]};
                        end
                    endcase
                end else if (ce_kind == CE_CHAIN) begin
                    case (ce_mode)
                        CE_Z: begin
                            read_bank = chain;
                            read_word = (kk >= column) ? base_z(column) + 9'(kk - column)
                                                       : 9'(ZTMP_BASE) + 9'(kk);
                        end
                        CE_W: begin
                            read_bank = chain;
                            read_word = base_u(column) + 9'(kk);
                        end
                        default: begin
                            read_bank = 2'(kk) + {l[0], 1'b0};
                            read_word = 9'(ZTMP_BASE) + {4'd0, chain, 3'd0} + 9'(kk[4:2]);
                        end
                    endcase
                end
                if (active) begin
                    if (ce_kind != CE_FINAL) begin
                        sel_lane[l] = read_sel(ce_issue, read_bank);
                        ce_issue    = add_read(ce_issue, read_bank, read_word);
                    end
                    ce_issue.slot[l].valid = 1'b1;
                    ce_issue.slot[l].a_sel = sel_lane[l];
                    case (ce_kind)
                        CE_START: begin
                            ce_issue.slot[l].a_fmt = (ce_mode == CE_BACK) ? (ce_row[4] ? FA_VEC1 : FA_VEC0)
                                                                          : FA_ELEM8;
                            ce_issue.slot[l].b_fmt = FB_ONE;
                            ce_issue.slot[l].op    = make_op(1'b1, 1'b1, 1'b0,
                                                             (ce_mode == CE_W) || (ce_mode == CE_Z && ce_row > column),
                                                             1'b0, 1'b0, ce_shift, 1'b0, '0);
                        end
                        CE_CHAIN: begin
                            ce_issue.slot[l].a_fmt = FA_ELEM8;
                            ce_issue.slot[l].b_fmt = FB_ELEMB;
                            ce_issue.slot[l].z_sel = Z_FORWARD;
                            ce_issue.slot[l].op    = make_op(!(product && ce_two), product,
                                                             ce_mode == CE_BACK, 1'b0, 1'b1, product,
                                                             product ? 5'd8 : 5'd0, 1'b0, '0);
                        end
                        default: begin
                            ce_issue.slot[l].a_fmt = FA_FWD8;
                            ce_issue.slot[l].b_fmt = FB_RECIP;
                            case (ce_mode)
                                CE_Z: ce_issue.slot[l].op = make_op(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 5'd0, 1'b0,
                                          make_tag(chain, (ce_row >= column) ? base_z(column) + 9'(ce_row - column)
                                                                             : 9'(ZTMP_BASE) + 9'(ce_row),
                                                   2'b11, 1'b0, 1'b0, 1'b0));
                                CE_W: ce_issue.slot[l].op = make_op(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 5'd0, 1'b0,
                                          make_tag(chain, base_u(column) + 9'(ce_row), 2'b11, 1'b0,
                                                   ce_row == column, 1'b0));
                                default: ce_issue.slot[l].op = make_op(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 5'd0, 1'b0,
                                          make_tag(x_bank, x_word, 2'b11, 1'b0, 1'b1, 1'b0));
                            endcase
                        end
                    endcase
                end
            end

            // Factor element or reciprocal shared by both lanes
            if (ce_kind == CE_CHAIN) begin
                sel_shared = read_sel(ce_issue, ce_factor_bank[second]);
                ce_issue   = add_read(ce_issue, ce_factor_bank[second], ce_factor_word[second]);
            end else if (ce_kind == CE_FINAL) begin
                sel_shared = read_sel(ce_issue, ce_row[1:0]);
                ce_issue = add_read(ce_issue, ce_row[1:0], 9'(RECIP_BASE) + 9'(ce_row[4:2]));
            end
            for (int l = 0; l < 2; l++)
                ce_issue.slot[l].b_sel = sel_shared;
        end
    end

    // Back substitution runs over ranks, at most 16, so its group never
    // passes 3 and the rank index above drops the group's top bit.
    a_rank_range : assert property (@(posedge clk) disable iff (!rst_n)
        !(ce_go && ce_mode == CE_BACK && ce_kind == CE_START && ce_group[2]));

    // ------------------------------------------------------------------------
    // Whitening with scale selection
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        WH_Z_START,
        WH_Z_RUN,
        WH_W_START,
        WH_W_RUN,
        WH_END
    } wh_state_t;

    wh_state_t          wh_state;
    logic [4:0]         wh_scale_z;
    logic [4:0]         wh_extra;
    logic               wh_sat;
    logic signed [36:0] wh_trace;
    logic [18:0]        wh_trace_low;
    logic [17:0]        wh_trace_high;
    logic               wh_carry;
    logic [5:0]         wh_length;
    logic [4:0]         wh_step;
    logic [4:0]         wh_room;

    // Diagonal results of a W pass are flagged in their tag and taken one
    // cycle after they leave the lanes. Lane 0 holds the chains of columns
    // 4g and 4g+1 and lane 1 those of 4g+2 and 4g+3, whose diagonals lie on
    // different rows, so the two lanes never give one in the same cycle.
    //
    // The flag bit also marks every rotation result, so the register takes
    // diagonals in the whitening phase only and is held at zero elsewhere.
    logic signed [36:0] wh_diag_sum;
    logic               wh_diag_take;
    logic               wh_diag_live;
    logic               wh_diag_load;
    logic               wh_diag_clk;

    assign wh_diag_take = (phase == PH_WHITEN)
                       && ((res_valid[0] && res_tag[0][14]) || (res_valid[1] && res_tag[1][14]));
    assign wh_diag_load = wh_diag_take || wh_diag_live || !primed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wh_diag_live <= 1'b0;
        else
            wh_diag_live <= wh_diag_take;
    end

    cce_clkgate u_wh_diag_gate (
        .clk         (clk),
        .enable      (wh_diag_load),
        .test_enable (test_enable),
        .gclk        (wh_diag_clk)
    );

    always_ff @(posedge wh_diag_clk) begin
        if (phase == PH_WHITEN && res_valid[0] && res_tag[0][14])
            wh_diag_sum <= 37'(signed'(res_data[0][31:0]));
        else if (phase == PH_WHITEN && res_valid[1] && res_tag[1][14])
            wh_diag_sum <= 37'(signed'(res_data[1][31:0]));
        else
            wh_diag_sum <= 37'sd0;
    end

    a_one_diagonal : assert property (@(posedge clk) disable iff (!rst_n)
        !(phase == PH_WHITEN && res_valid[0] && res_tag[0][14] && res_valid[1] && res_tag[1][14]));

    assign wh_trace = {wh_trace_high, wh_trace_low};

    // Bit length of a trace at or above 2^30, which is below 2^37
    always_comb begin
        wh_length = 6'd31;
        for (int n = 31; n < 37; n++)
            if (wh_trace[n])
                wh_length = 6'(n + 1);
    end

    assign wh_room = 5'd19 - wh_extra;
    always_comb begin
        if (wh_sat)
            wh_step = 5'd1;
        else if (wh_trace >= 37'sd1073741824)
            wh_step = 5'(wh_length - 6'd29);
        else
            wh_step = 5'd0;
        if (wh_step > wh_room)
            wh_step = wh_room;
    end

    // Trace of a W pass. The sum is taken in two halves, the upper half a
    // cycle behind with the carry of the lower one; it settles long before
    // the pass ends.
    logic wh_trace_load;
    logic wh_trace_clk;

    assign wh_trace_load = ((phase == PH_WHITEN) && !stopping
                            && (wh_state == WH_W_START || wh_state == WH_W_RUN))
                        || !primed;

    cce_clkgate u_wh_trace_gate (
        .clk         (clk),
        .enable      (wh_trace_load),
        .test_enable (test_enable),
        .gclk        (wh_trace_clk)
    );

    always_ff @(posedge wh_trace_clk or negedge rst_n) begin
        if (!rst_n) begin
            wh_trace_low  <= '0;
            wh_trace_high <= '0;
            wh_carry      <= 1'b0;
        end else if (wh_state == WH_W_START) begin
            wh_trace_low  <= '0;
            wh_trace_high <= '0;
            wh_carry      <= 1'b0;
        end else if (wh_state == WH_W_RUN) begin
            {wh_carry, wh_trace_low} <= 20'(wh_trace_low) + 20'(wh_diag_sum[18:0]);
            wh_trace_high <= wh_trace_high + wh_diag_sum[36:19] + 18'(wh_carry);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wh_state   <= WH_Z_START;
            wh_scale_z <= 5'd0;
            wh_extra   <= 5'd0;
            wh_sat     <= 1'b0;
        end else if (phase != PH_WHITEN || stopping) begin
            wh_state   <= WH_Z_START;
            wh_scale_z <= 5'd0;
            wh_extra   <= 5'd0;
        end else begin
            if (|(res_valid[1:0] & res_sat[1:0]))
                wh_sat <= 1'b1;
            case (wh_state)
                WH_Z_START: begin
                    wh_state <= WH_Z_RUN;
                    wh_sat   <= 1'b0;
                end
                WH_Z_RUN: begin
                    if (!ce_run && !ce_start && quiet) begin
                        if (wh_sat && wh_scale_z != 5'd19) begin
                            wh_scale_z <= wh_scale_z + 5'd1;
                            wh_state   <= WH_Z_START;
                        end else begin
                            wh_state   <= WH_W_START;
                        end
                    end
                end
                WH_W_START: begin
                    wh_state <= WH_W_RUN;
                    wh_sat   <= 1'b0;
                end
                WH_W_RUN: begin
                    if (!ce_run && !ce_start && quiet) begin
                        if (wh_step != 5'd0) begin
                            wh_extra <= wh_extra + wh_step;
                            wh_state <= WH_W_START;
                        end else begin
                            wh_state <= WH_END;
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Jacobi sweeps
    // ------------------------------------------------------------------------

    // A rotation takes 127 issue cycles (time 0 to 126):
    //   0-2     pivot reads for the next rotation; the write slots that these
    //           cycles leave free 12 cycles later take the new diagonal
    //   3-62    30 pairs of W, x_p read first, then x_q
    //   63-126  32 pairs of V, rows r and r+16 of one word in turn
    // Lane 0 forms the x_p result and lane 1 the x_q result of a pair, from
    // the same two reads, and lane 1's result is held one cycle on the way
    // back, so every element is written 9 cycles after its own last read.
    // The pivot unit starts at time 13, after the bypass windows of the
    // three reads have closed, and is done by time 124.
    typedef enum logic [2:0] {
        JR_IDENTITY,
        JR_FIRST,
        JR_ROTATE,
        JR_BOUNDARY,
        JR_HALTED,
        JR_FINISH,
        JR_END
    } jr_state_t;

    localparam logic [6:0] T_PIVOT_END = 7'd2;
    localparam logic [6:0] T_W         = 7'd3;
    localparam logic [6:0] T_V         = 7'd63;
    localparam logic [6:0] T_DIAG      = 7'd9;
    localparam logic [6:0] T_START     = 7'd13;
    localparam logic [6:0] T_LAST      = 7'd126;

    jr_state_t   jr_state;
    logic [6:0]  jr_time;
    logic [8:0]  jr_count;
    logic [7:0]  jr_sweeps;
    logic [4:0]  jr_round;
    logic [3:0]  jr_index;
    logic [4:0]  rot_p;
    logic [4:0]  rot_q;
    logic [4:0]  nxt_p;
    logic [4:0]  nxt_q;
    logic        jr_ready;
    logic [31:0] jr_peak;
    logic [4:0]  jr_k;
    logic [3:0]  jr_row;
    logic        jr_macro;
    logic [15:0] jr_rotations;
    logic [31:0] jr_cycles;
    logic        jr_halt_due;
    logic        jr_finish_due;
    logic        jr_sweep_end;
    logic        jr_stop;
    logic [4:0]  jr_round_after;
    logic [3:0]  jr_index_after;
    logic [9:0]  jr_pair_after;
    logic        jr_rotating;
    issue_t      jr_issue;
    direct_t     jr_direct;
    pivot_read_t jr_pivot_read;

    // Pair of rotation n of round r: (r, 31), then (r + n, r - n) mod 31
    function automatic logic [9:0] pair_of(input logic [4:0] r, input logic [3:0] n);
        logic [5:0] a;
        logic [5:0] b;
        if (n == 4'd0)
            return {r, 5'd31};
        a = 6'(r) + 6'(n);
        if (a >= 6'd31)
            a = a - 6'd31;
        b = 6'(r) - 6'(n);
        if (b[5])
            b = b + 6'd31;
        return (a < b) ? {a[4:0], b[4:0]} : {b[4:0], a[4:0]};
    endfunction

    // Smallest row at or above k that is neither p nor q
    function automatic logic [4:0] free_row(input logic [4:0] k, input logic [4:0] p,
                                            input logic [4:0] q);
        if (k != p && k != q)
            return k;
        if (k + 5'd1 != p && k + 5'd1 != q)
            return k + 5'd1;
        return k + 5'd2;
    endfunction

    assign jr_rotating    = (jr_state == JR_ROTATE);
    assign jr_sweep_end   = (jr_round == 5'd30) && (jr_index == 4'd15);
    assign jr_stop        = jr_sweep_end && ((jr_peak < cfg.threshold) || (jr_sweeps + 8'd1 == 8'(cfg.max_sweeps)));
    assign jr_halt_due    = (jr_index == 4'd15) && cfg.round_halt;
    assign jr_index_after = (jr_index == 4'd15) ? 4'd0 : jr_index + 4'd1;
    assign jr_round_after = (jr_index != 4'd15) ? jr_round : (jr_round == 5'd30) ? 5'd0 : jr_round + 5'd1;

    // Pair of the rotation after the next one
    always_comb begin
        logic [4:0] round_next;
        logic [3:0] index_next;
        index_next    = (jr_index_after == 4'd15) ? 4'd0 : jr_index_after + 4'd1;
        round_next    = (jr_index_after != 4'd15) ? jr_round_after
                      : (jr_round_after == 5'd30) ? 5'd0 : jr_round_after + 5'd1;
        jr_pair_after = pair_of(round_next, index_next);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jr_state     <= JR_IDENTITY;
            jr_time      <= 7'd0;
            jr_count     <= 9'd0;
            jr_sweeps    <= 8'd0;
            jr_round     <= 5'd0;
            jr_index     <= 4'd0;
            rot_p        <= 5'd0;
            rot_q        <= 5'd31;
            nxt_p        <= 5'd1;
            nxt_q        <= 5'd30;
            jr_ready     <= 1'b0;
            jr_k         <= 5'd0;
            jr_row       <= 4'd0;
            jr_macro     <= 1'b0;
            jr_finish_due <= 1'b0;
        end else if (phase != PH_JACOBI) begin
            jr_finish_due <= 1'b0;
            jr_state     <= JR_IDENTITY;
            jr_time      <= 7'd0;
            jr_count     <= 9'd0;
            jr_round     <= 5'd0;
            jr_index     <= 4'd0;
            rot_p        <= 5'd0;
            rot_q        <= 5'd31;
            nxt_p        <= 5'd1;
            nxt_q        <= 5'd30;
            jr_ready     <= 1'b0;
            if (phase == PH_WHITEN)
                jr_sweeps <= 8'd0;
        end else if (stopping) begin
            jr_state <= JR_END;
        end else begin
            if (piv_done)
                jr_ready <= 1'b1;
            case (jr_state)
                JR_IDENTITY: begin
                    jr_count <= jr_count + 9'd1;
                    if (jr_count == 9'd511) begin
                        jr_count <= 9'd0;
                        jr_state <= (cfg.max_sweeps == 4'd0) ? JR_FINISH : JR_FIRST;
                    end
                end
                JR_FIRST: begin
                    if (jr_count != 9'(T_START) + 9'd1)
                        jr_count <= jr_count + 9'd1;
                    if (jr_ready) begin
                        jr_state <= JR_ROTATE;
                        jr_time  <= 7'd0;
                    end
                end
                JR_ROTATE: begin
                    jr_time <= jr_time + 7'd1;
                    if (jr_time == 7'd0) begin
                        jr_ready <= 1'b0;
                        jr_k     <= free_row(5'd0, rot_p, rot_q);
                        jr_row   <= 4'd0;
                        jr_macro <= 1'b0;
                    end
                    if (jr_time > T_W && jr_time < T_V && !jr_time[0])
                        jr_k <= free_row(jr_k + 5'd1, rot_p, rot_q);
                    if (jr_time > T_V && !jr_time[0]) begin
                        jr_macro <= ~jr_macro;
                        if (jr_macro)
                            jr_row <= jr_row + 4'd1;
                    end
                    if (jr_time == T_LAST) begin
                        jr_time  <= 7'd0;
                        jr_index <= jr_index_after;
                        jr_round <= jr_round_after;
                        rot_p    <= nxt_p;
                        rot_q    <= nxt_q;
                        nxt_p    <= jr_pair_after[9:5];
                        nxt_q    <= jr_pair_after[4:0];
                        if (jr_sweep_end)
                            jr_sweeps <= jr_sweeps + 8'd1;
                        jr_finish_due <= jr_stop;
                        if (jr_stop && !jr_halt_due)
                            jr_state <= JR_FINISH;
                        else if (jr_halt_due || !(jr_ready || piv_done))
                            jr_state <= JR_BOUNDARY;
                    end
                end
                JR_BOUNDARY: begin
                    // Reached with the rotation counters already advanced,
                    // so a round boundary shows as index 0.
                    if ((jr_ready || piv_done || jr_finish_due) && (!cfg.round_halt || jr_index != 4'd0 || quiet)) begin
                        jr_state <= (cfg.round_halt && jr_index == 4'd0) ? JR_HALTED : JR_ROTATE;
                        jr_time  <= 7'd0;
                    end
                end
                JR_HALTED: begin
                    if (resume)
                        jr_state <= jr_finish_due ? JR_FINISH : JR_ROTATE;
                end
                JR_FINISH: begin
                    if (quiet && !piv_busy)
                        jr_state <= JR_END;
                end
                default: ;
            endcase
        end
    end

    // Largest pivot magnitude of the sweep. Outside the Jacobi phase the
    // gate opens only to clear a value that is left over.
    logic jr_peak_load;
    logic jr_peak_clk;

    assign jr_peak_load = ((phase != PH_JACOBI) && (jr_peak != 32'd0))
                       || ((phase == PH_JACOBI) && !stopping && jr_rotating
                           && ((jr_time == T_PIVOT_END && piv_mag > jr_peak)
                            || (jr_time == T_LAST && jr_sweep_end)))
                       || !primed;

    cce_clkgate u_jr_peak_gate (
        .clk         (clk),
        .enable      (jr_peak_load),
        .test_enable (test_enable),
        .gclk        (jr_peak_clk)
    );

    always_ff @(posedge jr_peak_clk or negedge rst_n) begin
        if (!rst_n)
            jr_peak <= 32'd0;
        else if (phase != PH_JACOBI || jr_time == T_LAST)
            jr_peak <= 32'd0;
        else
            jr_peak <= piv_mag;
    end

    // Rotations and Jacobi cycles of the last job. The cycle count is two
    // halves, the upper one stepped by a flag that the lower one sets a
    // cycle ahead, to keep the carry chain short.
    logic        jr_count_on;
    logic        jr_low_full;
    logic        jr_job_start;
    logic        jr_rotation_step;
    logic [15:0] jr_cycles_low;
    logic [15:0] jr_cycles_high;
    logic        jr_high_load;
    logic        jr_high_clk;

    assign jr_count_on      = (phase == PH_JACOBI) && (jr_state != JR_HALTED);
    assign jr_job_start     = start && !busy;
    assign jr_rotation_step = (phase == PH_JACOBI) && jr_rotating && (jr_time == T_LAST);
    assign jr_high_load     = jr_job_start || (jr_count_on && jr_low_full) || jr_rotation_step
                           || !primed;
    assign jr_cycles        = {jr_cycles_high, jr_cycles_low};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            jr_low_full <= 1'b0;
        else if (jr_job_start)
            jr_low_full <= 1'b0;
        else
            jr_low_full <= jr_count_on ? (jr_cycles_low == 16'hfffe) : (jr_cycles_low == 16'hffff);
    end

    cce_clkgate u_jr_high_gate (
        .clk         (clk),
        .enable      (jr_high_load),
        .test_enable (test_enable),
        .gclk        (jr_high_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            jr_cycles_low <= 16'd0;
        else if (jr_job_start)
            jr_cycles_low <= 16'd0;
        else if (jr_count_on)
            jr_cycles_low <= jr_cycles_low + 16'd1;
    end

    always_ff @(posedge jr_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            jr_cycles_high <= 16'd0;
            jr_rotations   <= 16'd0;
        end else if (jr_job_start) begin
            jr_cycles_high <= 16'd0;
            jr_rotations   <= 16'd0;
        end else begin
            if (jr_count_on && jr_low_full)
                jr_cycles_high <= jr_cycles_high + 16'd1;
            if (jr_rotation_step)
                jr_rotations <= jr_rotations + 16'd1;
        end
    end

    // Rotation schedule
    always_comb begin
        logic [4:0] k;
        logic       low;
        logic       high;
        logic       middle;
        logic [1:0] p_bank;
        logic [8:0] p_word;
        logic [1:0] q_bank;
        logic [8:0] q_word;
        logic [1:0] v_mask;
        logic [2:0] v_fmt;
        logic [2:0] sel;
        logic [4:0] r;
        logic [4:0] s;
        jr_issue      = '0;
        jr_direct     = '0;
        jr_pivot_read = '0;
        sel           = 3'd0;
        k             = jr_k;
        low           = (k < rot_p);
        high          = (k > rot_q);
        middle        = !low && !high;
        v_mask        = jr_macro ? 2'b10 : 2'b01;
        v_fmt         = jr_macro ? FA_VEC1 : FA_VEC0;
        r             = (jr_state == JR_FIRST) ? rot_p : nxt_p;
        s             = (jr_state == JR_FIRST) ? rot_q : nxt_q;

        if (jr_time < T_V) begin
            p_bank = low ? rot_p[1:0] : k[1:0];
            p_word = low ? base_u(rot_p) + 9'(k) : base_u(k) + 9'(rot_p);
            q_bank = high ? k[1:0] : rot_q[1:0];
            q_word = high ? base_u(k) + 9'(rot_q) : base_u(rot_q) + 9'(k);
        end else begin
            p_bank = rot_p[1:0];
            p_word = 9'(V_BASE) + {2'd0, rot_p[4:2], jr_row};
            q_bank = rot_q[1:0];
            q_word = 9'(V_BASE) + {2'd0, rot_q[4:2], jr_row};
        end

        if (phase == PH_JACOBI && !stopping) begin
            // Pivot operands of the next rotation, or of the first one
            if ((jr_rotating && jr_time <= T_PIVOT_END) || (jr_state == JR_FIRST && jr_count <= 9'd2)) begin
                logic [1:0] step;
                step = jr_rotating ? jr_time[1:0] : jr_count[1:0];
                case (step)
                    2'd0: begin
                        sel = read_sel(jr_issue, r[1:0]);
                        jr_issue = add_read(jr_issue, r[1:0], base_u(r) + 9'(r));
                        jr_pivot_read.load  = 3'b001;
                        jr_pivot_read.where = {sel[1:0], base_u(r) + 9'(r)};
                    end
                    2'd1: begin
                        sel = read_sel(jr_issue, s[1:0]);
                        jr_issue = add_read(jr_issue, s[1:0], base_u(s) + 9'(s));
                        jr_pivot_read.load  = 3'b010;
                        jr_pivot_read.where = {sel[1:0], base_u(s) + 9'(s)};
                    end
                    default: begin
                        sel = read_sel(jr_issue, s[1:0]);
                        jr_issue = add_read(jr_issue, s[1:0], base_u(s) + 9'(r));
                        jr_pivot_read.load  = 3'b100;
                        jr_pivot_read.where = {sel[1:0], base_u(s) + 9'(r)};
                    end
                endcase
            end

            // Pairs: x_p read in the first cycle, x_q in the second
            if (jr_rotating && jr_time >= T_W) begin
                logic vector;
                vector = (jr_time >= T_V);
                if (jr_time[0]) begin
                    sel = read_sel(jr_issue, p_bank);
                    jr_issue = add_read(jr_issue, p_bank, p_word);
                    jr_issue.slot[0].op    = make_op(1'b1, 1'b0, vector || low, 1'b0, 1'b0, 1'b0, 5'd0, 1'b0, '0);
                    jr_issue.slot[0].a_fmt = vector ? v_fmt : FA_ELEM8;
                    jr_issue.slot[0].b_fmt = FB_COEF_C;
                    jr_issue.slot[1].op    = make_op(1'b1, 1'b0, !vector && high, 1'b0, 1'b0, 1'b0, 5'd0, 1'b0, '0);
                    jr_issue.slot[1].a_fmt = vector ? v_fmt : (middle ? FA_ELEM8C : FA_ELEM8);
                    jr_issue.slot[1].b_fmt = FB_COEFN;
                end else begin
                    sel = read_sel(jr_issue, q_bank);
                    jr_issue = add_read(jr_issue, q_bank, q_word);
                    jr_issue.slot[0].op    = make_op(1'b0, 1'b1, vector || low, 1'b0, 1'b0, 1'b0,
                                                     vector ? 5'd24 : 5'd8, vector,
                                                     make_tag(p_bank, p_word, vector ? v_mask : 2'b11,
                                                              1'b0, 1'b1, vector));
                    jr_issue.slot[0].a_fmt = vector ? v_fmt : (middle ? FA_ELEM8C : FA_ELEM8);
                    jr_issue.slot[0].b_fmt = FB_COEF_S;
                    jr_issue.slot[1].op    = make_op(1'b0, 1'b1, !vector && high, 1'b0, 1'b0, 1'b0,
                                                     vector ? 5'd24 : 5'd8, vector,
                                                     make_tag(q_bank, q_word, vector ? v_mask : 2'b11,
                                                              1'b1, 1'b1, vector));
                    jr_issue.slot[1].a_fmt = vector ? v_fmt : FA_ELEM8;
                    jr_issue.slot[1].b_fmt = FB_COEF_C;
                end
                for (int l = 0; l < 2; l++) begin
                    jr_issue.slot[l].valid = 1'b1;
                    jr_issue.slot[l].a_sel = sel;
                end
            end

            // New diagonal and zero pivot element of the running rotation
            if (jr_rotating && jr_time >= T_DIAG && jr_time < T_DIAG + 7'd3) begin
                jr_direct.valid = 1'b1;
                jr_direct.mask  = 2'b11;
                case (jr_time[1:0])
                    2'd1: begin
                        jr_direct.bank = rot_p[1:0];
                        jr_direct.word = base_u(rot_p) + 9'(rot_p);
                        jr_direct.data = {32'd0, piv_diag_p};
                    end
                    2'd2: begin
                        jr_direct.bank = rot_q[1:0];
                        jr_direct.word = base_u(rot_q) + 9'(rot_q);
                        jr_direct.data = {32'd0, piv_diag_q};
                    end
                    default: begin
                        jr_direct.bank = rot_q[1:0];
                        jr_direct.word = base_u(rot_q) + 9'(rot_p);
                        jr_direct.data = 64'd0;
                    end
                endcase
            end

            // Identity into V, one word a cycle
            if (jr_state == JR_IDENTITY) begin
                logic [4:0] column;
                column          = {jr_count[6:4], jr_count[8:7]};
                jr_direct.valid = 1'b1;
                jr_direct.mask  = 2'b11;
                jr_direct.bank  = jr_count[8:7];
                jr_direct.word  = 9'(V_BASE) + {2'd0, jr_count[6:0]};
                jr_direct.data  = {(column == {1'b1, jr_count[3:0]}) ? 32'h0000_7fff : 32'd0,
                                   (column == {1'b0, jr_count[3:0]}) ? 32'h0000_7fff : 32'd0};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output: top-K selection, back substitution and words
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        OS_SELECT,
        OS_MEASURE_START,
        OS_MEASURE,
        OS_PASS_START,
        OS_PASS,
        OS_WORDS,
        OS_WAIT
    } os_state_t;

    os_state_t   os_state;
    logic [3:0]  os_rank;
    logic [5:0]  os_count;
    logic [4:0]  os_arrive;
    logic [1:0]  os_group;
    logic [1:0]  os_chain;
    logic [4:0]  os_c;
    logic        os_measure;
    logic [31:0] os_peak;
    logic [4:0]  out_shift;
    logic [31:0] os_part;
    logic [31:0] os_part_q;
    logic [5:0]  os_length;
    logic [4:0]  os_x_shift;
    logic [4:0]  os_word_shift;
    logic        os_word_go;
    logic        os_word_last;
    logic        os_chain_end;
    issue_t      os_issue;

    assign os_measure   = (os_state == OS_MEASURE_START) || (os_state == OS_MEASURE);
    assign os_word_go   = (os_state == OS_WORDS) && (space != 5'd0) && !stopping;
    assign os_word_last = ({os_group, os_chain} == 4'(cfg.k - 5'd1)) && (os_c == 5'd31);
    assign os_chain_end = (os_chain == 2'd3) || ({os_group, os_chain} == 4'(cfg.k - 5'd1));

    // Largest part magnitude among this cycle's results of X
    always_comb begin
        os_part = 32'd0;
        for (int l = 0; l < 2; l++) begin
            for (int h = 0; h < 2; h++) begin
                logic [31:0] part;
                part = res_data[l][32*h +: 32];
                if (part[31])
                    part = -part;
                if (res_valid[l] && res_tag[l][14] && part > os_part)
                    os_part = part;
            end
        end
    end

    // The comparison with the running peak waits a cycle for timing. The
    // flag bit also marks every rotation result, so the register loads only
    // in the output phase: at its first cycle, with a flagged result, and a
    // cycle after one to return to zero. It may hold a stale value outside
    // the phase, where no peak takes it.
    logic os_part_take;
    logic os_part_live;
    logic os_part_load;
    logic os_part_clk;

    assign os_part_take = (phase == PH_OUTPUT)
                       && ((res_valid[0] && res_tag[0][14]) || (res_valid[1] && res_tag[1][14]));
    assign os_part_load = os_part_take || os_part_live || !primed
                       || (phase == PH_OUTPUT && os_state == OS_SELECT && os_count == 6'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            os_part_live <= 1'b0;
        else
            os_part_live <= os_part_take;
    end

    cce_clkgate u_os_part_gate (
        .clk         (clk),
        .enable      (os_part_load),
        .test_enable (test_enable),
        .gclk        (os_part_clk)
    );

    always_ff @(posedge os_part_clk) begin
        os_part_q <= os_part;
    end

    // Running peak. Outside the output phase the gate opens only to clear
    // a value that is left over.
    logic os_peak_load;
    logic os_peak_clk;

    assign os_peak_load = ((phase != PH_OUTPUT || stopping) && (os_peak != 32'd0))
                       || ((phase == PH_OUTPUT) && !stopping && (os_state == OS_MEASURE)
                           && (os_part_q > os_peak))
                       || !primed;

    cce_clkgate u_os_peak_gate (
        .clk         (clk),
        .enable      (os_peak_load),
        .test_enable (test_enable),
        .gclk        (os_peak_clk)
    );

    always_ff @(posedge os_peak_clk or negedge rst_n) begin
        if (!rst_n)
            os_peak <= 32'd0;
        else if (phase != PH_OUTPUT || stopping)
            os_peak <= 32'd0;
        else
            os_peak <= os_part_q;
    end

    // Bit length of the largest part of X in the measuring pass
    always_comb begin
        os_length = 6'd0;
        for (int n = 0; n < 32; n++)
            if (os_peak[n])
                os_length = 6'(n + 1);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            os_state      <= OS_SELECT;
            os_rank       <= 4'd0;
            os_count      <= 6'd0;
            os_arrive     <= 5'd0;
            os_group      <= 2'd0;
            os_chain      <= 2'd0;
            os_c          <= 5'd0;
            out_shift     <= 5'd0;
            os_x_shift    <= 5'd0;
            os_word_shift <= 5'd0;
        end else if (phase != PH_OUTPUT || stopping) begin
            os_state  <= OS_SELECT;
            os_rank   <= 4'd0;
            os_count  <= 6'd0;
            os_arrive <= 5'd0;
            os_group  <= 2'd0;
            if (start && !busy)
                out_shift <= 5'd0;
        end else begin
            case (os_state)
                OS_SELECT: begin
                    if (os_count != 6'd32)
                        os_count <= os_count + 6'd1;
                    if (side4_peek == PK_SELECT)
                        os_arrive <= os_arrive + 5'd1;
                    if (sel_done) begin
                        os_count <= 6'd0;
                        os_rank  <= os_rank + 4'd1;
                        if (5'(os_rank) == 5'(cfg.k - 5'd1))
                            os_state <= OS_MEASURE_START;
                    end
                end
                OS_MEASURE_START: begin
                    os_state <= OS_MEASURE;
                end
                OS_MEASURE: begin
                    if (!ce_run && quiet) begin
                        out_shift     <= (os_length > 6'd2) ? 5'(os_length - 6'd2) : 5'd0;
                        os_x_shift    <= (os_length > 6'd18) ? 5'(os_length - 6'd18) : 5'd0;
                        os_word_shift <= (os_length > 6'd18) ? 5'd16
                                       : (os_length > 6'd2) ? 5'(os_length - 6'd2) : 5'd0;
                        os_state      <= OS_PASS_START;
                        os_group      <= 2'd0;
                    end
                end
                OS_PASS_START: begin
                    os_state <= OS_PASS;
                end
                OS_PASS: begin
                    if (!ce_run && quiet) begin
                        os_state <= OS_WORDS;
                        os_chain <= 2'd0;
                        os_c     <= 5'd0;
                    end
                end
                OS_WORDS: begin
                    if (os_word_go) begin
                        os_c <= os_c + 5'd1;
                        if (os_c == 5'd31) begin
                            os_chain <= os_chain + 2'd1;
                            if (os_chain_end) begin
                                if (os_word_last) begin
                                    os_state <= OS_WAIT;
                                end else begin
                                    os_state <= OS_PASS_START;
                                    os_group <= os_group + 2'd1;
                                end
                            end
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    // Selection values in arrival order
    assign sel_valid = (side4_peek == PK_SELECT);
    assign sel_start = sel_valid && (os_arrive == 5'd0);
    assign sel_end   = sel_valid && (os_arrive == 5'd31);
    assign sel_index = os_arrive;
    assign sel_value = peek[31:0];

    // Ranks in descending eigenvalue order
    logic out_index_load;
    logic out_index_clk;

    assign out_index_load = (phase == PH_OUTPUT) && (os_state == OS_SELECT) && sel_done;

    cce_clkgate u_out_index_gate (
        .clk         (clk),
        .enable      (out_index_load),
        .test_enable (test_enable),
        .gclk        (out_index_clk)
    );

    always_ff @(posedge out_index_clk) begin
        out_index[os_rank] <= sel_best;
    end

    // Words from lane 0
    assign word_valid = res_valid[0] && res_tag[0][15] && (res_tag[0][12:11] == 2'b00);
    assign word_data  = {res_data[0][47:32], res_data[0][15:0]};
    assign word_last  = res_tag[0][14];

    always_comb begin
        logic [2:0] sel;
        os_issue = '0;
        sel      = 3'd0;
        case (os_state)
            OS_SELECT: begin
                if (os_count != 6'd32 && !stopping) begin
                    sel = read_sel(os_issue, os_count[1:0]);
                    os_issue = add_read(os_issue, os_count[1:0], base_u(os_count[4:0]) + 9'(os_count[4:0]));
                    os_issue.side.peek     = PK_SELECT;
                    os_issue.side.peek_sel = sel[1:0];
                end
            end
            OS_WORDS: begin
                if (os_word_go) begin
                    sel = read_sel(os_issue, 2'(os_c) + {os_chain[1], 1'b0});
                    os_issue = add_read(os_issue, 2'(os_c) + {os_chain[1], 1'b0}, 9'(ZTMP_BASE) + {4'd0, os_chain, 3'd0} + 9'(os_c[4:2]));
                    os_issue.slot[0].valid = 1'b1;
                    os_issue.slot[0].op    = make_op(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0,
                                                     5'd8 + os_word_shift, 1'b1,
                                                     make_tag(2'd0, 9'd0, 2'b00, 1'b0, os_word_last, 1'b1));
                    os_issue.slot[0].a_sel = sel;
                    os_issue.slot[0].a_fmt = FA_ELEM8;
                    os_issue.slot[0].b_fmt = FB_ONE;
                end
            end
            default: os_issue = ce_issue;
        endcase
    end

    // ------------------------------------------------------------------------
    // Chain engine settings by phase
    // ------------------------------------------------------------------------

    always_comb begin
        ce_start       = 1'b0;
        ce_mode        = CE_BACK;
        ce_shift       = os_measure ? 5'd22 : 5'd10 + os_x_shift;
        ce_first_group = {1'b0, os_group};
        ce_last_group  = {1'b0, os_measure ? 2'((cfg.k - 5'd1) >> 2) : os_group};
        if (phase == PH_WHITEN) begin
            ce_first_group = 3'd0;
            ce_last_group  = 3'd7;
            if (wh_state == WH_W_START || wh_state == WH_W_RUN) begin
                ce_mode  = CE_W;
                ce_shift = 5'd12 + wh_extra;
            end else begin
                ce_mode  = CE_Z;
                ce_shift = 5'd12 + wh_scale_z;
            end
            ce_start = (wh_state == WH_Z_START) || (wh_state == WH_W_START);
        end else if (phase == PH_OUTPUT) begin
            ce_start = (os_state == OS_MEASURE_START) || (os_state == OS_PASS_START);
            if (os_measure)
                ce_first_group = 3'd0;
        end
        if (stopping)
            ce_start = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Job control
    // ------------------------------------------------------------------------

    logic  stop_request;
    err_t  stop_reason;
    logic  phase_done;
    logic  job_done;
    logic  job_error;
    err_t  err_code;
    logic  sat_accum;
    logic  sat_other;
    logic  sat_seen;
    logic  sat_keep;
    logic [4:0] scale;

    always_comb begin
        stop_request = 1'b0;
        stop_reason  = ERR_ABORT;
        if (busy && !stopping) begin
            if (abort) begin
                stop_request = 1'b1;
            end else if (take && frame_error) begin
                stop_request = 1'b1;
                stop_reason  = ERR_FRAME;
            end else if (phase == PH_CHOLESKY && ch_state == CH_CHECK && ch_reject) begin
                stop_request = 1'b1;
                stop_reason  = ERR_PIVOT;
            end
        end
    end

    always_comb begin
        case (phase)
            PH_NOISE:    phase_done = acc_finished;
            PH_CHOLESKY: phase_done = (ch_state == CH_END);
            PH_CAL:      phase_done = acc_finished;
            PH_WHITEN:   phase_done = (wh_state == WH_END);
            PH_JACOBI:   phase_done = (jr_state == JR_END);
            PH_OUTPUT:   phase_done = (os_state == OS_WAIT) && link_last;
            default:     phase_done = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= PH_IDLE;
            stopping  <= 1'b0;
            stop_code <= ERR_NONE;
            job_done  <= 1'b0;
            job_error <= 1'b0;
            err_code  <= ERR_NONE;
        end else if (start && !busy) begin
            job_done  <= 1'b0;
            job_error <= 1'b0;
            err_code  <= ERR_NONE;
            if (cfg.n_noise < 16'd32) begin
                phase     <= PH_ERROR;
                job_error <= 1'b1;
                err_code  <= ERR_FEW;
            end else if (cfg.k < 5'd4 || cfg.k > 5'd16 || cfg.n_cal == 16'd0) begin
                phase     <= PH_ERROR;
                job_error <= 1'b1;
                err_code  <= ERR_CONFIG;
            end else begin
                phase     <= PH_NOISE;
            end
        end else if (stop_request) begin
            stopping  <= 1'b1;
            stop_code <= stop_reason;
        end else if (stopping) begin
            if (quiet && !piv_busy) begin
                stopping  <= 1'b0;
                phase     <= PH_ERROR;
                job_error <= 1'b1;
                err_code  <= stop_code;
            end
        end else if (phase_done) begin
            case (phase)
                PH_NOISE:    phase <= PH_CHOLESKY;
                PH_CHOLESKY: phase <= PH_CAL;
                PH_CAL:      phase <= PH_WHITEN;
                PH_WHITEN:   phase <= PH_JACOBI;
                PH_JACOBI:   phase <= PH_OUTPUT;
                default: begin
                    phase    <= PH_DONE;
                    job_done <= 1'b1;
                end
            endcase
        end
    end

    // The ingest is emptied at a start, at a stop, and after each
    // accumulation phase so that no later phase counts a leftover vector.
    // The start clears it in the start cycle itself, so a beat 0 taken in
    // the first cycle of the noise phase is kept.
    logic clear_late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_late <= 1'b0;
            out_clear  <= 1'b0;
        end else begin
            clear_late <= stop_request || (accumulating && phase_done);
            out_clear  <= (start && !busy) || stop_request;
        end
    end

    assign clear = (start && !busy) || clear_late;

    assign take = accumulating && !stopping;

    // Saturation flags. Whitening passes count only when accepted, and the
    // measuring pass of the output phase not at all.
    always_comb begin
        sat_seen = 1'b0;
        for (int l = 0; l < LANES; l++)
            sat_seen = sat_seen || (res_valid[l] && res_sat[l]);
        sat_keep = (phase == PH_CHOLESKY) || (phase == PH_JACOBI)
                || (phase == PH_OUTPUT && !os_measure && os_state != OS_SELECT);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_accum <= 1'b0;
            sat_other <= 1'b0;
            scale     <= 5'd0;
        end else if (start && !busy) begin
            sat_accum <= 1'b0;
            sat_other <= 1'b0;
            scale     <= 5'd0;
        end else begin
            if (accumulating && sat_seen)
                sat_accum <= 1'b1;
            if (sat_keep && sat_seen)
                sat_other <= 1'b1;
            if (phase == PH_JACOBI && jr_rotating && jr_time == T_PIVOT_END && piv_sat)
                sat_other <= 1'b1;
            if (phase == PH_WHITEN && wh_state == WH_Z_RUN && !ce_run && quiet
                    && wh_sat && wh_scale_z == 5'd19)
                sat_other <= 1'b1;
            if (phase == PH_WHITEN && wh_state == WH_W_RUN && !ce_run && quiet
                    && wh_sat && wh_step == 5'd0)
                sat_other <= 1'b1;
            if (phase == PH_WHITEN && wh_state == WH_END)
                scale <= wh_scale_z + wh_extra;
        end
    end

    // ------------------------------------------------------------------------
    // Pivot unit control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            piv_start <= 1'b0;
            piv_rsqrt <= 1'b0;
            coef_load <= 1'b0;
        end else begin
            piv_start <= !stopping && !stop_request
                      && ((phase == PH_CHOLESKY && ch_state == CH_CHECK && !ch_reject)
                       || (phase == PH_JACOBI && jr_rotating && jr_time == T_START)
                       || (phase == PH_JACOBI && jr_state == JR_FIRST && jr_count == 9'(T_START)));
            piv_rsqrt <= (phase == PH_CHOLESKY);
            coef_load <= (phase == PH_JACOBI) && jr_rotating && (jr_time == T_PIVOT_END);
        end
    end

    assign pivot_gate = (phase == PH_CHOLESKY) || (phase == PH_JACOBI) || piv_busy;
    assign check_en   = (phase == PH_JACOBI);
    assign halted     = (phase == PH_JACOBI) && (jr_state == JR_HALTED);

    // ------------------------------------------------------------------------
    // Memory window
    // ------------------------------------------------------------------------

    // A window read is served while no job runs or while the job is halted,
    // when nothing else reads the banks.
    logic mem_busy;
    logic mem_issue;
    logic mem_high;
    logic mem_wait;

    assign mem_issue = mem_req && !mem_busy && (!busy || halted);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_busy <= 1'b0;
            mem_wait <= 1'b0;
            mem_ack  <= 1'b0;
            mem_high <= 1'b0;
        end else begin
            mem_ack  <= (side4_peek == PK_MEMORY);
            mem_wait <= mem_ack;
            if (mem_issue) begin
                mem_busy <= 1'b1;
                mem_high <= mem_addr[9];
            end else if (mem_wait) begin
                mem_busy <= 1'b0;
            end
        end
    end

    logic mem_rdata_load;
    logic mem_rdata_clk;

    assign mem_rdata_load = (side4_peek == PK_MEMORY);

    cce_clkgate u_mem_rdata_gate (
        .clk         (clk),
        .enable      (mem_rdata_load),
        .test_enable (test_enable),
        .gclk        (mem_rdata_clk)
    );

    always_ff @(posedge mem_rdata_clk) begin
        mem_rdata <= mem_high ? peek[63:32] : peek[31:0];
    end

    // ------------------------------------------------------------------------
    // Issue by phase
    // ------------------------------------------------------------------------

    always_comb begin
        logic [2:0] sel;
        sel        = 3'd0;
        direct     = '0;
        pivot_read = '0;
        case (phase)
            PH_NOISE, PH_CAL: issue = acc_issue;
            PH_CHOLESKY: begin
                issue      = ch_issue;
                direct     = ch_direct;
                pivot_read = ch_pivot_read;
            end
            PH_WHITEN:   issue = ce_issue;
            PH_JACOBI: begin
                issue      = jr_issue;
                direct     = jr_direct;
                pivot_read = jr_pivot_read;
            end
            PH_OUTPUT:   issue = os_issue;
            default:     issue = '0;
        endcase
        if (mem_issue) begin
            sel = read_sel(issue, mem_addr[11:10]);
            issue = add_read(issue, mem_addr[11:10], mem_addr[8:0]);
            issue.side.peek     = PK_MEMORY;
            issue.side.peek_sel = sel[1:0];
        end
    end

    // Schedules that may set an addend select, a coil or a side field, from
    // the signals that start them. The rotations set none.
    assign slow_live = acc_go || ce_go || mem_issue
                    || (phase == PH_CHOLESKY && !stopping)
                    || (phase == PH_OUTPUT && (os_state == OS_SELECT || os_state == OS_WORDS));

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always_comb begin
        status               = '0;
        status.busy          = busy;
        status.done          = job_done;
        status.error         = job_error;
        status.err_code      = err_code;
        status.phase         = phase;
        status.halted        = halted;
        status.sat_accum     = sat_accum;
        status.sat_other     = sat_other;
        status.sweeps        = jr_sweeps;
        status.round         = jr_round;
        status.scale         = scale;
        status.out_shift     = out_shift;
        status.pivot_index   = ch_index;
        status.jacobi_cycles = jr_cycles;
        status.rotations     = jr_rotations;
    end

    // ------------------------------------------------------------------------
    // Clock gate checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    // A closed gate must hold what the free clock would have loaded.
    a_slow_live : assert property (@(posedge clk) disable iff (!rst_n)
        slow_live || (slow_in == '0));

    a_slow_hold : assert property (@(posedge clk) disable iff (!rst_n)
        slow_load || ((vec_kill ? '0 : {slow_in, slow0, slow1, slow2})
                      == {slow0, slow1, slow2, slow3}));

    a_rd0_hold : assert property (@(posedge clk) disable iff (!rst_n)
        rd0_load || (issue.rd0_word == rd0_addr));
    a_pv_where_hold : assert property (@(posedge clk) disable iff (!rst_n)
        pv_where_load || (pivot_read.where == pv_stage_where && pv_stage_where == pv_where));
    a_dw_hold : assert property (@(posedge clk) disable iff (!rst_n)
        dw_load || ({direct.bank, direct.mask, direct.word, direct.data}
                    == {dw_bank, dw_mask, dw_addr, dw_data}));
    a_wh_diag_hold : assert property (@(posedge clk) disable iff (!rst_n)
        wh_diag_load || (wh_diag_sum == 37'sd0));
    a_os_part_hold : assert property (@(posedge clk) disable iff (!rst_n)
        os_part_load || phase != PH_OUTPUT || (os_part == os_part_q));

    // Ungated copies of the groups whose enables are derived from several
    // assignments, written as the registers were on the free clock
    logic [1:0]         acc_second_reference;
    logic [1:0][8:0]    acc_word_reference;
    logic [1:0][4:0]    acc_row_reference;
    logic [1:0][4:0]    acc_col_reference;
    logic [15:0]        acc_vectors_reference;
    logic [31:0]        jr_peak_reference;
    logic [31:0]        os_part_reference;
    logic [31:0]        os_peak_reference;
    logic signed [36:0] wh_diag_reference;

    for (genvar l = 0; l < 2; l++) begin : g_acc_reference
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n || vec_kill || !accumulating) begin
                acc_second_reference[l] <= 1'b0;
                acc_word_reference[l]   <= 9'd0;
                acc_row_reference[l]    <= 5'd0;
                acc_col_reference[l]    <= 5'(l);
            end else if (acc_go) begin
                if (acc_bank_end[l]) begin
                    acc_second_reference[l] <= ~acc_second_reference[l];
                    acc_word_reference[l]   <= 9'd0;
                    acc_row_reference[l]    <= 5'd0;
                    acc_col_reference[l]    <= acc_second_reference[l] ? 5'(l) : 5'(3 - l);
                end else if (acc_row_reference[l] == acc_col_reference[l]) begin
                    acc_word_reference[l]   <= acc_word_reference[l] + 9'd1;
                    acc_row_reference[l]    <= 5'd0;
                    acc_col_reference[l]    <= acc_col_reference[l] + 5'd4;
                end else begin
                    acc_word_reference[l]   <= acc_word_reference[l] + 9'd1;
                    acc_row_reference[l]    <= acc_row_reference[l] + 5'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n || !accumulating)
            acc_vectors_reference <= 16'd0;
        else if (!vec_kill && acc_go && acc_vec_end)
            acc_vectors_reference <= acc_vectors_reference + 16'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n || phase != PH_JACOBI) begin
            jr_peak_reference <= 32'd0;
        end else if (!stopping && jr_rotating) begin
            if (jr_time == T_PIVOT_END && piv_mag > jr_peak_reference)
                jr_peak_reference <= piv_mag;
            if (jr_time == T_LAST && jr_sweep_end)
                jr_peak_reference <= 32'd0;
        end
    end

    always_ff @(posedge clk) begin
        os_part_reference <= os_part;
        if (res_valid[0] && res_tag[0][14])
            wh_diag_reference <= 37'(signed'(res_data[0][31:0]));
        else if (res_valid[1] && res_tag[1][14])
            wh_diag_reference <= 37'(signed'(res_data[1][31:0]));
        else
            wh_diag_reference <= 37'sd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n || phase != PH_OUTPUT || stopping)
            os_peak_reference <= 32'd0;
        else if (os_state == OS_MEASURE && os_part_reference > os_peak_reference)
            os_peak_reference <= os_part_reference;
    end

    a_acc_gate : assert property (@(posedge clk) disable iff (!rst_n)
        acc_second == acc_second_reference && acc_word == acc_word_reference
        && acc_row == acc_row_reference && acc_col == acc_col_reference
        && acc_vectors == acc_vectors_reference);
    a_jr_peak_gate : assert property (@(posedge clk) disable iff (!rst_n)
        jr_peak == jr_peak_reference);
    a_os_peak_gate : assert property (@(posedge clk) disable iff (!rst_n)
        os_peak == os_peak_reference);

    // The isolated registers must agree wherever they are used.
    a_wh_diag_used : assert property (@(posedge clk) disable iff (!rst_n)
        !(phase == PH_WHITEN && wh_state == WH_W_RUN) || wh_diag_sum == wh_diag_reference);
    a_os_part_used : assert property (@(posedge clk) disable iff (!rst_n)
        !(phase == PH_OUTPUT && os_state == OS_MEASURE) || os_part_q == os_part_reference);
`endif

endmodule
