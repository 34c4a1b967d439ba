// ----------------------------------------------------------------
// tile_rotate.sv
// Phase removal and soft output
// ----------------------------------------------------------------

module tile_rotate
  import eq_pkg::*;
(
  input  logic  clk,
  input  fir_t  y_i,
  input  fir_t  y_q,
  input  trig_t cosine,
  input  trig_t sine,
  output soft_t soft_i,
  output soft_t soft_q,
  output logic  clipped
);

  typedef logic signed [ROTATED_BITS:0] sum_t;

  localparam sum_t SOFT_MAX = sum_t'(2 ** (SOFT_BITS - 1) - 1);
  localparam sum_t SOFT_MIN = -sum_t'(2 ** (SOFT_BITS - 1));

  rotated_t i_cos;
  rotated_t q_sin;
  rotated_t q_cos;
  rotated_t i_sin;
  sum_t     p_i;
  sum_t     p_q;
  sum_t     shifted_i;
  sum_t     shifted_q;
  soft_t    soft_i_next;
  soft_t    soft_q_next;
  logic     clipped_i;
  logic     clipped_q;

  // Products
  always_ff @(posedge clk) begin
    i_cos <= rotated_t'(y_i) * rotated_t'(cosine);
    q_sin <= rotated_t'(y_q) * rotated_t'(sine);
    q_cos <= rotated_t'(y_q) * rotated_t'(cosine);
    i_sin <= rotated_t'(y_i) * rotated_t'(sine);
  end

  // Sums, with the rounding half of rnd(p, 10)
  assign p_i = sum_t'(i_cos) + sum_t'(q_sin) + sum_t'(512);
  assign p_q = sum_t'(q_cos) - sum_t'(i_sin) + sum_t'(512);

  assign shifted_i = p_i >>> 10;
  assign shifted_q = p_q >>> 10;

  // Saturate to the soft output
  assign clipped_i = (shifted_i > SOFT_MAX) || (shifted_i < SOFT_MIN);
  assign clipped_q = (shifted_q > SOFT_MAX) || (shifted_q < SOFT_MIN);

  assign soft_i_next = clipped_i ? (shifted_i[ROTATED_BITS] ? soft_t'(SOFT_MIN) : soft_t'(SOFT_MAX)) : soft_t'(shifted_i);
  assign soft_q_next = clipped_q ? (shifted_q[ROTATED_BITS] ? soft_t'(SOFT_MIN) : soft_t'(SOFT_MAX)) : soft_t'(shifted_q);

  always_ff @(posedge clk) begin
    soft_i  <= soft_i_next;
    soft_q  <= soft_q_next;
    clipped <= clipped_i | clipped_q;
  end

endmodule
