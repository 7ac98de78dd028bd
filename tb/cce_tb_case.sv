// ============================================================================
// cce_tb_case.sv   reference model case loader
// ============================================================================

`timescale 1ns/1ps

module cce_tb_case;

    import cce_tb_pkg::*;

    localparam int MAX_BEATS  = 4096;
    localparam int MAX_WORDS  = 512;
    localparam int W_WORDS    = 2 * 528;
    localparam int V_WORDS    = 32 * 32;
    localparam int ROUND_SIZE = W_WORDS + V_WORDS;

    string       name     = "";
    int          n_noise  = 32;
    int          n_cal    = 32;
    int          k        = 4;
    int          rounds   = 0;
    logic [31:0] job_config = 32'd0;
    logic [31:0] threshold  = 32'd0;

    // Register values expected after the job
    logic [31:0] expected_status    = 32'd0;
    logic [31:0] expected_progress  = 32'd0;
    logic [31:0] expected_rotations = 32'd0;
    int          expected_words     = 0;

    logic [63:0] beats    [MAX_BEATS];
    logic [31:0] words    [MAX_WORDS];
    logic [31:0] snapshot [2 * ROUND_SIZE];

    // ========================================================================
    // Settings files: one "name value" line each, decimal or 0x hex
    // ========================================================================

    string       setting_names  [$];
    longint      setting_values [$];

    function automatic bit read_settings(input string path);
        int     fd;
        string  line;
        string  key;
        string  text;
        longint value;

        setting_names.delete();
        setting_values.delete();
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0)
                break;
            if (line.len() < 3 || line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%s %s", key, text) != 2)
                continue;
            if (text.len() > 2 && text.substr(0, 1) == "0x")
                void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
            else
                void'($sscanf(text, "%d", value));
            setting_names.push_back(key);
            setting_values.push_back(value);
        end
        $fclose(fd);
        return 1'b1;
    endfunction

    function automatic longint setting(input string key);
        foreach (setting_names[n])
            if (setting_names[n] == key)
                return setting_values[n];
        $error("case %s: no setting %s", name, key);
        return 0;
    endfunction

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    // ========================================================================
    // Loading
    // ========================================================================

    function automatic bit load(input string case_name);
        string  folder;
        longint done;
        longint error;
        longint code;
        longint value;

        name   = case_name;
        folder = {"tests/cases/", case_name, "/"};

        if (!read_settings({folder, "config.txt"}))
            return 1'b0;
        n_noise    = int'(setting("n_noise"));
        n_cal      = int'(setting("n_cal"));
        k          = int'(setting("k"));
        job_config = 32'(setting("job_config"));
        threshold  = 32'(setting("threshold"));

        // Settings of a run that keep the case's result, such as a
        // threshold between the last sweep's peak and the one before
        if ($value$plusargs("threshold=%d", value))
            threshold = 32'(value);
        if ($value$plusargs("max_sweeps=%d", value))
            job_config[27:24] = 4'(value);

        if (!read_settings({folder, "status.txt"}))
            return 1'b0;
        done  = setting("done");
        error = setting("error");
        code  = setting("err_code");
        expected_status = {11'd0, 5'(setting("out_shift")), 4'(code),
                           error != 0 ? 4'd8 : 4'd7, 2'd0,
                           1'(setting("sat_other")), 1'(setting("sat_accum")),
                           1'b0, 1'(error), 1'(done), 1'b0};
        expected_progress = {3'd0, 5'(setting("pivot_index")), 3'd0,
                             5'(setting("scale")), 3'd0, 5'd0, 8'(setting("sweeps"))};
        expected_rotations = {16'd0, 16'(setting("rotations"))};
        expected_words = (done != 0) ? 32 * k : 0;

        for (int n = 0; n < MAX_BEATS; n++)
            beats[n] = 64'd0;
        $readmemh({folder, "beats.hex"}, beats);
        for (int n = 0; n < MAX_WORDS; n++)
            words[n] = 32'd0;
        if (expected_words != 0)
            $readmemh({folder, "words.hex"}, words);

        rounds = 0;
        if (file_exists({folder, "snapshot.hex"})) begin
            $readmemh({folder, "snapshot.hex"}, snapshot);
            rounds = 2;
        end
        $display("case %s: N_noise %0d, N_cal %0d, K %0d, JOB_CONFIG %08h, THRESHOLD %08h",
                 name, n_noise, n_cal, k, job_config, threshold);
        return 1'b1;
    endfunction

    // ========================================================================
    // Access
    // ========================================================================

    function automatic logic [63:0] noise_beat(input int vector, input int beat);
        return beats[vector * 16 + beat];
    endfunction

    function automatic logic [63:0] cal_beat(input int vector, input int beat);
        return beats[(n_noise + vector) * 16 + beat];
    endfunction

    function automatic logic [31:0] expected_word(input int index);
        return words[index];
    endfunction

    // W(i,j), i <= j, as {Im, Re}
    function automatic logic [63:0] w_after(input int round, input int i, input int j);
        int index;
        index = round * ROUND_SIZE + 2 * (j * (j + 1) / 2 + i);
        return {snapshot[index + 1], snapshot[index]};
    endfunction

    // V(r,j) as {Im, Re}, 16 bit each
    function automatic logic [31:0] v_after(input int round, input int r, input int j);
        return snapshot[round * ROUND_SIZE + W_WORDS + 32 * j + r];
    endfunction

endmodule
