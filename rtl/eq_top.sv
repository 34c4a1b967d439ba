// ----------------------------------------------------------------
// eq_top.sv
// Sneezeweed-EQ macro, sixteen tiles and control top
// ----------------------------------------------------------------

module eq_top
  import top_pkg::*;
(
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   rst_n,
  input  logic                   s_axi_aresetn,

  input  logic [447:0]           smp_data,
  input  logic [7:0]             smp_mark,
  input  logic                   smp_sync,

  output logic [255:0]           sym_soft,
  output logic [15:0]            sym_valid,
  output logic [15:0]            sym_mark,

  input  logic [55:0]            xl_din,
  output logic [55:0]            xl_dout,
  input  logic [55:0]            xr_din,
  output logic [55:0]            xr_dout,

  input  logic [11:0]            s_axi_awaddr,
  input  logic [2:0]             s_axi_awprot,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic [2:0]             s_axi_arprot,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic                                column_root_n;
  logic                                sync_rst_n;
  logic                                access_rst_n;
  logic                                store_rst_n;
  logic                                counter_rst_n;
  logic                                shadow_rst_n;
  logic                                aclk_rst_n;
  logic [COLUMNS-1:0]                  deskew_rst_n;
  logic [COLUMNS-1:0]                  output_rst_n;

  // Samples
  logic                                smp_sync_q;
  logic [COLUMNS-1:0][WORD_BITS-1:0]   deskewed;
  logic [COLUMNS-1:0]                  deskewed_mark;
  logic [COLUMNS-1:0][DELAY_BITS-1:0]  active_delay;
  logic [COLUMNS-1:0]                  deskew_early;
  logic [COLUMNS-1:0]                  deskew_late;

  // Settings
  settings_t                           file;
  settings_t                           shadow;
  logic                                regfile_write;
  logic [11:0]                         regfile_address;
  logic [31:0]                         regfile_data;
  logic [3:0]                          regfile_strobe;

  // Accesses across the clocks
  logic                                request;
  logic                                request_write;
  logic [11:0]                         request_address;
  logic [31:0]                         request_wdata;
  logic [3:0]                          request_wstrb;
  logic                                response_ready;
  logic                                response_error;
  logic [31:0]                         response_rdata;
  logic                                clk_pending;

  // Commands and status
  logic                                apply;
  logic                                retrain;
  logic                                snapshot;
  logic                                restart;
  logic                                store_busy;
  logic [TILES-1:0]                    refused;
  logic                                counter_clear;
  logic [4:0]                          counter_index;
  logic [31:0]                         counter_value;

  // Tap store
  logic                                store_request;
  logic                                store_write;
  logic [STORE_ADDRESS-1:0]            store_word;
  logic [STORE_WORD_BITS-1:0]          store_wdata;
  logic                                store_done;
  logic [STORE_WORD_BITS-1:0]          store_rdata;
  logic [TAP_ADDRESS-1:0]              tap_addr;
  logic [TAP_BITS-1:0]                 tap_wdata;
  logic [TILES-1:0]                    tap_we;
  logic [TILES-1:0]                    tap_hold;
  logic [TILES-1:0]                    tap_restart;
  logic [COLUMNS-1:0][TAP_BITS-1:0]    column_rdata;
  logic [TILES-1:0]                    sym_err_event;
  logic [TILES-1:0]                    sat_event;

  // Column settings to the tiles
  logic [COLUMNS-1:0]                  cfg_format;
  logic [COLUMNS-1:0]                  cfg_adapt;
  logic [COLUMNS-1:0][3:0]             cfg_mu_tap;
  logic [COLUMNS-1:0][3:0]             cfg_mu_phase;
  logic [COLUMNS-1:0][3:0]             cfg_mu_freq;
  logic [COLUMNS-1:0][15:0]            cfg_train_len;
  logic [COLUMNS-1:0][TAP_ADDRESS-1:0] tile_tap_addr;
  logic [COLUMNS-1:0][TAP_BITS-1:0]    tile_tap_wdata;

  // Tile pins, indexed x0 to x7 then y0 to y7
  logic [TILES-1:0]                    tile_rst_n;
  logic [TILES-1:0][3:0]               tile_scan_in;
  logic [TILES-1:0][3:0]               tile_scan_out;
  logic [TILES-1:0][HALF_BITS-1:0]     tile_smp_data;
  logic [TILES-1:0]                    tile_smp_mark;
  logic [TILES-1:0][HALF_BITS-1:0]     tile_xl_din;
  logic [TILES-1:0][HALF_BITS-1:0]     tile_xl_dout;
  logic [TILES-1:0][HALF_BITS-1:0]     tile_xr_din;
  logic [TILES-1:0][HALF_BITS-1:0]     tile_xr_dout;
  logic [TILES-1:0]                    tile_tap_hold;
  logic [TILES-1:0]                    tile_tap_we;
  logic [TILES-1:0]                    tile_tap_restart;
  logic [TILES-1:0][TAP_BITS-1:0]      tile_tap_rdata;
  logic [TILES-1:0]                    tile_sym_err;
  logic [TILES-1:0]                    tile_sat;
  logic [TILES-1:0][15:0]              tile_sym_soft;
  logic [TILES-1:0]                    tile_sym_valid;
  logic [TILES-1:0]                    tile_sym_mark;

  logic                                unused_inputs;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  top_reset_tree u_reset (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .test_mode     (test_mode),
    .column_root_n (column_root_n),
    .sync_rst_n    (sync_rst_n),
    .access_rst_n  (access_rst_n),
    .store_rst_n   (store_rst_n),
    .counter_rst_n (counter_rst_n),
    .shadow_rst_n  (shadow_rst_n),
    .aclk_rst_n    (aclk_rst_n)
  );

  // ----------------------------------------------------------------
  // Columns
  // ----------------------------------------------------------------

  // Chip-wide marker pin register
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      smp_sync_q <= 1'b0;
    end else begin
      smp_sync_q <= smp_sync;
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column

    top_column_ctrl u_control (
      .clk              (clk),
      .root_n           (column_root_n),
      .tile_rst_n       ({tile_rst_n[COLUMNS + c], tile_rst_n[c]}),
      .deskew_rst_n     (deskew_rst_n[c]),
      .output_rst_n     (output_rst_n[c]),
      .format           (shadow.format),
      .adapt            (shadow.adapt),
      .mu_tap           (shadow.mu_tap),
      .mu_phase         (shadow.mu_phase),
      .mu_freq          (shadow.mu_freq),
      .train_len        (shadow.train_len),
      .cfg_format       (cfg_format[c]),
      .cfg_adapt        (cfg_adapt[c]),
      .cfg_mu_tap       (cfg_mu_tap[c]),
      .cfg_mu_phase     (cfg_mu_phase[c]),
      .cfg_mu_freq      (cfg_mu_freq[c]),
      .cfg_train_len    (cfg_train_len[c]),
      .tap_addr         (tap_addr),
      .tap_wdata        (tap_wdata),
      .tap_we           ({tap_we[COLUMNS + c], tap_we[c]}),
      .tap_hold         ({tap_hold[COLUMNS + c], tap_hold[c]}),
      .tap_restart      ({tap_restart[COLUMNS + c], tap_restart[c]}),
      .tile_tap_addr    (tile_tap_addr[c]),
      .tile_tap_wdata   (tile_tap_wdata[c]),
      .tile_tap_we      ({tile_tap_we[COLUMNS + c], tile_tap_we[c]}),
      .tile_tap_hold    ({tile_tap_hold[COLUMNS + c], tile_tap_hold[c]}),
      .tile_tap_restart ({tile_tap_restart[COLUMNS + c], tile_tap_restart[c]}),
      .tile_tap_rdata   ({tile_tap_rdata[COLUMNS + c], tile_tap_rdata[c]}),
      .tap_rdata        (column_rdata[c]),
      .tile_sym_err     ({tile_sym_err[COLUMNS + c], tile_sym_err[c]}),
      .tile_sat         ({tile_sat[COLUMNS + c], tile_sat[c]}),
      .sym_err          ({sym_err_event[COLUMNS + c], sym_err_event[c]}),
      .sat              ({sat_event[COLUMNS + c], sat_event[c]})
    );

    top_deskew u_deskew (
      .clk             (clk),
      .rst_n           (deskew_rst_n[c]),
      .pin_data        (smp_data[WORD_BITS*c +: WORD_BITS]),
      .pin_mark        (smp_mark[c]),
      .sync            (smp_sync_q),
      .override_enable (shadow.deskew_override[c]),
      .override_delay  (shadow.deskew_delay[c]),
      .word            (deskewed[c]),
      .word_mark       (deskewed_mark[c]),
      .active_delay    (active_delay[c]),
      .early           (deskew_early[c]),
      .late            (deskew_late[c])
    );

    top_sample_dist u_dist (
      .clk       (clk),
      .rst_n     (output_rst_n[c]),
      .word      (deskewed[c]),
      .word_mark (deskewed_mark[c]),
      .x_data    (tile_smp_data[c]),
      .x_mark    (tile_smp_mark[c]),
      .y_data    (tile_smp_data[COLUMNS + c]),
      .y_mark    (tile_smp_mark[COLUMNS + c])
    );

    top_symbol_out u_symbol (
      .clk         (clk),
      .rst_n       (output_rst_n[c]),
      .x_soft      (tile_sym_soft[c]),
      .x_valid     (tile_sym_valid[c]),
      .x_mark      (tile_sym_mark[c]),
      .y_soft      (tile_sym_soft[COLUMNS + c]),
      .y_valid     (tile_sym_valid[COLUMNS + c]),
      .y_mark      (tile_sym_mark[COLUMNS + c]),
      .x_soft_out  (sym_soft[16*c +: 16]),
      .x_valid_out (sym_valid[c]),
      .x_mark_out  (sym_mark[c]),
      .y_soft_out  (sym_soft[16*(COLUMNS + c) +: 16]),
      .y_valid_out (sym_valid[COLUMNS + c]),
      .y_mark_out  (sym_mark[COLUMNS + c])
    );

  end

  // ----------------------------------------------------------------
  // Exchange and scan
  // ----------------------------------------------------------------

  // The edge tiles connect straight to the macro's exchange pins
  for (genvar c = 0; c < COLUMNS; c++) begin : g_link
    for (genvar r = 0; r < 2; r++) begin : g_row
      localparam int T = COLUMNS * r + c;

      if (c == 0) begin : g_left_edge
        assign tile_xl_din[T]                    = xl_din[HALF_BITS*r +: HALF_BITS];
        assign xl_dout[HALF_BITS*r +: HALF_BITS] = tile_xl_dout[T];
      end else begin : g_left
        assign tile_xl_din[T] = tile_xr_dout[T - 1];
      end

      if (c == COLUMNS - 1) begin : g_right_edge
        assign tile_xr_din[T]                    = xr_din[HALF_BITS*r +: HALF_BITS];
        assign xr_dout[HALF_BITS*r +: HALF_BITS] = tile_xr_dout[T];
      end else begin : g_right
        assign tile_xr_din[T] = tile_xl_dout[T + 1];
      end
    end

    // Chain 4c+k runs through x<c> and then y<c>
    assign tile_scan_in[c]           = scan_in[4*c +: 4];
    assign tile_scan_in[COLUMNS + c] = tile_scan_out[c];
    assign scan_out[4*c +: 4]        = tile_scan_out[COLUMNS + c];
  end

  // The top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:4*COLUMNS] = '0;

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, scan_in[SCAN_CHAINS-1:4*COLUMNS]};

  // ----------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------

  eq_tile u_tile_x0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[0]),
    .scan_out      (tile_scan_out[0]),
    .smp_data      (tile_smp_data[0]),
    .smp_mark      (tile_smp_mark[0]),
    .xl_din        (tile_xl_din[0]),
    .xl_dout       (tile_xl_dout[0]),
    .xr_din        (tile_xr_din[0]),
    .xr_dout       (tile_xr_dout[0]),
    .cfg_tile_id   (4'd0),
    .cfg_format    (cfg_format[0]),
    .cfg_adapt     (cfg_adapt[0]),
    .cfg_mu_tap    (cfg_mu_tap[0]),
    .cfg_mu_phase  (cfg_mu_phase[0]),
    .cfg_mu_freq   (cfg_mu_freq[0]),
    .cfg_train_len (cfg_train_len[0]),
    .tap_hold      (tile_tap_hold[0]),
    .tap_addr      (tile_tap_addr[0]),
    .tap_we        (tile_tap_we[0]),
    .tap_wdata     (tile_tap_wdata[0]),
    .tap_rdata     (tile_tap_rdata[0]),
    .tap_restart   (tile_tap_restart[0]),
    .evt_sym_err   (tile_sym_err[0]),
    .evt_sat       (tile_sat[0]),
    .sym_soft      (tile_sym_soft[0]),
    .sym_valid     (tile_sym_valid[0]),
    .sym_mark      (tile_sym_mark[0])
  );

  eq_tile u_tile_x1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[1]),
    .scan_out      (tile_scan_out[1]),
    .smp_data      (tile_smp_data[1]),
    .smp_mark      (tile_smp_mark[1]),
    .xl_din        (tile_xl_din[1]),
    .xl_dout       (tile_xl_dout[1]),
    .xr_din        (tile_xr_din[1]),
    .xr_dout       (tile_xr_dout[1]),
    .cfg_tile_id   (4'd1),
    .cfg_format    (cfg_format[1]),
    .cfg_adapt     (cfg_adapt[1]),
    .cfg_mu_tap    (cfg_mu_tap[1]),
    .cfg_mu_phase  (cfg_mu_phase[1]),
    .cfg_mu_freq   (cfg_mu_freq[1]),
    .cfg_train_len (cfg_train_len[1]),
    .tap_hold      (tile_tap_hold[1]),
    .tap_addr      (tile_tap_addr[1]),
    .tap_we        (tile_tap_we[1]),
    .tap_wdata     (tile_tap_wdata[1]),
    .tap_rdata     (tile_tap_rdata[1]),
    .tap_restart   (tile_tap_restart[1]),
    .evt_sym_err   (tile_sym_err[1]),
    .evt_sat       (tile_sat[1]),
    .sym_soft      (tile_sym_soft[1]),
    .sym_valid     (tile_sym_valid[1]),
    .sym_mark      (tile_sym_mark[1])
  );

  eq_tile u_tile_x2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[2]),
    .scan_out      (tile_scan_out[2]),
    .smp_data      (tile_smp_data[2]),
    .smp_mark      (tile_smp_mark[2]),
    .xl_din        (tile_xl_din[2]),
    .xl_dout       (tile_xl_dout[2]),
    .xr_din        (tile_xr_din[2]),
    .xr_dout       (tile_xr_dout[2]),
    .cfg_tile_id   (4'd2),
    .cfg_format    (cfg_format[2]),
    .cfg_adapt     (cfg_adapt[2]),
    .cfg_mu_tap    (cfg_mu_tap[2]),
    .cfg_mu_phase  (cfg_mu_phase[2]),
    .cfg_mu_freq   (cfg_mu_freq[2]),
    .cfg_train_len (cfg_train_len[2]),
    .tap_hold      (tile_tap_hold[2]),
    .tap_addr      (tile_tap_addr[2]),
    .tap_we        (tile_tap_we[2]),
    .tap_wdata     (tile_tap_wdata[2]),
    .tap_rdata     (tile_tap_rdata[2]),
    .tap_restart   (tile_tap_restart[2]),
    .evt_sym_err   (tile_sym_err[2]),
    .evt_sat       (tile_sat[2]),
    .sym_soft      (tile_sym_soft[2]),
    .sym_valid     (tile_sym_valid[2]),
    .sym_mark      (tile_sym_mark[2])
  );

  eq_tile u_tile_x3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[3]),
    .scan_out      (tile_scan_out[3]),
    .smp_data      (tile_smp_data[3]),
    .smp_mark      (tile_smp_mark[3]),
    .xl_din        (tile_xl_din[3]),
    .xl_dout       (tile_xl_dout[3]),
    .xr_din        (tile_xr_din[3]),
    .xr_dout       (tile_xr_dout[3]),
    .cfg_tile_id   (4'd3),
    .cfg_format    (cfg_format[3]),
    .cfg_adapt     (cfg_adapt[3]),
    .cfg_mu_tap    (cfg_mu_tap[3]),
    .cfg_mu_phase  (cfg_mu_phase[3]),
    .cfg_mu_freq   (cfg_mu_freq[3]),
    .cfg_train_len (cfg_train_len[3]),
    .tap_hold      (tile_tap_hold[3]),
    .tap_addr      (tile_tap_addr[3]),
    .tap_we        (tile_tap_we[3]),
    .tap_wdata     (tile_tap_wdata[3]),
    .tap_rdata     (tile_tap_rdata[3]),
    .tap_restart   (tile_tap_restart[3]),
    .evt_sym_err   (tile_sym_err[3]),
    .evt_sat       (tile_sat[3]),
    .sym_soft      (tile_sym_soft[3]),
    .sym_valid     (tile_sym_valid[3]),
    .sym_mark      (tile_sym_mark[3])
  );

  eq_tile u_tile_x4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[4]),
    .scan_out      (tile_scan_out[4]),
    .smp_data      (tile_smp_data[4]),
    .smp_mark      (tile_smp_mark[4]),
    .xl_din        (tile_xl_din[4]),
    .xl_dout       (tile_xl_dout[4]),
    .xr_din        (tile_xr_din[4]),
    .xr_dout       (tile_xr_dout[4]),
    .cfg_tile_id   (4'd4),
    .cfg_format    (cfg_format[4]),
    .cfg_adapt     (cfg_adapt[4]),
    .cfg_mu_tap    (cfg_mu_tap[4]),
    .cfg_mu_phase  (cfg_mu_phase[4]),
    .cfg_mu_freq   (cfg_mu_freq[4]),
    .cfg_train_len (cfg_train_len[4]),
    .tap_hold      (tile_tap_hold[4]),
    .tap_addr      (tile_tap_addr[4]),
    .tap_we        (tile_tap_we[4]),
    .tap_wdata     (tile_tap_wdata[4]),
    .tap_rdata     (tile_tap_rdata[4]),
    .tap_restart   (tile_tap_restart[4]),
    .evt_sym_err   (tile_sym_err[4]),
    .evt_sat       (tile_sat[4]),
    .sym_soft      (tile_sym_soft[4]),
    .sym_valid     (tile_sym_valid[4]),
    .sym_mark      (tile_sym_mark[4])
  );

  eq_tile u_tile_x5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[5]),
    .scan_out      (tile_scan_out[5]),
    .smp_data      (tile_smp_data[5]),
    .smp_mark      (tile_smp_mark[5]),
    .xl_din        (tile_xl_din[5]),
    .xl_dout       (tile_xl_dout[5]),
    .xr_din        (tile_xr_din[5]),
    .xr_dout       (tile_xr_dout[5]),
    .cfg_tile_id   (4'd5),
    .cfg_format    (cfg_format[5]),
    .cfg_adapt     (cfg_adapt[5]),
    .cfg_mu_tap    (cfg_mu_tap[5]),
    .cfg_mu_phase  (cfg_mu_phase[5]),
    .cfg_mu_freq   (cfg_mu_freq[5]),
    .cfg_train_len (cfg_train_len[5]),
    .tap_hold      (tile_tap_hold[5]),
    .tap_addr      (tile_tap_addr[5]),
    .tap_we        (tile_tap_we[5]),
    .tap_wdata     (tile_tap_wdata[5]),
    .tap_rdata     (tile_tap_rdata[5]),
    .tap_restart   (tile_tap_restart[5]),
    .evt_sym_err   (tile_sym_err[5]),
    .evt_sat       (tile_sat[5]),
    .sym_soft      (tile_sym_soft[5]),
    .sym_valid     (tile_sym_valid[5]),
    .sym_mark      (tile_sym_mark[5])
  );

  eq_tile u_tile_x6 (
    .clk           (clk),
    .rst_n         (tile_rst_n[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[6]),
    .scan_out      (tile_scan_out[6]),
    .smp_data      (tile_smp_data[6]),
    .smp_mark      (tile_smp_mark[6]),
    .xl_din        (tile_xl_din[6]),
    .xl_dout       (tile_xl_dout[6]),
    .xr_din        (tile_xr_din[6]),
    .xr_dout       (tile_xr_dout[6]),
    .cfg_tile_id   (4'd6),
    .cfg_format    (cfg_format[6]),
    .cfg_adapt     (cfg_adapt[6]),
    .cfg_mu_tap    (cfg_mu_tap[6]),
    .cfg_mu_phase  (cfg_mu_phase[6]),
    .cfg_mu_freq   (cfg_mu_freq[6]),
    .cfg_train_len (cfg_train_len[6]),
    .tap_hold      (tile_tap_hold[6]),
    .tap_addr      (tile_tap_addr[6]),
    .tap_we        (tile_tap_we[6]),
    .tap_wdata     (tile_tap_wdata[6]),
    .tap_rdata     (tile_tap_rdata[6]),
    .tap_restart   (tile_tap_restart[6]),
    .evt_sym_err   (tile_sym_err[6]),
    .evt_sat       (tile_sat[6]),
    .sym_soft      (tile_sym_soft[6]),
    .sym_valid     (tile_sym_valid[6]),
    .sym_mark      (tile_sym_mark[6])
  );

  eq_tile u_tile_x7 (
    .clk           (clk),
    .rst_n         (tile_rst_n[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[7]),
    .scan_out      (tile_scan_out[7]),
    .smp_data      (tile_smp_data[7]),
    .smp_mark      (tile_smp_mark[7]),
    .xl_din        (tile_xl_din[7]),
    .xl_dout       (tile_xl_dout[7]),
    .xr_din        (tile_xr_din[7]),
    .xr_dout       (tile_xr_dout[7]),
    .cfg_tile_id   (4'd7),
    .cfg_format    (cfg_format[7]),
    .cfg_adapt     (cfg_adapt[7]),
    .cfg_mu_tap    (cfg_mu_tap[7]),
    .cfg_mu_phase  (cfg_mu_phase[7]),
    .cfg_mu_freq   (cfg_mu_freq[7]),
    .cfg_train_len (cfg_train_len[7]),
    .tap_hold      (tile_tap_hold[7]),
    .tap_addr      (tile_tap_addr[7]),
    .tap_we        (tile_tap_we[7]),
    .tap_wdata     (tile_tap_wdata[7]),
    .tap_rdata     (tile_tap_rdata[7]),
    .tap_restart   (tile_tap_restart[7]),
    .evt_sym_err   (tile_sym_err[7]),
    .evt_sat       (tile_sat[7]),
    .sym_soft      (tile_sym_soft[7]),
    .sym_valid     (tile_sym_valid[7]),
    .sym_mark      (tile_sym_mark[7])
  );

  eq_tile u_tile_y0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[8]),
    .scan_out      (tile_scan_out[8]),
    .smp_data      (tile_smp_data[8]),
    .smp_mark      (tile_smp_mark[8]),
    .xl_din        (tile_xl_din[8]),
    .xl_dout       (tile_xl_dout[8]),
    .xr_din        (tile_xr_din[8]),
    .xr_dout       (tile_xr_dout[8]),
    .cfg_tile_id   (4'd8),
    .cfg_format    (cfg_format[0]),
    .cfg_adapt     (cfg_adapt[0]),
    .cfg_mu_tap    (cfg_mu_tap[0]),
    .cfg_mu_phase  (cfg_mu_phase[0]),
    .cfg_mu_freq   (cfg_mu_freq[0]),
    .cfg_train_len (cfg_train_len[0]),
    .tap_hold      (tile_tap_hold[8]),
    .tap_addr      (tile_tap_addr[0]),
    .tap_we        (tile_tap_we[8]),
    .tap_wdata     (tile_tap_wdata[0]),
    .tap_rdata     (tile_tap_rdata[8]),
    .tap_restart   (tile_tap_restart[8]),
    .evt_sym_err   (tile_sym_err[8]),
    .evt_sat       (tile_sat[8]),
    .sym_soft      (tile_sym_soft[8]),
    .sym_valid     (tile_sym_valid[8]),
    .sym_mark      (tile_sym_mark[8])
  );

  eq_tile u_tile_y1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[9]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[9]),
    .scan_out      (tile_scan_out[9]),
    .smp_data      (tile_smp_data[9]),
    .smp_mark      (tile_smp_mark[9]),
    .xl_din        (tile_xl_din[9]),
    .xl_dout       (tile_xl_dout[9]),
    .xr_din        (tile_xr_din[9]),
    .xr_dout       (tile_xr_dout[9]),
    .cfg_tile_id   (4'd9),
    .cfg_format    (cfg_format[1]),
    .cfg_adapt     (cfg_adapt[1]),
    .cfg_mu_tap    (cfg_mu_tap[1]),
    .cfg_mu_phase  (cfg_mu_phase[1]),
    .cfg_mu_freq   (cfg_mu_freq[1]),
    .cfg_train_len (cfg_train_len[1]),
    .tap_hold      (tile_tap_hold[9]),
    .tap_addr      (tile_tap_addr[1]),
    .tap_we        (tile_tap_we[9]),
    .tap_wdata     (tile_tap_wdata[1]),
    .tap_rdata     (tile_tap_rdata[9]),
    .tap_restart   (tile_tap_restart[9]),
    .evt_sym_err   (tile_sym_err[9]),
    .evt_sat       (tile_sat[9]),
    .sym_soft      (tile_sym_soft[9]),
    .sym_valid     (tile_sym_valid[9]),
    .sym_mark      (tile_sym_mark[9])
  );

  eq_tile u_tile_y2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[10]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[10]),
    .scan_out      (tile_scan_out[10]),
    .smp_data      (tile_smp_data[10]),
    .smp_mark      (tile_smp_mark[10]),
    .xl_din        (tile_xl_din[10]),
    .xl_dout       (tile_xl_dout[10]),
    .xr_din        (tile_xr_din[10]),
    .xr_dout       (tile_xr_dout[10]),
    .cfg_tile_id   (4'd10),
    .cfg_format    (cfg_format[2]),
    .cfg_adapt     (cfg_adapt[2]),
    .cfg_mu_tap    (cfg_mu_tap[2]),
    .cfg_mu_phase  (cfg_mu_phase[2]),
    .cfg_mu_freq   (cfg_mu_freq[2]),
    .cfg_train_len (cfg_train_len[2]),
    .tap_hold      (tile_tap_hold[10]),
    .tap_addr      (tile_tap_addr[2]),
    .tap_we        (tile_tap_we[10]),
    .tap_wdata     (tile_tap_wdata[2]),
    .tap_rdata     (tile_tap_rdata[10]),
    .tap_restart   (tile_tap_restart[10]),
    .evt_sym_err   (tile_sym_err[10]),
    .evt_sat       (tile_sat[10]),
    .sym_soft      (tile_sym_soft[10]),
    .sym_valid     (tile_sym_valid[10]),
    .sym_mark      (tile_sym_mark[10])
  );

  eq_tile u_tile_y3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[11]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[11]),
    .scan_out      (tile_scan_out[11]),
    .smp_data      (tile_smp_data[11]),
    .smp_mark      (tile_smp_mark[11]),
    .xl_din        (tile_xl_din[11]),
    .xl_dout       (tile_xl_dout[11]),
    .xr_din        (tile_xr_din[11]),
    .xr_dout       (tile_xr_dout[11]),
    .cfg_tile_id   (4'd11),
    .cfg_format    (cfg_format[3]),
    .cfg_adapt     (cfg_adapt[3]),
    .cfg_mu_tap    (cfg_mu_tap[3]),
    .cfg_mu_phase  (cfg_mu_phase[3]),
    .cfg_mu_freq   (cfg_mu_freq[3]),
    .cfg_train_len (cfg_train_len[3]),
    .tap_hold      (tile_tap_hold[11]),
    .tap_addr      (tile_tap_addr[3]),
    .tap_we        (tile_tap_we[11]),
    .tap_wdata     (tile_tap_wdata[3]),
    .tap_rdata     (tile_tap_rdata[11]),
    .tap_restart   (tile_tap_restart[11]),
    .evt_sym_err   (tile_sym_err[11]),
    .evt_sat       (tile_sat[11]),
    .sym_soft      (tile_sym_soft[11]),
    .sym_valid     (tile_sym_valid[11]),
    .sym_mark      (tile_sym_mark[11])
  );

  eq_tile u_tile_y4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[12]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[12]),
    .scan_out      (tile_scan_out[12]),
    .smp_data      (tile_smp_data[12]),
    .smp_mark      (tile_smp_mark[12]),
    .xl_din        (tile_xl_din[12]),
    .xl_dout       (tile_xl_dout[12]),
    .xr_din        (tile_xr_din[12]),
    .xr_dout       (tile_xr_dout[12]),
    .cfg_tile_id   (4'd12),
    .cfg_format    (cfg_format[4]),
    .cfg_adapt     (cfg_adapt[4]),
    .cfg_mu_tap    (cfg_mu_tap[4]),
    .cfg_mu_phase  (cfg_mu_phase[4]),
    .cfg_mu_freq   (cfg_mu_freq[4]),
    .cfg_train_len (cfg_train_len[4]),
    .tap_hold      (tile_tap_hold[12]),
    .tap_addr      (tile_tap_addr[4]),
    .tap_we        (tile_tap_we[12]),
    .tap_wdata     (tile_tap_wdata[4]),
    .tap_rdata     (tile_tap_rdata[12]),
    .tap_restart   (tile_tap_restart[12]),
    .evt_sym_err   (tile_sym_err[12]),
    .evt_sat       (tile_sat[12]),
    .sym_soft      (tile_sym_soft[12]),
    .sym_valid     (tile_sym_valid[12]),
    .sym_mark      (tile_sym_mark[12])
  );

  eq_tile u_tile_y5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[13]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[13]),
    .scan_out      (tile_scan_out[13]),
    .smp_data      (tile_smp_data[13]),
    .smp_mark      (tile_smp_mark[13]),
    .xl_din        (tile_xl_din[13]),
    .xl_dout       (tile_xl_dout[13]),
    .xr_din        (tile_xr_din[13]),
    .xr_dout       (tile_xr_dout[13]),
    .cfg_tile_id   (4'd13),
    .cfg_format    (cfg_format[5]),
    .cfg_adapt     (cfg_adapt[5]),
    .cfg_mu_tap    (cfg_mu_tap[5]),
    .cfg_mu_phase  (cfg_mu_phase[5]),
    .cfg_mu_freq   (cfg_mu_freq[5]),
    .cfg_train_len (cfg_train_len[5]),
    .tap_hold      (tile_tap_hold[13]),
    .tap_addr      (tile_tap_addr[5]),
    .tap_we        (tile_tap_we[13]),
    .tap_wdata     (tile_tap_wdata[5]),
    .tap_rdata     (tile_tap_rdata[13]),
    .tap_restart   (tile_tap_restart[13]),
    .evt_sym_err   (tile_sym_err[13]),
    .evt_sat       (tile_sat[13]),
    .sym_soft      (tile_sym_soft[13]),
    .sym_valid     (tile_sym_valid[13]),
    .sym_mark      (tile_sym_mark[13])
  );

  eq_tile u_tile_y6 (
    .clk           (clk),
    .rst_n         (tile_rst_n[14]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[14]),
    .scan_out      (tile_scan_out[14]),
    .smp_data      (tile_smp_data[14]),
    .smp_mark      (tile_smp_mark[14]),
    .xl_din        (tile_xl_din[14]),
    .xl_dout       (tile_xl_dout[14]),
    .xr_din        (tile_xr_din[14]),
    .xr_dout       (tile_xr_dout[14]),
    .cfg_tile_id   (4'd14),
    .cfg_format    (cfg_format[6]),
    .cfg_adapt     (cfg_adapt[6]),
    .cfg_mu_tap    (cfg_mu_tap[6]),
    .cfg_mu_phase  (cfg_mu_phase[6]),
    .cfg_mu_freq   (cfg_mu_freq[6]),
    .cfg_train_len (cfg_train_len[6]),
    .tap_hold      (tile_tap_hold[14]),
    .tap_addr      (tile_tap_addr[6]),
    .tap_we        (tile_tap_we[14]),
    .tap_wdata     (tile_tap_wdata[6]),
    .tap_rdata     (tile_tap_rdata[14]),
    .tap_restart   (tile_tap_restart[14]),
    .evt_sym_err   (tile_sym_err[14]),
    .evt_sat       (tile_sat[14]),
    .sym_soft      (tile_sym_soft[14]),
    .sym_valid     (tile_sym_valid[14]),
    .sym_mark      (tile_sym_mark[14])
  );

  eq_tile u_tile_y7 (
    .clk           (clk),
    .rst_n         (tile_rst_n[15]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan_in[15]),
    .scan_out      (tile_scan_out[15]),
    .smp_data      (tile_smp_data[15]),
    .smp_mark      (tile_smp_mark[15]),
    .xl_din        (tile_xl_din[15]),
    .xl_dout       (tile_xl_dout[15]),
    .xr_din        (tile_xr_din[15]),
    .xr_dout       (tile_xr_dout[15]),
    .cfg_tile_id   (4'd15),
    .cfg_format    (cfg_format[7]),
    .cfg_adapt     (cfg_adapt[7]),
    .cfg_mu_tap    (cfg_mu_tap[7]),
    .cfg_mu_phase  (cfg_mu_phase[7]),
    .cfg_mu_freq   (cfg_mu_freq[7]),
    .cfg_train_len (cfg_train_len[7]),
    .tap_hold      (tile_tap_hold[15]),
    .tap_addr      (tile_tap_addr[7]),
    .tap_we        (tile_tap_we[15]),
    .tap_wdata     (tile_tap_wdata[7]),
    .tap_rdata     (tile_tap_rdata[15]),
    .tap_restart   (tile_tap_restart[15]),
    .evt_sym_err   (tile_sym_err[15]),
    .evt_sat       (tile_sat[15]),
    .sym_soft      (tile_sym_soft[15]),
    .sym_valid     (tile_sym_valid[15]),
    .sym_mark      (tile_sym_mark[15])
  );

  // ----------------------------------------------------------------
  // AXI4-Lite slave and register file
  // ----------------------------------------------------------------

  top_axi_slave u_axi (
    .aclk            (aclk),
    .rst_n           (aclk_rst_n),
    .clk_rst_n       (access_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .regfile_write   (regfile_write),
    .regfile_address (regfile_address),
    .regfile_data    (regfile_data),
    .regfile_strobe  (regfile_strobe),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_ready  (response_ready),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .clk_pending     (clk_pending)
  );

  top_regfile u_regfile (
    .aclk          (aclk),
    .rst_n         (aclk_rst_n),
    .write         (regfile_write),
    .write_address (regfile_address),
    .write_data    (regfile_data),
    .write_strobe  (regfile_strobe),
    .shadow        (shadow),
    .file          (file)
  );

  // ----------------------------------------------------------------
  // clk-domain control
  // ----------------------------------------------------------------

  top_shadow u_shadow (
    .clk        (clk),
    .rst_n      (shadow_rst_n),
    .aclk_rst_n (aclk_rst_n),
    .apply      (apply),
    .file       (file),
    .shadow     (shadow)
  );

  top_access u_access (
    .clk             (clk),
    .rst_n           (access_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_ready  (response_ready),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .pending         (clk_pending),
    .apply           (apply),
    .retrain         (retrain),
    .snapshot        (snapshot),
    .restart         (restart),
    .store_busy      (store_busy),
    .refused_set     (refused),
    .deskew_early    (deskew_early),
    .deskew_late     (deskew_late),
    .shadow          (shadow),
    .active_delay    (active_delay),
    .counter_clear   (counter_clear),
    .counter_index   (counter_index),
    .counter_value   (counter_value),
    .store_request   (store_request),
    .store_write     (store_write),
    .store_word      (store_word),
    .store_wdata     (store_wdata),
    .store_done      (store_done),
    .store_rdata     (store_rdata)
  );

  top_counters u_counters (
    .clk         (clk),
    .rst_n       (counter_rst_n),
    .sym_err     (sym_err_event),
    .sat         (sat_event),
    .clear       (counter_clear),
    .clear_index (counter_index),
    .read_index  (counter_index),
    .read_value  (counter_value)
  );

  top_store_seq u_store (
    .clk           (clk),
    .rst_n         (store_rst_n),
    .snapshot      (snapshot),
    .restart       (restart),
    .retrain       (retrain),
    .busy          (store_busy),
    .refused       (refused),
    .store_request (store_request),
    .store_write   (store_write),
    .store_word    (store_word),
    .store_wdata   (store_wdata),
    .store_done    (store_done),
    .store_rdata   (store_rdata),
    .tap_addr      (tap_addr),
    .tap_wdata     (tap_wdata),
    .tap_we        (tap_we),
    .tap_hold      (tap_hold),
    .tap_restart   (tap_restart),
    .tap_rdata     (column_rdata)
  );

endmodule
