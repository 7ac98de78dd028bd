// ============================================================================
// cce_ingest.sv   sample link, framing check and vector store
// ============================================================================

// The link side and the read registers run on the free clk, so samp_ready,
// the beat count and reads never depend on the store's clock gate. Only the
// store runs on store_clk, whose gate is opened by store_enable for writes.
module cce_ingest #(
    parameter int PORTS = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,
    input  logic                store_clk,
    output logic                store_enable,

    input  logic                samp_valid,
    input  logic                samp_last,
    input  logic [63:0]         samp_data,
    output logic                samp_ready,

    input  logic                take,
    input  logic                clear,
    output logic                vec_ready,
    input  logic                vec_release,
    input  logic [PORTS*5-1:0]  rd_coil,
    output logic [PORTS*32-1:0] rd_sample,
    output logic                frame_error
);

    // ------------------------------------------------------------------------
    // Link handshake and framing
    // ------------------------------------------------------------------------

    logic       running;
    logic [3:0] beat;
    logic       storing;
    logic       lost;
    logic       write_half;
    logic       read_half;
    logic [1:0] full;

    logic       accept;
    logic       keep_beat;
    logic       early;
    logic       late;
    logic       complete;

    assign samp_ready = running & (~take | ~full[write_half]);
    assign accept     = samp_valid & samp_ready;

    // A vector is stored only if take is high from its beat 0 to its end
    assign keep_beat = take & ~clear & ~lost & ((beat == 4'd0) | storing);
    assign early     = ~lost & samp_last & (beat != 4'd15);
    assign late      = ~lost & ~samp_last & (beat == 4'd15);
    assign complete  = keep_beat & samp_last & (beat == 4'd15);

    // After a framing error the link drops beats up to and including the
    // next samp_last, so counting restarts on a vector boundary.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            beat        <= 4'd0;
            storing     <= 1'b0;
            lost        <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            running     <= 1'b1;
            frame_error <= accept & take & (early | late);
            if (accept) begin
                if (lost) begin
                    lost <= ~samp_last;
                end else begin
                    lost <= late;
                end
                if (samp_last | lost | late) begin
                    beat <= 4'd0;
                end else begin
                    beat <= beat + 4'd1;
                end
                storing <= keep_beat & ~samp_last & ~late;
            end else if (clear | ~take) begin
                storing <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Halves
    // ------------------------------------------------------------------------

    logic        write_valid;
    logic        write_done;
    logic        write_target;
    logic [3:0]  write_beat;
    logic [63:0] write_data;

    // The completing beat reaches the store one edge after its transfer, and
    // the half is marked full at that edge, so vec_ready never runs ahead.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_done  <= 1'b0;
            write_half  <= 1'b0;
            read_half   <= 1'b0;
            full        <= 2'b00;
        end else begin
            write_valid <= accept & keep_beat;
            write_done  <= accept & complete;
            if (clear) begin
                write_half <= 1'b0;
                read_half  <= 1'b0;
                full       <= 2'b00;
            end else begin
                if (accept & complete) begin
                    write_half <= ~write_half;
                end
                if (vec_release & vec_ready) begin
                    read_half <= ~read_half;
                end
                for (int h = 0; h < 2; h++) begin
                    if (write_valid & write_done & (write_target == 1'(h))) begin
                        full[h] <= 1'b1;
                    end else if (vec_release & vec_ready & (read_half == 1'(h))) begin
                        full[h] <= 1'b0;
                    end
                end
            end
        end
    end

    logic write_clk;

    cce_clkgate u_write_gate (
        .clk         (clk),
        .enable      (accept & keep_beat),
        .test_enable (test_enable),
        .gclk        (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_target <= write_half;
        write_beat   <= beat;
        write_data   <= samp_data;
    end

    assign vec_ready    = full[read_half];
    assign store_enable = write_valid;

    // ------------------------------------------------------------------------
    // Store and read ports
    // ------------------------------------------------------------------------

    logic [31:0] sample [2][32];

    always_ff @(posedge store_clk) begin
        for (int h = 0; h < 2; h++) begin
            for (int b = 0; b < 16; b++) begin
                if (write_valid & (write_target == 1'(h)) & (write_beat == 4'(b))) begin
                    sample[h][2 * b]     <= write_data[31:0];
                    sample[h][2 * b + 1] <= write_data[63:32];
                end
            end
        end
    end

    // A read register can change only after its coil, the read half or the
    // store has changed, so its gate opens on exactly those cycles.
    logic [PORTS*5-1:0] coil_last;
    logic               half_last;
    logic               stored_last;
    logic               read_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_last <= 1'b1;
        end else begin
            stored_last <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        coil_last <= rd_coil;
        half_last <= read_half;
    end

    cce_clkgate u_read_gate (
        .clk         (clk),
        .enable      ((rd_coil != coil_last) | (read_half != half_last) | stored_last),
        .test_enable (test_enable),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
        for (int p = 0; p < PORTS; p++) begin
            rd_sample[p * 32 +: 32] <= sample[read_half][rd_coil[p * 5 +: 5]];
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (running && vec_release) begin
            assert (vec_ready)
            else $error("cce_ingest: vec_release without a vector");
        end
    end
`endif

endmodule
