// ----------------------------------------------------------------
// eq_axi_master.sv
// AXI4-Lite master and response checks for testbench
// ----------------------------------------------------------------

module eq_axi_master (
  input  logic        aclk,
  input  logic        aresetn,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Constants and state
  // ----------------------------------------------------------------

  localparam int TIMEOUT_CYCLES = 4000;
  localparam int RESET_GRACE    = 6;

  localparam int ORDER_TOGETHER      = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST    = 2;

  int  errors;
  bit  write_open;
  bit  read_open;
  int  reset_low_cycles;
  int  backpressure_step;

  event write_accepted;
  event read_accepted;

  bit          bvalid_seen;
  logic [1:0]  bresp_seen;
  bit          rvalid_seen;
  logic [1:0]  rresp_seen;
  logic [31:0] rdata_seen;

  bit          payload_known;
  logic [1:0]  bresp_last;
  logic [1:0]  rresp_last;
  logic [31:0] rdata_last;

  initial begin
    errors            = 0;
    write_open        = 0;
    read_open         = 0;
    reset_low_cycles  = 0;
    backpressure_step = 0;
    bvalid_seen       = 0;
    rvalid_seen       = 0;
    bresp_seen        = '0;
    rresp_seen        = '0;
    rdata_seen        = '0;
    payload_known     = 0;
    bresp_last        = '0;
    rresp_last        = '0;
    rdata_last        = '0;
    awaddr            = '0;
    awprot            = '0;
    awvalid           = 0;
    wdata             = '0;
    wstrb             = '0;
    wvalid            = 0;
    bready            = 0;
    araddr            = '0;
    arprot            = '0;
    arvalid           = 0;
    rready            = 0;
  end

  function automatic void protocol_error(input string message);
    errors++;
    $display("ERROR axi at %0t ps: %s", $time, message);
  endfunction

  // Ready is held back for 0 to 3 cycles in a fixed pattern, so the
  // slave's valid and payload must hold across a stall.
  function automatic int next_backpressure();
    backpressure_step = (backpressure_step + 1) % 7;
    return (backpressure_step * 3) % 4;
  endfunction

  // ----------------------------------------------------------------
  // Reset of the master side
  // ----------------------------------------------------------------

  always @(negedge aresetn) begin
    reset_low_cycles = 0;
    awvalid          = 0;
    wvalid           = 0;
    bready           = 0;
    arvalid          = 0;
    rready           = 0;
    write_open       = 0;
    read_open        = 0;
  end

  // ----------------------------------------------------------------
  // Write
  // ----------------------------------------------------------------

  task automatic write(input  logic [11:0] address,
                       input  logic [31:0] data,
                       input  logic [3:0]  strobe,
                       input  int          order,
                       output logic [1:0]  response,
                       output bit          done);
    bit address_done;
    bit data_done;
    int cycles;
    int hold;

    done     = 0;
    response = 2'b11;
    wait (aresetn === 1'b1);
    @(negedge aclk);
    if (!aresetn) return;

    // address and data channels
    awaddr       = address;
    awprot       = 3'b000;
    wdata        = data;
    wstrb        = strobe;
    awvalid      = (order != ORDER_DATA_FIRST);
    wvalid       = (order != ORDER_ADDRESS_FIRST);
    address_done = 0;
    data_done    = 0;
    cycles       = 0;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (!aresetn) return;
      if (awvalid && awready) address_done = 1;
      if (wvalid && wready) data_done = 1;
      cycles++;
      @(negedge aclk);
      if (!aresetn) return;
      if (address_done) awvalid = 0;
      if (data_done) wvalid = 0;
      if (cycles == 2) begin
        if (!address_done) awvalid = 1;
        if (!data_done) wvalid = 1;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        protocol_error($sformatf("write 0x%03h not accepted in %0d cycles", address, cycles));
        awvalid = 0;
        wvalid  = 0;
        return;
      end
    end
    write_open = 1;
    -> write_accepted;

    // response
    hold = next_backpressure();
    repeat (hold) begin
      @(negedge aclk);
      if (!aresetn) return;
    end
    bready = 1;
    cycles = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn) return;
      if (bvalid && bready) break;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        protocol_error($sformatf("write 0x%03h got no response in %0d cycles", address, cycles));
        bready     = 0;
        write_open = 0;
        return;
      end
    end
    response = bresp;
    done     = 1;
    @(negedge aclk);
    bready = 0;
  endtask

  // ----------------------------------------------------------------
  // Read
  // ----------------------------------------------------------------

  task automatic read(input  logic [11:0] address,
                      output logic [31:0] data,
                      output logic [1:0]  response,
                      output bit          done);
    int cycles;
    int hold;

    done     = 0;
    response = 2'b11;
    data     = '0;
    wait (aresetn === 1'b1);
    @(negedge aclk);
    if (!aresetn) return;

    // address channel
    araddr  = address;
    arprot  = 3'b000;
    arvalid = 1;
    cycles  = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn) return;
      if (arvalid && arready) break;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        protocol_error($sformatf("read 0x%03h not accepted in %0d cycles", address, cycles));
        @(negedge aclk);
        arvalid = 0;
        return;
      end
    end
    read_open = 1;
    -> read_accepted;
    @(negedge aclk);
    if (!aresetn) return;
    arvalid = 0;

    // data channel
    hold = next_backpressure();
    repeat (hold) begin
      @(negedge aclk);
      if (!aresetn) return;
    end
    rready = 1;
    cycles = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn) return;
      if (rvalid && rready) break;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        protocol_error($sformatf("read 0x%03h got no data in %0d cycles", address, cycles));
        rready    = 0;
        read_open = 0;
        return;
      end
    end
    data     = rdata;
    response = rresp;
    done     = 1;
    @(negedge aclk);
    rready = 0;
  endtask

  // ----------------------------------------------------------------
  // Slave response checks
  // ----------------------------------------------------------------

  // Outputs are judged only after the reset has had a few cycles to
  // pass the slave's synchronizer. Open requests are closed here on the
  // handshake, so that the check and the task never race on one edge.
  always @(posedge aclk) begin
    if (!aresetn) begin
      if (reset_low_cycles < RESET_GRACE) begin
        reset_low_cycles++;
      end else if (awready || wready || arready || bvalid || rvalid) begin
        protocol_error($sformatf("ready or valid high during s_axi_aresetn (aw %b w %b ar %b b %b r %b)",
                                 awready, wready, arready, bvalid, rvalid));
      end else if (bresp != 2'b00 || rresp != 2'b00 || rdata != '0) begin
        protocol_error($sformatf("response outputs not cleared during s_axi_aresetn (b %0d r %0d data 0x%08h)",
                                 bresp, rresp, rdata));
      end
      bvalid_seen   = 0;
      rvalid_seen   = 0;
      payload_known = 0;
    end else if (reset_low_cycles >= RESET_GRACE) begin
      // write response
      if (bvalid && !write_open && !bvalid_seen)
        protocol_error("BVALID without an open write");
      if (bvalid_seen && !bvalid)
        protocol_error("BVALID dropped before BREADY");
      if (bvalid_seen && bvalid && bresp != bresp_seen)
        protocol_error("BRESP changed while BVALID waited");
      if (bvalid && bresp != 2'b00 && bresp != 2'b10)
        protocol_error($sformatf("BRESP %0d is neither OKAY nor SLVERR", bresp));
      bvalid_seen = bvalid && !bready;
      bresp_seen  = bresp;
      if (bvalid && bready) write_open = 0;

      // read data
      if (rvalid && !read_open && !rvalid_seen)
        protocol_error("RVALID without an open read");
      if (rvalid_seen && !rvalid)
        protocol_error("RVALID dropped before RREADY");
      if (rvalid_seen && rvalid && (rresp != rresp_seen || rdata != rdata_seen))
        protocol_error("RDATA or RRESP changed while RVALID waited");
      if (rvalid && rresp != 2'b00 && rresp != 2'b10)
        protocol_error($sformatf("RRESP %0d is neither OKAY nor SLVERR", rresp));
      rvalid_seen = rvalid && !rready;
      rresp_seen  = rresp;
      rdata_seen  = rdata;
      if (rvalid && rready) read_open = 0;

      // payload held while VALID is low
      if (payload_known && !bvalid && bresp != bresp_last)
        protocol_error($sformatf("BRESP moved from %0d to %0d while BVALID was low", bresp_last, bresp));
      if (payload_known && !rvalid && (rresp != rresp_last || rdata != rdata_last))
        protocol_error($sformatf("RRESP or RDATA moved from %0d, 0x%08h to %0d, 0x%08h while RVALID was low",
                                 rresp_last, rdata_last, rresp, rdata));
      payload_known = 1;
      bresp_last    = bresp;
      rresp_last    = rresp;
      rdata_last    = rdata;
    end
  end

  always @(posedge aresetn) reset_low_cycles = RESET_GRACE;

endmodule
