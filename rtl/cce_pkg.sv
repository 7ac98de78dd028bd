// ============================================================================
// cce_pkg.sv   shared widths, configuration and status types
// ============================================================================

package cce_pkg;

    // Sizes
    localparam int COILS      = 32;
    localparam int BANKS      = 4;
    localparam int ELEM_W     = 32;
    localparam int VEC_W      = 16;
    localparam int OPA_W      = 24;
    localparam int OPB_W      = 18;
    localparam int ADDR_W     = 9;

    // Bank regions
    localparam int V_BASE     = 264;
    localparam int S_BASE     = 392;
    localparam int ZTMP_BASE  = 448;
    localparam int RECIP_BASE = 480;

    // Lane command
    typedef logic [15:0] lane_tag_t;

    typedef struct packed {
        logic        first;      // first product of a sum
        logic        last;       // last product: emit the result
        logic        b_conj;     // conjugate B before the product
        logic        s_conj;     // conjugate the product sum
        logic        negate;     // subtract the product sum
        logic        add_z;      // add the Z operand
        logic [4:0]  shift;      // right shift of the sum, round half up
        logic        narrow;     // saturate to 16 bits, else 32
        lane_tag_t   tag;        // write-back destination, carried along
    } lane_op_t;

    // Job phases, as reported in STATUS
    typedef enum logic [3:0] {
        PH_IDLE     = 4'd0,
        PH_NOISE    = 4'd1,
        PH_CHOLESKY = 4'd2,
        PH_CAL      = 4'd3,
        PH_WHITEN   = 4'd4,
        PH_JACOBI   = 4'd5,
        PH_OUTPUT   = 4'd6,
        PH_DONE     = 4'd7,
        PH_ERROR    = 4'd8
    } phase_t;

    // Error codes, as reported in STATUS
    typedef enum logic [3:0] {
        ERR_NONE     = 4'd0,
        ERR_FEW      = 4'd1,   // N_noise below 32 at start
        ERR_PIVOT    = 4'd2,   // Cholesky pivot rejected
        ERR_ABORT    = 4'd3,   // abort written over the ring
        ERR_CONFIG   = 4'd4,   // K outside 4..16 or N_cal of 0 at start
        ERR_FRAME    = 4'd5    // samp_last on the wrong beat
    } err_t;

    // Configuration from cce_regs
    typedef struct packed {
        logic [15:0] n_noise;
        logic [15:0] n_cal;
        logic [3:0]  prod_shift;
        logic [4:0]  rank_margin;
        logic [4:0]  k;
        logic [3:0]  max_sweeps;
        logic [31:0] threshold;
        logic        round_halt;
    } cfg_t;

    // Status to cce_regs
    typedef struct packed {
        logic        busy;
        logic        done;
        logic        error;
        err_t        err_code;
        phase_t      phase;
        logic        halted;
        logic        sat_accum;
        logic        sat_other;
        logic [7:0]  sweeps;
        logic [4:0]  round;
        logic [4:0]  scale;
        logic [4:0]  out_shift;
        logic [4:0]  pivot_index;
        logic [31:0] jacobi_cycles;
        logic [15:0] rotations;
    } status_t;

endpackage
