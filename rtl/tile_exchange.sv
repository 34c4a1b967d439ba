// ----------------------------------------------------------------
// tile_exchange.sv
// Own input register and neighbour exchange
// ----------------------------------------------------------------

module tile_exchange
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] smp_data,
  input  logic                 smp_mark,
  input  logic [WORD_BITS-1:0] xl_din,
  input  logic [WORD_BITS-1:0] xr_din,
  output logic [WORD_BITS-1:0] xl_dout,
  output logic [WORD_BITS-1:0] xr_dout,
  output logic [WORD_BITS-1:0] own_word,
  output logic [WORD_BITS-1:0] left_word,
  output logic [WORD_BITS-1:0] right_word,
  output logic                 word_mark
);

  logic [WORD_BITS-1:0] input_word;
  logic [WORD_BITS-1:0] own_delay;
  logic                 input_mark;
  logic                 delay_mark;

  // Input register
  always_ff @(posedge clk) begin
    input_word <= smp_data;
  end

  // Edge registers drive the exchange outputs with no logic behind them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xl_dout <= '0;
      xr_dout <= '0;
    end else begin
      xl_dout <= input_word;
      xr_dout <= input_word;
    end
  end

  // Neighbour words, captured at the ports
  always_ff @(posedge clk) begin
    left_word  <= xl_din;
    right_word <= xr_din;
  end

  // Own word, delayed as the sender and receiver edge registers
  always_ff @(posedge clk) begin
    own_delay <= input_word;
    own_word  <= own_delay;
  end

  // Marker, along with the own word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_mark <= 1'b0;
      delay_mark <= 1'b0;
      word_mark  <= 1'b0;
    end else begin
      input_mark <= smp_mark;
      delay_mark <= input_mark;
      word_mark  <= delay_mark;
    end
  end

endmodule
