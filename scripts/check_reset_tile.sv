// ----------------------------------------------------------------
// check_reset_tile.sv
// Known outputs of eq_tile after reset
// ----------------------------------------------------------------

module check_reset_tile;

  timeunit 1ns;
  timeprecision 1ps;

  import check_reset_pkg::*;

  localparam real PERIOD_NS     = 0.714;
  localparam int  RESET_CYCLES  = 8;
  localparam int  RUN_CYCLES    = 48;
  localparam int  SETTLE_CYCLES = 8;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [27:0] smp_data;
  logic        smp_mark;
  logic [27:0] xl_din;
  logic [27:0] xl_dout;
  logic [27:0] xr_din;
  logic [27:0] xr_dout;
  logic [3:0]  cfg_tile_id;
  logic        cfg_format;
  logic        cfg_adapt;
  logic [3:0]  cfg_mu_tap;
  logic [3:0]  cfg_mu_phase;
  logic [3:0]  cfg_mu_freq;
  logic [15:0] cfg_train_len;
  logic        tap_hold;
  logic [5:0]  tap_addr;
  logic        tap_we;
  logic [15:0] tap_wdata;
  logic [15:0] tap_rdata;
  logic        tap_restart;
  logic        evt_sym_err;
  logic        evt_sat;
  logic [15:0] sym_soft;
  logic        sym_valid;
  logic        sym_mark;

  eq_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_data      (smp_data),
    .smp_mark      (smp_mark),
    .xl_din        (xl_din),
    .xl_dout       (xl_dout),
    .xr_din        (xr_din),
    .xr_dout       (xr_dout),
    .cfg_tile_id   (cfg_tile_id),
    .cfg_format    (cfg_format),
    .cfg_adapt     (cfg_adapt),
    .cfg_mu_tap    (cfg_mu_tap),
    .cfg_mu_phase  (cfg_mu_phase),
    .cfg_mu_freq   (cfg_mu_freq),
    .cfg_train_len (cfg_train_len),
    .tap_hold      (tap_hold),
    .tap_addr      (tap_addr),
    .tap_we        (tap_we),
    .tap_wdata     (tap_wdata),
    .tap_rdata     (tap_rdata),
    .tap_restart   (tap_restart),
    .evt_sym_err   (evt_sym_err),
    .evt_sat       (evt_sat),
    .sym_soft      (sym_soft),
    .sym_valid     (sym_valid),
    .sym_mark      (sym_mark)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ================================================================
  // Defined inputs
  // ================================================================

  logic [63:0] pattern;

  // Settings as the register file holds them after reset
  assign scan_en       = 1'b0;
  assign test_mode     = 1'b0;
  assign scan_in       = '0;
  assign smp_mark      = 1'b0;
  assign cfg_tile_id   = 4'd3;
  assign cfg_format    = 1'b0;
  assign cfg_adapt     = 1'b1;
  assign cfg_mu_tap    = 4'd3;
  assign cfg_mu_phase  = 4'd5;
  assign cfg_mu_freq   = 4'd8;
  assign cfg_train_len = 16'h0800;
  assign tap_hold      = 1'b0;
  assign tap_addr      = '0;
  assign tap_we        = 1'b0;
  assign tap_wdata     = '0;
  assign tap_restart   = 1'b0;

  assign smp_data = pattern[27:0];
  assign xl_din   = pattern[45:18];
  assign xr_din   = ~pattern[63:36];

  initial begin
    pattern = 64'h0123456789ABCDEF;
  end

  always @(negedge clk) begin
    pattern <= pattern * 64'd6364136223846793005 + 64'd1442695040888963407;
  end

  // ================================================================
  // Output checks
  // ================================================================

  function automatic void check_control(input int cycle);
    expect_known("sym_valid", sym_valid, 1, cycle);
    expect_known("sym_mark", sym_mark, 1, cycle);
    expect_known("evt_sym_err", evt_sym_err, 1, cycle);
    expect_known("evt_sat", evt_sat, 1, cycle);

    // No marker is offered, so the tile stays in Acquire
    expect_zero("sym_valid", sym_valid, 1, cycle);
    expect_zero("sym_mark", sym_mark, 1, cycle);
    expect_zero("evt_sym_err", evt_sym_err, 1, cycle);
  endfunction

  function automatic void check_data(input int cycle);
    expect_known("xl_dout", xl_dout, 28, cycle);
    expect_known("xr_dout", xr_dout, 28, cycle);
    expect_known("tap_rdata", tap_rdata, 16, cycle);
  endfunction

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    rst_n = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    check_control(0);

    rst_n = 1'b1;

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      check_control(cycle);
      if (cycle > RUN_CYCLES - SETTLE_CYCLES) begin
        check_data(cycle);
      end
    end

    // Data qualified by sym_valid, and the ends of the chains, which
    // matter in shift only
    $display("reset check: sym_soft has %0d of 16 bits unknown at cycle %0d (not judged)",
             unknown_bits(sym_soft, 16), RUN_CYCLES);
    $display("reset check: scan_out has %0d of 4 bits unknown at cycle %0d (not judged)",
             unknown_bits(scan_out, 4), RUN_CYCLES);
    summary("eq_tile");
    $finish;
  end

endmodule
