// ----------------------------------------------------------------
// top_axi_slave.sv
// AXI4-Lite slave on aclk
// ----------------------------------------------------------------

module top_axi_slave
  import top_pkg::*;
(
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        clk_rst_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        regfile_write,
  output logic [11:0] regfile_address,
  output logic [31:0] regfile_data,
  output logic [3:0]  regfile_strobe,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        response_ready,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        clk_pending
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state_q;
  logic        drain_q;
  logic        prefer_read_q;

  logic        aw_full_q;
  logic [11:0] aw_addr_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_full_q;
  logic [11:0] ar_addr_q;
  logic        write_refused_q;
  logic        read_refused_q;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  logic        request_q;
  logic        request_write_q;
  logic [11:0] request_address_q;
  logic [31:0] request_wdata_q;
  logic [3:0]  request_wstrb_q;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_done;
  logic        read_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        drain_next;
  logic        write_complete;
  logic        write_waiting;
  logic        read_waiting;
  logic        write_refuse;
  logic        read_refuse;
  logic        start;
  logic        start_write;
  logic        start_read;
  logic        write_remote;
  logic        read_remote;
  logic [31:0] local_rdata;

  // ----------------------------------------------------------------
  // Channel slots
  // ----------------------------------------------------------------

  assign aw_take    = s_axi_awvalid & awready_q;
  assign w_take     = s_axi_wvalid & wready_q;
  assign ar_take    = s_axi_arvalid & arready_q;
  assign write_done = bvalid_q & s_axi_bready;
  assign read_done  = rvalid_q & s_axi_rready;

  // A slot is freed only when its response is taken
  assign aw_full_next = (aw_full_q | aw_take) & ~write_done;
  assign w_full_next  = (w_full_q | w_take) & ~write_done;
  assign ar_full_next = (ar_full_q | ar_take) & ~read_done;

  // After a reset the READY outputs wait until the clk domain has
  // finished any request that it took before the reset.
  assign drain_next = drain_q & clk_pending;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      ar_full_q <= 1'b0;
      drain_q   <= 1'b1;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q  <= w_full_next;
      ar_full_q <= ar_full_next;
      drain_q   <= drain_next;
      awready_q <= ~aw_full_next & ~drain_next;
      wready_q  <= ~w_full_next & ~drain_next;
      arready_q <= ~ar_full_next & ~drain_next;
    end
  end

  // An access whose last transfer is taken while the clk logic is in
  // reset is refused, because the request would otherwise wait and be
  // performed after the reset as if it had come later.
  assign write_complete = aw_full_next & w_full_next & ~(aw_full_q & w_full_q);

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      write_refused_q <= 1'b0;
      read_refused_q  <= 1'b0;
    end else begin
      if (write_complete) begin
        write_refused_q <= ~clk_rst_n;
      end else if (write_done) begin
        write_refused_q <= 1'b0;
      end
      if (ar_take) begin
        read_refused_q <= ~clk_rst_n;
      end else if (read_done) begin
        read_refused_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_addr_q <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr_q <= s_axi_araddr;
    end
  end

  // ----------------------------------------------------------------
  // Transaction choice
  // ----------------------------------------------------------------

  // A read and a write that wait together are served in turn
  assign write_remote  = is_clk_write(aw_addr_q);
  assign read_remote   = is_clk_read(ar_addr_q);
  assign write_refuse  = write_remote & write_refused_q;
  assign read_refuse   = read_remote & read_refused_q;

  // A refused access is answered only once the clk logic is out of reset
  assign write_waiting = aw_full_q & w_full_q & ~(write_refuse & ~clk_rst_n);
  assign read_waiting  = ar_full_q & ~(read_refuse & ~clk_rst_n);
  assign start         = state_q == IDLE && !clk_pending && (write_waiting || read_waiting);
  assign start_write   = start && write_waiting && !(read_waiting && prefer_read_q);
  assign start_read    = start && !start_write;
  assign local_rdata  = ar_addr_q[11:2] == ADDR_ID[11:2] ? ID_VALUE : 32'd0;

  // Settings are written here, on aclk
  assign regfile_write   = start_write && !write_remote;
  assign regfile_address = aw_addr_q;
  assign regfile_data    = w_data_q;
  assign regfile_strobe  = w_strb_q;

  // ----------------------------------------------------------------
  // Transaction engine
  // ----------------------------------------------------------------

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      prefer_read_q   <= 1'b0;
      request_q       <= 1'b0;
      request_write_q <= 1'b0;
      bvalid_q        <= 1'b0;
      bresp_q         <= OKAY;
      rvalid_q        <= 1'b0;
      rresp_q         <= OKAY;
      rdata_q         <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_write) begin
            prefer_read_q   <= 1'b1;
            request_write_q <= 1'b1;
            if (write_refuse) begin
              bvalid_q <= 1'b1;
              bresp_q  <= SLVERR;
              state_q  <= WRITE_RESPONSE;
            end else if (write_remote) begin
              request_q <= 1'b1;
              state_q   <= WAIT;
            end else begin
              bvalid_q <= 1'b1;
              bresp_q  <= OKAY;
              state_q  <= WRITE_RESPONSE;
            end
          end else if (start_read) begin
            prefer_read_q   <= 1'b0;
            request_write_q <= 1'b0;
            if (read_refuse) begin
              rvalid_q <= 1'b1;
              rresp_q  <= SLVERR;
              rdata_q  <= '0;
              state_q  <= READ_RESPONSE;
            end else if (read_remote) begin
              request_q <= 1'b1;
              state_q   <= WAIT;
            end else begin
              rvalid_q <= 1'b1;
              rresp_q  <= OKAY;
              rdata_q  <= local_rdata;
              state_q  <= READ_RESPONSE;
            end
          end
        end

        WAIT: begin
          if (response_ready) begin
            request_q <= 1'b0;
            if (request_write_q) begin
              bvalid_q <= 1'b1;
              bresp_q  <= response_error ? SLVERR : OKAY;
              state_q  <= WRITE_RESPONSE;
            end else begin
              rvalid_q <= 1'b1;
              rresp_q  <= response_error ? SLVERR : OKAY;
              rdata_q  <= response_error ? 32'd0 : response_rdata;
              state_q  <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            bvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            rvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Request fields hold while the request is up
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      request_address_q <= '0;
      request_wdata_q   <= '0;
      request_wstrb_q   <= '0;
    end else if (start_write) begin
      request_address_q <= aw_addr_q;
      request_wdata_q   <= w_data_q;
      request_wstrb_q   <= w_strb_q;
    end else if (start_read) begin
      request_address_q <= ar_addr_q;
      request_wdata_q   <= '0;
      request_wstrb_q   <= '0;
    end
  end

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

  assign request         = request_q;
  assign request_write   = request_write_q;
  assign request_address = request_address_q;
  assign request_wdata   = request_wdata_q;
  assign request_wstrb   = request_wstrb_q;

endmodule
