// ----------------------------------------------------------------
// top_access.sv
// clk-domain side of register and store accesses
// ----------------------------------------------------------------

module top_access
  import top_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               request,
  input  logic                               request_write,
  input  logic [11:0]                        request_address,
  input  logic [31:0]                        request_wdata,
  input  logic [3:0]                         request_wstrb,
  output logic                               response_ready,
  output logic                               response_error,
  output logic [31:0]                        response_rdata,
  output logic                               pending,

  output logic                               apply,
  output logic                               retrain,
  output logic                               snapshot,
  output logic                               restart,

  input  logic                               store_busy,
  input  logic [TILES-1:0]                   refused_set,
  input  logic [COLUMNS-1:0]                 deskew_early,
  input  logic [COLUMNS-1:0]                 deskew_late,
  input  settings_t                          shadow,
  input  logic [COLUMNS-1:0][DELAY_BITS-1:0] active_delay,

  output logic                               counter_clear,
  output logic [4:0]                         counter_index,
  input  logic [31:0]                        counter_value,

  output logic                               store_request,
  output logic                               store_write,
  output logic [STORE_ADDRESS-1:0]           store_word,
  output logic [STORE_WORD_BITS-1:0]         store_wdata,
  input  logic                               store_done,
  input  logic [STORE_WORD_BITS-1:0]         store_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    COUNTER,
    STORE,
    DONE
  } state_t;

  state_t                       state_q;
  logic                         aborted_q;
  logic                         ack_q;
  logic                         error_q;
  logic [31:0]                  rdata_q;

  logic                         write_q;
  logic [11:0]                  address_q;
  logic [31:0]                  wdata_q;
  logic [3:0]                   wstrb_q;

  logic                         apply_q;
  logic                         retrain_q;
  logic                         snapshot_q;
  logic                         restart_q;
  logic                         counter_clear_q;

  logic [TILES-1:0]             refused_q;
  logic [2*COLUMNS-1:0]         deskew_err_q;

  logic [STORE_WORD_BITS-1:0]   buffer_q;
  logic [31:0]                  hold_q;
  logic                         store_request_q;
  logic                         store_write_q;
  logic [STORE_ADDRESS-1:0]     store_word_q;
  logic [STORE_WORD_BITS-1:0]   store_wdata_q;

  logic [9:0]                   word;
  logic [2:0]                   carrier;
  logic [15:0]                  byte_mask;
  logic [31:0]                  merged;
  logic                         hit_command;
  logic                         hit_refused;
  logic                         hit_deskew_err;
  logic [TILES-1:0]             refused_clear;
  logic [2*COLUMNS-1:0]         deskew_err_clear;
  logic [31:0]                  register_rdata;

  // ----------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------

  assign word    = address_q[11:2];
  assign carrier = address_q[4:2];

  assign hit_command    = word == ADDR_COMMAND[11:2];
  assign hit_refused    = word == ADDR_REFUSED[11:2];
  assign hit_deskew_err = word == ADDR_DESKEW_ERR[11:2];

  assign byte_mask = {{8{wstrb_q[1]}}, {8{wstrb_q[0]}}};

  for (genvar b = 0; b < 4; b++) begin : g_merge
    assign merged[8*b +: 8] = wstrb_q[b] ? wdata_q[8*b +: 8] : buffer_q[32 + 8*b +: 8];
  end

  // One-cycle clears of the W1C registers
  always_comb begin
    refused_clear    = '0;
    deskew_err_clear = '0;
    if (state_q == EXECUTE && write_q && hit_refused) begin
      refused_clear = wdata_q[15:0] & byte_mask;
    end
    if (state_q == EXECUTE && write_q && hit_deskew_err) begin
      deskew_err_clear = wdata_q[15:0] & byte_mask;
    end
  end

  // Registers that the clk domain answers
  always_comb begin
    register_rdata = '0;
    case (word)
      ADDR_STATUS[11:2]: begin
        register_rdata[0] = store_busy;
      end
      ADDR_REFUSED[11:2]: begin
        register_rdata[15:0] = refused_q;
      end
      ADDR_DESKEW_ERR[11:2]: begin
        register_rdata[15:0] = deskew_err_q;
      end
      ADDR_ADAPT[11:2]: begin
        register_rdata[0]     = shadow.format;
        register_rdata[1]     = shadow.adapt;
        register_rdata[7:4]   = shadow.mu_tap;
        register_rdata[11:8]  = shadow.mu_phase;
        register_rdata[15:12] = shadow.mu_freq;
      end
      ADDR_TRAIN_LEN[11:2]: begin
        register_rdata[15:0] = shadow.train_len;
      end
      ADDR_DESKEW_OVR[11:2]: begin
        register_rdata[7:0] = shadow.deskew_override;
      end
      default: begin
        if (is_deskew(address_q)) begin
          register_rdata[5:0]  = shadow.deskew_delay[carrier];
          register_rdata[13:8] = active_delay[carrier];
        end
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Access sequence
  // ----------------------------------------------------------------

  // A request that is up when a reset ends was cut off or made during
  // the reset. It is answered with SLVERR and not performed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      aborted_q       <= 1'b1;
      ack_q           <= 1'b0;
      error_q         <= 1'b0;
      rdata_q         <= '0;
      write_q         <= 1'b0;
      address_q       <= '0;
      wdata_q         <= '0;
      wstrb_q         <= '0;
      apply_q         <= 1'b0;
      retrain_q       <= 1'b0;
      snapshot_q      <= 1'b0;
      restart_q       <= 1'b0;
      counter_clear_q <= 1'b0;
      buffer_q        <= '0;
      hold_q          <= '0;
      store_request_q <= 1'b0;
      store_write_q   <= 1'b0;
      store_word_q    <= '0;
      store_wdata_q   <= '0;
    end else begin
      apply_q         <= 1'b0;
      retrain_q       <= 1'b0;
      snapshot_q      <= 1'b0;
      restart_q       <= 1'b0;
      counter_clear_q <= 1'b0;
      store_request_q <= 1'b0;

      case (state_q)
        IDLE: begin
          if (!request) begin
            aborted_q <= 1'b0;
          end else if (aborted_q) begin
            error_q <= 1'b1;
            rdata_q <= '0;
            ack_q   <= 1'b1;
            state_q <= DONE;
          end else begin
            write_q   <= request_write;
            address_q <= request_address;
            wdata_q   <= request_wdata;
            wstrb_q   <= request_wstrb;
            error_q   <= 1'b0;
            rdata_q   <= '0;
            state_q   <= EXECUTE;
          end
        end

        EXECUTE: begin
          state_q <= DONE;
          ack_q   <= 1'b1;
          if (write_q) begin
            if (hit_command && wstrb_q[0]) begin
              apply_q    <= wdata_q[CMD_APPLY];
              retrain_q  <= wdata_q[CMD_RETRAIN];
              snapshot_q <= wdata_q[CMD_SNAPSHOT];
              restart_q  <= wdata_q[CMD_RESTART];
            end
            if (is_counter(address_q)) begin
              counter_clear_q <= 1'b1;
            end
            if (is_store(address_q)) begin
              if (store_busy) begin
                error_q <= 1'b1;
              end else if (!address_q[2]) begin
                for (int b = 0; b < 4; b++) begin
                  if (wstrb_q[b]) begin
                    buffer_q[8*b +: 8] <= wdata_q[8*b +: 8];
                  end
                end
              end else begin
                buffer_q[63:32] <= merged;
                store_request_q <= 1'b1;
                store_write_q   <= 1'b1;
                store_word_q    <= address_q[10:3];
                store_wdata_q   <= {merged, buffer_q[31:0]};
                ack_q           <= 1'b0;
                state_q         <= STORE;
              end
            end
          end else begin
            rdata_q <= register_rdata;
            if (is_counter(address_q)) begin
              ack_q   <= 1'b0;
              state_q <= COUNTER;
            end
            if (is_store(address_q)) begin
              if (store_busy) begin
                error_q <= 1'b1;
              end else if (!address_q[2]) begin
                store_request_q <= 1'b1;
                store_write_q   <= 1'b0;
                store_word_q    <= address_q[10:3];
                ack_q           <= 1'b0;
                state_q         <= STORE;
              end else begin
                rdata_q <= hold_q;
              end
            end
          end
        end

        // The counter read register follows counter_index by one cycle
        COUNTER: begin
          rdata_q <= counter_value;
          ack_q   <= 1'b1;
          state_q <= DONE;
        end

        STORE: begin
          if (store_done) begin
            if (!write_q) begin
              rdata_q <= store_rdata[31:0];
              hold_q  <= store_rdata[63:32];
            end
            ack_q   <= 1'b1;
            state_q <= DONE;
          end
        end

        DONE: begin
          if (!request) begin
            ack_q   <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Sticky status
  // ----------------------------------------------------------------

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q    <= '0;
      deskew_err_q <= '0;
    end else begin
      refused_q    <= (refused_q & ~refused_clear) | refused_set;
      deskew_err_q <= (deskew_err_q & ~deskew_err_clear) | {deskew_late, deskew_early};
    end
  end

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------

  assign response_ready = ack_q;
  assign response_error = error_q;
  assign response_rdata = rdata_q;
  assign pending        = state_q != IDLE;

  assign apply    = apply_q;
  assign retrain  = retrain_q;
  assign snapshot = snapshot_q;
  assign restart  = restart_q;

  assign counter_clear = counter_clear_q;
  assign counter_index = address_q[6:2];

  assign store_request = store_request_q;
  assign store_write   = store_write_q;
  assign store_word    = store_word_q;
  assign store_wdata   = store_wdata_q;

endmodule
