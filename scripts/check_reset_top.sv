// ----------------------------------------------------------------
// check_reset_top.sv
// Known outputs of eq_top after reset
// ----------------------------------------------------------------

module check_reset_top;

  timeunit 1ns;
  timeprecision 1ps;

  import check_reset_pkg::*;

  localparam real PERIOD_NS      = 0.714;
  localparam real ACLK_OFFSET_NS = 0.050;
  localparam int  RESET_CYCLES   = 16;
  localparam int  RUN_CYCLES     = 64;
  localparam int  SETTLE_CYCLES  = 8;

  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic [447:0] smp_data;
  logic [7:0]   smp_mark;
  logic         smp_sync;
  logic [255:0] sym_soft;
  logic [15:0]  sym_valid;
  logic [15:0]  sym_mark;
  logic [55:0]  xl_din;
  logic [55:0]  xl_dout;
  logic [55:0]  xr_din;
  logic [55:0]  xr_dout;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  eq_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .smp_data      (smp_data),
    .smp_mark      (smp_mark),
    .smp_sync      (smp_sync),
    .sym_soft      (sym_soft),
    .sym_valid     (sym_valid),
    .sym_mark      (sym_mark),
    .xl_din        (xl_din),
    .xl_dout       (xl_dout),
    .xr_din        (xr_din),
    .xr_dout       (xr_dout),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ================================================================
  // Clocks
  // ================================================================

  // aclk rises 50 ps after every other clk edge, inside the divider's
  // window of 0 to 100 ps
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(ACLK_OFFSET_NS) aclk = 1'b1;
      #(PERIOD_NS / 2.0 - ACLK_OFFSET_NS) clk = 1'b0;
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(ACLK_OFFSET_NS) aclk = 1'b0;
      #(PERIOD_NS / 2.0 - ACLK_OFFSET_NS) clk = 1'b0;
    end
  end

  // ================================================================
  // Defined inputs
  // ================================================================

  logic [63:0] pattern;

  assign s_axi_awaddr  = '0;
  assign s_axi_awprot  = '0;
  assign s_axi_awvalid = 1'b0;
  assign s_axi_wdata   = '0;
  assign s_axi_wstrb   = '0;
  assign s_axi_wvalid  = 1'b0;
  assign s_axi_bready  = 1'b1;
  assign s_axi_araddr  = '0;
  assign s_axi_arprot  = '0;
  assign s_axi_arvalid = 1'b0;
  assign s_axi_rready  = 1'b1;
  assign scan_en       = 1'b0;
  assign test_mode     = 1'b0;
  assign scan_in       = '0;
  assign smp_mark      = '0;
  assign smp_sync      = 1'b0;

  // Samples and neighbour words change every cycle, so that the data
  // paths carry defined values that are not all zero
  always_comb begin
    for (int word = 0; word < 7; word++) begin
      smp_data[64*word +: 64] = pattern ^ {8{word[7:0]}};
    end
    xl_din = pattern[55:0];
    xr_din = ~pattern[63:8];
  end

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
    expect_known("s_axi_awready", s_axi_awready, 1, cycle);
    expect_known("s_axi_wready", s_axi_wready, 1, cycle);
    expect_known("s_axi_bvalid", s_axi_bvalid, 1, cycle);
    expect_known("s_axi_bresp", s_axi_bresp, 2, cycle);
    expect_known("s_axi_arready", s_axi_arready, 1, cycle);
    expect_known("s_axi_rvalid", s_axi_rvalid, 1, cycle);
    expect_known("s_axi_rresp", s_axi_rresp, 2, cycle);
    expect_known("sym_valid", sym_valid, 16, cycle);
    expect_known("sym_mark", sym_mark, 16, cycle);

    // No transfer and no marker is offered, so nothing may be valid
    expect_zero("s_axi_bvalid", s_axi_bvalid, 1, cycle);
    expect_zero("s_axi_rvalid", s_axi_rvalid, 1, cycle);
    expect_zero("sym_valid", sym_valid, 16, cycle);
    expect_zero("sym_mark", sym_mark, 16, cycle);
  endfunction

  function automatic void check_data(input int cycle);
    expect_known("xl_dout", xl_dout, 56, cycle);
    expect_known("xr_dout", xr_dout, 56, cycle);
    expect_known("s_axi_rdata", s_axi_rdata, 32, cycle);
  endfunction

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    check_control(0);

    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;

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
    $display("reset check: sym_soft has %0d of 256 bits unknown at cycle %0d (not judged)",
             unknown_bits(sym_soft, 256), RUN_CYCLES);
    $display("reset check: scan_out has %0d of 36 bits unknown at cycle %0d (not judged)",
             unknown_bits(scan_out, 36), RUN_CYCLES);
    summary("eq_top");
    $finish;
  end

endmodule
