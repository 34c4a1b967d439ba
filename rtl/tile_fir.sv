// ----------------------------------------------------------------
// tile_fir.sv
// Twelve real FIRs of one tile
// ----------------------------------------------------------------

module tile_fir
  import eq_pkg::*;
(
  input  logic                                   clk,
  input  logic [FIR_TAPS-1:0][SAMPLE_BITS-1:0]   window,
  input  logic [TAP_COUNT-1:0][COEFF_BITS-1:0]   coefficients,
  output fir_t                                   y_i,
  output fir_t                                   y_q,
  output logic                                   clipped
);

  localparam int SUMS = OUTPUTS * INPUTS;

  typedef logic signed [ACC_BITS-4:0] rounded_t;

  localparam rounded_t Y_MAX = rounded_t'(2 ** (FIR_BITS - 1) - 1);
  localparam rounded_t Y_MIN = -rounded_t'(2 ** (FIR_BITS - 1));

  partial_t [SUMS-1:0]    partial_next;
  partial_t [SUMS-1:0]    partial;
  acc_t     [OUTPUTS-1:0] acc;
  rounded_t [OUTPUTS-1:0] rounded;
  fir_t     [OUTPUTS-1:0] y_next;
  logic     [OUTPUTS-1:0] clipped_next;

  // ----------------------------------------------------------------
  // Products, summed over the taps of one input
  // ----------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < OUTPUTS; k++) begin
      for (int j = 0; j < INPUTS; j++) begin
        partial_next[k*INPUTS + j] = '0;
        for (int t = 0; t < TAPS; t++) begin
          partial_next[k*INPUTS + j] += partial_t'(sample_t'(window[j*TAPS + t]))
                                      * partial_t'(coeff_t'(coefficients[k*FIR_TAPS + j*TAPS + t]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
  end

  // ----------------------------------------------------------------
  // Sum over the inputs, rnd(acc, 3)
  // ----------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < OUTPUTS; k++) begin
      acc[k] = acc_t'(4);
      for (int j = 0; j < INPUTS; j++) begin
        acc[k] += acc_t'(partial[k*INPUTS + j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OUTPUTS; k++) begin
      rounded[k] <= rounded_t'(acc[k] >>> 3);
    end
  end

  // ----------------------------------------------------------------
  // Saturate
  // ----------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < OUTPUTS; k++) begin
      clipped_next[k] = (rounded[k] > Y_MAX) || (rounded[k] < Y_MIN);
      if (rounded[k] > Y_MAX) begin
        y_next[k] = fir_t'(Y_MAX);
      end else if (rounded[k] < Y_MIN) begin
        y_next[k] = fir_t'(Y_MIN);
      end else begin
        y_next[k] = fir_t'(rounded[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    y_i     <= y_next[0];
    y_q     <= y_next[1];
    clipped <= |clipped_next;
  end

endmodule
