// ----------------------------------------------------------------
// top_sample_dist.sv
// Polarization split of one deskewed carrier
// ----------------------------------------------------------------

module top_sample_dist
  import top_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] word,
  input  logic                 word_mark,
  output logic [HALF_BITS-1:0] x_data,
  output logic                 x_mark,
  output logic [HALF_BITS-1:0] y_data,
  output logic                 y_mark
);

  logic [HALF_BITS-1:0] x_data_q;
  logic [HALF_BITS-1:0] y_data_q;
  logic                 x_mark_q;
  logic                 y_mark_q;

  // Equal latency to both rows
  always_ff @(posedge clk) begin
    x_data_q <= word[HALF_BITS-1:0];
    y_data_q <= word[WORD_BITS-1:HALF_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_mark_q <= 1'b0;
      y_mark_q <= 1'b0;
    end else begin
      x_mark_q <= word_mark;
      y_mark_q <= word_mark;
    end
  end

  assign x_data = x_data_q;
  assign x_mark = x_mark_q;
  assign y_data = y_data_q;
  assign y_mark = y_mark_q;

endmodule
