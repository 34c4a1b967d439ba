// ----------------------------------------------------------------
// eq_tile.sv
// Equalizer tile of one carrier and polarization
// ----------------------------------------------------------------

module eq_tile
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]           scan_out,
  input  logic [WORD_BITS-1:0] smp_data,
  input  logic                 smp_mark,
  input  logic [WORD_BITS-1:0] xl_din,
  output logic [WORD_BITS-1:0] xl_dout,
  input  logic [WORD_BITS-1:0] xr_din,
  output logic [WORD_BITS-1:0] xr_dout,
  input  logic [3:0]           cfg_tile_id,
  input  logic                 cfg_format,
  input  logic                 cfg_adapt,
  input  logic [MU_BITS-1:0]   cfg_mu_tap,
  input  logic [MU_BITS-1:0]   cfg_mu_phase,
  input  logic [MU_BITS-1:0]   cfg_mu_freq,
  input  logic [15:0]          cfg_train_len,
  input  logic                 tap_hold,
  input  logic [ADDR_BITS-1:0] tap_addr,
  input  logic                 tap_we,
  input  logic [TAP_BITS-1:0]  tap_wdata,
  output logic [TAP_BITS-1:0]  tap_rdata,
  input  logic                 tap_restart,
  output logic                 evt_sym_err,
  output logic                 evt_sat,
  output logic [15:0]          sym_soft,
  output logic                 sym_valid,
  output logic                 sym_mark
);

  localparam int MARK_DEPTH    = STAGE_SOFT - STAGE_WINDOW;
  localparam int CLIPPED_DEPTH = STAGE_SOFT - STAGE_FIR;

  logic [WORD_BITS-1:0]                  own_word;
  logic [WORD_BITS-1:0]                  left_word;
  logic [WORD_BITS-1:0]                  right_word;
  logic                                  word_mark;
  logic [FIR_TAPS-1:0][SAMPLE_BITS-1:0]  window;
  logic                                  window_mark;
  logic [TAP_COUNT-1:0][COEFF_BITS-1:0]  coefficients;
  fir_t                                  y_i;
  fir_t                                  y_q;
  logic                                  fir_clipped;
  phase_t                                theta;
  trig_t                                 cosine;
  trig_t                                 sine;
  soft_t                                 soft_i;
  soft_t                                 soft_q;
  logic                                  rotate_clipped;
  logic [MARK_DEPTH-1:0]                 mark_delay;
  logic [CLIPPED_DEPTH-1:0]              fir_clipped_delay;
  tile_state_t                           symbol_state;
  logic                                  training_start;
  logic [1:0]                            group;
  logic [3:0]                            training_bits;
  level_t                                level_i;
  level_t                                level_q;
  error_t                                error_i;
  error_t                                error_q;
  soft_t                                 decided_soft_i;
  soft_t                                 decided_soft_q;
  logic                                  active;
  logic [1:0]                            decided_group;
  logic [TAP_BITS-1:0]                   phase_read;
  logic [TAP_BITS-1:0]                   freq_read;
  eb_t                                   eb_i;
  eb_t                                   eb_q;
  logic [UNITS-1:0][GRADIENT_BITS-1:0]   delta;
  logic [UNITS-1:0]                      delta_round;
  logic                                  update;
  logic [1:0]                            update_group;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Samples
  // ----------------------------------------------------------------

  tile_exchange u_exchange (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_data   (smp_data),
    .smp_mark   (smp_mark),
    .xl_din     (xl_din),
    .xr_din     (xr_din),
    .xl_dout    (xl_dout),
    .xr_dout    (xr_dout),
    .own_word   (own_word),
    .left_word  (left_word),
    .right_word (right_word),
    .word_mark  (word_mark)
  );

  tile_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .own_word    (own_word),
    .left_word   (left_word),
    .right_word  (right_word),
    .word_mark   (word_mark),
    .window      (window),
    .window_mark (window_mark)
  );

  // ----------------------------------------------------------------
  // Filter and rotation
  // ----------------------------------------------------------------

  tile_fir u_fir (
    .clk          (clk),
    .window       (window),
    .coefficients (coefficients),
    .y_i          (y_i),
    .y_q          (y_q),
    .clipped      (fir_clipped)
  );

  tile_phase_table u_phase_table (
    .clk    (clk),
    .theta  (theta),
    .cosine (cosine),
    .sine   (sine)
  );

  tile_rotate u_rotate (
    .clk     (clk),
    .y_i     (y_i),
    .y_q     (y_q),
    .cosine  (cosine),
    .sine    (sine),
    .soft_i  (soft_i),
    .soft_q  (soft_q),
    .clipped (rotate_clipped)
  );

  // Marker and FIR saturation, along to the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_delay        <= '0;
      fir_clipped_delay <= '0;
    end else begin
      mark_delay        <= {mark_delay[MARK_DEPTH-2:0], window_mark};
      fir_clipped_delay <= {fir_clipped_delay[CLIPPED_DEPTH-2:0], fir_clipped};
    end
  end

  // ----------------------------------------------------------------
  // Decision
  // ----------------------------------------------------------------

  tile_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .mark           (mark_delay[MARK_DEPTH-1]),
    .tap_restart    (tap_restart),
    .cfg_train_len  (cfg_train_len),
    .symbol_state   (symbol_state),
    .training_start (training_start),
    .group          (group)
  );

  tile_prbs u_prbs (
    .clk     (clk),
    .rst_n   (rst_n),
    .tile_id (cfg_tile_id),
    .start   (training_start),
    .step    (symbol_state == TRAIN),
    .bits    (training_bits)
  );

  tile_decide u_decide (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_format     (cfg_format),
    .soft_i         (soft_i),
    .soft_q         (soft_q),
    .mark           (mark_delay[MARK_DEPTH-1]),
    .clipped        (rotate_clipped || fir_clipped_delay[CLIPPED_DEPTH-1]),
    .symbol_state   (symbol_state),
    .training_bits  (training_bits),
    .group          (group),
    .level_i        (level_i),
    .level_q        (level_q),
    .error_i        (error_i),
    .error_q        (error_q),
    .decided_soft_i (decided_soft_i),
    .decided_soft_q (decided_soft_q),
    .active         (active),
    .decided_group  (decided_group),
    .sym_soft       (sym_soft),
    .sym_valid      (sym_valid),
    .sym_mark       (sym_mark),
    .evt_sym_err    (evt_sym_err),
    .evt_sat        (evt_sat)
  );

  // ----------------------------------------------------------------
  // Phase and frequency
  // ----------------------------------------------------------------

  tile_phase_loop u_phase_loop (
    .clk          (clk),
    .rst_n        (rst_n),
    .active       (active),
    .level_i      (level_i),
    .level_q      (level_q),
    .soft_i       (decided_soft_i),
    .soft_q       (decided_soft_q),
    .cfg_mu_phase (cfg_mu_phase),
    .cfg_mu_freq  (cfg_mu_freq),
    .tap_hold     (tap_hold),
    .tap_we       (tap_we),
    .tap_addr     (tap_addr),
    .tap_wdata    (tap_wdata),
    .theta        (theta),
    .phase_read   (phase_read),
    .freq_read    (freq_read)
  );

  // ----------------------------------------------------------------
  // Tap update
  // ----------------------------------------------------------------

  tile_back_rotate u_back_rotate (
    .clk     (clk),
    .cosine  (cosine),
    .sine    (sine),
    .error_i (error_i),
    .error_q (error_q),
    .eb_i    (eb_i),
    .eb_q    (eb_q)
  );

  tile_gradient u_gradient (
    .clk           (clk),
    .rst_n         (rst_n),
    .window        (window),
    .active        (active),
    .decided_group (decided_group),
    .eb_i          (eb_i),
    .eb_q          (eb_q),
    .cfg_mu_tap    (cfg_mu_tap),
    .delta         (delta),
    .delta_round   (delta_round),
    .update        (update),
    .update_group  (update_group)
  );

  tile_tap_bank u_tap_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .delta        (delta),
    .delta_round  (delta_round),
    .update       (update),
    .update_group (update_group),
    .cfg_adapt    (cfg_adapt),
    .tap_hold     (tap_hold),
    .tap_we       (tap_we),
    .tap_addr     (tap_addr),
    .tap_wdata    (tap_wdata),
    .phase_read   (phase_read),
    .freq_read    (freq_read),
    .coefficients (coefficients),
    .tap_rdata    (tap_rdata)
  );

  // ----------------------------------------------------------------
  // Loop checks
  // ----------------------------------------------------------------

  // Tap loop. Coefficients change only by a write two cycles before, or
  // by the update of a symbol that entered the window TAP_LOOP cycles
  // before and was decided outside Acquire.
  a_tap_loop: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (coefficients != $past(coefficients))
    |-> $past(tap_we, 2) || $past(symbol_state != ACQUIRE, TAP_LOOP - (STAGE_SOFT - STAGE_WINDOW)));

  // The marker reaches the decision with its symbol
  a_mark_stage: assert property (@(posedge clk) disable iff (!rst_n)
    mark_delay[MARK_DEPTH-1] |-> $past(window_mark, STAGE_SOFT - STAGE_WINDOW));

  // An update is written for the group decided with its symbol
  a_update_stage: assert property (@(posedge clk) disable iff (!rst_n)
    update |-> $past(active, STAGE_TAP - 1 - STAGE_DECIDED)
               && (update_group == $past(decided_group, STAGE_TAP - 1 - STAGE_DECIDED)));

endmodule
