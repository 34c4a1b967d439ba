// ----------------------------------------------------------------
// tile_decide.sv
// Slicer, reference symbol, error and symbol outputs
// ----------------------------------------------------------------

module tile_decide
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_format,
  input  soft_t       soft_i,
  input  soft_t       soft_q,
  input  logic        mark,
  input  logic        clipped,
  input  tile_state_t symbol_state,
  input  logic [3:0]  training_bits,
  input  logic [1:0]  group,
  output level_t      level_i,
  output level_t      level_q,
  output error_t      error_i,
  output error_t      error_q,
  output soft_t       decided_soft_i,
  output soft_t       decided_soft_q,
  output logic        active,
  output logic [1:0]  decided_group,
  output logic [15:0] sym_soft,
  output logic        sym_valid,
  output logic        sym_mark,
  output logic        evt_sym_err,
  output logic        evt_sat
);

  symbol_t slice_i;
  symbol_t slice_q;
  symbol_t training_i;
  symbol_t training_q;
  symbol_t reference_i_next;
  symbol_t reference_q_next;
  logic    training;

  // QPSK or 16QAM decision of one part
  function automatic symbol_t slice(input soft_t value, input logic qam16);
    if (!qam16) begin
      return value[SOFT_BITS-1] ? -7'sd32 : 7'sd32;
    end
    if (value >= 8'sd32) begin
      return 7'sd48;
    end
    if (value >= 8'sd0) begin
      return 7'sd16;
    end
    if (value >= -8'sd32) begin
      return -7'sd16;
    end
    return -7'sd48;
  endfunction

  // Training symbol of one part from its sign and magnitude bits
  function automatic symbol_t training_symbol(input logic negative, input logic outer, input logic qam16);
    symbol_t magnitude;
    magnitude = !qam16 ? 7'sd32 : (outer ? 7'sd48 : 7'sd16);
    return negative ? -magnitude : magnitude;
  endfunction

  assign slice_i = slice(soft_i, cfg_format);
  assign slice_q = slice(soft_q, cfg_format);

  assign training_i = training_symbol(training_bits[0], training_bits[2], cfg_format);
  assign training_q = training_symbol(training_bits[1], training_bits[3], cfg_format);

  assign training = (symbol_state == TRAIN);

  assign reference_i_next = training ? training_i : slice_i;
  assign reference_q_next = training ? training_q : slice_q;

  // Reference in steps of 16, error and the soft output for the phase detector
  always_ff @(posedge clk) begin
    level_i        <= level_t'(reference_i_next >>> 4);
    level_q        <= level_t'(reference_q_next >>> 4);
    error_i        <= error_t'(reference_i_next) - error_t'(soft_i);
    error_q        <= error_t'(reference_q_next) - error_t'(soft_q);
    decided_soft_i <= soft_i;
    decided_soft_q <= soft_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      decided_group <= 2'd0;
    end else begin
      active        <= (symbol_state != ACQUIRE);
      decided_group <= group;
    end
  end

  // Symbol outputs
  always_ff @(posedge clk) begin
    sym_soft <= {soft_q, soft_i};
  end

  // Saturation is reported outside Acquire only, because samples ahead
  // of the first marker may still be unknown after a reset

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid   <= 1'b0;
      sym_mark    <= 1'b0;
      evt_sym_err <= 1'b0;
      evt_sat     <= 1'b0;
    end else begin
      sym_valid   <= (symbol_state == TRACK);
      sym_mark    <= mark;
      evt_sym_err <= training && ((slice_i != training_i) || (slice_q != training_q));
      evt_sat     <= (symbol_state != ACQUIRE) && clipped;
    end
  end

endmodule
