// ----------------------------------------------------------------
// tile_control.sv
// Acquire, train and track sequence
// ----------------------------------------------------------------

module tile_control
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mark,
  input  logic        tap_restart,
  input  logic [15:0] cfg_train_len,
  output tile_state_t symbol_state,
  output logic        training_start,
  output logic [1:0]  group
);

  tile_state_t state;
  logic [15:0] remaining;
  logic [1:0]  group_count;

  // State of the symbol in the decision stage. A restart already
  // counts for this symbol, so that its marker cannot start training.
  always_comb begin
    training_start = (state == ACQUIRE) && mark && !tap_restart;
    if (tap_restart) begin
      symbol_state = ACQUIRE;
    end else if (training_start) begin
      symbol_state = (cfg_train_len == '0) ? TRACK : TRAIN;
    end else begin
      symbol_state = state;
    end
  end

  // Update group, counted from the first training symbol
  assign group = training_start ? 2'd0 : group_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= 2'd0;
    end else begin
      group_count <= group + 2'd1;
    end
  end

  // Training length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= ACQUIRE;
      remaining <= '0;
    end else if (tap_restart) begin
      state <= ACQUIRE;
    end else if (training_start) begin
      state     <= (cfg_train_len > 16'd1) ? TRAIN : TRACK;
      remaining <= cfg_train_len - 16'd1;
    end else if (state == TRAIN) begin
      state     <= (remaining == 16'd1) ? TRACK : TRAIN;
      remaining <= remaining - 16'd1;
    end
  end

endmodule
