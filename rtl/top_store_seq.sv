// ----------------------------------------------------------------
// top_store_seq.sv
// Tap store with snapshot and warm restart sequencer
// ----------------------------------------------------------------

module top_store_seq
  import top_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             snapshot,
  input  logic                             restart,
  input  logic                             retrain,
  output logic                             busy,
  output logic [TILES-1:0]                 refused,

  input  logic                             store_request,
  input  logic                             store_write,
  input  logic [STORE_ADDRESS-1:0]         store_word,
  input  logic [STORE_WORD_BITS-1:0]       store_wdata,
  output logic                             store_done,
  output logic [STORE_WORD_BITS-1:0]       store_rdata,

  output logic [TAP_ADDRESS-1:0]           tap_addr,
  output logic [TAP_BITS-1:0]              tap_wdata,
  output logic [TILES-1:0]                 tap_we,
  output logic [TILES-1:0]                 tap_hold,
  output logic [TILES-1:0]                 tap_restart,
  input  logic [COLUMNS-1:0][TAP_BITS-1:0] tap_rdata
);

  localparam int TAP_COUNT = 12 * eq_pkg::TAPS;
  localparam int TAP_WORDS = 3 * eq_pkg::TAPS;

  localparam logic [TAP_ADDRESS-1:0] TAP_PHASE = TAP_ADDRESS'(eq_pkg::ADDR_PHASE);
  localparam logic [TAP_ADDRESS-1:0] TAP_FREQ  = TAP_ADDRESS'(eq_pkg::ADDR_FREQ);

  typedef enum logic [3:0] {
    IDLE,
    SNAP_CLEAR,
    SNAP_SETTLE,
    SNAP_READ,
    SNAP_COLLECT,
    SNAP_RELEASE,
    SNAP_COMPLETE,
    CHECK_READ,
    CHECK_WAIT,
    LOAD_SETTLE,
    LOAD_READ,
    LOAD_WAIT,
    LOAD_WRITE,
    LOAD_RESTART,
    LOAD_RELEASE
  } state_t;

  state_t                        state_q;
  logic [3:0]                    tile_q;
  logic [5:0]                    count_q;
  logic [3:0]                    word_index_q;
  logic [5:0]                    receive_q;
  logic [STORE_WORD_BITS-1:0]    assemble_q;
  logic [TAP_READ_LATENCY:0]     read_valid_q;
  logic [TAP_BITS-1:0]           tap_rdata_q;
  logic [TILES-1:0]              refused_q;

  logic                          sram_enable_q;
  logic                          sram_write_q;
  logic [STORE_ADDRESS-1:0]      sram_address_q;
  logic [STORE_WORD_BITS-1:0]    sram_wdata_q;
  logic [STORE_WORD_BITS-1:0]    sram_rdata;
  logic [STORE_WORD_BITS-1:0]    sram_rdata_q;
  logic [1:0]                    sram_read_q;
  logic [2:0]                    axi_q;
  logic                          axi_write_q;

  logic [TAP_ADDRESS-1:0]        tap_addr_q;
  logic [TAP_BITS-1:0]           tap_wdata_q;
  logic [TILES-1:0]              tap_we_q;
  logic [TILES-1:0]              tap_hold_q;
  logic [TILES-1:0]              tap_restart_q;

  logic [TILES-1:0]              tile_select;
  logic [STORE_WORD_BITS-1:0]    completion;
  logic                          collect;
  logic                          collect_word;
  logic                          collect_last;
  logic [TAP_ADDRESS-1:0]        read_address;
  logic [TAP_BITS-1:0]           column_rdata;

  assign tile_select = TILES'(1) << tile_q;
  assign completion  = {COMPLETION_TAG, 44'd0, tile_q};

  // ----------------------------------------------------------------
  // Tap read return
  // ----------------------------------------------------------------

  always_comb begin
    column_rdata = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      column_rdata = column_rdata | tap_rdata[c];
    end
  end

  // Four taps to a word, then phase and frequency
  assign collect      = read_valid_q[TAP_READ_LATENCY];
  assign collect_word = collect && receive_q < 6'(TAP_COUNT) && receive_q[1:0] == 2'd3;
  assign collect_last = collect && receive_q == 6'(TAP_COUNT + 1);

  always_comb begin
    if (count_q == 6'(TAP_COUNT)) begin
      read_address = TAP_PHASE;
    end else if (count_q == 6'(TAP_COUNT + 1)) begin
      read_address = TAP_FREQ;
    end else begin
      read_address = count_q;
    end
  end

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      tile_q         <= '0;
      count_q        <= '0;
      word_index_q   <= '0;
      receive_q      <= '0;
      assemble_q     <= '0;
      read_valid_q   <= '0;
      tap_rdata_q    <= '0;
      refused_q      <= '0;
      sram_enable_q  <= 1'b0;
      sram_write_q   <= 1'b0;
      sram_address_q <= '0;
      sram_wdata_q   <= '0;
      axi_write_q    <= 1'b0;
      tap_addr_q     <= '0;
      tap_wdata_q    <= '0;
      tap_we_q       <= '0;
      tap_hold_q     <= '0;
      tap_restart_q  <= '0;
    end else begin
      sram_enable_q <= 1'b0;
      sram_write_q  <= 1'b0;
      tap_we_q      <= '0;
      tap_restart_q <= {TILES{retrain}};
      refused_q     <= '0;
      read_valid_q  <= {read_valid_q[TAP_READ_LATENCY-1:0], 1'b0};
      tap_rdata_q   <= column_rdata;

      // Snapshot collection
      if (collect) begin
        assemble_q <= {tap_rdata_q, assemble_q[STORE_WORD_BITS-1:TAP_BITS]};
        receive_q  <= receive_q + 1'b1;
      end
      if (collect_word) begin
        sram_enable_q  <= 1'b1;
        sram_write_q   <= 1'b1;
        sram_address_q <= {tile_q, receive_q[5:2]};
        sram_wdata_q   <= {tap_rdata_q, assemble_q[STORE_WORD_BITS-1:TAP_BITS]};
      end
      if (collect_last) begin
        sram_enable_q  <= 1'b1;
        sram_write_q   <= 1'b1;
        sram_address_q <= {tile_q, 4'(WORD_PHASE)};
        sram_wdata_q   <= {32'd0, tap_rdata_q, 4'd0, assemble_q[59:48]};
      end

      case (state_q)
        IDLE: begin
          tile_q <= '0;
          if (snapshot) begin
            state_q <= SNAP_CLEAR;
          end else if (restart) begin
            state_q <= CHECK_READ;
          end else if (store_request) begin
            sram_enable_q  <= 1'b1;
            sram_write_q   <= store_write;
            sram_address_q <= store_word;
            sram_wdata_q   <= store_wdata;
            axi_write_q    <= store_write;
          end
        end

        // Snapshot of one tile
        SNAP_CLEAR: begin
          sram_enable_q  <= 1'b1;
          sram_write_q   <= 1'b1;
          sram_address_q <= {tile_q, 4'(WORD_COMPLETION)};
          sram_wdata_q   <= '0;
          tap_hold_q     <= tile_select;
          count_q        <= 6'(HOLD_SETTLE - 1);
          receive_q      <= '0;
          state_q        <= SNAP_SETTLE;
        end

        SNAP_SETTLE: begin
          count_q <= count_q - 1'b1;
          if (count_q == '0) begin
            count_q <= '0;
            state_q <= SNAP_READ;
          end
        end

        SNAP_READ: begin
          tap_addr_q      <= read_address;
          read_valid_q[0] <= 1'b1;
          count_q         <= count_q + 1'b1;
          if (count_q == 6'(TAP_COUNT + 1)) begin
            state_q <= SNAP_COLLECT;
          end
        end

        SNAP_COLLECT: begin
          if (collect_last) begin
            state_q <= SNAP_RELEASE;
          end
        end

        SNAP_RELEASE: begin
          tap_hold_q <= '0;
          state_q    <= SNAP_COMPLETE;
        end

        SNAP_COMPLETE: begin
          sram_enable_q  <= 1'b1;
          sram_write_q   <= 1'b1;
          sram_address_q <= {tile_q, 4'(WORD_COMPLETION)};
          sram_wdata_q   <= completion;
          tile_q         <= tile_q + 1'b1;
          state_q        <= tile_q == 4'(TILES - 1) ? IDLE : SNAP_CLEAR;
        end

        // Warm restart of one tile
        CHECK_READ: begin
          sram_enable_q  <= 1'b1;
          sram_address_q <= {tile_q, 4'(WORD_COMPLETION)};
          state_q        <= CHECK_WAIT;
        end

        CHECK_WAIT: begin
          if (sram_read_q[1]) begin
            if (sram_rdata_q == completion) begin
              tap_hold_q   <= tile_select;
              count_q      <= 6'(HOLD_SETTLE - 1);
              word_index_q <= '0;
              state_q      <= LOAD_SETTLE;
            end else begin
              refused_q <= tile_select;
              tile_q    <= tile_q + 1'b1;
              state_q   <= tile_q == 4'(TILES - 1) ? IDLE : CHECK_READ;
            end
          end
        end

        LOAD_SETTLE: begin
          count_q <= count_q - 1'b1;
          if (count_q == '0) begin
            count_q <= '0;
            state_q <= LOAD_READ;
          end
        end

        LOAD_READ: begin
          sram_enable_q  <= 1'b1;
          sram_address_q <= {tile_q, word_index_q};
          state_q        <= LOAD_WAIT;
        end

        LOAD_WAIT: begin
          if (sram_read_q[1]) begin
            assemble_q <= sram_rdata_q;
            count_q    <= '0;
            state_q    <= LOAD_WRITE;
          end
        end

        LOAD_WRITE: begin
          tap_we_q   <= tile_select;
          assemble_q <= assemble_q >> TAP_BITS;
          count_q    <= count_q + 1'b1;
          if (word_index_q == 4'(WORD_PHASE)) begin
            tap_addr_q  <= count_q[0] ? TAP_FREQ : TAP_PHASE;
            tap_wdata_q <= count_q[0] ? assemble_q[15:0] : {4'd0, assemble_q[11:0]};
            if (count_q[0]) begin
              state_q <= LOAD_RESTART;
            end
          end else begin
            tap_addr_q  <= {word_index_q, count_q[1:0]};
            tap_wdata_q <= assemble_q[15:0];
            if (count_q[1:0] == 2'd3) begin
              word_index_q <= word_index_q == 4'(TAP_WORDS - 1) ? 4'(WORD_PHASE) : word_index_q + 1'b1;
              state_q      <= LOAD_READ;
            end
          end
        end

        // The tile enters Acquire while still held, then is released
        LOAD_RESTART: begin
          tap_restart_q <= tile_select | {TILES{retrain}};
          state_q       <= LOAD_RELEASE;
        end

        LOAD_RELEASE: begin
          tap_hold_q <= '0;
          tile_q     <= tile_q + 1'b1;
          state_q    <= tile_q == 4'(TILES - 1) ? IDLE : CHECK_READ;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Store macro
  // ----------------------------------------------------------------

  sram_1p_256x64 u_store (
    .clk        (clk),
    .enable     (sram_enable_q),
    .write      (sram_write_q),
    .address    (sram_address_q),
    .write_data (sram_wdata_q),
    .read_data  (sram_rdata)
  );

  // The macro's read data is registered in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_read_q <= '0;
      axi_q       <= '0;
    end else begin
      sram_read_q <= {sram_read_q[0], sram_enable_q & ~sram_write_q};
      axi_q       <= {axi_q[1:0], state_q == IDLE && !snapshot && !restart && store_request};
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read_q[0]) begin
      sram_rdata_q <= sram_rdata;
    end
  end

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------

  assign busy        = state_q != IDLE;
  assign refused     = refused_q;
  assign store_done  = axi_write_q ? axi_q[1] : axi_q[2];
  assign store_rdata = sram_rdata_q;

  assign tap_addr    = tap_addr_q;
  assign tap_wdata   = tap_wdata_q;
  assign tap_we      = tap_we_q;
  assign tap_hold    = tap_hold_q;
  assign tap_restart = tap_restart_q;

endmodule
