// ============================================================================
// cce_ring.sv   register ring node
// ============================================================================

module cce_ring #(
    parameter logic [7:0] NODE_ID = 8'h0C
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        test_mode,
    input  logic        core_rst_n,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_clk_out,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    output logic        ring_req,
    output logic        ring_we,
    output logic [7:0]  ring_addr,
    output logic [31:0] ring_wdata,
    input  logic        core_ack,
    input  logic [31:0] core_rdata,
    input  logic        core_ok
);

    // Stages between the input and output registers: 12 cycles pin to pin
    localparam int DELAY = 10;

    localparam logic [1:0] ANSWER_OK        = 2'd1;
    localparam logic [1:0] ANSWER_NOT_READY = 2'd2;
    localparam logic [1:0] ANSWER_REFUSED   = 2'd3;

    localparam logic [3:0] POSITION_ADDRESS = 4'd2;
    localparam logic [3:0] POSITION_DATA3   = 4'd3;
    localparam logic [3:0] POSITION_DATA0   = 4'd6;
    localparam logic [3:0] POSITION_STATUS  = 4'd7;
    localparam logic [3:0] POSITION_BEYOND  = 4'd8;

    // The forwarded clock is the node's own branch, in phase with ring_clk.
    assign ring_clk_out = ring_clk;

    // ------------------------------------------------------------------------
    // Reset and synchronizers
    // ------------------------------------------------------------------------

    logic rst_n;
    logic core_ready;
    logic ack;

    cce_reset_sync u_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    cce_sync u_core_ready_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (core_rst_n),
        .q     (core_ready)
    );

    cce_sync u_ack_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (core_ack),
        .q     (ack)
    );

    // ------------------------------------------------------------------------
    // Input register and frame position
    // ------------------------------------------------------------------------

    logic [7:0] in_data;
    logic       in_frame;
    logic       in_frame_prev;
    logic       taken;
    logic       taken_prev;
    logic       frame_start;
    logic [3:0] position;
    logic [3:0] position_prev;

    always_ff @(posedge ring_clk) begin
        in_data <= ring_in_data;
    end

    // Frame flags reset high, so a frame already running when the reset ends
    // is dropped whole instead of being taken from its middle.
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame      <= 1'b1;
            in_frame_prev <= 1'b1;
            taken_prev    <= 1'b0;
            position_prev <= POSITION_BEYOND;
        end else begin
            in_frame      <= ring_in_frame;
            in_frame_prev <= in_frame;
            taken_prev    <= taken;
            position_prev <= position;
        end
    end

    assign frame_start = in_frame & ~in_frame_prev;
    assign taken       = in_frame & (frame_start | taken_prev);

    always_comb begin
        if (frame_start) begin
            position = 4'd0;
        end else if (position_prev == POSITION_BEYOND) begin
            position = POSITION_BEYOND;
        end else begin
            position = position_prev + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Frame decode
    // ------------------------------------------------------------------------

    logic        hit;
    logic        write;
    logic        issued;
    logic [7:0]  frame_address;
    logic [23:0] frame_wdata;
    logic        issue_point;
    logic        issue;
    logic        link_free;
    logic        answer_free;

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            hit    <= 1'b0;
            write  <= 1'b0;
            issued <= 1'b0;
        end else if (taken) begin
            if (position == 4'd0) begin
                hit    <= (in_data == NODE_ID);
                issued <= 1'b0;
            end
            if (position == 4'd1) begin
                write <= in_data[0];
            end
            if (issue) begin
                issued <= 1'b1;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (taken && position == POSITION_ADDRESS) begin
            frame_address <= in_data;
        end
        if (taken && position >= POSITION_DATA3 && position < POSITION_DATA0) begin
            frame_wdata <= {frame_wdata[15:0], in_data};
        end
    end

    // A read is issued on its address byte, a write on its last data byte.
    assign issue_point = taken & hit & (write ? (position == POSITION_DATA0)
                                              : (position == POSITION_ADDRESS));
    assign issue       = issue_point & core_ready & link_free & answer_free;

    // ------------------------------------------------------------------------
    // Crossing to the core
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        LINK_IDLE,
        LINK_WAIT,
        LINK_DROP
    } link_state_t;

    link_state_t link_state;
    logic [3:0]  answer_timer;
    logic        answer_open;
    logic [1:0]  answer_code;
    logic [31:0] answer_data;
    logic        shift_answer;

    assign link_free   = (link_state == LINK_IDLE) & ~ack;
    assign answer_free = (answer_timer == 4'd0);

    // The answer is placed in the frame when the byte after the issuing one
    // leaves the last stage, DELAY + 1 cycles after the issue. An answer
    // that comes later is dropped, and the timer keeps the answer until the
    // last slot of a read (4 cycles more) has passed, then wraps to 0.
    assign answer_open = (answer_timer != 4'd0) && (answer_timer <= 4'(DELAY));

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            link_state   <= LINK_IDLE;
            ring_req     <= 1'b0;
            answer_timer <= 4'd0;
            answer_code  <= ANSWER_NOT_READY;
        end else begin
            if (issue) begin
                answer_timer <= 4'd1;
                answer_code  <= ANSWER_NOT_READY;
            end else if (answer_timer != 4'd0) begin
                answer_timer <= answer_timer + 4'd1;
            end

            case (link_state)
                LINK_IDLE: begin
                    if (issue) begin
                        ring_req   <= 1'b1;
                        link_state <= LINK_WAIT;
                    end
                end
                LINK_WAIT: begin
                    if (ack) begin
                        ring_req   <= 1'b0;
                        link_state <= LINK_DROP;
                        if (answer_open) begin
                            answer_code <= core_ok ? ANSWER_OK : ANSWER_REFUSED;
                        end
                    end else if (!core_ready) begin
                        ring_req   <= 1'b0;
                        link_state <= LINK_DROP;
                    end
                end
                default: begin
                    if (!ack && core_ready) begin
                        link_state <= LINK_IDLE;
                    end
                end
            endcase
        end
    end

    // Held crossing data has no reset, so a reset on either side never
    // turns an access in flight into one with cleared values.
    always_ff @(posedge ring_clk) begin
        if (issue) begin
            ring_we   <= write;
            ring_addr <= write ? frame_address : in_data;
        end
        if (issue && write) begin
            ring_wdata <= {frame_wdata, in_data};
        end
    end

    always_ff @(posedge ring_clk) begin
        if (link_state == LINK_WAIT && ack && answer_open) begin
            answer_data <= core_rdata;
        end else if (shift_answer) begin
            answer_data <= {answer_data[23:0], 8'h00};
        end
    end

    // ------------------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------------------

    logic [DELAY-1:0] stage_frame;
    logic [DELAY-1:0] stage_data_slot;
    logic [DELAY-1:0] stage_status_slot;
    logic [DELAY-1:0] stage_issued;
    logic [7:0]       stage_data [DELAY];
    logic             data_slot;
    logic             status_slot;

    assign data_slot   = taken & hit & ~write & (position >= POSITION_DATA3)
                       & (position <= POSITION_DATA0);
    assign status_slot = taken & hit & (position == POSITION_STATUS);

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_frame       <= '0;
            stage_data_slot   <= '0;
            stage_status_slot <= '0;
            stage_issued      <= '0;
        end else begin
            stage_frame       <= {stage_frame[DELAY-2:0], taken};
            stage_data_slot   <= {stage_data_slot[DELAY-2:0], data_slot};
            stage_status_slot <= {stage_status_slot[DELAY-2:0], status_slot};
            stage_issued      <= {stage_issued[DELAY-2:0], issued};
        end
    end

    always_ff @(posedge ring_clk) begin
        stage_data[0] <= in_data;
        for (int i = 1; i < DELAY; i++) begin
            stage_data[i] <= stage_data[i-1];
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic       last_frame;
    logic       last_data_slot;
    logic       last_status_slot;
    logic       last_issued;
    logic [7:0] out_byte;

    assign last_frame       = stage_frame[DELAY-1];
    assign last_data_slot   = stage_data_slot[DELAY-1];
    assign last_status_slot = stage_status_slot[DELAY-1];
    assign last_issued      = stage_issued[DELAY-1];
    assign shift_answer     = last_frame & last_data_slot & last_issued;

    always_comb begin
        if (!last_frame) begin
            out_byte = 8'h00;
        end else if (last_status_slot) begin
            out_byte = {6'd0, last_issued ? answer_code : ANSWER_NOT_READY};
        end else if (last_data_slot) begin
            out_byte = (last_issued && answer_code == ANSWER_OK) ? answer_data[31:24] : 8'h00;
        end else begin
            out_byte = stage_data[DELAY-1];
        end
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_frame <= 1'b0;
            ring_out_data  <= 8'h00;
        end else begin
            ring_out_frame <= last_frame;
            ring_out_data  <= out_byte;
        end
    end

endmodule
