// AXI4-Lite master and protocol checks

`timescale 1ns/1ps

module axi_lite_master (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  int unsigned cycle,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam realtime DRIVE = 0.2;
  localparam int TIMEOUT = 300;

  bit checks_on = 1'b0;
  bit abort = 1'b0;
  int response_delay = 0;

  // Handshake edges
  int unsigned aw_edge = 0;
  int unsigned w_edge = 0;
  int unsigned ar_edge = 0;
  int unsigned b_edge = 0;
  int unsigned r_edge = 0;
  int unsigned requests = 0;

  bit write_open = 1'b0;
  bit read_open = 1'b0;
  bit b_waiting = 1'b0;
  bit r_waiting = 1'b0;
  logic [1:0] b_held = '0;
  logic [1:0] r_held = '0;
  logic [31:0] r_data_held = '0;

  // Last responses given
  bit b_last_known = 1'b0;
  bit r_last_known = 1'b0;
  bit r_data_known = 1'b0;
  logic [1:0] b_last = '0;
  logic [1:0] r_last = '0;
  logic [31:0] r_data_last = '0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL axi: %s (cycle %0d)", message, cycle);
    $finish;
  endfunction

  // Drop every valid as a master in reset
  task automatic drop();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // Write with AW and W offered apart
  task automatic write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_wait, input int w_wait, input bit want_response,
                             output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int waited;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    response = 2'bxx;

    if (aw_wait == 0) begin
      awvalid = 1'b1;
      awaddr = address;
    end
    if (w_wait == 0) begin
      wvalid = 1'b1;
      wdata = data;
      wstrb = strobe;
    end

    // Wait for both handshakes
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (abort)
        return;
      if (awvalid && awready)
        aw_done = 1'b1;
      if (wvalid && wready)
        w_done = 1'b1;
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("write to 0x%03h not taken", address));
      if (aw_done && w_done && !want_response) begin
        #0.05;
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      #DRIVE;
      if (aw_done) begin
        awvalid = 1'b0;
      end else if (waited >= aw_wait) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (w_done) begin
        wvalid = 1'b0;
      end else if (waited >= w_wait) begin
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
      end
    end

    // Take the response
    waited = 0;
    bready = (response_delay == 0);
    forever begin
      @(posedge axi_clk);
      if (abort)
        return;
      if (bvalid && bready) begin
        response = bresp;
        #DRIVE;
        bready = 1'b0;
        return;
      end
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("no write response for 0x%03h", address));
      #DRIVE;
      if (waited >= response_delay)
        bready = 1'b1;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    write_split(address, data, strobe, 0, 0, 1'b1, response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    arvalid = 1'b1;
    araddr = address;

    // Wait for the address handshake
    forever begin
      @(posedge axi_clk);
      if (abort)
        return;
      if (arvalid && arready)
        break;
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("read of 0x%03h not taken", address));
    end
    #DRIVE;
    arvalid = 1'b0;
    rready = (response_delay == 0);

    // Take the data
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (abort)
        return;
      if (rvalid && rready) begin
        data = rdata;
        response = rresp;
        #DRIVE;
        rready = 1'b0;
        return;
      end
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("no read data for 0x%03h", address));
      #DRIVE;
      if (waited >= response_delay)
        rready = 1'b1;
    end
  endtask

  // Check the protocol on every axi_clk edge
  always @(posedge axi_clk) begin
    if (checks_on) begin
      if (awready !== wready)
        fail("awready and wready differ");
      if (awready && !(awvalid && wvalid))
        fail("awready raised without both awvalid and wvalid");
      if ((!rst_n || !axi_rst_n) && (awready || wready || arready))
        fail("a ready is high during a reset");
      if (!axi_rst_n && (bvalid || rvalid))
        fail("a response is valid during axi_rst_n");

      // Check that responses hold until taken
      if (b_waiting && axi_rst_n && (!bvalid || bresp !== b_held))
        fail("bvalid or bresp changed before bready");
      if (r_waiting && axi_rst_n && (!rvalid || rresp !== r_held || rdata !== r_data_held))
        fail("rvalid, rresp or rdata changed before rready");

      // Check that responses hold between transactions
      if (axi_rst_n && !bvalid && b_last_known && bresp !== b_last)
        fail("bresp changed between responses");
      if (axi_rst_n && !rvalid && r_last_known && rresp !== r_last)
        fail("rresp changed between responses");
      if (axi_rst_n && !rvalid && r_data_known && rdata !== r_data_last)
        fail("rdata changed between responses");

      // Allow one transaction at a time
      if (bvalid && !write_open)
        fail("bvalid without a write");
      if (rvalid && !read_open)
        fail("rvalid without a read");
      if (awvalid && awready && (write_open || read_open))
        fail("write taken before the previous response was accepted");
      if (arvalid && arready && (write_open || read_open))
        fail("read taken before the previous response was accepted");
      if (awvalid && awready && arvalid && arready)
        fail("read and write taken on one edge");
    end

    // Track handshakes
    if (awvalid && awready) begin
      aw_edge = cycle;
      requests++;
    end
    if (wvalid && wready)
      w_edge = cycle;
    if (awvalid && awready && wvalid && wready)
      write_open = 1'b1;
    if (arvalid && arready) begin
      ar_edge = cycle;
      requests++;
      read_open = 1'b1;
    end
    b_waiting = bvalid && !bready;
    b_held = bresp;
    r_waiting = rvalid && !rready;
    r_held = rresp;
    r_data_held = rdata;
    if (bvalid && bready) begin
      b_last = bresp;
      b_last_known = 1'b1;
      b_edge = cycle;
      write_open = 1'b0;
    end
    // A response cut by axi_rst_n leaves its data on rdata
    if (rvalid) begin
      r_data_last = rdata;
      r_data_known = 1'b1;
    end
    if (rvalid && rready) begin
      r_last = rresp;
      r_last_known = 1'b1;
      r_data_last = rdata;
      r_data_known = 1'b1;
      r_edge = cycle;
      read_open = 1'b0;
    end
    if (!axi_rst_n) begin
      write_open = 1'b0;
      read_open = 1'b0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      b_last = 2'b00;
      b_last_known = 1'b1;
      r_last = 2'b00;
      r_last_known = 1'b1;
    end
  end

endmodule
