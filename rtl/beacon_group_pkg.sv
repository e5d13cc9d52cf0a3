// ============================================================================
// beacon_group_pkg.sv : frame constants and pipeline stage ages
// ============================================================================

package beacon_group_pkg;

    // Frame
    localparam int FRAME_CYCLES = 260;
    localparam int LAST_CYCLE   = FRAME_CYCLES - 1;
    localparam int LAST_READ    = 254;
    localparam int PSUM_CYCLE   = FRAME_CYCLES + 16;

    // Nominal code rates in 2^-24 chip per sample
    localparam logic [39:0] NOMINAL_RATE_BIPHASE = 40'd26214;
    localparam logic [39:0] NOMINAL_RATE_OQPSK   = 40'd1258291;

    // Stage ages in cycles after a slot's path-state read. A stage shared by
    // the two halves of a slot takes the I half at its age and the Q half one
    // cycle later.
    localparam int AGE_LINE       = 1;
    localparam int AGE_STEP       = 2;
    localparam int AGE_FETCH      = 3;
    localparam int AGE_LOW_WORD   = 4;
    localparam int AGE_HIGH_WORD  = 5;
    localparam int AGE_CHIPS      = 6;
    localparam int AGE_COEF       = 6;
    localparam int AGE_SELECT     = AGE_COEF + 1;
    localparam int AGE_TREE       = AGE_SELECT + 1;
    localparam int AGE_ROTATE     = AGE_TREE + 1;
    localparam int AGE_HOLD       = AGE_ROTATE + 3;
    localparam int AGE_COMBINE    = AGE_HOLD + 1;
    localparam int AGE_GAIN       = AGE_COMBINE + 1;
    localparam int AGE_ACCUMULATE = AGE_GAIN + 3;
    localparam int AGE_COPY       = PSUM_CYCLE - 1 - LAST_READ;
    localparam int SLOT_AGES      = AGE_COPY + 1;

endpackage
