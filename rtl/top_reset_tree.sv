// ----------------------------------------------------------------
// top_reset_tree.sv
// Reset synchronizers and control reset pipeline
// ----------------------------------------------------------------

module top_reset_tree (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic test_mode,
  output logic column_root_n,
  output logic sync_rst_n,
  output logic access_rst_n,
  output logic store_rst_n,
  output logic counter_rst_n,
  output logic shadow_rst_n,
  output logic aclk_rst_n
);

  logic clk_sync_n;
  logic aclk_sync_n;
  logic root_q;
  logic control_q;
  logic sync_q;
  logic access_q;
  logic store_q;
  logic counter_q;
  logic shadow_q;
  logic aclk_q;

  // ----------------------------------------------------------------
  // clk domain
  // ----------------------------------------------------------------

  reset_sync u_clk_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_sync_n)
  );

  // Root stage, then one stage per column or group, then one stage per
  // user. The columns repeat the last two stages in their own modules,
  // and every register of the domain and every tile pin sees the reset
  // on the same edge.
  always_ff @(posedge clk) begin
    root_q    <= clk_sync_n;
    control_q <= root_q;
    sync_q    <= control_q;
    access_q  <= control_q;
    store_q   <= control_q;
    counter_q <= control_q;
    shadow_q  <= control_q;
  end

  assign column_root_n = root_q;
  assign sync_rst_n    = sync_q;
  assign access_rst_n  = access_q;
  assign store_rst_n   = store_q;
  assign counter_rst_n = counter_q;
  assign shadow_rst_n  = shadow_q;

  // ----------------------------------------------------------------
  // aclk domain
  // ----------------------------------------------------------------

  reset_sync u_aclk_sync (
    .clk        (aclk),
    .rst_n      (s_axi_aresetn),
    .test_mode  (test_mode),
    .rst_sync_n (aclk_sync_n)
  );

  always_ff @(posedge aclk) begin
    aclk_q <= aclk_sync_n;
  end

  assign aclk_rst_n = aclk_q;

endmodule
