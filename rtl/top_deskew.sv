// ----------------------------------------------------------------
// top_deskew.sv
// Pin registers and delay line of one carrier
// ----------------------------------------------------------------

module top_deskew
  import top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WORD_BITS-1:0]  pin_data,
  input  logic                  pin_mark,
  input  logic                  sync,
  input  logic                  override_enable,
  input  logic [DELAY_BITS-1:0] override_delay,
  output logic [WORD_BITS-1:0]  word,
  output logic                  word_mark,
  output logic [DELAY_BITS-1:0] active_delay,
  output logic                  early,
  output logic                  late
);

  logic [WORD_BITS-1:0]  data_q;
  logic                  mark_q;
  logic [WORD_BITS-1:0]  write_data_q;
  logic [WORD_BITS-1:0]  bypass_data_q;
  logic [WORD_BITS-1:0]  word_q;
  logic [63:0]           read_data;
  logic                  unused_read;

  logic                  override_enable_q;
  logic [DELAY_BITS-1:0] override_delay_q;
  logic                  override_used_q;
  logic [DELAY_BITS-1:0] override_used_delay_q;
  logic [DELAY_BITS-1:0] override_address_q;

  logic [6:0]            age_q;
  logic                  seen_q;
  logic [DELAY_BITS-1:0] mark_address_q;
  logic [DELAY_BITS-1:0] write_address_q;
  logic [DELAY_BITS-1:0] read_address_q;
  logic [DELAY_BITS-1:0] delay_q;
  logic                  bypass_q;
  logic                  bypass_read_q;
  logic                  write_enable_q;
  logic                  read_enable_q;
  logic                  early_q;
  logic                  late_q;

  logic                  sync_write_q;
  logic                  sync_read_q;
  logic                  word_mark_q;

  logic [6:0]            age_now;
  logic                  seen_now;
  logic [DELAY_BITS-1:0] write_address_next;
  logic [DELAY_BITS-1:0] mark_address_now;
  logic                  marker_valid;
  logic                  update;
  logic [DELAY_BITS-1:0] candidate_delay;
  logic [DELAY_BITS-1:0] candidate_address;
  logic                  candidate_zero;
  logic [DELAY_BITS-1:0] delay_next;
  logic [DELAY_BITS-1:0] read_address_next;
  logic                  bypass_next;

  // ----------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    data_q <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_q <= 1'b0;
    end else begin
      mark_q <= pin_mark;
    end
  end

  // Override settings
  // An override's read address is prepared one cycle ahead, for the word
  // that the pin register will hold next, to keep the subtraction off
  // the marker path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      override_enable_q     <= 1'b0;
      override_delay_q      <= '0;
      override_used_q       <= 1'b0;
      override_used_delay_q <= '0;
      override_address_q    <= 6'd1;
    end else begin
      override_enable_q     <= override_enable;
      override_delay_q      <= override_delay;
      override_used_q       <= override_enable_q;
      override_used_delay_q <= override_delay_q;
      override_address_q    <= write_address_q + 6'd2 - override_delay_q;
    end
  end

  // ----------------------------------------------------------------
  // Delay measurement
  // ----------------------------------------------------------------

  // Cycles since the latest marker, saturating at 64
  assign age_now  = mark_q ? 7'd0 : age_q;
  assign seen_now = mark_q | seen_q;

  // Address of the word now in the pin register
  assign write_address_next = write_address_q + 1'b1;
  assign mark_address_now   = mark_q ? write_address_next : mark_address_q;

  assign marker_valid = seen_now & ~age_now[6];
  assign update       = sync & marker_valid;

  // New delay and its read address
  // Reading the marked word's own address gives the measured delay
  always_comb begin
    if (override_used_q) begin
      candidate_delay   = override_used_delay_q;
      candidate_address = override_address_q;
      candidate_zero    = override_used_delay_q == '0;
    end else begin
      candidate_delay   = age_now[DELAY_BITS-1:0];
      candidate_address = mark_address_now;
      candidate_zero    = mark_q;
    end
  end

  // The chip-wide marker only selects between two prepared values
  assign delay_next        = update ? candidate_delay : delay_q;
  assign read_address_next = update ? candidate_address : read_address_q + 1'b1;
  assign bypass_next       = update ? candidate_zero : bypass_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q           <= 7'd64;
      seen_q          <= 1'b0;
      mark_address_q  <= '0;
      write_address_q <= '0;
      read_address_q  <= '0;
      delay_q         <= '0;
      bypass_q        <= 1'b1;
      write_enable_q  <= 1'b0;
      read_enable_q   <= 1'b0;
      early_q         <= 1'b0;
      late_q          <= 1'b0;
    end else begin
      age_q           <= age_now[6] ? age_now : age_now + 1'b1;
      seen_q          <= seen_now & ~sync;
      mark_address_q  <= mark_address_now;
      write_address_q <= write_address_next;
      read_address_q  <= read_address_next;
      delay_q         <= delay_next;
      bypass_q        <= bypass_next;
      write_enable_q  <= 1'b1;
      read_enable_q   <= ~bypass_next;
      early_q         <= sync & seen_now & age_now[6];
      late_q          <= sync & ~seen_now;
    end
  end

  // ----------------------------------------------------------------
  // Delay line
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    write_data_q  <= data_q;
    bypass_data_q <= write_data_q;
  end

  sram_2p_64x64 u_line (
    .clk           (clk),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    ({{(64 - WORD_BITS){1'b0}}, write_data_q}),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data)
  );

  assign unused_read = ^read_data[63:WORD_BITS];

  // A delay of 0 would read the address being written. That word is
  // taken from the write-data register instead, a cycle later to match
  // the macro.
  always_ff @(posedge clk) begin
    word_q <= bypass_read_q ? bypass_data_q : read_data[WORD_BITS-1:0];
  end

  // ----------------------------------------------------------------
  // Marker alignment
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_read_q <= 1'b1;
      sync_write_q  <= 1'b0;
      sync_read_q   <= 1'b0;
      word_mark_q   <= 1'b0;
    end else begin
      bypass_read_q <= bypass_q;
      sync_write_q  <= sync;
      sync_read_q   <= sync_write_q;
      word_mark_q   <= sync_read_q;
    end
  end

  assign word         = word_q;
  assign word_mark    = word_mark_q;
  assign active_delay = delay_q;
  assign early        = early_q;
  assign late         = late_q;

endmodule
