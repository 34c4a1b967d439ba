// ----------------------------------------------------------------
// tile_phase_loop.sv
// Phase detector, phase and frequency registers
// ----------------------------------------------------------------

module tile_phase_loop
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 active,
  input  level_t               level_i,
  input  level_t               level_q,
  input  soft_t                soft_i,
  input  soft_t                soft_q,
  input  logic [MU_BITS-1:0]   cfg_mu_phase,
  input  logic [MU_BITS-1:0]   cfg_mu_freq,
  input  logic                 tap_hold,
  input  logic                 tap_we,
  input  logic [ADDR_BITS-1:0] tap_addr,
  input  logic [TAP_BITS-1:0]  tap_wdata,
  output phase_t               theta,
  output logic [TAP_BITS-1:0]  phase_read,
  output logic [TAP_BITS-1:0]  freq_read
);

  typedef logic signed [DETECTOR_BITS-5:0] coarse_t;
  typedef logic signed [DETECTOR_BITS:0]   shift_t;
  typedef logic signed [FREQ_BITS:0]       freq_sum_t;

  localparam freq_sum_t FREQ_MAX = freq_sum_t'(2 ** (FREQ_BITS - 1) - 1);
  localparam freq_sum_t FREQ_MIN = -freq_sum_t'(2 ** (FREQ_BITS - 1));

  coarse_t        coarse_detector;
  detector_t      detector;
  // verilator lint_off UNUSEDSIGNAL
  shift_t         phase_shift;
  // verilator lint_on UNUSEDSIGNAL
  shift_t         freq_shift;
  phase_t         phase_step;
  logic           phase_round;
  detector_t      freq_step;
  logic           freq_round;
  phase_t         theta_next;
  freq_t          freq_shifted;
  freq_sum_t      freq_sum;
  freq_t          freq_next;
  freq_t          freq;
  logic           hold_delay;
  phase_t         phase_capture;
  freq_t          freq_capture;

  // ----------------------------------------------------------------
  // Detector and step sizes
  // ----------------------------------------------------------------

  // pd = soft_q * d_i - soft_i * d_q, with d in steps of 16. It is 0
  // while the tile waits for a marker.
  assign coarse_detector = coarse_t'(soft_q) * coarse_t'(level_i) - coarse_t'(soft_i) * coarse_t'(level_q);
  assign detector        = active ? {coarse_detector, 4'b0000} : '0;

  // rnd(pd, mu) is pd >>> mu plus bit mu-1 of pd, which is the bit
  // shifted out last. One shift of {pd, 0} gives both, for mu = 0 too.
  assign phase_shift = shift_t'({detector, 1'b0}) >>> cfg_mu_phase;
  assign freq_shift  = shift_t'({detector, 1'b0}) >>> cfg_mu_freq;

  // The steps are reset too, because theta and f add them up and would
  // keep an unknown value from before a reset of a single cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_step  <= '0;
      phase_round <= 1'b0;
      freq_step   <= '0;
      freq_round  <= 1'b0;
    end else begin
      phase_step  <= phase_shift[PHASE_BITS:1];
      phase_round <= phase_shift[0];
      freq_step   <= freq_shift[DETECTOR_BITS:1];
      freq_round  <= freq_shift[0];
    end
  end

  // ----------------------------------------------------------------
  // Phase and frequency
  // ----------------------------------------------------------------

  // theta + rnd(f, 6) + rnd(pd, mu_phase), modulo 4096. Shifts are
  // taken at full width and single bits are widened by concatenation,
  // because casts around them were read differently by the tools.
  assign freq_shifted = freq >>> 6;
  assign theta_next   = theta
                      + freq_shifted[PHASE_BITS-1:0]
                      + {{(PHASE_BITS - 1){1'b0}}, freq[5]}
                      + phase_step
                      + {{(PHASE_BITS - 1){1'b0}}, phase_round};

  assign freq_sum = freq_sum_t'(freq) + freq_sum_t'(freq_step) + freq_sum_t'({{FREQ_BITS{1'b0}}, freq_round});

  always_comb begin
    if (freq_sum > FREQ_MAX) begin
      freq_next = freq_t'(FREQ_MAX);
    end else if (freq_sum < FREQ_MIN) begin
      freq_next = freq_t'(FREQ_MIN);
    end else begin
      freq_next = freq_t'(freq_sum);
    end
  end

  // A tap write to the phase or frequency wins over the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      theta <= '0;
    end else if (tap_we && tap_addr == ADDR_BITS'(ADDR_PHASE)) begin
      theta <= tap_wdata[PHASE_BITS-1:0];
    end else begin
      theta <= theta_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freq <= '0;
    end else if (tap_we && tap_addr == ADDR_BITS'(ADDR_FREQ)) begin
      freq <= tap_wdata;
    end else begin
      freq <= freq_next;
    end
  end

  // ----------------------------------------------------------------
  // Capture in the first held cycle
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_delay    <= 1'b0;
      phase_capture <= '0;
      freq_capture  <= '0;
    end else begin
      hold_delay <= tap_hold;
      if (tap_hold && !hold_delay) begin
        phase_capture <= theta;
        freq_capture  <= freq;
      end
    end
  end

  // The first held cycle reads the live value, which is the one captured
  assign phase_read = hold_delay ? TAP_BITS'(phase_capture) : TAP_BITS'(theta);
  assign freq_read  = hold_delay ? freq_capture : freq;

  // ----------------------------------------------------------------
  // Loop checks
  // ----------------------------------------------------------------

  // Phase loop. The phase leaves its free turn at f only for a symbol
  // decided outside Acquire, which the table reads PHASE_LOOP cycles
  // after its own lookup.
  a_phase_loop: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && !$past(tap_we && tap_addr == ADDR_BITS'(ADDR_PHASE))
    && (theta != $past(theta + phase_t'(freq >>> 6) + phase_t'(freq[5])))
    |-> $past(active, PHASE_LOOP - (STAGE_DECIDED - (STAGE_TRIG - 1))));

  // The frequency moves only with the detector
  a_freq_step: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && !$past(tap_we && tap_addr == ADDR_BITS'(ADDR_FREQ)) && (freq != $past(freq))
    |-> $past(active, STAGE_PHASE - STAGE_DECIDED));

endmodule
