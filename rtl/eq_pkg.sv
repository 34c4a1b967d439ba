// ----------------------------------------------------------------
// eq_pkg.sv
// Sizes, formats and pipeline stages of the tile
// ----------------------------------------------------------------

package eq_pkg;

  // ----------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------

  parameter int TAPS = 3;

  localparam int INPUTS     = 6;
  localparam int OUTPUTS    = 2;
  localparam int FIR_TAPS   = INPUTS * TAPS;
  localparam int TAP_COUNT  = OUTPUTS * FIR_TAPS;
  localparam int GROUPS     = 4;
  localparam int UNITS      = TAP_COUNT / GROUPS;
  localparam int WORD_TAPS  = 2;
  localparam int OLD_TAPS   = TAPS - WORD_TAPS;

  // ----------------------------------------------------------------
  // Formats
  // ----------------------------------------------------------------

  localparam int WORD_BITS      = 28;
  localparam int SAMPLE_BITS    = 7;
  localparam int TAP_BITS       = 16;
  localparam int COEFF_BITS     = 6;
  localparam int PARTIAL_BITS   = (TAPS > 3) ? 15 : 14;
  localparam int ACC_BITS       = (TAPS > 2) ? 17 : 16;
  localparam int FIR_BITS       = 10;
  localparam int TRIG_BITS      = 10;
  localparam int ROTATED_BITS   = 19;
  localparam int SOFT_BITS      = 8;
  localparam int SYMBOL_BITS    = 7;
  localparam int LEVEL_BITS     = 3;
  localparam int ERROR_BITS     = 9;
  localparam int BACK_BITS      = 18;
  localparam int EB_BITS        = 9;
  localparam int GRADIENT_BITS  = 16;
  localparam int DETECTOR_BITS  = 15;
  localparam int PHASE_BITS     = 12;
  localparam int FREQ_BITS      = 16;
  localparam int MU_BITS        = 4;
  localparam int PRBS_BITS      = 15;
  localparam int ADDR_BITS      = 6;

  localparam int ADDR_PHASE     = 48;
  localparam int ADDR_FREQ      = 49;

  typedef logic signed [SAMPLE_BITS-1:0]   sample_t;
  typedef logic signed [TAP_BITS-1:0]      tap_t;
  typedef logic signed [COEFF_BITS-1:0]    coeff_t;
  typedef logic signed [PARTIAL_BITS-1:0]  partial_t;
  typedef logic signed [ACC_BITS-1:0]      acc_t;
  typedef logic signed [FIR_BITS-1:0]      fir_t;
  typedef logic signed [TRIG_BITS-1:0]     trig_t;
  typedef logic signed [ROTATED_BITS-1:0]  rotated_t;
  typedef logic signed [SOFT_BITS-1:0]     soft_t;
  typedef logic signed [SYMBOL_BITS-1:0]   symbol_t;
  typedef logic signed [LEVEL_BITS-1:0]    level_t;
  typedef logic signed [ERROR_BITS-1:0]    error_t;
  typedef logic signed [BACK_BITS-1:0]     back_t;
  typedef logic signed [EB_BITS-1:0]       eb_t;
  typedef logic signed [GRADIENT_BITS-1:0] gradient_t;
  typedef logic signed [DETECTOR_BITS-1:0] detector_t;
  typedef logic        [PHASE_BITS-1:0]    phase_t;
  typedef logic signed [FREQ_BITS-1:0]     freq_t;

  typedef enum logic [1:0] {
    ACQUIRE = 2'd0,
    TRAIN   = 2'd1,
    TRACK   = 2'd2
  } tile_state_t;

  // ----------------------------------------------------------------
  // Pipeline stages
  // ----------------------------------------------------------------

  // Cycle in which a register holds symbol n, counted from the window
  localparam int STAGE_WINDOW  = 0;
  localparam int STAGE_FIR     = 3;
  localparam int STAGE_TRIG    = 3;
  localparam int STAGE_SOFT    = 5;
  localparam int STAGE_DECIDED = 6;
  localparam int STAGE_PHASE   = 8;
  localparam int STAGE_EB      = 8;
  localparam int STAGE_TAP     = 10;
  localparam int STAGE_COEFF   = 11;

  // Loop lengths
  localparam int TAP_LOOP      = STAGE_COEFF - STAGE_WINDOW;
  localparam int PHASE_LOOP    = STAGE_PHASE - (STAGE_TRIG - 1);

  // ----------------------------------------------------------------
  // Narrowing
  // ----------------------------------------------------------------

  // FIR tap in use, sat(rnd(tap, 10), 6)
  // The shift is taken at the tap's full width before it is narrowed,
  // because a size cast around the shift was read as a narrowing of
  // the tap itself by one of the tools.
  function automatic coeff_t tap_coefficient(input tap_t tap);
    tap_t                       shifted;
    logic signed [COEFF_BITS:0] rounded;
    shifted = tap >>> 10;
    rounded = shifted[COEFF_BITS:0] + {{COEFF_BITS{1'b0}}, tap[9]};
    if (rounded > 7'sd31) begin
      return 6'sd31;
    end
    return rounded[COEFF_BITS-1:0];
  endfunction

  // Tap after reset, 1.0 on the main taps of own I to I and own Q to Q
  function automatic tap_t tap_reset_value(input int index);
    if (index == 1 || index == FIR_TAPS + TAPS + 1) begin
      return 16'sd16384;
    end
    return '0;
  endfunction

endpackage
