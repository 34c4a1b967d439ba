// ----------------------------------------------------------------
// top_symbol_out.sv
// Symbol output registers of one column
// ----------------------------------------------------------------

module top_symbol_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] x_soft,
  input  logic        x_valid,
  input  logic        x_mark,
  input  logic [15:0] y_soft,
  input  logic        y_valid,
  input  logic        y_mark,
  output logic [15:0] x_soft_out,
  output logic        x_valid_out,
  output logic        x_mark_out,
  output logic [15:0] y_soft_out,
  output logic        y_valid_out,
  output logic        y_mark_out
);

  logic [15:0] x_soft_q;
  logic [15:0] y_soft_q;
  logic        x_valid_q;
  logic        x_mark_q;
  logic        y_valid_q;
  logic        y_mark_q;

  always_ff @(posedge clk) begin
    x_soft_q <= x_soft;
    y_soft_q <= y_soft;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid_q <= 1'b0;
      x_mark_q  <= 1'b0;
      y_valid_q <= 1'b0;
      y_mark_q  <= 1'b0;
    end else begin
      x_valid_q <= x_valid;
      x_mark_q  <= x_mark;
      y_valid_q <= y_valid;
      y_mark_q  <= y_mark;
    end
  end

  assign x_soft_out  = x_soft_q;
  assign x_valid_out = x_valid_q;
  assign x_mark_out  = x_mark_q;
  assign y_soft_out  = y_soft_q;
  assign y_valid_out = y_valid_q;
  assign y_mark_out  = y_mark_q;

endmodule
