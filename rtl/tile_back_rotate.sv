// ----------------------------------------------------------------
// tile_back_rotate.sv
// Error turned back by the symbol's own phase
// ----------------------------------------------------------------

module tile_back_rotate
  import eq_pkg::*;
(
  input  logic   clk,
  input  trig_t  cosine,
  input  trig_t  sine,
  input  error_t error_i,
  input  error_t error_q,
  output eb_t    eb_i,
  output eb_t    eb_q
);

  localparam int DELAY = STAGE_DECIDED - STAGE_TRIG;

  typedef logic signed [BACK_BITS:0] sum_t;

  localparam sum_t EB_MAX = sum_t'(2 ** (EB_BITS - 1) - 1);
  localparam sum_t EB_MIN = -sum_t'(2 ** (EB_BITS - 1));

  trig_t [DELAY-1:0] cosine_delay;
  trig_t [DELAY-1:0] sine_delay;
  back_t             i_cos;
  back_t             q_sin;
  back_t             q_cos;
  back_t             i_sin;
  sum_t              q_i;
  sum_t              q_q;
  sum_t              shifted_i;
  sum_t              shifted_q;

  // Phase of the same symbol, from the rotation to the error
  always_ff @(posedge clk) begin
    cosine_delay <= {cosine_delay[DELAY-2:0], cosine};
    sine_delay   <= {sine_delay[DELAY-2:0], sine};
  end

  // Products
  always_ff @(posedge clk) begin
    i_cos <= back_t'(error_i) * back_t'(cosine_delay[DELAY-1]);
    q_sin <= back_t'(error_q) * back_t'(sine_delay[DELAY-1]);
    q_cos <= back_t'(error_q) * back_t'(cosine_delay[DELAY-1]);
    i_sin <= back_t'(error_i) * back_t'(sine_delay[DELAY-1]);
  end

  // Sums, with the rounding half of rnd(q, 9)
  assign q_i = sum_t'(i_cos) - sum_t'(q_sin) + sum_t'(256);
  assign q_q = sum_t'(q_cos) + sum_t'(i_sin) + sum_t'(256);

  assign shifted_i = q_i >>> 9;
  assign shifted_q = q_q >>> 9;

  // Saturate
  always_ff @(posedge clk) begin
    if (shifted_i > EB_MAX) begin
      eb_i <= eb_t'(EB_MAX);
    end else if (shifted_i < EB_MIN) begin
      eb_i <= eb_t'(EB_MIN);
    end else begin
      eb_i <= eb_t'(shifted_i);
    end
  end

  always_ff @(posedge clk) begin
    if (shifted_q > EB_MAX) begin
      eb_q <= eb_t'(EB_MAX);
    end else if (shifted_q < EB_MIN) begin
      eb_q <= eb_t'(EB_MIN);
    end else begin
      eb_q <= eb_t'(shifted_q);
    end
  end

endmodule
