// ----------------------------------------------------------------
// tile_tap_bank.sv
// Tap registers, their updates and tap access
// ----------------------------------------------------------------

module tile_tap_bank
  import eq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic [UNITS-1:0][GRADIENT_BITS-1:0]  delta,
  input  logic [UNITS-1:0]                     delta_round,
  input  logic                                 update,
  input  logic [1:0]                           update_group,
  input  logic                                 cfg_adapt,
  input  logic                                 tap_hold,
  input  logic                                 tap_we,
  input  logic [ADDR_BITS-1:0]                 tap_addr,
  input  logic [TAP_BITS-1:0]                  tap_wdata,
  input  logic [TAP_BITS-1:0]                  phase_read,
  input  logic [TAP_BITS-1:0]                  freq_read,
  output logic [TAP_COUNT-1:0][COEFF_BITS-1:0] coefficients,
  output logic [TAP_BITS-1:0]                  tap_rdata
);

  localparam int INDEX_BITS = (TAP_COUNT > 32) ? 6 : 5;

  typedef logic signed [TAP_BITS:0] sum_t;

  localparam sum_t TAP_MAX = sum_t'(2 ** (TAP_BITS - 1) - 1);
  localparam sum_t TAP_MIN = -sum_t'(2 ** (TAP_BITS - 1));

  tap_t               taps [TAP_COUNT];
  tap_t [UNITS-1:0]   current;
  sum_t [UNITS-1:0]   sum;
  tap_t [UNITS-1:0]   updated;
  logic               update_enable;
  logic               write_taps;
  logic [GROUPS-1:0]  group_update;
  logic [GROUPS-1:0]  group_write;
  logic [GROUPS-1:0]  tap_enable;
  logic [GROUPS-1:0]  tap_clock;
  logic [GROUPS-1:0]  coeff_load;
  logic [GROUPS-1:0]  coeff_enable;
  logic [GROUPS-1:0]  coeff_clock;

  // ----------------------------------------------------------------
  // Group enables
  // ----------------------------------------------------------------

  assign update_enable = update && cfg_adapt && !tap_hold;
  assign write_taps    = tap_we && (tap_addr < ADDR_BITS'(TAP_COUNT));

  // The gates stay open in reset, because the registers behind them
  // take the reset synchronously
  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    assign group_update[g] = update_enable && (update_group == 2'(g));
    assign group_write[g]  = write_taps && (tap_addr[1:0] == 2'(g));
    assign tap_enable[g]   = !rst_n || group_update[g] || group_write[g];

    clock_gate u_tap_gate (
      .clk       (clk),
      .enable    (tap_enable[g]),
      .test_mode (test_mode),
      .gclk      (tap_clock[g])
    );

    // Coefficients follow their taps one cycle later
    assign coeff_enable[g] = !rst_n || coeff_load[g];

    clock_gate u_coeff_gate (
      .clk       (clk),
      .enable    (coeff_enable[g]),
      .test_mode (test_mode),
      .gclk      (coeff_clock[g])
    );
  end

  always_ff @(posedge clk) begin
    coeff_load <= tap_enable;
  end

  // A held tile takes writes only
  a_hold: assert property (@(posedge clk) disable iff (!rst_n)
    tap_hold |-> (group_update == '0));

  // ----------------------------------------------------------------
  // Saturating add, one unit for taps 4u to 4u+3
  // ----------------------------------------------------------------

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      current[u] = taps[GROUPS*u + int'(update_group)];
      sum[u]     = sum_t'(current[u]) + sum_t'(signed'(delta[u])) + sum_t'(delta_round[u]);
      if (sum[u] > TAP_MAX) begin
        updated[u] = tap_t'(TAP_MAX);
      end else if (sum[u] < TAP_MIN) begin
        updated[u] = tap_t'(TAP_MIN);
      end else begin
        updated[u] = tap_t'(sum[u]);
      end
    end
  end

  // ----------------------------------------------------------------
  // Taps and coefficients
  // ----------------------------------------------------------------

  for (genvar i = 0; i < TAP_COUNT; i++) begin : g_tap
    localparam int UNIT  = i / GROUPS;
    localparam int GROUP = i % GROUPS;

    tap_t   tap;
    coeff_t coefficient;

    // A write wins over an update of the same tap
    always_ff @(posedge tap_clock[GROUP]) begin
      if (!rst_n) begin
        tap <= tap_reset_value(i);
      end else if (tap_we && tap_addr == ADDR_BITS'(i)) begin
        tap <= tap_wdata;
      end else if (group_update[GROUP]) begin
        tap <= updated[UNIT];
      end
    end

    always_ff @(posedge coeff_clock[GROUP]) begin
      if (!rst_n) begin
        coefficient <= tap_coefficient(tap_reset_value(i));
      end else begin
        coefficient <= tap_coefficient(tap);
      end
    end

    assign taps[i]         = tap;
    assign coefficients[i] = coefficient;

    // The filter uses a tap one cycle after it is written, the last
    // cycle of the tap loop
    a_coefficient_stage: assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n) |-> (coefficients[i] == tap_coefficient($past(taps[i]))));
  end

  // ----------------------------------------------------------------
  // Read, one cycle after the address
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_rdata <= '0;
    end else if (tap_addr < ADDR_BITS'(TAP_COUNT)) begin
      tap_rdata <= taps[tap_addr[INDEX_BITS-1:0]];
    end else if (tap_addr == ADDR_BITS'(ADDR_PHASE)) begin
      tap_rdata <= phase_read;
    end else if (tap_addr == ADDR_BITS'(ADDR_FREQ)) begin
      tap_rdata <= freq_read;
    end else begin
      tap_rdata <= '0;
    end
  end

endmodule
