// ----------------------------------------------------------------
// top_shadow.sv
// Settings in use, loaded from the register file
// ----------------------------------------------------------------

module top_shadow
  import top_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      aclk_rst_n,
  input  logic      apply,
  input  settings_t file,
  output settings_t shadow
);

  settings_t shadow_q;
  logic      reload_q;

  // The first cycle after a reset takes the register file, unless the
  // aclk domain is in reset too and its file holds no written values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_q <= SETTINGS_RESET;
      reload_q <= 1'b1;
    end else begin
      reload_q <= 1'b0;
      if (apply || (reload_q && aclk_rst_n)) begin
        shadow_q <= file;
      end
    end
  end

  assign shadow = shadow_q;

endmodule
