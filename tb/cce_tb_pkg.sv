// ============================================================================
// cce_tb_pkg.sv   testbench random source and shared constants
// ============================================================================

package cce_tb_pkg;

    // Random source
    // A private xorshift generator keeps a seed's stimulus the same in
    // every simulator, which $urandom does not.
    int unsigned rand_state = 32'h1234_5678;

    function automatic void tb_seed(input int unsigned seed);
        rand_state = seed ^ 32'h9e37_79b9;
        if (rand_state == 0)
            rand_state = 32'h1234_5678;
        repeat (8)
            void'(tb_rand());
    endfunction

    function automatic int unsigned tb_rand();
        int unsigned x;
        x = rand_state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        rand_state = x;
        return x;
    endfunction

    function automatic int unsigned tb_range(input int unsigned low, input int unsigned high);
        return low + tb_rand() % (high - low + 1);
    endfunction

    // Register map
    localparam logic [7:0] REG_ID            = 8'h00;
    localparam logic [7:0] REG_CONTROL       = 8'h01;
    localparam logic [7:0] REG_STATUS        = 8'h02;
    localparam logic [7:0] REG_PROGRESS      = 8'h03;
    localparam logic [7:0] REG_JACOBI_CYCLES = 8'h04;
    localparam logic [7:0] REG_ROTATIONS     = 8'h05;
    localparam logic [7:0] REG_OUT_STALLS    = 8'h06;
    localparam logic [7:0] REG_NOISE_COUNT   = 8'h08;
    localparam logic [7:0] REG_CAL_COUNT     = 8'h09;
    localparam logic [7:0] REG_JOB_CONFIG    = 8'h0A;
    localparam logic [7:0] REG_THRESHOLD     = 8'h0B;
    localparam logic [7:0] REG_MEM_ADDRESS   = 8'h10;
    localparam logic [7:0] REG_MEM_DATA      = 8'h11;

    localparam logic [31:0] ID_VALUE = 32'h0CCE_0002;

    localparam logic [31:0] CTRL_START  = 32'h1;
    localparam logic [31:0] CTRL_ABORT  = 32'h2;
    localparam logic [31:0] CTRL_RESUME = 32'h4;

    // Ring answers
    localparam logic [7:0] ST_NONE      = 8'h00;
    localparam logic [7:0] ST_OK        = 8'h01;
    localparam logic [7:0] ST_NOT_READY = 8'h02;
    localparam logic [7:0] ST_REFUSED   = 8'h03;
    localparam logic [7:0] ST_LOST      = 8'hFF;

    // STATUS fields
    function automatic bit st_busy(input logic [31:0] s);   return s[0]; endfunction
    function automatic bit st_done(input logic [31:0] s);   return s[1]; endfunction
    function automatic bit st_error(input logic [31:0] s);  return s[2]; endfunction
    function automatic bit st_halted(input logic [31:0] s); return s[3]; endfunction
    function automatic int st_phase(input logic [31:0] s);  return int'(s[11:8]); endfunction
    function automatic int st_code(input logic [31:0] s);   return int'(s[15:12]); endfunction

    localparam int PH_IDLE     = 0;
    localparam int PH_NOISE    = 1;
    localparam int PH_CHOLESKY = 2;
    localparam int PH_CAL      = 3;
    localparam int PH_WHITEN   = 4;
    localparam int PH_JACOBI   = 5;
    localparam int PH_OUTPUT   = 6;
    localparam int PH_DONE     = 7;
    localparam int PH_ERROR    = 8;

    localparam int ERR_NONE   = 0;
    localparam int ERR_FEW    = 1;
    localparam int ERR_PIVOT  = 2;
    localparam int ERR_ABORT  = 3;
    localparam int ERR_CONFIG = 4;
    localparam int ERR_FRAME  = 5;

    // JOB_CONFIG
    function automatic logic [31:0] job_config(input int shift, input int margin,
                                               input int k, input int sweeps,
                                               input bit halt);
        return {halt, 3'd0, 4'(sweeps), 3'd0, 5'(k), 3'd0, 5'(margin), 4'd0, 4'(shift)};
    endfunction

endpackage
