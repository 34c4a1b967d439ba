// ----------------------------------------------------------------
// top_regfile.sv
// Register file of the settings on aclk
// ----------------------------------------------------------------

module top_regfile
  import top_pkg::*;
(
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [11:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  settings_t   shadow,
  output settings_t   file
);

  settings_t  file_q;
  logic       hit_adapt;
  logic       hit_train_len;
  logic       hit_override;
  logic       hit_deskew;
  logic [2:0] carrier;
  logic       unused_bits;

  assign hit_adapt     = write && write_address[11:2] == ADDR_ADAPT[11:2];
  assign hit_train_len = write && write_address[11:2] == ADDR_TRAIN_LEN[11:2];
  assign hit_override  = write && write_address[11:2] == ADDR_DESKEW_OVR[11:2];
  assign hit_deskew    = write && is_deskew(write_address);
  assign carrier       = write_address[4:2];
  assign unused_bits   = ^{write_address[1:0], write_data[31:16], write_strobe[3:2]};

  // While the aclk domain is in reset the file follows the shadows. It
  // leaves the reset holding the settings in use.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      file_q <= shadow;
    end else begin
      if (hit_adapt && write_strobe[0]) begin
        file_q.format <= write_data[0];
        file_q.adapt  <= write_data[1];
        file_q.mu_tap <= write_data[7:4];
      end
      if (hit_adapt && write_strobe[1]) begin
        file_q.mu_phase <= write_data[11:8];
        file_q.mu_freq  <= write_data[15:12];
      end
      if (hit_train_len && write_strobe[0]) begin
        file_q.train_len[7:0] <= write_data[7:0];
      end
      if (hit_train_len && write_strobe[1]) begin
        file_q.train_len[15:8] <= write_data[15:8];
      end
      if (hit_override && write_strobe[0]) begin
        file_q.deskew_override <= write_data[7:0];
      end
      if (hit_deskew && write_strobe[0]) begin
        file_q.deskew_delay[carrier] <= write_data[DELAY_BITS-1:0];
      end
    end
  end

  assign file = file_q;

endmodule
