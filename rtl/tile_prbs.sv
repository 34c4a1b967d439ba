// ----------------------------------------------------------------
// tile_prbs.sv
// PRBS-15 training symbol generator
// ----------------------------------------------------------------

module tile_prbs
  import eq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] tile_id,
  input  logic       start,
  input  logic       step,
  output logic [3:0] bits
);

  logic [PRBS_BITS-1:0] state;
  logic [PRBS_BITS-1:0] current;

  assign current = start ? {tile_id, 11'h2AB} : state;

  // Four steps of x^15 + x^14 + 1, b0 first
  assign bits[0] = current[14] ^ current[13];
  assign bits[1] = current[13] ^ current[12];
  assign bits[2] = current[12] ^ current[11];
  assign bits[3] = current[11] ^ current[10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (step) begin
      state <= {current[10:0], bits[0], bits[1], bits[2], bits[3]};
    end
  end

endmodule
