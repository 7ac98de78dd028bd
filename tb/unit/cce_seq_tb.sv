// ============================================================================
// cce_seq_tb.sv   sequencer schedules against model memory images
// ============================================================================

module cce_seq_tb #(
    parameter int LANES = 2
);

    import cce_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and device
    // ------------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic        ring_clk;
    logic        ring_rst_n;
    logic        samp_valid;
    logic        samp_last;
    logic [63:0] samp_data;
    logic        samp_ready;
    logic        cmp_valid;
    logic        cmp_last;
    logic [31:0] cmp_data;
    logic        cmp_ready;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    logic        ring_clk_out;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic [7:0]  scan_out;

    initial clk = 1'b0;
    always #6.25 clk = ~clk;

    initial ring_clk = 1'b0;
    always #25 ring_clk = ~ring_clk;

    cce #(
        .LANES (LANES)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .samp_valid     (samp_valid),
        .samp_last      (samp_last),
        .samp_data      (samp_data),
        .samp_ready     (samp_ready),
        .cmp_valid      (cmp_valid),
        .cmp_last       (cmp_last),
        .cmp_data       (cmp_data),
        .cmp_ready      (cmp_ready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_clk_out   (ring_clk_out),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Memory images
    // ------------------------------------------------------------------------

    // Image index: bank * 1024 + macro * 512 + word
    logic [31:0] image [4096];
    event        take_image;

    for (genvar b = 0; b < 4; b++) begin : g_peek
        for (genvar m = 0; m < 2; m++) begin : g_macro
            always @(take_image) begin
                for (int a = 0; a < 512; a++)
                    image[b * 1024 + m * 512 + a] = dut.g_bank[b].u_bank.g_macro[m].u_sram.u_macro.mem[a];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    logic [7:0] ring_seen [8];
    int         ring_seen_count;

    task automatic ring_frame(input logic write, input logic [7:0] addr, input logic [31:0] data);
        logic [7:0] bytes [8];
        bytes[0] = 8'h0C;
        bytes[1] = {7'd0, write};
        bytes[2] = addr;
        bytes[3] = data[31:24];
        bytes[4] = data[23:16];
        bytes[5] = data[15:8];
        bytes[6] = data[7:0];
        bytes[7] = 8'h00;
        for (int n = 0; n < 8; n++) begin
            @(negedge ring_clk);
            ring_in_frame = 1'b1;
            ring_in_data  = bytes[n];
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data  = 8'h00;
        repeat (24) @(negedge ring_clk);
    endtask

    always @(posedge ring_clk_out) begin
        if (ring_out_frame) begin
            ring_seen[ring_seen_count % 8] <= ring_out_data;
            ring_seen_count <= ring_seen_count + 1;
        end else begin
            ring_seen_count <= 0;
        end
    end

    task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
        ring_frame(1'b1, addr, data);
        if (ring_seen[7] != 8'h01)
            $error("ring write to %h answered %h", addr, ring_seen[7]);
    endtask

    task automatic ring_read(input logic [7:0] addr, output logic [31:0] data);
        ring_frame(1'b0, addr, 32'd0);
        if (ring_seen[7] != 8'h01)
            $error("ring read of %h answered %h", addr, ring_seen[7]);
        data = {ring_seen[3], ring_seen[4], ring_seen[5], ring_seen[6]};
    endtask


    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    string       case_dir;
    string       image_dir;
    int          cfg_n_noise;
    int          cfg_n_cal;
    int          cfg_k;
    int          cfg_max_sweeps;
    int          cfg_threshold;
    logic [31:0] cfg_job;
    int          round_halt;
    int          stall_percent;
    int          abort_phase;
    int          abort_delay;
    longint      abort_cycle;
    longint      idle_cycle;
    logic [63:0] beats [$];
    logic [31:0] words [$];
    int          expect_status [string];
    int          errors;
    int          checked;

    function automatic void read_pairs(input string path, ref int values [string]);
        int    fd;
        string name;
        string text;
        int    value;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $error("cannot open %s", path);
            return;
        end
        while (!$feof(fd)) begin
            if ($fgets(text, fd) == 0)
                break;
            if (text.len() < 3 || text.substr(0, 1) == "//")
                continue;
            if ($sscanf(text, "%s %d", name, value) == 2)
                values[name] = value;
        end
        $fclose(fd);
    endfunction

    function automatic void read_hex(input string path, input int width, ref logic [63:0] list [$]);
        int          fd;
        string       text;
        logic [63:0] value;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $error("cannot open %s", path);
            return;
        end
        while (!$feof(fd)) begin
            if ($fgets(text, fd) == 0)
                break;
            if (text.len() < 2 || text.substr(0, 1) == "//")
                continue;
            if ($sscanf(text, "%h", value) == 1)
                list.push_back(value);
        end
        $fclose(fd);
    endfunction

    // Compare the banks with an image file written from the model
    task automatic check_image(input string name);
        int          fd;
        string       text;
        int          bank;
        int          macro;
        int          word;
        logic [31:0] value;
        int          bad;
        int          count;
        fd = $fopen({image_dir, "/image_", name, ".txt"}, "r");
        if (fd == 0)
            return;
        -> take_image;
        #1;
        bad   = 0;
        count = 0;
        while (!$feof(fd)) begin
            if ($fgets(text, fd) == 0)
                break;
            if ($sscanf(text, "%h %h %h %h", bank, macro, word, value) != 4)
                continue;
            count++;
            if (image[bank * 1024 + macro * 512 + word] !== value) begin
                if (bad < 8)
                    $display("  %s: bank %0d macro %0d word %0d is %h, model %h", name, bank, macro,
                             word, image[bank * 1024 + macro * 512 + word], value);
                bad++;
            end
        end
        $fclose(fd);
        if ($test$plusargs("dump")) begin
            fd = $fopen({image_dir, "/dump_", name, ".txt"}, "w");
            for (int n = 0; n < 4096; n++)
                $fdisplay(fd, "%0d %0d %0d %h", n / 1024, (n / 512) % 2, n % 512, image[n]);
            $fclose(fd);
        end
        checked++;
        if (bad != 0) begin
            errors++;
            $display("ERROR image %s: %0d of %0d words differ", name, bad, count);
        end else begin
            $display("image %s: %0d words equal the model", name, count);
        end
    endtask

    // Compare the banks at a round boundary with the model's W and V after
    // that round, and read a few words through the memory window
    logic [63:0] snapshot [$];
    int          halts;

    function automatic int base_u(input int j);
        return (j / 4) * (j % 4 + 1) + 2 * (j / 4) * (j / 4 - 1);
    endfunction

    task automatic check_snapshot(input int round);
        int          at;
        int          bad;
        -> take_image;
        #1;
        at  = round * 2080;
        bad = 0;
        for (int j = 0; j < 32; j++) begin
            for (int i = 0; i <= j; i++) begin
                for (int m = 0; m < 2; m++) begin
                    if (image[(j % 4) * 1024 + m * 512 + base_u(j) + i] !== snapshot[at][31:0])
                        bad++;
                    at++;
                end
            end
        end
        for (int j = 0; j < 32; j++) begin
            for (int r = 0; r < 32; r++) begin
                if (image[(j % 4) * 1024 + (r / 16) * 512 + 264 + 16 * (j / 4) + r % 16] !== snapshot[at][31:0])
                    bad++;
                at++;
            end
        end
        checked++;
        if (bad != 0) begin
            errors++;
            $display("ERROR round %0d: %0d of 2080 words of W and V differ", round, bad);
        end else begin
            $display("round %0d: W and V equal the model", round);
        end

        window_reads();
    endtask

    // Window reads of the diagonal of W and a column of V
    task automatic window_reads();
        logic [31:0] value;
        logic [31:0] seen;
        -> take_image;
        #1;
        for (int n = 0; n < 8; n++) begin
            int bank;
            int word;
            int macro;
            bank  = n % 4;
            macro = n / 4;
            word  = (n < 4) ? base_u(n) + n : 264 + n;
            ring_write(8'h10, 32'(bank * 1024 + macro * 512 + word));
            ring_read(8'h11, seen);
            value = image[bank * 1024 + macro * 512 + word];
            if (seen !== value) begin
                errors++;
                $display("ERROR window read of bank %0d macro %0d word %0d gave %h, memory %h",
                         bank, macro, word, seen, value);
            end
        end
    endtask

    // Exactly one bank read answers each window request. A read issued
    // again while the first is under way returns acknowledges after the
    // register block has dropped its request.
    int window_requests;
    int window_acks;
    int window_stray;
    logic window_req_q;

    always @(posedge clk) begin
        window_req_q <= dut.mem_req;
        if (dut.mem_req && !window_req_q)
            window_requests++;
        if (dut.mem_ack) begin
            window_acks++;
            if (!dut.mem_req) begin
                if (window_stray < 4)
                    $display("ERROR %0d: window acknowledge without a request", cycle);
                window_stray++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample link
    // ------------------------------------------------------------------------

    // Beats are counted from feed_base, the first beat of the running job.
    // After an abort the vector under way is completed, into a link that
    // discards it, so that the next job starts on a vector boundary.
    int feed_next;
    int feed_base;
    int cal_first;
    int extra_noise;
    int extra_sent;

    always @(posedge clk) begin
        int beat;
        beat = feed_next - feed_base;
        if (samp_valid && samp_ready) begin
            feed_next <= feed_next + 1;
            if (beat >= cfg_n_noise * 16 && beat < (cfg_n_noise + extra_noise) * 16 && cal_first > beat)
                extra_sent++;
        end
    end

    // With +extra_noise=N the source goes on after the N_noise-th vector
    // with N more, the first noise vectors again, while the noise phase
    // lasts, and completes a vector under way after it. The phase must
    // discard them.
    always @(negedge clk) begin
        phase_t phase;
        int     beat;
        int     index;
        phase = phase_t'(dut.u_seq.phase);
        beat  = feed_next - feed_base;
        index = -1;
        if (phase == PH_NOISE && beat < cfg_n_noise * 16)
            index = beat;
        else if (beat >= cfg_n_noise * 16 && beat < (cfg_n_noise + extra_noise) * 16
                 && (phase == PH_NOISE || beat % 16 != 0) && cal_first > beat)
            index = beat - cfg_n_noise * 16;
        else if (phase == PH_CAL && beat >= cal_first && beat < cal_first + cfg_n_cal * 16)
            index = cfg_n_noise * 16 + beat - cal_first;
        if (beat < 0) begin
            samp_valid = 1'b1;
            samp_data  = '0;
            samp_last  = beat == -1;
        end else if (index >= 0 && index < beats.size()) begin
            samp_valid = 1'b1;
            samp_data  = beats[index];
            samp_last  = (beat % 16) == 15;
        end else begin
            samp_valid = 1'b0;
            samp_last  = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Compression link
    // ------------------------------------------------------------------------

    int          word_count;
    int          word_bad;
    int unsigned stall_seed;

    always @(negedge clk) begin
        stall_seed = stall_seed * 1103515245 + 12345;
        cmp_ready  = ((stall_seed >> 16) % 100) >= stall_percent;
    end

    always @(posedge clk) begin
        if (cmp_valid && cmp_ready) begin
            if (word_count >= words.size() || cmp_data !== words[word_count][31:0]) begin
                if (word_bad < 8)
                    $display("  word %0d is %h, model %h", word_count, cmp_data,
                             word_count < words.size() ? words[word_count][31:0] : 32'hx);
                word_bad++;
            end
            if (cmp_last != (word_count == words.size() - 1)) begin
                if (word_bad < 8)
                    $display("  cmp_last %b on word %0d", cmp_last, word_count);
                word_bad++;
            end
            word_count++;
        end
    end

    // ------------------------------------------------------------------------
    // Phase ends
    // ------------------------------------------------------------------------

    phase_t      last_phase;
    longint      cycle;
    longint      noise_start;
    longint      noise_end;

    always @(posedge clk) begin
        cycle++;
    end

    always @(posedge clk) begin
        phase_t phase;
        phase = phase_t'(dut.u_seq.phase);
        if (phase != last_phase) begin
            // A phase that ends in an error has no image
            if (phase != PH_ERROR) begin
                case (last_phase)
                    PH_NOISE:    check_image("noise");
                    PH_CHOLESKY: check_image("cholesky");
                    PH_CAL:      check_image("calibration");
                    PH_WHITEN:   check_image("whiten");
                    PH_JACOBI:   check_image("jacobi");
                    PH_OUTPUT:   check_image("output");
                    default: ;
                endcase
            end
            if (phase == PH_NOISE)
                noise_start = cycle;
            if (last_phase == PH_NOISE)
                noise_end = cycle;
            if (phase == PH_CAL)
                cal_first = (feed_next - feed_base + 15) / 16 * 16;
            $display("%0d: phase %s", cycle, phase.name());
            last_phase = phase;
        end
    end

    // ------------------------------------------------------------------------
    // Drain and output peak
    // ------------------------------------------------------------------------

    // The sequencer waits for quiet, 20 cycles without an issue of any kind,
    // before it reads what the pipeline wrote. No bank may be written while
    // a job runs and quiet is high.
    int quiet_writes;

    always @(posedge clk) begin
        logic written;
        written = 1'b0;
        for (int b = 0; b < 4; b++)
            for (int m = 0; m < 2; m++)
                written |= bank_write(b, m);
        if (dut.u_seq.busy && dut.u_seq.quiet && written) begin
            if (quiet_writes < 4)
                $display("ERROR %0d: bank written while the sequencer counts as quiet in %s", cycle,
                         last_phase.name());
            quiet_writes++;
        end
    end

    function automatic logic bank_write(input int b, input int m);
        case ({b[1:0], m[0]})
            3'd0: return dut.g_bank[0].u_bank.g_macro[0].u_sram.p0_en && dut.g_bank[0].u_bank.g_macro[0].u_sram.p0_we;
            3'd1: return dut.g_bank[0].u_bank.g_macro[1].u_sram.p0_en && dut.g_bank[0].u_bank.g_macro[1].u_sram.p0_we;
            3'd2: return dut.g_bank[1].u_bank.g_macro[0].u_sram.p0_en && dut.g_bank[1].u_bank.g_macro[0].u_sram.p0_we;
            3'd3: return dut.g_bank[1].u_bank.g_macro[1].u_sram.p0_en && dut.g_bank[1].u_bank.g_macro[1].u_sram.p0_we;
            3'd4: return dut.g_bank[2].u_bank.g_macro[0].u_sram.p0_en && dut.g_bank[2].u_bank.g_macro[0].u_sram.p0_we;
            3'd5: return dut.g_bank[2].u_bank.g_macro[1].u_sram.p0_en && dut.g_bank[2].u_bank.g_macro[1].u_sram.p0_we;
            3'd6: return dut.g_bank[3].u_bank.g_macro[0].u_sram.p0_en && dut.g_bank[3].u_bank.g_macro[0].u_sram.p0_we;
            default: return dut.g_bank[3].u_bank.g_macro[1].u_sram.p0_en && dut.g_bank[3].u_bank.g_macro[1].u_sram.p0_we;
        endcase
    endfunction

    // The measuring pass of the output phase must end with os_peak equal to
    // the largest part magnitude of the flagged results of X, from either
    // lane, and of nothing else.
    logic [31:0] peak_model;
    int          peak_checks;
    logic        measuring_q;

    always @(posedge clk) begin
        logic [31:0] part;
        if (dut.u_seq.phase == PH_OUTPUT && dut.u_seq.os_measure) begin
            for (int l = 0; l < 2; l++) begin
                for (int h = 0; h < 2; h++) begin
                    part = dut.u_seq.res_data[l][32*h +: 32];
                    if (part[31])
                        part = -part;
                    if (dut.u_seq.res_valid[l] && dut.u_seq.res_tag[l][14] && part > peak_model)
                        peak_model = part;
                end
            end
        end else if (measuring_q && dut.u_seq.phase == PH_OUTPUT && !dut.u_seq.stopping) begin
            peak_checks++;
            if (dut.u_seq.os_peak !== peak_model) begin
                errors++;
                $display("ERROR %0d: output peak %h, largest flagged result %h", cycle,
                         dut.u_seq.os_peak, peak_model);
            end
        end
        if (dut.u_seq.phase != PH_OUTPUT)
            peak_model = 32'd0;
        measuring_q <= dut.u_seq.phase == PH_OUTPUT && dut.u_seq.os_measure;
    end

    // Where the largest part comes from. With +peak_source=lane0 it must be
    // a flagged lane 0 result with no flagged result beside it or in the
    // cycle before, with +peak_source=held the value that a lane holds
    // without a valid result as the output phase starts. Either must be
    // longer than every other part, or a sequencer that drops or takes it
    // would still find the same out_shift.
    string       peak_source;
    logic [31:0] peak_lone;
    logic [31:0] peak_other;
    logic [31:0] peak_held;
    logic        flagged_q;
    logic        output_q;
    int          source_checks;

    function automatic logic [31:0] magnitude(input logic [31:0] part);
        return part[31] ? -part : part;
    endfunction

    function automatic int bit_length(input logic [31:0] value);
        for (int n = 31; n >= 0; n--)
            if (value[n])
                return n + 1;
        return 0;
    endfunction

    always @(posedge clk) begin
        logic [1:0] flagged;
        logic       lone;
        for (int l = 0; l < 2; l++)
            flagged[l] = dut.u_seq.res_valid[l] && dut.u_seq.res_tag[l][14];
        lone = flagged == 2'b01 && !flagged_q;
        if (dut.u_seq.phase == PH_OUTPUT && !output_q) begin
            peak_lone  = 32'd0;
            peak_other = 32'd0;
            peak_held  = 32'd0;
            for (int l = 0; l < 2; l++)
                for (int h = 0; h < 2; h++)
                    if (!dut.u_seq.res_valid[l] && magnitude(dut.u_seq.res_data[l][32*h +: 32]) > peak_held)
                        peak_held = magnitude(dut.u_seq.res_data[l][32*h +: 32]);
        end
        if (dut.u_seq.phase == PH_OUTPUT && dut.u_seq.os_measure) begin
            for (int l = 0; l < 2; l++) begin
                for (int h = 0; h < 2; h++) begin
                    logic [31:0] part;
                    part = magnitude(dut.u_seq.res_data[l][32*h +: 32]);
                    if (flagged[l] && lone && part > peak_lone)
                        peak_lone = part;
                    if (flagged[l] && !lone && part > peak_other)
                        peak_other = part;
                end
            end
        end else if (measuring_q && dut.u_seq.phase == PH_OUTPUT && !dut.u_seq.stopping
                     && peak_source != "") begin
            source_checks++;
            if (peak_source == "lane0" && bit_length(peak_lone) <= bit_length(peak_other)) begin
                errors++;
                $display("ERROR lone lane 0 parts up to %h, others up to %h", peak_lone, peak_other);
            end
            if (peak_source == "held" && bit_length(peak_held) <= bit_length(peak_model)) begin
                errors++;
                $display("ERROR held lane output %h, largest flagged result %h", peak_held, peak_model);
            end
            $display("peak sources: lone lane 0 %h, other flagged %h, held at the output start %h",
                     peak_lone, peak_other, peak_held);
        end
        flagged_q = flagged != 2'b00;
        output_q  = dut.u_seq.phase == PH_OUTPUT;
    end

    // ------------------------------------------------------------------------
    // Saturation in the output phase
    // ------------------------------------------------------------------------

    // With +sat_pass=measure or +sat_pass=output the lanes' saturation flag
    // is forced high for one cycle with a valid result, in the measuring
    // pass or in a later pass of the output phase. The measuring pass must
    // not record it, and an output pass must set SAT_OTHER.
    string sat_pass;
    bit    sat_measured;
    bit    sat_forcing;
    int    sat_injected;

    always @(negedge clk) begin
        if (sat_forcing) begin
            release dut.res_sat;
            sat_forcing = 1'b0;
        end
        if (dut.u_seq.phase != PH_OUTPUT)
            sat_measured = 1'b0;
        else if (dut.u_seq.os_measure)
            sat_measured = 1'b1;
        if (sat_pass != "" && sat_injected == 0 && dut.u_seq.phase == PH_OUTPUT && dut.res_valid[0]
                && ((sat_pass == "measure" && dut.u_seq.os_measure)
                    || (sat_pass == "output" && sat_measured && !dut.u_seq.os_measure))) begin
            force dut.res_sat = '1;
            sat_forcing = 1'b1;
            sat_injected++;
            if (sat_pass == "measure")
                $display("%0d: lane saturation flag forced in the measuring pass", cycle);
            else
                $display("%0d: lane saturation flag forced in an output pass", cycle);
        end
    end

    // ------------------------------------------------------------------------
    // Rotation period
    // ------------------------------------------------------------------------

    // Cycles between pivot starts of the Jacobi phase, leaving out the first
    // of the phase and the first after a halt. ROUND_HALT drains the
    // pipeline at round boundaries only, so with +halt and
    // +rotation_period=P each rotation counted must start P cycles after
    // the one before, as without the halt.
    int     rotation_period;
    longint start_last;
    int     starts_seen;
    int     spacing_least;
    int     spacing_most;
    int     spacing_count;
    int     spacing_wrong;

    always @(posedge clk) begin
        if (dut.u_seq.phase != PH_JACOBI) begin
            start_last  = -1;
            starts_seen = 0;
        end else if (dut.u_seq.halted) begin
            start_last = -1;
        end else if (dut.piv_start) begin
            starts_seen++;
            if (start_last >= 0 && starts_seen > 2) begin
                int spacing;
                spacing = int'(cycle - start_last);
                spacing_count++;
                if (spacing < spacing_least)
                    spacing_least = spacing;
                if (spacing > spacing_most)
                    spacing_most = spacing;
                if (round_halt != 0 && rotation_period != 0 && spacing != rotation_period) begin
                    if (spacing_wrong < 4)
                        $display("ERROR %0d: rotation started %0d cycles after the one before, expected %0d",
                                 cycle, spacing, rotation_period);
                    spacing_wrong++;
                end
            end
            start_last = cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        int          config_values [string];
        logic [63:0] word_list [$];
        logic [31:0] value;

        errors        = 0;
        checked       = 0;
        word_count    = 0;
        word_bad      = 0;
        feed_next     = 0;
        feed_base     = 0;
        cal_first     = 1 << 30;
        cycle         = 0;
        last_phase    = PH_IDLE;
        stall_seed    = 1;
        samp_valid    = 1'b0;
        samp_last     = 1'b0;
        samp_data     = '0;
        cmp_ready     = 1'b1;
        ring_in_data  = 8'h00;
        ring_in_frame = 1'b0;
        ring_seen_count = 0;
        window_requests = 0;
        window_acks     = 0;
        window_stray    = 0;
        quiet_writes    = 0;
        peak_model      = 32'd0;
        peak_checks     = 0;
        spacing_least   = 1 << 30;
        spacing_most    = 0;
        spacing_count   = 0;
        spacing_wrong   = 0;
        source_checks   = 0;
        flagged_q       = 1'b0;
        output_q        = 1'b0;
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/job_k4";
        if (!$value$plusargs("images=%s", image_dir))
            image_dir = "build/core/cases/job_k4";
        if (!$value$plusargs("halt=%d", round_halt))
            round_halt = 0;
        if (!$value$plusargs("stall=%d", stall_percent))
            stall_percent = 0;
        if (!$value$plusargs("abort=%d", abort_phase))
            abort_phase = -1;
        if (!$value$plusargs("abort_delay=%d", abort_delay))
            abort_delay = 100;
        if (!$value$plusargs("peak_source=%s", peak_source))
            peak_source = "";
        if (!$value$plusargs("extra_noise=%d", extra_noise))
            extra_noise = 0;
        extra_sent = 0;
        if (!$value$plusargs("rotation_period=%d", rotation_period))
            rotation_period = 0;
        if (!$value$plusargs("sat_pass=%s", sat_pass))
            sat_pass = "";
        sat_measured = 1'b0;
        sat_forcing  = 1'b0;
        sat_injected = 0;

        read_pairs({case_dir, "/config.txt"}, config_values);
        read_pairs({case_dir, "/status.txt"}, expect_status);
        read_hex({case_dir, "/beats.hex"}, 64, beats);
        read_hex({case_dir, "/words.hex"}, 32, word_list);
        if (round_halt != 0)
            read_hex({case_dir, "/snapshot.hex"}, 32, snapshot);
        halts = 0;
        foreach (word_list[n])
            words.push_back(word_list[n][31:0]);
        cfg_n_noise    = config_values["n_noise"];
        cfg_n_cal      = config_values["n_cal"];
        cfg_k          = config_values["k"];
        cfg_max_sweeps = config_values["max_sweeps"];
        cfg_threshold  = config_values["threshold"];
        cfg_job        = {round_halt[0], 3'd0, 4'(cfg_max_sweeps), 3'd0, 5'(cfg_k), 3'd0,
                          5'(config_values["rank_margin"]), 4'd0, 4'(config_values["prod_shift"])};
        $display("case %s: %0d beats, %0d words", case_dir, beats.size(), words.size());

        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (40) @(posedge clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        repeat (40) @(posedge clk);

        ring_write(8'h08, 32'(cfg_n_noise));
        ring_write(8'h09, 32'(cfg_n_cal));
        ring_write(8'h0A, cfg_job);
        ring_write(8'h0B, 32'(cfg_threshold));
        ring_write(8'h01, 32'h1);

        forever begin
            @(posedge clk);
            if (dut.u_seq.phase == PH_DONE || dut.u_seq.phase == PH_ERROR)
                break;
            if (int'(dut.u_seq.phase) == abort_phase) begin
                repeat (abort_delay) @(posedge clk);
                abort_job();
                abort_phase = -1;
                ring_write(8'h01, 32'h1);
            end
            if (dut.u_seq.halted) begin
                if (halts < 2 && snapshot.size() >= 2 * 2080)
                    check_snapshot(halts);
                halts++;
                if ($test$plusargs("abort_halted") && halts == 2) begin
                    abort_job();
                    ring_write(8'h01, 32'h1);
                end else begin
                    ring_write(8'h01, 32'h4);
                end
            end
        end
        repeat (20) @(posedge clk);
        window_reads();
        repeat (20) @(posedge clk);

        // Results
        if (word_bad != 0 || word_count != words.size()) begin
            errors++;
            $display("ERROR %0d of %0d words wrong, %0d received", word_bad, words.size(), word_count);
        end else begin
            $display("words: %0d equal the model", word_count);
        end
        if (extra_noise != 0) begin
            $display("extra noise: %0d beats sent after the N_noise-th vector", extra_sent);
            if (extra_sent == 0) begin
                errors++;
                $display("ERROR no beat sent after the N_noise-th vector");
            end
        end
        if (sat_pass != "" && sat_injected == 0) begin
            errors++;
            $display("ERROR no result of the %s pass to flag", sat_pass);
        end
        if (sat_pass == "output") begin
            expect_status.delete("sat_other");
            if (dut.u_seq.status.sat_other !== 1'b1) begin
                errors++;
                $display("ERROR SAT_OTHER not set by a saturation in an output pass");
            end
        end
        check_status("done",        dut.u_seq.status.done);
        check_status("error",       dut.u_seq.status.error);
        check_status("err_code",    dut.u_seq.status.err_code);
        check_status("pivot_index", dut.u_seq.status.pivot_index);
        check_status("scale",       dut.u_seq.status.scale);
        check_status("out_shift",   dut.u_seq.out_shift);
        check_status("sweeps",      dut.u_seq.status.sweeps);
        check_status("rotations",   dut.u_seq.status.rotations);
        check_status("sat_accum",   dut.u_seq.status.sat_accum);
        check_status("sat_other",   dut.u_seq.status.sat_other);
        if (window_stray != 0 || window_acks != window_requests) begin
            errors++;
            $display("ERROR %0d window requests, %0d acknowledges, %0d without a request",
                     window_requests, window_acks, window_stray);
        end else begin
            $display("window: %0d requests, one acknowledge each", window_requests);
        end
        if (quiet_writes != 0) begin
            errors++;
            $display("ERROR %0d bank writes while quiet", quiet_writes);
        end
        if (words.size() != 0 && peak_checks == 0) begin
            errors++;
            $display("ERROR no measuring pass of the output phase seen");
        end
        if (spacing_count != 0)
            $display("rotation period %0d, longest %0d, over %0d rotations", spacing_least, spacing_most,
                     spacing_count);
        if (spacing_wrong != 0) begin
            errors++;
            $display("ERROR %0d of %0d rotations did not follow the one before at %0d cycles",
                     spacing_wrong, spacing_count, rotation_period);
        end
        if (round_halt != 0 && rotation_period != 0 && spacing_count == 0) begin
            errors++;
            $display("ERROR no rotation period checked");
        end
        if (peak_source != "" && source_checks == 0) begin
            errors++;
            $display("ERROR no peak source checked");
        end
        ring_read(8'h00, value);
        if (value != 32'h0cce_0002) begin
            errors++;
            $display("ERROR ID register read as %h", value);
        end
        ring_read(8'h02, value);
        $display("STATUS register %h", value);
        if (noise_end > noise_start)
            $display("noise phase %0d cycles for %0d vectors", noise_end - noise_start, cfg_n_noise);
        if (dut.u_seq.status.rotations != 0)
            $display("jacobi %0d cycles, %0d rotations, %0.2f a rotation",
                     dut.u_seq.status.jacobi_cycles, dut.u_seq.status.rotations,
                     real'(dut.u_seq.status.jacobi_cycles) / real'(dut.u_seq.status.rotations));
        if (errors == 0)
            $display("PASS cce_seq_tb %s (%0d images)", case_dir, checked);
        else
            $error("FAIL cce_seq_tb %s: %0d errors", case_dir, errors);
        $finish;
    end

    // Watchdog: a run still going at +limit_cycles (default 4,000,000,
    // far beyond any job of the cases) has hung
    longint limit_cycles;

    initial begin
        if (!$value$plusargs("limit_cycles=%d", limit_cycles))
            limit_cycles = 4000000;
    end

    always @(posedge clk) begin
        if (cycle == limit_cycles) begin
            $display("ERROR watchdog: phase %s after %0d cycles", last_phase.name(), cycle);
            $error("FAIL cce_seq_tb %s: no end of the job", case_dir);
            $finish;
        end
    end

    // Abort the running job, check that it ends cleanly, and prepare the
    // links for the job that follows
    always @(posedge clk) begin
        if (dut.u_regs.abort)
            abort_cycle <= cycle;
        if (dut.u_seq.busy)
            idle_cycle <= cycle + 1;
    end

    task automatic abort_job();
        phase_t phase;
        phase = phase_t'(dut.u_seq.phase);
        ring_write(8'h01, 32'h2);
        while (dut.u_seq.busy)
            @(posedge clk);
        repeat (40) @(posedge clk);
        if (dut.u_seq.status.err_code != ERR_ABORT || !dut.u_seq.status.error) begin
            errors++;
            $display("ERROR abort in %s: status %h", phase.name(), dut.u_seq.status);
        end
        if (idle_cycle - abort_cycle > 256) begin
            errors++;
            $display("ERROR abort in %s: busy fell %0d cycles after the pulse", phase.name(),
                     idle_cycle - abort_cycle);
        end
        if (cmp_valid || dut.u_out.count != 0) begin
            errors++;
            $display("ERROR abort in %s: compression link not empty", phase.name());
        end
        $display("abort in %s: busy low %0d cycles after the pulse, %0d words had gone out",
                 phase.name(), idle_cycle - abort_cycle, word_count);
        word_count = 0;
        word_bad   = 0;
        feed_base  = (feed_next + 15) / 16 * 16;
        cal_first  = 1 << 30;
    endtask

    task automatic check_status(input string name, input int value);
        if (!expect_status.exists(name))
            return;
        if (expect_status[name] != value) begin
            errors++;
            $display("ERROR status %s is %0d, model %0d", name, value, expect_status[name]);
        end
    endtask

endmodule
