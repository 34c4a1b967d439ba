// ----------------------------------------------------------------
// top_column_ctrl.sv
// Reset, settings and tap access registers of one column
// ----------------------------------------------------------------

module top_column_ctrl
  import top_pkg::*;
(
  input  logic                         clk,
  input  logic                         root_n,
  output logic [1:0]                   tile_rst_n,
  output logic                         deskew_rst_n,
  output logic                         output_rst_n,

  input  logic                         format,
  input  logic                         adapt,
  input  logic [3:0]                   mu_tap,
  input  logic [3:0]                   mu_phase,
  input  logic [3:0]                   mu_freq,
  input  logic [15:0]                  train_len,
  output logic                         cfg_format,
  output logic                         cfg_adapt,
  output logic [3:0]                   cfg_mu_tap,
  output logic [3:0]                   cfg_mu_phase,
  output logic [3:0]                   cfg_mu_freq,
  output logic [15:0]                  cfg_train_len,

  input  logic [TAP_ADDRESS-1:0]       tap_addr,
  input  logic [TAP_BITS-1:0]          tap_wdata,
  input  logic [1:0]                   tap_we,
  input  logic [1:0]                   tap_hold,
  input  logic [1:0]                   tap_restart,
  output logic [TAP_ADDRESS-1:0]       tile_tap_addr,
  output logic [TAP_BITS-1:0]          tile_tap_wdata,
  output logic [1:0]                   tile_tap_we,
  output logic [1:0]                   tile_tap_hold,
  output logic [1:0]                   tile_tap_restart,
  input  logic [1:0][TAP_BITS-1:0]     tile_tap_rdata,
  output logic [TAP_BITS-1:0]          tap_rdata,

  input  logic [1:0]                   tile_sym_err,
  input  logic [1:0]                   tile_sat,
  output logic [1:0]                   sym_err,
  output logic [1:0]                   sat
);

  logic                    column_q;
  logic [1:0]              tile_q;
  logic                    deskew_q;
  logic                    output_q;
  logic                    local_q;

  logic                    format_q;
  logic                    adapt_q;
  logic [3:0]              mu_tap_q;
  logic [3:0]              mu_phase_q;
  logic [3:0]              mu_freq_q;
  logic [15:0]             train_len_q;

  logic [TAP_ADDRESS-1:0]  tap_addr_q;
  logic [TAP_BITS-1:0]     tap_wdata_q;
  logic [1:0]              tap_we_q;
  logic [1:0]              tap_hold_q;
  logic [1:0]              tap_restart_q;
  logic [TAP_BITS-1:0]     tap_rdata_q;

  logic [1:0]              sym_err_q;
  logic [1:0]              sat_q;

  // ----------------------------------------------------------------
  // Reset stages
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    column_q <= root_n;
    tile_q   <= {2{column_q}};
    deskew_q <= column_q;
    output_q <= column_q;
    local_q  <= column_q;
  end

  assign tile_rst_n   = tile_q;
  assign deskew_rst_n = deskew_q;
  assign output_rst_n = output_q;

  // ----------------------------------------------------------------
  // Settings to both tiles
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!local_q) begin
      format_q    <= SETTINGS_RESET.format;
      adapt_q     <= SETTINGS_RESET.adapt;
      mu_tap_q    <= SETTINGS_RESET.mu_tap;
      mu_phase_q  <= SETTINGS_RESET.mu_phase;
      mu_freq_q   <= SETTINGS_RESET.mu_freq;
      train_len_q <= SETTINGS_RESET.train_len;
    end else begin
      format_q    <= format;
      adapt_q     <= adapt;
      mu_tap_q    <= mu_tap;
      mu_phase_q  <= mu_phase;
      mu_freq_q   <= mu_freq;
      train_len_q <= train_len;
    end
  end

  assign cfg_format    = format_q;
  assign cfg_adapt     = adapt_q;
  assign cfg_mu_tap    = mu_tap_q;
  assign cfg_mu_phase  = mu_phase_q;
  assign cfg_mu_freq   = mu_freq_q;
  assign cfg_train_len = train_len_q;

  // ----------------------------------------------------------------
  // Tap access
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!local_q) begin
      tap_addr_q    <= '0;
      tap_wdata_q   <= '0;
      tap_we_q      <= '0;
      tap_hold_q    <= '0;
      tap_restart_q <= '0;
      tap_rdata_q   <= '0;
    end else begin
      tap_addr_q    <= tap_addr;
      tap_wdata_q   <= tap_wdata;
      tap_we_q      <= tap_we;
      tap_hold_q    <= tap_hold;
      tap_restart_q <= tap_restart;
      tap_rdata_q   <= (tap_hold_q[0] ? tile_tap_rdata[0] : '0)
                     | (tap_hold_q[1] ? tile_tap_rdata[1] : '0);
    end
  end

  assign tile_tap_addr    = tap_addr_q;
  assign tile_tap_wdata   = tap_wdata_q;
  assign tile_tap_we      = tap_we_q;
  assign tile_tap_hold    = tap_hold_q;
  assign tile_tap_restart = tap_restart_q;

  // Only the held tile drives its word, and the store ORs the columns
  assign tap_rdata = tap_rdata_q;

  // ----------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!local_q) begin
      sym_err_q <= '0;
      sat_q     <= '0;
    end else begin
      sym_err_q <= tile_sym_err;
      sat_q     <= tile_sat;
    end
  end

  assign sym_err = sym_err_q;
  assign sat     = sat_q;

endmodule
