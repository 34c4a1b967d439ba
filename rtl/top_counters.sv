// ----------------------------------------------------------------
// top_counters.sv
// Saturating error and saturation counters per tile
// ----------------------------------------------------------------

module top_counters
  import top_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [TILES-1:0]     sym_err,
  input  logic [TILES-1:0]     sat,
  input  logic                 clear,
  input  logic [4:0]           clear_index,
  input  logic [4:0]           read_index,
  output logic [31:0]          read_value
);

  localparam int COUNTERS = 2 * TILES;

  logic [COUNTERS-1:0]             event_q;
  logic [COUNTERS-1:0]             clear_q;
  logic [COUNTERS-1:0][31:0]       count_q;
  logic [31:0]                     read_value_q;

  // ----------------------------------------------------------------
  // Event registers
  // ----------------------------------------------------------------

  // Counter k is ERR_COUNT[k] for k below 16 and SAT_COUNT[k-16] above
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      clear_q <= '0;
    end else begin
      event_q <= {sat, sym_err};
      clear_q <= clear ? COUNTERS'(1) << clear_index : '0;
    end
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  // A clear counts the event of its own cycle, to lose none
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[k] <= '0;
      end else if (clear_q[k]) begin
        count_q[k] <= {31'd0, event_q[k]};
      end else if (event_q[k] && !(&count_q[k])) begin
        count_q[k] <= count_q[k] + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_value_q <= '0;
    end else begin
      read_value_q <= count_q[read_index];
    end
  end

  assign read_value = read_value_q;

endmodule
