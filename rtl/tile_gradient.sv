// ----------------------------------------------------------------
// tile_gradient.sv
// LMS gradient of one update group
// ----------------------------------------------------------------

module tile_gradient
  import eq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [FIR_TAPS-1:0][SAMPLE_BITS-1:0]  window,
  input  logic                                  active,
  input  logic [1:0]                            decided_group,
  input  eb_t                                   eb_i,
  input  eb_t                                   eb_q,
  input  logic [MU_BITS-1:0]                    cfg_mu_tap,
  output logic [UNITS-1:0][GRADIENT_BITS-1:0]   delta,
  output logic [UNITS-1:0]                      delta_round,
  output logic                                  update,
  output logic [1:0]                            update_group
);

  localparam int WORD_SAMPLES = INPUTS * WORD_TAPS;
  localparam int SELECT_STAGE = STAGE_EB - 1;

  typedef logic [WORD_SAMPLES-1:0][SAMPLE_BITS-1:0] word_samples_t;
  typedef logic signed [GRADIENT_BITS:0]            shift_t;

  wire word_samples_t                      first_word;
  word_samples_t                           word_delay [1:SELECT_STAGE-1];
  logic [UNITS-1:0][3:0][SAMPLE_BITS-1:0]  candidates;
  logic [UNITS-1:0][SAMPLE_BITS-1:0]       operand;
  eb_t       [UNITS-1:0]                   factor;
  gradient_t [UNITS-1:0]                   product;
  shift_t    [UNITS-1:0]                   shifted;
  logic [1:0]                              group_select;
  logic [1:0]                              group_product;
  logic                                    active_select;
  logic                                    active_product;

  // ----------------------------------------------------------------
  // Window of each symbol, kept until its error is back
  // ----------------------------------------------------------------

  // The window's older taps already hold the previous word, so the
  // first stage takes them and registers only the rest
  for (genvar j = 0; j < INPUTS; j++) begin : g_first
    for (genvar t = 0; t < WORD_TAPS; t++) begin : g_tap
      if (t < OLD_TAPS) begin : g_shared
        assign first_word[j*WORD_TAPS + t] = window[j*TAPS + WORD_TAPS + t];
      end else begin : g_own
        logic [SAMPLE_BITS-1:0] sample;

        always_ff @(posedge clk) begin
          sample <= window[j*TAPS + t];
        end

        assign first_word[j*WORD_TAPS + t] = sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_delay[1] <= first_word;
    for (int d = 2; d < SELECT_STAGE; d++) begin
      word_delay[d] <= word_delay[d-1];
    end
  end

  // Previous word, for the older taps of the symbol being selected
  if (OLD_TAPS > 0) begin : g_previous
    logic [INPUTS*OLD_TAPS-1:0][SAMPLE_BITS-1:0] previous_word;

    always_ff @(posedge clk) begin
      for (int j = 0; j < INPUTS; j++) begin
        for (int t = 0; t < OLD_TAPS; t++) begin
          previous_word[j*OLD_TAPS + t] <= word_delay[SELECT_STAGE-1][j*WORD_TAPS + t];
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Group and enable, along with the error
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_select  <= 1'b0;
      active_product <= 1'b0;
      update         <= 1'b0;
      group_select   <= 2'd0;
      group_product  <= 2'd0;
      update_group   <= 2'd0;
    end else begin
      active_select  <= active;
      active_product <= active_select;
      update         <= active_product;
      group_select   <= decided_group;
      group_product  <= group_select;
      update_group   <= group_product;
    end
  end

  // ----------------------------------------------------------------
  // Operands of tap 4u + g
  // ----------------------------------------------------------------

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int FIRST_OUTPUT = (GROUPS * u) / FIR_TAPS;
    localparam int LAST_OUTPUT  = (GROUPS * u + GROUPS - 1) / FIR_TAPS;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int SAMPLE = (GROUPS * u + g) % FIR_TAPS;
      localparam int INPUT  = SAMPLE / TAPS;
      localparam int TAP    = SAMPLE % TAPS;

      if (TAP < WORD_TAPS) begin : g_new
        assign candidates[u][g] = word_delay[SELECT_STAGE-1][INPUT*WORD_TAPS + TAP];
      end else begin : g_old
        assign candidates[u][g] = g_previous.previous_word[INPUT*OLD_TAPS + TAP - WORD_TAPS];
      end
    end

    always_ff @(posedge clk) begin
      operand[u] <= candidates[u][group_select];
    end

    // eb of the tap's output. A unit whose taps span both outputs
    // chooses by group, the others are wired.
    if (FIRST_OUTPUT == LAST_OUTPUT) begin : g_wired
      assign factor[u] = (FIRST_OUTPUT == 0) ? eb_i : eb_q;
    end else begin : g_chosen
      localparam int SPLIT = FIR_TAPS - GROUPS * u;

      assign factor[u] = (int'(group_product) < SPLIT) ? eb_i : eb_q;
    end
  end

  // ----------------------------------------------------------------
  // eb[k] * w and the step of 2**-mu_tap
  // ----------------------------------------------------------------

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      product[u] = gradient_t'(factor[u]) * gradient_t'(sample_t'(operand[u]));
      shifted[u] = shift_t'({product[u], 1'b0}) >>> cfg_mu_tap;
    end
  end

  // rnd(v, mu) is v >>> mu plus the last bit shifted out
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      delta[u]       <= shifted[u][GRADIENT_BITS:1];
      delta_round[u] <= shifted[u][0];
    end
  end

endmodule
