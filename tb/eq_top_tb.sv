// ----------------------------------------------------------------
// eq_top_tb.sv
// Self-checking top-level testbench of eq_top
// ----------------------------------------------------------------

module eq_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Sizes, limits and register map
  // ----------------------------------------------------------------

  localparam int TILES           = 16;
  localparam int CARRIERS        = 8;
  localparam int MAX_STIM_CYCLES = 32768;
  localparam int MAX_SYMBOLS     = 32768;
  localparam int LEAD_IN         = 80;
  localparam int RESET_GRACE     = 16;
  localparam int RESET_LENGTH    = 48;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int MAX_PRINTED     = 40;
  localparam int MAX_ERRORS      = 2000;

  localparam int EXCHANGE_LATENCY = 7;
  localparam int DECISION_MARGIN  = 4;
  localparam int MISMATCH_LIMIT   = 1000;
  localparam int DEVIATION_LIMIT  = 32;
  localparam int FREQUENCY_SPREAD = 96;
  localparam int FREQUENCY_DRIFT  = 128;
  localparam int REFUSED_TILE     = 5;
  localparam int TAP_TILES [4]    = '{0, 7, 8, 15};

  // The cases are built for TAPS = 3
  localparam int TAPS              = 3;
  localparam int TAP_WORDS         = 3 * TAPS;

  // Store sequences at the tile ports, in clk cycles from the command's write
  localparam int FIRST_TURN        = 5;
  localparam int SNAPSHOT_TURN     = 12 * TAPS + 14;
  localparam int SNAPSHOT_HOLD     = 2;
  localparam int RESTART_TURN      = 21 * TAPS + 25;
  localparam int RESTART_FREQUENCY = RESTART_TURN - 1;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_COMMAND    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_REFUSED    = 12'h00C;
  localparam logic [11:0] ADDR_DESKEW_ERR = 12'h010;
  localparam logic [11:0] ADDR_ADAPT      = 12'h014;
  localparam logic [11:0] ADDR_TRAIN_LEN  = 12'h018;
  localparam logic [11:0] ADDR_DESKEW_OVR = 12'h01C;
  localparam logic [11:0] ADDR_DESKEW     = 12'h020;
  localparam logic [11:0] ADDR_ERR_COUNT  = 12'h100;
  localparam logic [11:0] ADDR_SAT_COUNT  = 12'h140;
  localparam logic [11:0] ADDR_STORE      = 12'h800;

  localparam logic [31:0] ID_VALUE        = 32'h5E0E0001;
  localparam logic [31:0] ADAPT_RESET     = 32'h0000A532;
  localparam logic [31:0] TRAIN_LEN_RESET = 32'h00000800;

  localparam logic [31:0] ADAPT_MASK      = 32'h0000FFF3;
  localparam logic [31:0] TRAIN_LEN_MASK  = 32'h0000FFFF;
  localparam logic [31:0] DESKEW_OVR_MASK = 32'h000000FF;
  localparam logic [31:0] OVERRIDE_MASK   = 32'h0000003F;
  localparam logic [31:0] ACTIVE_MASK     = 32'h00003F00;

  localparam logic [31:0] COMMAND_APPLY    = 32'h1;
  localparam logic [31:0] COMMAND_RETRAIN  = 32'h2;
  localparam logic [31:0] COMMAND_SNAPSHOT = 32'h4;
  localparam logic [31:0] COMMAND_RESTART  = 32'h8;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int ORDER_TOGETHER      = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST    = 2;

  localparam int WORD_PHASE      = 14;
  localparam int WORD_COMPLETION = 15;
  localparam int WORD_SPARE      = 13;

  typedef enum int {
    CHECK_EXACT,
    CHECK_DECISION
  } check_mode_t;

  // ----------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------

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

  logic         ring_mode;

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

  eq_axi_master u_axi (
    .aclk    (aclk),
    .aresetn (s_axi_aresetn),
    .awaddr  (s_axi_awaddr),
    .awprot  (s_axi_awprot),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arprot  (s_axi_arprot),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  // A ring of identical copies sees its own edge words as its neighbours'.
  assign xl_din = ring_mode ? xr_dout : '0;
  assign xr_din = ring_mode ? xl_dout : '0;

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = '0;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  // aclk runs at half the rate of clk and rises 50 ps after every other
  // rising edge of clk, inside the 0 to 100 ps window of the chip's divider.
  real period_ns;
  real aclk_offset_ns;

  task automatic generate_clocks();
    aclk_offset_ns = (period_ns / 8.0 < 0.05) ? period_ns / 8.0 : 0.05;
    #(period_ns);
    forever begin
      clk = 1'b1;
      #(aclk_offset_ns);
      aclk = 1'b1;
      #(period_ns / 2.0 - aclk_offset_ns);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      #(aclk_offset_ns);
      aclk = 1'b0;
      #(period_ns / 2.0 - aclk_offset_ns);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  // ----------------------------------------------------------------
  // Failure reporting
  // ----------------------------------------------------------------

  string test_name;
  string case_name;
  int    errors;
  int    cycle;

  initial begin
    errors = 0;
    cycle  = 0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
    if (errors == MAX_PRINTED + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_axi.errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors (%0d bench, %0d AXI)", total, errors, u_axi.errors);
    end
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------

  logic [31:0]  config_values [0:14];
  logic [31:0]  status_values [0:8];
  logic [31:0]  count_values  [0:31];
  logic [459:0] stim_lines    [0:MAX_STIM_CYCLES-1];
  logic [23:0]  expect_lines  [0:MAX_SYMBOLS*TILES-1];
  bit           mark_expected [0:MAX_SYMBOLS-1];

  int stim_cycles;
  int expect_symbols;
  int first_sync_line;
  int train_len;
  bit qam16;

  // Lines that the files leave out keep an all-ones value, which no
  // line of the format can hold in its top bits.
  task automatic load_case();
    string folder;
    bit    found;
    folder = {"tests/cases/", case_name};
    for (int i = 0; i < 15; i++) config_values[i] = '1;
    for (int i = 0; i < 9; i++) status_values[i] = '1;
    for (int i = 0; i < 32; i++) count_values[i] = '1;
    for (int i = 0; i < MAX_STIM_CYCLES; i++) stim_lines[i] = '1;
    for (int i = 0; i < MAX_SYMBOLS * TILES; i++) expect_lines[i] = '1;

    $readmemh({folder, "/config.hex"}, config_values);
    for (int i = 0; i < 15; i++) begin
      if (config_values[i] === '1) begin
        fail($sformatf("%s/config.hex has no line %0d", folder, i));
        finish_run();
      end
    end
    stim_cycles    = int'(config_values[12]);
    expect_symbols = int'(config_values[13]);
    train_len      = int'(config_values[1] & TRAIN_LEN_MASK);
    qam16          = config_values[0][0];
    ring_mode      = config_values[11][0];
    if (stim_cycles < 1 || stim_cycles > MAX_STIM_CYCLES || expect_symbols < 1 || expect_symbols > MAX_SYMBOLS) begin
      fail($sformatf("case size out of range: %0d cycles, %0d symbols", stim_cycles, expect_symbols));
      finish_run();
    end

    $readmemh({folder, "/stim.hex"}, stim_lines);
    $readmemh({folder, "/expect.hex"}, expect_lines);
    $readmemh({folder, "/status.hex"}, status_values);
    $readmemh({folder, "/counts.hex"}, count_values);
    if (stim_lines[stim_cycles - 1][459:457] != 3'b000) fail("stim.hex is shorter than config.hex says");
    if (expect_lines[expect_symbols * TILES - 1][23:17] != 7'b0) fail("expect.hex is shorter than config.hex says");
    if (status_values[8] === '1) fail("status.hex is missing or short");
    if (count_values[31] === '1) fail("counts.hex is missing or short");

    // sym_mark follows every smp_sync at one fixed latency
    found = 0;
    first_sync_line = 0;
    for (int i = 0; i < stim_cycles && !found; i++) begin
      if (stim_lines[i][456]) begin
        found = 1;
        first_sync_line = i;
      end
    end
    if (!found) begin
      fail("stim.hex has no smp_sync");
      finish_run();
    end
    for (int k = 0; k < MAX_SYMBOLS; k++) begin
      mark_expected[k] = (first_sync_line + k < stim_cycles) ? stim_lines[first_sync_line + k][456] : 1'b0;
    end
    if (errors != 0) finish_run();
    $display("case %s: %0d cycles, %0d symbols, ADAPT 0x%04h, TRAIN_LEN %0d, ring %0d",
             case_name, stim_cycles, expect_symbols, config_values[0], train_len, ring_mode);
  endtask

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  bit stim_active;
  int stim_index;

  initial begin
    stim_active = 0;
    stim_index  = 0;
    smp_data    = '0;
    smp_mark    = '0;
    smp_sync    = 1'b0;
  end

  // Inputs change on the falling edge, half a period clear of the
  // sampling edge, for RTL and netlists alike.
  always @(negedge clk) begin
    if (stim_active) begin
      smp_sync = stim_lines[stim_index][456];
      smp_mark = stim_lines[stim_index][455:448];
      smp_data = stim_lines[stim_index][447:0];
      stim_index++;
      if (stim_index >= stim_cycles) stim_active = 0;
    end else begin
      smp_sync = 1'b0;
      smp_mark = '0;
      smp_data = '0;
    end
  end

  // ----------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------

  bit          armed;
  bit          started;
  check_mode_t check_mode;
  int          symbol_index;
  int          arm_cycle;
  int          first_mark_cycle;
  int          rst_low_cycles;

  int          decisions_compared;
  int          decisions_differing;
  int          decisions_near_boundary;
  int          soft_deviation_max;

  longint      window_valid_sum;
  int          window_cycles;
  realtime     window_start_ns;
  realtime     window_end_ns;

  bit          watch_valid;
  logic [15:0] valid_seen_low;

  bit          exchange_quiet;
  int          zero_words;

  initial begin
    armed                   = 0;
    started                 = 0;
    check_mode              = CHECK_EXACT;
    symbol_index            = 0;
    arm_cycle               = 0;
    first_mark_cycle        = 0;
    rst_low_cycles          = 0;
    decisions_compared      = 0;
    decisions_differing     = 0;
    decisions_near_boundary = 0;
    soft_deviation_max      = 0;
    window_valid_sum        = 0;
    window_cycles           = 0;
    window_start_ns         = 0.0;
    window_end_ns           = 0.0;
    watch_valid             = 0;
    valid_seen_low          = '0;
    exchange_quiet          = 0;
    zero_words              = 0;
  end

  function automatic int decide(input int value, input bit qam);
    if (!qam) return (value >= 0) ? 32 : -32;
    if (value >= 32) return 48;
    if (value >= 0) return 16;
    if (value >= -32) return -16;
    return -48;
  endfunction

  // A decision counts only where the expected soft value lies at least
  // DECISION_MARGIN away from a slicer threshold.
  function automatic bit clear_of_threshold(input int value, input bit qam);
    int decision;
    decision = decide(value, qam);
    return decide(value - DECISION_MARGIN, qam) == decision && decide(value + DECISION_MARGIN, qam) == decision;
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic void compare_symbol(input int k);
    logic [23:0] expected;
    logic [15:0] got;
    int          expected_i;
    int          expected_q;
    int          got_i;
    int          got_q;

    if (sym_mark !== (mark_expected[k] ? 16'hFFFF : 16'h0000))
      fail($sformatf("symbol %0d: sym_mark 0x%04h, expected 0x%04h", k, sym_mark, mark_expected[k] ? 16'hFFFF : 16'h0000));

    for (int t = 0; t < TILES; t++) begin
      expected   = expect_lines[k * TILES + t];
      got        = sym_soft[16 * t +: 16];
      expected_i = int'($signed(expected[7:0]));
      expected_q = int'($signed(expected[15:8]));
      got_i      = int'($signed(got[7:0]));
      got_q      = int'($signed(got[15:8]));
      if (check_mode == CHECK_EXACT) begin
        if ({sym_valid[t], got} !== expected[16:0])
          fail($sformatf("symbol %0d tile %0d: valid %b soft (i %0d, q %0d), expected valid %b soft (i %0d, q %0d)",
                         k, t, sym_valid[t], got_i, got_q, expected[16], expected_i, expected_q));
      end else begin
        if (sym_valid[t] !== expected[16]) begin
          fail($sformatf("symbol %0d tile %0d: valid %b, expected %b", k, t, sym_valid[t], expected[16]));
        end else if (expected[16]) begin
          if (magnitude(got_i - expected_i) > soft_deviation_max) soft_deviation_max = magnitude(got_i - expected_i);
          if (magnitude(got_q - expected_q) > soft_deviation_max) soft_deviation_max = magnitude(got_q - expected_q);
          if (clear_of_threshold(expected_i, qam16) && clear_of_threshold(expected_q, qam16)) begin
            decisions_compared++;
            if (decide(got_i, qam16) != decide(expected_i, qam16) || decide(got_q, qam16) != decide(expected_q, qam16)) begin
              decisions_differing++;
              if (decisions_differing <= 5)
                $display("note cycle %0d: symbol %0d tile %0d decides soft (i %0d, q %0d) apart from expected (i %0d, q %0d)",
                         cycle, k, t, got_i, got_q, expected_i, expected_q);
            end
          end else begin
            decisions_near_boundary++;
          end
        end
      end
    end

    if (k >= train_len) begin
      if (window_cycles == 0) window_start_ns = $realtime;
      window_valid_sum += $countones(sym_valid);
      window_cycles++;
      window_end_ns = $realtime;
    end
  endfunction

  // Outside bit-exact runs the tiles follow their own adaptation path,
  // so a few decisions near a threshold may differ from the model's.
  // A wrong lock or lost tracking shows as a high share of differences.
  task automatic judge_decisions(input string label);
    $display("%s: %0d decisions compared, %0d differ, %0d near a threshold, largest soft deviation %0d",
             label, decisions_compared, decisions_differing, decisions_near_boundary, soft_deviation_max);
    if (decisions_compared == 0)
      fail($sformatf("%s: no decisions compared", label));
    if (decisions_differing * MISMATCH_LIMIT > decisions_compared)
      fail($sformatf("%s: %0d of %0d decisions differ from the case", label, decisions_differing, decisions_compared));
    if (soft_deviation_max > DEVIATION_LIMIT)
      fail($sformatf("%s: soft output %0d away from the case", label, soft_deviation_max));
    decisions_compared      = 0;
    decisions_differing     = 0;
    decisions_near_boundary = 0;
    soft_deviation_max      = 0;
  endtask

  // Words as the pins take them, counted on the rising edge to stay clear
  // of the stimulus, which changes on the falling one.
  always @(posedge clk) begin
    if (smp_data === '0 && smp_mark === '0 && smp_sync === 1'b0) begin
      zero_words++;
    end else begin
      zero_words = 0;
      if (rst_n) exchange_quiet = 0;
    end
  end

  always @(negedge clk) begin
    cycle++;

    // reset pin
    if (!rst_n) begin
      rst_low_cycles++;
      if (rst_low_cycles > RESET_GRACE && sym_valid !== '0)
        fail($sformatf("sym_valid 0x%04h while rst_n is low", sym_valid));
      if (rst_low_cycles > RESET_GRACE) exchange_quiet = 1;
    end else begin
      rst_low_cycles = 0;
    end

    // exchange outputs from reset to the first word
    if (exchange_quiet && (!rst_n || zero_words > EXCHANGE_LATENCY)
        && (xl_dout !== '0 || xr_dout !== '0))
      fail($sformatf("xl_dout 0x%014h xr_dout 0x%014h before the first word after rst_n", xl_dout, xr_dout));

    // valid watch for restarts
    if (watch_valid) begin
      valid_seen_low |= ~sym_valid;
    end

    // symbols of a case
    if (armed && rst_n) begin
      if (!started) begin
        if (sym_mark !== '0) begin
          if (sym_mark !== 16'hFFFF) fail($sformatf("first sym_mark 0x%04h is not on every tile", sym_mark));
          started          = 1;
          symbol_index     = 0;
          first_mark_cycle = cycle;
        end else if (sym_valid !== '0) begin
          fail($sformatf("sym_valid 0x%04h before the first sym_mark", sym_valid));
        end else if (cycle - arm_cycle > first_sync_line + 1000) begin
          fail("no sym_mark within 1000 cycles of the first smp_sync");
          armed = 0;
        end
      end
      if (started && symbol_index < expect_symbols) begin
        compare_symbol(symbol_index);
        symbol_index++;
      end
    end

    if (errors >= MAX_ERRORS) begin
      $display("ERROR stopping after %0d errors", errors);
      finish_run();
    end
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // ----------------------------------------------------------------
  // Cycle and reset helpers
  // ----------------------------------------------------------------

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic aclk_cycles(input int count);
    repeat (count) @(negedge aclk);
  endtask

  // Reset pins move between clock edges, as an asynchronous source would.
  task automatic assert_rst_n();
    @(negedge clk);
    #(period_ns * 0.3);
    armed = 0;
    rst_n = 1'b0;
  endtask

  task automatic assert_aresetn();
    @(negedge aclk);
    #(period_ns * 0.3);
    s_axi_aresetn = 1'b0;
  endtask

  // Release a quarter period before the falling edge of aclk, so that a
  // request driven on that edge is seen on the first rising edge after.
  // Traffic runs on through rst_n and stops when it ends, so that no
  // marker moves the tiles out of Acquire before the next case starts.
  task automatic release_rst_n();
    @(posedge aclk);
    #(period_ns * 0.4);
    rst_n       = 1'b1;
    stim_active = 0;
  endtask

  task automatic release_aresetn();
    @(posedge aclk);
    #(period_ns * 0.4);
    s_axi_aresetn = 1'b1;
  endtask

  // The design's assertions are judged only once reset has acted, since
  // a random start state can break them before it.
  task automatic power_on_reset();
    $assertoff;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    clk_cycles(RESET_LENGTH);
    $asserton;
    release_aresetn();
    clk_cycles(4);
    release_rst_n();
    clk_cycles(32);
  endtask

  // ----------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------

  function automatic string register_name(input logic [11:0] address);
    if (address >= ADDR_STORE) return $sformatf("STORE[%0d].%s", (address - ADDR_STORE) / 8, address[2] ? "high" : "low");
    if (address >= ADDR_SAT_COUNT && address < ADDR_SAT_COUNT + 64) return $sformatf("SAT_COUNT[%0d]", (address - ADDR_SAT_COUNT) / 4);
    if (address >= ADDR_ERR_COUNT && address < ADDR_ERR_COUNT + 64) return $sformatf("ERR_COUNT[%0d]", (address - ADDR_ERR_COUNT) / 4);
    if (address >= ADDR_DESKEW && address < ADDR_DESKEW + 32) return $sformatf("DESKEW[%0d]", (address - ADDR_DESKEW) / 4);
    case (address)
      ADDR_ID:         return "ID";
      ADDR_COMMAND:    return "COMMAND";
      ADDR_STATUS:     return "STATUS";
      ADDR_REFUSED:    return "REFUSED";
      ADDR_DESKEW_ERR: return "DESKEW_ERR";
      ADDR_ADAPT:      return "ADAPT";
      ADDR_TRAIN_LEN:  return "TRAIN_LEN";
      ADDR_DESKEW_OVR: return "DESKEW_OVR";
      default:         return $sformatf("0x%03h", address);
    endcase
  endfunction

  // One process serves each AXI channel and checks its response, so the
  // master's tasks and the messages are built once and the many register
  // accesses below stay small.
  typedef enum int {
    ACCESS_RAW,
    ACCESS_OKAY,
    ACCESS_VALUE
  } access_check_t;

  logic [11:0]   channel_write_address;
  logic [31:0]   channel_write_data;
  logic [3:0]    channel_write_strobe;
  int            channel_write_order;
  access_check_t channel_write_check;
  logic [1:0]    channel_write_response;
  bit            channel_write_done;
  event          channel_write_posted;
  event          channel_write_served;
  logic [11:0]   channel_read_address;
  logic [31:0]   channel_read_expected;
  logic [31:0]   channel_read_mask;
  access_check_t channel_read_check;
  logic [31:0]   channel_read_data;
  logic [1:0]    channel_read_response;
  bit            channel_read_done;
  event          channel_read_posted;
  event          channel_read_served;

  // A request is posted only after a delay from time 0, so the servers
  // always wait on their event before it is triggered.
  always begin
    @(channel_write_posted);
    u_axi.write(channel_write_address, channel_write_data, channel_write_strobe, channel_write_order,
                channel_write_response, channel_write_done);
    if (channel_write_check != ACCESS_RAW) begin
      if (!channel_write_done)
        fail($sformatf("write of %s did not complete", register_name(channel_write_address)));
      else if (channel_write_response != OKAY)
        fail($sformatf("write of %s answered %0d, expected OKAY", register_name(channel_write_address),
                       channel_write_response));
    end
    -> channel_write_served;
  end

  always begin
    @(channel_read_posted);
    u_axi.read(channel_read_address, channel_read_data, channel_read_response, channel_read_done);
    if (channel_read_check != ACCESS_RAW) begin
      if (!channel_read_done)
        fail($sformatf("read of %s did not complete", register_name(channel_read_address)));
      else if (channel_read_response != OKAY)
        fail($sformatf("read of %s answered %0d, expected OKAY", register_name(channel_read_address),
                       channel_read_response));
      else if (channel_read_check == ACCESS_VALUE && (channel_read_data & channel_read_mask) !== (channel_read_expected & channel_read_mask))
        fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", register_name(channel_read_address),
                       channel_read_data, channel_read_expected, channel_read_mask));
    end
    -> channel_read_served;
  end

  task automatic post_write(input logic [11:0]   address,
                            input logic [31:0]   data,
                            input logic [3:0]    strobe,
                            input int            order,
                            input access_check_t check);
    channel_write_address = address;
    channel_write_data    = data;
    channel_write_strobe  = strobe;
    channel_write_order   = order;
    channel_write_check   = check;
    -> channel_write_posted;
    @(channel_write_served);
  endtask

  task automatic post_read(input logic [11:0]   address,
                           input logic [31:0]   expected,
                           input logic [31:0]   mask,
                           input access_check_t check);
    channel_read_address  = address;
    channel_read_expected = expected;
    channel_read_mask     = mask;
    channel_read_check    = check;
    -> channel_read_posted;
    @(channel_read_served);
  endtask

  int write_accept_cycle;
  int read_accept_cycle;

  always @(u_axi.write_accepted) write_accept_cycle = cycle;
  always @(u_axi.read_accepted) read_accept_cycle = cycle;

  // Each aclk edge comes after its clk edge, so clk_edges already counts
  // the clk edge on which a handshake is taken.
  int clk_edges;
  int aw_taken_edge;
  int w_taken_edge;

  initial begin
    clk_edges     = 0;
    aw_taken_edge = 0;
    w_taken_edge  = 0;
  end

  always @(posedge clk) clk_edges++;

  always @(posedge aclk) begin
    if (s_axi_awvalid && s_axi_awready) aw_taken_edge = clk_edges;
    if (s_axi_wvalid && s_axi_wready) w_taken_edge = clk_edges;
  end

  // clk edge of the last transfer of the latest write
  function automatic int write_taken_edge();
    return (aw_taken_edge > w_taken_edge) ? aw_taken_edge : w_taken_edge;
  endfunction

  task automatic axi_write(input  logic [11:0] address,
                           input  logic [31:0] data,
                           input  logic [3:0]  strobe,
                           input  int          order,
                           output logic [1:0]  response,
                           output bit          done);
    post_write(address, data, strobe, order, ACCESS_RAW);
    response = channel_write_response;
    done     = channel_write_done;
  endtask

  task automatic axi_read(input  logic [11:0] address,
                          output logic [31:0] data,
                          output logic [1:0]  response,
                          output bit          done);
    post_read(address, '0, '0, ACCESS_RAW);
    data     = channel_read_data;
    response = channel_read_response;
    done     = channel_read_done;
  endtask

  task automatic write_register(input logic [11:0] address,
                                input logic [31:0] data,
                                input logic [3:0]  strobe = 4'hF,
                                input int          order = ORDER_TOGETHER);
    post_write(address, data, strobe, order, ACCESS_OKAY);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    post_read(address, '0, '0, ACCESS_OKAY);
    data = channel_read_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    post_read(address, expected, mask, ACCESS_VALUE);
  endtask

  task automatic command(input logic [31:0] bits);
    write_register(ADDR_COMMAND, bits);
  endtask

  // ----------------------------------------------------------------
  // Tap store
  // ----------------------------------------------------------------

  function automatic logic [11:0] store_address(input int word, input bit high);
    return ADDR_STORE + 12'(8 * word) + (high ? 12'd4 : 12'd0);
  endfunction

  function automatic logic [63:0] completion_word(input int tile);
    return 64'hC0DE_0000_0000_0000 | 64'(tile);
  endfunction

  task automatic store_write(input  int          word,
                             input  logic [63:0] value,
                             output logic [1:0]  low_response,
                             output logic [1:0]  high_response);
    bit done;
    axi_write(store_address(word, 0), value[31:0], 4'hF, ORDER_TOGETHER, low_response, done);
    if (!done) fail($sformatf("write of STORE[%0d].low did not complete", word));
    axi_write(store_address(word, 1), value[63:32], 4'hF, ORDER_TOGETHER, high_response, done);
    if (!done) fail($sformatf("write of STORE[%0d].high did not complete", word));
  endtask

  task automatic store_read(input  int          word,
                            output logic [63:0] value,
                            output logic [1:0]  low_response,
                            output logic [1:0]  high_response);
    bit done;
    axi_read(store_address(word, 0), value[31:0], low_response, done);
    if (!done) fail($sformatf("read of STORE[%0d].low did not complete", word));
    axi_read(store_address(word, 1), value[63:32], high_response, done);
    if (!done) fail($sformatf("read of STORE[%0d].high did not complete", word));
  endtask

  task automatic store_write_ok(input int word, input logic [63:0] value);
    logic [1:0] low_response;
    logic [1:0] high_response;
    store_write(word, value, low_response, high_response);
    if (low_response != OKAY || high_response != OKAY)
      fail($sformatf("write of STORE[%0d] answered %0d and %0d, expected OKAY", word, low_response, high_response));
  endtask

  task automatic store_read_ok(input int word, output logic [63:0] value);
    logic [1:0] low_response;
    logic [1:0] high_response;
    store_read(word, value, low_response, high_response);
    if (low_response != OKAY || high_response != OKAY)
      fail($sformatf("read of STORE[%0d] answered %0d and %0d, expected OKAY", word, low_response, high_response));
  endtask

  task automatic expect_store(input int word, input logic [63:0] expected);
    logic [63:0] value;
    store_read_ok(word, value);
    if (value !== expected) fail($sformatf("STORE[%0d] reads 0x%016h, expected 0x%016h", word, value, expected));
  endtask

  task automatic wait_store_busy(output bit busy);
    logic [31:0] status;
    busy = 0;
    for (int poll = 0; poll < 40 && !busy; poll++) begin
      read_register(ADDR_STATUS, status);
      busy = status[0];
    end
  endtask

  task automatic wait_store_idle(output bit idle);
    logic [31:0] status;
    idle = 0;
    for (int poll = 0; poll < 400 && !idle; poll++) begin
      read_register(ADDR_STATUS, status);
      idle = !status[0];
    end
    if (!idle) fail("STATUS stays busy");
  endtask

  // Tiles whose completion word is not their own, so a restart refuses them.
  task automatic incomplete_tiles(output logic [15:0] mask);
    logic [63:0] value;
    mask = '0;
    for (int t = 0; t < TILES; t++) begin
      store_read_ok(16 * t + WORD_COMPLETION, value);
      mask[t] = (value !== completion_word(t));
    end
  endtask

  // ----------------------------------------------------------------
  // Case steps
  // ----------------------------------------------------------------

  task automatic program_case();
    write_register(ADDR_ADAPT, config_values[0]);
    write_register(ADDR_TRAIN_LEN, config_values[1]);
    write_register(ADDR_DESKEW_OVR, config_values[2]);
    for (int c = 0; c < CARRIERS; c++) write_register(ADDR_DESKEW + 12'(4 * c), config_values[3 + c]);
    command(COMMAND_APPLY);
    clk_cycles(16);
    expect_settings();
  endtask

  // Settings read back the shadows, so these show the values in use.
  // The active delays are 0 after either reset.
  task automatic expect_settings();
    expect_register(ADDR_ADAPT, config_values[0] & ADAPT_MASK);
    expect_register(ADDR_TRAIN_LEN, config_values[1] & TRAIN_LEN_MASK);
    expect_register(ADDR_DESKEW_OVR, config_values[2] & DESKEW_OVR_MASK);
    for (int c = 0; c < CARRIERS; c++)
      expect_register(ADDR_DESKEW + 12'(4 * c), config_values[3 + c] & OVERRIDE_MASK);
  endtask

  task automatic start_play(input check_mode_t mode);
    clk_cycles(LEAD_IN);
    @(posedge clk);
    started      = 0;
    symbol_index = 0;
    check_mode   = mode;
    arm_cycle    = cycle;
    stim_index   = 0;
    stim_active  = 1;
    armed        = 1;
  endtask

  task automatic wait_symbol(input int target);
    int limit;
    limit = cycle + first_sync_line + target + 2000;
    while (!(started && symbol_index >= target)) begin
      @(negedge clk);
      if (!armed) begin
        fail($sformatf("case stopped before symbol %0d", target));
        finish_run();
      end
      if (cycle > limit) begin
        fail($sformatf("symbol %0d not reached", target));
        finish_run();
      end
    end
  endtask

  task automatic finish_play();
    wait_symbol(expect_symbols);
    @(negedge clk);
    armed = 0;
    $display("case %s: %0d symbols of every tile compared, first sym_mark %0d cycles after the first smp_sync",
             case_name, symbol_index, first_mark_cycle - arm_cycle - first_sync_line);
    wait (!stim_active);
    clk_cycles(300);
  endtask

  task automatic expect_status_registers();
    expect_register(ADDR_DESKEW_ERR, status_values[0] & 32'hFFFF);
    for (int c = 0; c < CARRIERS; c++)
      expect_register(ADDR_DESKEW + 12'(4 * c), (status_values[1 + c] << 8) | (config_values[3 + c] & OVERRIDE_MASK));
  endtask

  // Counters saturate at a width that the register map leaves open, so a
  // smaller all-ones value of 8 bits or more is taken as saturated.
  function automatic bit count_matches(input logic [31:0] got, input logic [31:0] expected);
    if (got == expected) return 1;
    return got < expected && got >= 32'd255 && ((got + 32'd1) & got) == 32'd0;
  endfunction

  task automatic expect_counters();
    logic [31:0] value;
    for (int t = 0; t < TILES; t++) begin
      read_register(ADDR_ERR_COUNT + 12'(4 * t), value);
      if (!count_matches(value, count_values[t]))
        fail($sformatf("ERR_COUNT[%0d] reads %0d, expected %0d", t, value, count_values[t]));
      read_register(ADDR_SAT_COUNT + 12'(4 * t), value);
      if (!count_matches(value, count_values[16 + t]))
        fail($sformatf("SAT_COUNT[%0d] reads %0d, expected %0d", t, value, count_values[16 + t]));
    end
  endtask

  task automatic clear_deskew_errors();
    write_register(ADDR_DESKEW_ERR, status_values[0]);
    expect_register(ADDR_DESKEW_ERR, 32'h0);
  endtask

  // Everything that rst_n clears, with the settings kept in the register file.
  task automatic expect_after_rst_n();
    expect_settings();
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_REFUSED, 32'h0);
    expect_register(ADDR_DESKEW_ERR, 32'h0);
    for (int t = 0; t < TILES; t++) begin
      expect_register(ADDR_ERR_COUNT + 12'(4 * t), 32'h0);
      expect_register(ADDR_SAT_COUNT + 12'(4 * t), 32'h0);
    end
  endtask

  // ----------------------------------------------------------------
  // Run: one case, bit-exact
  // ----------------------------------------------------------------

  task automatic test_case();
    load_case();
    power_on_reset();
    program_case();
    start_play(CHECK_EXACT);
    finish_play();
    expect_status_registers();
    expect_counters();
    clear_deskew_errors();
  endtask

  // ----------------------------------------------------------------
  // Run: sustained workload
  // ----------------------------------------------------------------

  task automatic test_workload();
    real symbols_per_cycle;
    test_case();
    if (window_cycles == 0) begin
      fail("the case leaves no steady-state window after training");
      return;
    end
    symbols_per_cycle = real'(window_valid_sum) / real'(window_cycles);
    $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);
    $display("FIGURE window_start_ns %0.3f", window_start_ns);
    $display("FIGURE window_end_ns %0.3f", window_end_ns);
    if (window_valid_sum != longint'(TILES) * window_cycles)
      fail($sformatf("throughput %0.3f symbols per cycle over %0d cycles, expected %0d", symbols_per_cycle, window_cycles, TILES));
  endtask

  // ----------------------------------------------------------------
  // Run: rst_n alone
  // ----------------------------------------------------------------

  task automatic test_reset_clk();
    int          word_a;
    int          word_b;
    logic [63:0] value_a;
    logic [63:0] value_b;
    logic [63:0] value_new;
    logic [63:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  response_low;
    logic [1:0]  response_high;
    bit          done;
    bit          write_done;
    bit          busy;
    bit          idle;
    int          release_cycle;
    int          read_done_cycle;
    int          write_done_cycle;
    logic [15:0] incomplete;
    logic [15:0] refused;

    word_a  = 16 * 3 + WORD_SPARE;
    word_b  = 16 * 6 + WORD_SPARE;
    value_a = 64'h0A0A_1111_2222_3333;
    value_b = 64'h0B0B_4444_5555_6666;

    load_case();
    power_on_reset();
    program_case();
    store_write_ok(word_a, value_a);
    store_write_ok(word_b, value_b);

    // rst_n during traffic and a snapshot
    start_play(CHECK_EXACT);
    wait_symbol(train_len + 100);
    command(COMMAND_SNAPSHOT);
    wait_store_busy(busy);
    if (!busy) fail("STATUS never showed the snapshot");
    assert_rst_n();
    clk_cycles(RESET_GRACE);

    // The ID needs no clk resource. A store read and write made during
    // the reset must wait for its end and then fail.
    read_register(ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h during rst_n", data));
    read_done_cycle  = 0;
    write_done_cycle = 0;
    release_cycle    = 0;
    fork
      begin
        axi_read(store_address(word_a, 0), data, response, done);
        read_done_cycle = cycle;
      end
      begin
        axi_write(store_address(word_b, 1), 32'hDEAD_BEEF, 4'hF, ORDER_TOGETHER, response_high, write_done);
        write_done_cycle = cycle;
      end
      begin
        clk_cycles(RESET_LENGTH);
        release_cycle = cycle;
        release_rst_n();
      end
    join
    if (!done || !write_done) begin
      fail("a store request made during rst_n never completed");
    end else begin
      if (read_done_cycle <= release_cycle) fail("a store read completed while rst_n was low");
      if (write_done_cycle <= release_cycle) fail("a store write completed while rst_n was low");
      if (response != SLVERR)
        fail($sformatf("store read during rst_n (accepted at cycle %0d, rst_n released at %0d) answered %0d, expected SLVERR",
                       read_accept_cycle, release_cycle, response));
      if (response_high != SLVERR)
        fail($sformatf("store write during rst_n (accepted at cycle %0d, rst_n released at %0d) answered %0d, expected SLVERR",
                       write_accept_cycle, release_cycle, response_high));
    end
    clk_cycles(32);
    expect_after_rst_n();
    expect_store(word_b, value_b);
    incomplete_tiles(incomplete);
    if (incomplete == '0) fail("every completion word is intact after a snapshot cut off by rst_n");

    // rst_n during a store write, and a read on the first cycle after
    start_play(CHECK_EXACT);
    wait_symbol(train_len + 50);
    value_new = 64'h1B1B_7777_8888_9999;
    axi_write(store_address(word_b, 0), value_new[31:0], 4'hF, ORDER_TOGETHER, response_low, done);
    if (!done || response_low != OKAY) fail("store low-half write before rst_n failed");
    fork
      axi_write(store_address(word_b, 1), value_new[63:32], 4'hF, ORDER_TOGETHER, response_high, write_done);
      begin
        @(u_axi.write_accepted);
        assert_rst_n();
        clk_cycles(RESET_LENGTH);
        release_rst_n();
        axi_read(ADDR_ADAPT, data, response, done);
        if (!done) fail("ADAPT read on the first cycle after rst_n never completed");
        else if (response == OKAY && data !== (config_values[0] & ADAPT_MASK))
          fail($sformatf("ADAPT reads 0x%08h on the first cycle after rst_n", data));
      end
    join
    if (!write_done) fail("store write cut off by rst_n never completed");
    clk_cycles(32);
    expect_after_rst_n();

    // Every OKAY write must have taken effect. One cut off by the reset
    // may or may not have.
    store_read_ok(word_b, value);
    if (response_high == OKAY && value !== value_new)
      fail($sformatf("STORE[%0d] reads 0x%016h after an OKAY write of 0x%016h", word_b, value, value_new));
    if (value !== value_new && value !== value_b)
      fail($sformatf("STORE[%0d] reads 0x%016h after a write cut off by rst_n", word_b, value));

    // full case after the reset
    start_play(CHECK_EXACT);
    finish_play();
    expect_status_registers();
    expect_counters();

    // the restart refuses the tile whose snapshot was cut off
    incomplete_tiles(incomplete);
    if (incomplete == '0) fail("no tile lost its completion word");
    valid_seen_low  = '0;
    watch_valid     = 1;
    command(COMMAND_RESTART);
    clk_cycles(8);
    wait_store_idle(idle);
    clk_cycles(32);
    watch_valid = 0;
    read_register(ADDR_REFUSED, data);
    refused = data[15:0];
    if (refused !== incomplete)
      fail($sformatf("REFUSED reads 0x%04h, expected 0x%04h from the completion words", refused, incomplete));
    if ((valid_seen_low & incomplete) != '0)
      fail($sformatf("refused tiles 0x%04h lost sym_valid", valid_seen_low & incomplete));
    if ((sym_valid & ~incomplete) != '0)
      fail($sformatf("restarted tiles 0x%04h still have sym_valid", sym_valid & ~incomplete));

    // a store write and a read on the first cycle after rst_n
    assert_rst_n();
    clk_cycles(RESET_LENGTH);
    release_rst_n();
    value_new = 64'h2A2A_ABCD_0123_4567;
    fork
      store_write(word_a, value_new, response_low, response_high);
      begin
        axi_read(ADDR_TRAIN_LEN, data, response, done);
        if (!done) fail("TRAIN_LEN read on the first cycle after rst_n never completed");
        else if (response == OKAY && data !== (config_values[1] & TRAIN_LEN_MASK))
          fail($sformatf("TRAIN_LEN reads 0x%08h on the first cycle after rst_n", data));
      end
    join
    clk_cycles(32);
    store_read_ok(word_a, value);
    if (response_low == OKAY && response_high == OKAY && value !== value_new)
      fail($sformatf("STORE[%0d] reads 0x%016h after OKAY writes of 0x%016h", word_a, value, value_new));
    if (response_high == OKAY && value[63:32] !== value_new[63:32])
      fail($sformatf("STORE[%0d] high half reads 0x%08h after an OKAY write", word_a, value[63:32]));
    if (response_high != OKAY && value !== value_a)
      fail($sformatf("STORE[%0d] changed to 0x%016h by a refused write", word_a, value));
  endtask

  // ----------------------------------------------------------------
  // Run: s_axi_aresetn alone
  // ----------------------------------------------------------------

  task automatic test_reset_axi();
    int          word_a;
    logic [63:0] value_a;
    logic [63:0] value_new;
    logic [63:0] value;
    logic [31:0] data;
    logic [31:0] train_len_new;
    logic [1:0]  response;
    logic [1:0]  response_high;
    bit          done;
    bit          write_done;
    bit          busy;
    bit          idle;
    logic [15:0] incomplete;
    int          release_cycle;

    word_a  = 16 * 2 + WORD_SPARE;
    value_a = 64'h3A3A_0F0F_F0F0_5555;

    load_case();
    power_on_reset();
    program_case();
    store_write_ok(word_a, value_a);

    // s_axi_aresetn during traffic and a store write
    start_play(CHECK_EXACT);
    wait_symbol(train_len + 100);
    value_new = 64'h4B4B_1234_5678_9ABC;
    axi_write(store_address(word_a, 0), value_new[31:0], 4'hF, ORDER_TOGETHER, response, done);
    if (!done || response != OKAY) fail("store low-half write before s_axi_aresetn failed");
    fork
      axi_write(store_address(word_a, 1), value_new[63:32], 4'hF, ORDER_TOGETHER, response_high, write_done);
      begin
        @(u_axi.write_accepted);
        assert_aresetn();
      end
    join
    aclk_cycles(RESET_LENGTH / 2);
    release_aresetn();

    // first cycle after the reset: a read and a write of one setting
    train_len_new = (config_values[1] ^ 32'h1) & TRAIN_LEN_MASK;
    fork
      begin
        axi_read(ADDR_ADAPT, data, response, done);
        if (!done || response != OKAY) fail("ADAPT read on the first cycle after s_axi_aresetn failed");
        else if (data !== (config_values[0] & ADAPT_MASK))
          fail($sformatf("ADAPT reads 0x%08h after s_axi_aresetn, expected the shadow 0x%08h", data, config_values[0] & ADAPT_MASK));
      end
      write_register(ADDR_TRAIN_LEN, train_len_new);
    join
    command(COMMAND_APPLY);
    clk_cycles(16);
    expect_register(ADDR_ADAPT, config_values[0] & ADAPT_MASK);
    expect_register(ADDR_TRAIN_LEN, train_len_new);
    expect_register(ADDR_DESKEW_OVR, config_values[2] & DESKEW_OVR_MASK);
    for (int c = 0; c < CARRIERS; c++)
      expect_register(ADDR_DESKEW + 12'(4 * c), config_values[3 + c] & OVERRIDE_MASK, ~ACTIVE_MASK);
    store_read_ok(word_a, value);
    if (write_done && response_high == OKAY && value !== value_new)
      fail($sformatf("STORE[%0d] reads 0x%016h after an OKAY write of 0x%016h", word_a, value, value_new));
    if (value !== value_new && value !== value_a)
      fail($sformatf("STORE[%0d] reads 0x%016h after a write cut off by s_axi_aresetn", word_a, value));

    // rest of the case, still bit-exact
    finish_play();
    expect_status_registers();
    expect_counters();
    clear_deskew_errors();

    // s_axi_aresetn during a snapshot
    command(COMMAND_SNAPSHOT);
    wait_store_busy(busy);
    if (!busy) fail("STATUS never showed the snapshot");
    assert_aresetn();
    aclk_cycles(8);
    release_aresetn();
    wait_store_idle(idle);
    incomplete_tiles(incomplete);
    if (incomplete != '0) fail($sformatf("snapshot under s_axi_aresetn left tiles 0x%04h incomplete", incomplete));
    expect_register(ADDR_REFUSED, 32'h0);

    // A request that the clk domain has not taken, because rst_n holds
    // it in reset, is cancelled by s_axi_aresetn. The slave then serves
    // aclk resources at once, and refuses a new clk access once rst_n
    // ends.
    assert_rst_n();
    clk_cycles(RESET_GRACE);
    fork
      axi_read(store_address(word_a, 0), data, response, done);
      begin
        aclk_cycles(8);
        assert_aresetn();
      end
    join
    if (done) fail("a store read completed while rst_n was low");
    aclk_cycles(8);
    release_aresetn();
    axi_read(ADDR_ID, data, response, done);
    if (!done) fail("ID read after s_axi_aresetn never completed");
    else if (response != OKAY || data !== ID_VALUE)
      fail($sformatf("ID read after s_axi_aresetn answered %0d with 0x%08h", response, data));
    fork
      begin
        axi_read(store_address(word_a, 0), data, response, done);
        if (!done) fail("a store read made during rst_n never completed");
        else if (response != SLVERR)
          fail($sformatf("a store read made during rst_n answered %0d, expected SLVERR", response));
      end
      begin
        @(negedge aclk);
        release_cycle = cycle + RESET_LENGTH;
        while (cycle < release_cycle) begin
          @(posedge aclk);
          if (s_axi_rvalid)
            fail("a store read completed while rst_n was low");
        end
        release_rst_n();
      end
    join
  endtask

  // ----------------------------------------------------------------
  // Phase capture of a snapshot
  // ----------------------------------------------------------------

  function automatic logic [63:0] tap_pattern(input int tile, input int word);
    logic [63:0] value;
    for (int k = 0; k < 4; k++) value[16 * k +: 16] = 16'(2749 * tile + 613 * (4 * word + k) - 20000);
    return value;
  endfunction

  // Tiles that wait in Acquire turn their phase by exactly rnd(f, 6) a
  // cycle. The restart writes the phase while the frequency is still 0 from
  // reset, then a multiple of 64, so the phase of every later cycle is known
  // from the sequence timing and the snapshot must store the phase of each
  // tile's first held cycle.
  task automatic check_phase_capture();
    int          steps   [TILES];
    int          start   [TILES];
    logic [63:0] written [TILES];
    logic [63:0] word;
    int          restart_edge;
    int          snapshot_edge;
    int          frequency_cycle;
    int          held_cycle;
    int          phase;
    bit          idle;

    for (int t = 0; t < TILES; t++) begin
      steps[t]   = (t % 2 == 0) ? 3 + t : -3 - t;
      start[t]   = (256 * t + 37) % 4096;
      written[t] = {32'h0, 16'(64 * steps[t]), 4'h0, 12'(start[t])};
      for (int w = 0; w < TAP_WORDS; w++) store_write_ok(16 * t + w, tap_pattern(t, w));
      store_write_ok(16 * t + WORD_PHASE, written[t]);
      store_write_ok(16 * t + WORD_COMPLETION, completion_word(t));
    end

    // restart from the reset state, then a snapshot
    clk_cycles(16);
    command(COMMAND_RESTART);
    restart_edge = write_taken_edge();
    clk_cycles(8);
    wait_store_idle(idle);
    expect_register(ADDR_REFUSED, 32'h0);
    clk_cycles(16);
    command(COMMAND_SNAPSHOT);
    snapshot_edge = write_taken_edge();
    clk_cycles(8);
    wait_store_idle(idle);

    for (int t = 0; t < TILES; t++) begin
      frequency_cycle = restart_edge + FIRST_TURN + t * RESTART_TURN + RESTART_FREQUENCY;
      held_cycle      = snapshot_edge + FIRST_TURN + t * SNAPSHOT_TURN + SNAPSHOT_HOLD;
      phase           = ((start[t] + steps[t] * (held_cycle - frequency_cycle - 1)) % 4096 + 4096) % 4096;
      store_read_ok(16 * t + WORD_PHASE, word);
      if (word !== {written[t][63:12], 12'(phase)})
        fail($sformatf("tile %0d: phase word 0x%016h, expected 0x%016h with the phase of the first held cycle",
                       t, word, {written[t][63:12], 12'(phase)}));
      for (int w = 0; w < TAP_WORDS; w++) expect_store(16 * t + w, tap_pattern(t, w));
    end
    $display("phase capture: restart at clk edge %0d, snapshot at %0d, 16 phase words checked",
             restart_edge, snapshot_edge);
  endtask

  // ----------------------------------------------------------------
  // Run: snapshots and warm restart
  // ----------------------------------------------------------------

  logic [63:0] snapshot_words [0:TILES-1][0:15];

  task automatic read_tile_words(input int first_word, input int last_word);
    for (int t = 0; t < TILES; t++)
      for (int w = first_word; w <= last_word; w++)
        store_read_ok(16 * t + w, snapshot_words[t][w]);
  endtask

  function automatic int frequency_of(input logic [63:0] word);
    return int'($signed(word[31:16]));
  endfunction

  task automatic check_phase_words(input int snapshot);
    int frequencies [TILES];
    int sorted      [$];
    int median;
    for (int t = 0; t < TILES; t++) begin
      if (snapshot_words[t][WORD_PHASE][63:32] !== '0 || snapshot_words[t][WORD_PHASE][15:12] !== '0)
        fail($sformatf("snapshot %0d tile %0d: phase word 0x%016h has bits outside its fields", snapshot, t,
                       snapshot_words[t][WORD_PHASE]));
      frequencies[t] = frequency_of(snapshot_words[t][WORD_PHASE]);
      sorted.push_back(frequencies[t]);
    end
    sorted.sort();
    median = sorted[TILES / 2];

    // Every carrier and polarization shares one laser, so every tile must
    // hold nearly the same frequency, and the case has an offset.
    if (magnitude(median) < 16)
      fail($sformatf("snapshot %0d: stored frequencies near zero (median %0d) under a frequency offset", snapshot, median));
    for (int t = 0; t < TILES; t++) begin
      if (magnitude(frequencies[t] - median) > FREQUENCY_SPREAD)
        fail($sformatf("snapshot %0d tile %0d: frequency %0d is far from the median %0d", snapshot, t, frequencies[t], median));
    end
    $display("snapshot %0d at symbol %0d: median frequency %0d", snapshot, symbol_index, median);
  endtask

  task automatic snapshot_and_read(input int snapshot, input bit probe);
    bit          busy;
    bit          idle;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  response_high;
    bit          done;
    logic [31:0] status;

    command(COMMAND_SNAPSHOT);
    wait_store_busy(busy);
    if (!busy) fail($sformatf("STATUS never showed snapshot %0d", snapshot));
    if (probe) begin
      // store access, restart and snapshot while the snapshot runs
      axi_read(store_address(WORD_SPARE, 0), data, response, done);
      if (!done || response != SLVERR) fail($sformatf("store read during a snapshot answered %0d, expected SLVERR", response));
      store_write(WORD_SPARE, 64'hFFFF_EEEE_DDDD_CCCC, response, response_high);
      if (response != SLVERR || response_high != SLVERR)
        fail($sformatf("store write during a snapshot answered %0d and %0d, expected SLVERR", response, response_high));
      command(COMMAND_RESTART);
      command(COMMAND_SNAPSHOT);
      read_register(ADDR_STATUS, status);
      if (!status[0]) fail("the snapshot ended before the checks that need it running");
    end
    wait_store_idle(idle);
    if (probe) begin
      for (int poll = 0; poll < 3; poll++) begin
        read_register(ADDR_STATUS, status);
        if (status[0]) fail("a snapshot command given during a snapshot was not ignored");
      end
    end
    for (int t = 0; t < TILES; t++) store_read_ok(16 * t + WORD_PHASE, snapshot_words[t][WORD_PHASE]);
    check_phase_words(snapshot);
  endtask

  task automatic test_snapshot();
    logic [63:0] previous    [0:TILES-1];
    logic [63:0] taps        [0:TILES-1][0:11];
    logic [63:0] phase_words [0:TILES-1];
    logic [63:0] phase_word;
    logic [15:0] incomplete;
    bit          idle;
    int          snapshot;
    int          snapshot_symbols;
    int          start_symbol;
    int          phase_moved;
    int          phase_limit;
    int          next_sync;
    int          restart_edge;

    load_case();
    power_on_reset();
    check_phase_capture();

    // The case starts from reset taps, phase and frequency
    power_on_reset();
    program_case();
    store_write_ok(WORD_SPARE, 64'h5C5C_0000_1111_2222);

    // The first snapshot starts late in training and probes the store
    // while it runs. The rest repeat in Track, judged by decisions.
    start_play(CHECK_EXACT);
    wait_symbol((train_len > 512) ? train_len - 384 : train_len / 2);
    check_mode   = CHECK_DECISION;
    snapshot     = 0;
    start_symbol = symbol_index;
    snapshot_and_read(snapshot, 1);
    snapshot_symbols = symbol_index - start_symbol;
    for (int t = 0; t < TILES; t++) previous[t] = snapshot_words[t][WORD_PHASE];
    while (symbol_index + snapshot_symbols + 64 < expect_symbols) begin
      snapshot++;
      snapshot_and_read(snapshot, 0);
      for (int t = 0; t < TILES; t++) begin
        if (magnitude(frequency_of(snapshot_words[t][WORD_PHASE]) - frequency_of(previous[t])) > FREQUENCY_DRIFT)
          fail($sformatf("snapshot %0d tile %0d: frequency moved from %0d to %0d", snapshot, t,
                         frequency_of(previous[t]), frequency_of(snapshot_words[t][WORD_PHASE])));
        previous[t] = snapshot_words[t][WORD_PHASE];
      end
    end
    if (snapshot < 1) fail("the case leaves room for only one snapshot");
    finish_play();
    judge_decisions("snapshots");
    expect_store(WORD_SPARE, 64'h5C5C_0000_1111_2222);
    incomplete_tiles(incomplete);
    if (incomplete != '0) fail($sformatf("the last snapshot left tiles 0x%04h incomplete", incomplete));

    // Long gap, then the last store of Track is kept for the restart. The
    // taps are compared on the corner tiles only, to keep the run short.
    clk_cycles(2000);
    foreach (TAP_TILES[i])
      for (int w = 0; w < 12; w++)
        store_read_ok(16 * TAP_TILES[i] + w, taps[TAP_TILES[i]][w]);

    // One tile loses its completion word. The others get a phase of their
    // own and a frequency whose rnd(f, 6) is 0, so that the phase stands
    // nearly still in Acquire.
    store_write_ok(16 * REFUSED_TILE + WORD_COMPLETION, 64'h0);
    expect_store(16 * REFUSED_TILE + WORD_COMPLETION, 64'h0);
    for (int t = 0; t < TILES; t++) begin
      if (t == REFUSED_TILE) continue;
      phase_words[t] = {32'h0, 16'(t - 8), 4'h0, 12'(256 * t + 17)};
      store_write_ok(16 * t + WORD_PHASE, phase_words[t]);
    end
    if (sym_valid !== 16'hFFFF) fail($sformatf("sym_valid 0x%04h before the restart", sym_valid));

    // warm restart
    valid_seen_low  = '0;
    watch_valid     = 1;
    command(COMMAND_RESTART);
    clk_cycles(8);
    wait_store_idle(idle);
    clk_cycles(32);
    watch_valid = 0;
    expect_register(ADDR_REFUSED, 32'h1 << REFUSED_TILE);
    if (valid_seen_low[REFUSED_TILE]) fail("the refused tile lost sym_valid");
    if (sym_valid !== (16'h1 << REFUSED_TILE))
      fail($sformatf("sym_valid 0x%04h after the restart, expected only the refused tile", sym_valid));
    write_register(ADDR_REFUSED, 32'h1 << REFUSED_TILE);
    expect_register(ADDR_REFUSED, 32'h0);

    // Restarted tiles wait in Acquire with their taps and frequency held,
    // so a snapshot now returns what the restart loaded. The phase loop
    // runs on while phase and frequency are loaded one after the other,
    // so a few steps of the old frequency may follow the loaded phase.
    command(COMMAND_SNAPSHOT);
    clk_cycles(8);
    wait_store_idle(idle);
    foreach (TAP_TILES[i])
      for (int w = 0; w < 12; w++)
        expect_store(16 * TAP_TILES[i] + w, taps[TAP_TILES[i]][w]);
    for (int t = 0; t < TILES; t++) begin
      if (t == REFUSED_TILE) continue;
      store_read_ok(16 * t + WORD_PHASE, phase_word);
      phase_moved = int'(phase_word[11:0]) - int'(phase_words[t][11:0]);
      phase_moved = ((phase_moved + 2048) % 4096 + 4096) % 4096 - 2048;
      phase_limit = 4 * (magnitude((frequency_of(previous[t]) + 32) >>> 6) + 1);
      if (phase_word[63:12] !== phase_words[t][63:12] || magnitude(phase_moved) > phase_limit)
        fail($sformatf("tile %0d: phase word 0x%016h after the restart, 0x%016h loaded", t, phase_word, phase_words[t]));
    end
    incomplete_tiles(incomplete);
    if (incomplete != '0) fail($sformatf("snapshot after the restart left tiles 0x%04h incomplete", incomplete));

    // retrain all and replay: valid exactly as in the case, decisions right
    command(COMMAND_RETRAIN);
    clk_cycles(64);
    if (sym_valid !== '0) fail($sformatf("sym_valid 0x%04h after the retrain command", sym_valid));
    start_play(CHECK_DECISION);
    finish_play();
    judge_decisions("replay after the restart");

    // Restart under traffic with adaptation off, because updates of symbols
    // decided before the restart still land after the hold ends. Traffic
    // stops before the next marker, which would train the restarted tiles.
    write_register(ADDR_ADAPT, config_values[0] & ~32'h2);
    command(COMMAND_APPLY);
    next_sync = first_sync_line + 1;
    while (next_sync < stim_cycles && !stim_lines[next_sync][456]) next_sync++;
    @(posedge clk);
    stim_index  = 0;
    stim_active = 1;
    while (stim_index < first_sync_line + 32) @(posedge clk);
    command(COMMAND_RESTART);
    restart_edge = write_taken_edge();
    while (stim_active && stim_index < next_sync - 8) @(posedge clk);
    stim_active = 0;
    $display("restart under traffic: clk edge %0d, traffic for %0d more cycles", restart_edge, clk_edges - restart_edge);
    clk_cycles(8);
    wait_store_idle(idle);
    clk_cycles(32);
    expect_register(ADDR_REFUSED, 32'h0);
    command(COMMAND_SNAPSHOT);
    clk_cycles(8);
    wait_store_idle(idle);
    foreach (TAP_TILES[i])
      for (int w = 0; w < 12; w++)
        expect_store(16 * TAP_TILES[i] + w, taps[TAP_TILES[i]][w]);
  endtask

  // ----------------------------------------------------------------
  // Run: register map
  // ----------------------------------------------------------------

  logic [15:0] random_state;

  function automatic logic [6:0] random_sample();
    random_state = {random_state[14:0], random_state[15] ^ random_state[13] ^ random_state[12] ^ random_state[10]};
    return random_state[6:0];
  endfunction

  // Random full-scale samples, with a marker of carrier c leads[c] cycles
  // ahead of each smp_sync (none for a negative lead).
  task automatic build_marker_stimulus(input int cycles, input int syncs[$], input int leads[CARRIERS]);
    for (int i = 0; i < cycles; i++) begin
      stim_lines[i] = '0;
      for (int f = 0; f < 64; f++) stim_lines[i][7 * f +: 7] = random_sample();
    end
    foreach (syncs[s]) begin
      stim_lines[syncs[s]][456] = 1'b1;
      for (int c = 0; c < CARRIERS; c++)
        if (leads[c] >= 0) stim_lines[syncs[s] - leads[c]][448 + c] = 1'b1;
    end
    stim_cycles = cycles;
  endtask

  task automatic play_stimulus();
    @(posedge clk);
    stim_index  = 0;
    stim_active = 1;
    wait (!stim_active);
    clk_cycles(100);
  endtask

  // Cycles from each tile's first sym_mark to its first sym_valid.
  int          mark_cycle;
  int          valid_cycle [TILES];
  bit          training_watch;

  initial begin
    training_watch = 0;
    mark_cycle     = 0;
  end

  always @(negedge clk) begin
    if (training_watch && rst_n) begin
      if (mark_cycle == 0 && sym_mark !== '0) mark_cycle = cycle;
      for (int t = 0; t < TILES; t++)
        if (valid_cycle[t] == 0 && sym_valid[t]) valid_cycle[t] = cycle;
    end
  end

  task automatic expect_training_time(input int length);
    if (mark_cycle == 0) begin
      fail("no sym_mark seen");
      return;
    end
    for (int t = 0; t < TILES; t++) begin
      if (valid_cycle[t] - mark_cycle != length)
        fail($sformatf("tile %0d: sym_valid rose %0d cycles after sym_mark, expected %0d", t,
                       valid_cycle[t] - mark_cycle, length));
    end
  endtask

  task automatic watch_training();
    mark_cycle = 0;
    for (int t = 0; t < TILES; t++) valid_cycle[t] = 0;
    training_watch = 1;
  endtask

  task automatic test_regs();
    logic [11:0] unmapped [7] = '{12'h040, 12'h044, 12'h0FC, 12'h180, 12'h1FC, 12'h400, 12'h7FC};
    logic [31:0] data;
    logic [31:0] value;
    int          leads [CARRIERS];
    int          syncs [$];
    bit          idle;

    case_name    = "registers";
    random_state = 16'hACE1;
    power_on_reset();

    // reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_COMMAND, 32'h0);
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_REFUSED, 32'h0);
    expect_register(ADDR_DESKEW_ERR, 32'h0);
    expect_register(ADDR_ADAPT, ADAPT_RESET);
    expect_register(ADDR_TRAIN_LEN, TRAIN_LEN_RESET);
    expect_register(ADDR_DESKEW_OVR, 32'h0);
    for (int c = 0; c < CARRIERS; c++) expect_register(ADDR_DESKEW + 12'(4 * c), 32'h0);
    for (int t = 0; t < TILES; t++) begin
      expect_register(ADDR_ERR_COUNT + 12'(4 * t), 32'h0);
      expect_register(ADDR_SAT_COUNT + 12'(4 * t), 32'h0);
    end

    // read-only and unmapped addresses
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) write_register(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_ADAPT, ADAPT_RESET);

    // settings hold their shadows until apply
    write_register(ADDR_ADAPT, 32'h0000_5A9D);
    write_register(ADDR_TRAIN_LEN, 32'hABCD_1234);
    write_register(ADDR_DESKEW_OVR, 32'h0000_01A5);
    for (int c = 0; c < CARRIERS; c++) write_register(ADDR_DESKEW + 12'(4 * c), 32'hFFFF_FFC0 | (7 * c));
    expect_register(ADDR_ADAPT, ADAPT_RESET);
    expect_register(ADDR_TRAIN_LEN, TRAIN_LEN_RESET);
    expect_register(ADDR_DESKEW_OVR, 32'h0);
    expect_register(ADDR_DESKEW + 12'(4 * 3), 32'h0);
    command(COMMAND_APPLY);
    expect_register(ADDR_COMMAND, 32'h0);
    expect_register(ADDR_ADAPT, 32'h0000_5A9D & ADAPT_MASK);
    expect_register(ADDR_TRAIN_LEN, 32'h0000_1234);
    expect_register(ADDR_DESKEW_OVR, 32'h0000_00A5);
    for (int c = 0; c < CARRIERS; c++) expect_register(ADDR_DESKEW + 12'(4 * c), 7 * c);

    // every implemented bit
    write_register(ADDR_ADAPT, 32'hFFFF_FFFF);
    write_register(ADDR_TRAIN_LEN, 32'hFFFF_FFFF);
    write_register(ADDR_DESKEW_OVR, 32'hFFFF_FFFF);
    for (int c = 0; c < CARRIERS; c++) write_register(ADDR_DESKEW + 12'(4 * c), 32'hFFFF_FFFF);
    command(COMMAND_APPLY);
    expect_register(ADDR_ADAPT, ADAPT_MASK);
    expect_register(ADDR_TRAIN_LEN, TRAIN_LEN_MASK);
    expect_register(ADDR_DESKEW_OVR, DESKEW_OVR_MASK);
    for (int c = 0; c < CARRIERS; c++) expect_register(ADDR_DESKEW + 12'(4 * c), OVERRIDE_MASK);

    // byte strobes, merged in the register file before apply
    write_register(ADDR_TRAIN_LEN, 32'h0000_0000, 4'b0001);
    write_register(ADDR_TRAIN_LEN, 32'h0000_3400, 4'b0010);
    write_register(ADDR_TRAIN_LEN, 32'h0000_0000, 4'b1100);
    write_register(ADDR_TRAIN_LEN, 32'h0000_0000, 4'b0000);
    write_register(ADDR_ADAPT, 32'h0000_0000, 4'b0010);
    write_register(ADDR_ADAPT, 32'h0000_0000, 4'b0000);
    expect_register(ADDR_TRAIN_LEN, TRAIN_LEN_MASK);
    command(COMMAND_APPLY);
    expect_register(ADDR_TRAIN_LEN, 32'h0000_3400);
    expect_register(ADDR_ADAPT, 32'h0000_00F3);

    // address and data in either order, and a read beside a write
    write_register(ADDR_DESKEW_OVR, 32'h0000_003C, 4'hF, ORDER_ADDRESS_FIRST);
    write_register(ADDR_DESKEW + 12'(4 * 2), 32'h0000_0015, 4'hF, ORDER_DATA_FIRST);
    fork
      write_register(ADDR_ADAPT, 32'h0000_8530);
      expect_register(ADDR_ID, ID_VALUE);
    join
    write_register(ADDR_TRAIN_LEN, 32'h0000_0010);
    write_register(ADDR_DESKEW_OVR, 32'h0);
    command(COMMAND_APPLY);
    expect_register(ADDR_DESKEW + 12'(4 * 2), 32'h0000_0015);
    expect_register(ADDR_ADAPT, 32'h0000_8530);
    expect_register(ADDR_TRAIN_LEN, 32'h0000_0010);
    expect_register(ADDR_DESKEW_OVR, 32'h0);

    // store words and the low-half buffer
    store_write_ok(17, 64'h0123_4567_89AB_CDEF);
    store_write_ok(200, 64'hFEDC_BA98_7654_3210);
    expect_store(17, 64'h0123_4567_89AB_CDEF);
    expect_store(200, 64'hFEDC_BA98_7654_3210);
    write_register(store_address(17, 0), 32'h1111_1111);
    expect_store(17, 64'h0123_4567_89AB_CDEF);
    write_register(store_address(17, 1), 32'h2222_2222);
    expect_store(17, 64'h2222_2222_1111_1111);

    // Every fourth tile gets full-scale taps and its completion word, the
    // others a completion word of the wrong tile, so the restart refuses them.
    for (int t = 0; t < TILES; t++) begin
      if (t % 4 == 0) begin
        for (int w = 0; w < 12; w++) store_write_ok(16 * t + w, 64'h7FFF_7FFF_7FFF_7FFF);
        store_write_ok(16 * t + WORD_PHASE, 64'h0);
        store_write_ok(16 * t + WORD_COMPLETION, completion_word(t));
      end else begin
        store_write_ok(16 * t + WORD_COMPLETION, completion_word((t + 1) % TILES));
      end
    end
    command(COMMAND_RESTART);
    clk_cycles(8);
    wait_store_idle(idle);
    expect_register(ADDR_REFUSED, 32'h0000_EEEE);
    write_register(ADDR_REFUSED, 32'h0000_000A);
    expect_register(ADDR_REFUSED, 32'h0000_EEE4);
    write_register(ADDR_REFUSED, 32'h0000_FFFF, 4'b0010);
    expect_register(ADDR_REFUSED, 32'h0000_00E4);
    write_register(ADDR_REFUSED, 32'h0);
    expect_register(ADDR_REFUSED, 32'h0000_00E4);
    write_register(ADDR_REFUSED, 32'hFFFF_FFFF);
    expect_register(ADDR_REFUSED, 32'h0);

    // Markers 70 cycles ahead of the first smp_sync are early, the second
    // smp_sync has no markers at all, and the third measures 3c.
    for (int c = 0; c < CARRIERS; c++) leads[c] = -1;
    syncs = {};
    build_marker_stimulus(600, syncs, leads);
    for (int c = 0; c < CARRIERS; c++) stim_lines[10][448 + c] = 1'b1;
    stim_lines[80][456]  = 1'b1;
    stim_lines[150][456] = 1'b1;
    for (int c = 0; c < CARRIERS; c++) stim_lines[300 - 3 * c][448 + c] = 1'b1;
    stim_lines[300][456] = 1'b1;
    watch_training();
    play_stimulus();
    training_watch = 0;
    expect_training_time(16);
    expect_register(ADDR_DESKEW_ERR, 32'h0000_FFFF);
    for (int c = 0; c < CARRIERS; c++) expect_register(ADDR_DESKEW + 12'(4 * c), ((3 * c) << 8) | (c == 2 ? 32'h15 : 32'h3F));

    // W1C of DESKEW_ERR
    write_register(ADDR_DESKEW_ERR, 32'h0000_00F0);
    expect_register(ADDR_DESKEW_ERR, 32'h0000_FF0F);
    write_register(ADDR_DESKEW_ERR, 32'h0000_FFFF, 4'b0010);
    expect_register(ADDR_DESKEW_ERR, 32'h0000_000F);
    write_register(ADDR_DESKEW_ERR, 32'h0);
    expect_register(ADDR_DESKEW_ERR, 32'h0000_000F);
    write_register(ADDR_DESKEW_ERR, 32'h0000_000F);
    expect_register(ADDR_DESKEW_ERR, 32'h0);

    // Training on random data gives errors. Only the full-scale taps
    // saturate, because the reset taps give y = 2x.
    for (int t = 0; t < TILES; t++) begin
      read_register(ADDR_ERR_COUNT + 12'(4 * t), value);
      if (value == 0 || value > 16) fail($sformatf("ERR_COUNT[%0d] reads %0d after 16 training symbols", t, value));
      expect_register(ADDR_ERR_COUNT + 12'(4 * t), value);
      read_register(ADDR_SAT_COUNT + 12'(4 * t), value);
      if (t % 4 == 0 && value == 0) fail($sformatf("SAT_COUNT[%0d] reads 0 with full-scale taps", t));
      if (t % 4 != 0 && value != 0) fail($sformatf("SAT_COUNT[%0d] reads %0d with reset taps", t, value));
      write_register(ADDR_ERR_COUNT + 12'(4 * t), 32'h0);
      write_register(ADDR_SAT_COUNT + 12'(4 * t), 32'hFFFF_FFFF);
      expect_register(ADDR_ERR_COUNT + 12'(4 * t), 32'h0);
      expect_register(ADDR_SAT_COUNT + 12'(4 * t), 32'h0);
    end

    // A new TRAIN_LEN waits for apply, so the retrain still trains 16.
    write_register(ADDR_TRAIN_LEN, 32'h0000_0018);
    command(COMMAND_RETRAIN);
    clk_cycles(64);
    if (sym_valid !== '0) fail($sformatf("sym_valid 0x%04h after the retrain command", sym_valid));
    for (int c = 0; c < CARRIERS; c++) leads[c] = 3 * c;
    syncs = {100};
    build_marker_stimulus(300, syncs, leads);
    watch_training();
    play_stimulus();
    training_watch = 0;
    expect_training_time(16);

    // overrides replace the measured delays at the next smp_sync
    command(COMMAND_APPLY);
    write_register(ADDR_DESKEW_OVR, 32'h0000_00FF);
    for (int c = 0; c < CARRIERS; c++) write_register(ADDR_DESKEW + 12'(4 * c), 63 - c);
    command(COMMAND_APPLY);
    for (int c = 0; c < CARRIERS; c++) expect_register(ADDR_DESKEW + 12'(4 * c), ((3 * c) << 8) | (63 - c));
    build_marker_stimulus(300, syncs, leads);
    play_stimulus();
    for (int c = 0; c < CARRIERS; c++) expect_register(ADDR_DESKEW + 12'(4 * c), ((63 - c) << 8) | (63 - c));
    expect_register(ADDR_DESKEW_ERR, 32'h0);
    expect_register(ADDR_TRAIN_LEN, 32'h0000_0018);
  endtask

  // ----------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------

  // The plusargs are read at time 0 and everything else starts 1 ps
  // later, so no process depends on the order of the initial blocks.
  // Each run is a process of its own, which keeps the generated code of
  // any one process small.
  event run_done;

  initial begin
    clk           = 1'b0;
    aclk          = 1'b0;
    ring_mode     = 1'b0;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "case";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    $display("test %s case %s clk %0.3f ns", test_name, case_name, period_ns);
    if (!(test_name inside {"case", "workload", "reset_clk", "reset_axi", "snapshot", "regs"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    @(run_done);
    clk_cycles(16);
    finish_run();
  end

  initial begin
    #0.001;
    generate_clocks();
  end

  initial begin
    #0.001;
    if (test_name == "case") begin
      test_case();
      -> run_done;
    end
  end

  initial begin
    #0.001;
    if (test_name == "workload") begin
      test_workload();
      -> run_done;
    end
  end

  initial begin
    #0.001;
    if (test_name == "reset_clk") begin
      test_reset_clk();
      -> run_done;
    end
  end

  initial begin
    #0.001;
    if (test_name == "reset_axi") begin
      test_reset_axi();
      -> run_done;
    end
  end

  initial begin
    #0.001;
    if (test_name == "snapshot") begin
      test_snapshot();
      -> run_done;
    end
  end

  initial begin
    #0.001;
    if (test_name == "regs") begin
      test_regs();
      -> run_done;
    end
  end

endmodule
