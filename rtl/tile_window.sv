// ----------------------------------------------------------------
// tile_window.sv
// T/2 sample window of the six inputs
// ----------------------------------------------------------------

module tile_window
  import eq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [WORD_BITS-1:0]                    own_word,
  input  logic [WORD_BITS-1:0]                    left_word,
  input  logic [WORD_BITS-1:0]                    right_word,
  input  logic                                    word_mark,
  output logic [FIR_TAPS-1:0][SAMPLE_BITS-1:0]    window,
  output logic                                    window_mark
);

  logic [2:0][WORD_BITS-1:0] words;

  assign words[0] = own_word;
  assign words[1] = left_word;
  assign words[2] = right_word;

  // Newest sample at tap 0, the symbol instant at tap 1
  for (genvar j = 0; j < INPUTS; j++) begin : g_input
    localparam int PART = j % 2;
    localparam int WORD = j / 2;

    always_ff @(posedge clk) begin
      window[j*TAPS]     <= words[WORD][2*SAMPLE_BITS + PART*SAMPLE_BITS +: SAMPLE_BITS];
      window[j*TAPS + 1] <= words[WORD][PART*SAMPLE_BITS +: SAMPLE_BITS];
    end

    for (genvar t = WORD_TAPS; t < TAPS; t++) begin : g_old
      always_ff @(posedge clk) begin
        window[j*TAPS + t] <= window[j*TAPS + t - WORD_TAPS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_mark <= 1'b0;
    end else begin
      window_mark <= word_mark;
    end
  end

endmodule
