// Sticky STATUS bits across rst_n
//
// Sets the three sticky bits of STATUS one at a time through the ports, each
// by the event that the interface specification names for it, then pulses
// rst_n and reads STATUS again. Hash join engine interface, section
// Registers: "rst_n clears all three". The run holds no probe traffic, so
// every bit read back is one that this bench set or that the engine holds
// after its reset.

`timescale 1ns/1ps

module hje_reset_sticky_tb;

  localparam realtime DRIVE = 0.2;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int TIMEOUT = 200;

  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [31:0] LOAD_OPEN = 32'h0000_0002;
  localparam logic [31:0] TABLES_VALID = 32'h0000_0004;
  localparam logic [31:0] RESULT_UP = 32'h0000_0008;
  localparam logic [31:0] CREDITS = 32'h0000_ff00;
  localparam logic [31:0] LOAD_DROP = 32'h0001_0000;
  localparam logic [31:0] LOAD_ERROR = 32'h0002_0000;
  localparam logic [31:0] CREDIT_OVERFLOW = 32'h0004_0000;
  localparam logic [31:0] STICKY = LOAD_DROP | LOAD_ERROR | CREDIT_OVERFLOW;
  localparam logic [1:0] OKAY = 2'd0;

  // Make clk, and axi_clk rising on every second clk edge
  real period_ns = 0.909;
  int period_ps = 909;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // Pins, all inputs at a quiet known value
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic probe_valid = 1'b0;
  logic [127:0] probe_data = '0;
  logic result_credit = 1'b0;
  logic result_peer_up = 1'b1;
  logic load_valid = 1'b0;
  logic [63:0] load_data = '0;
  logic load_first = 1'b0;
  logic load_last = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire probe_ready;
  wire result_valid;
  wire [223:0] result_data;
  wire result_up;
  wire load_ready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [7:0] scan_out;

  hje dut (.*);

  int checks = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL reset_sticky: %s (cycle %0d)", message, cycle);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0d] reset_sticky: %s", cycle, message);
  endfunction

  // Stop a hung run
  initial begin
    wait (cycle > WATCHDOG_CYCLES);
    fail("watchdog");
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #DRIVE;
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge axi_clk);
    #DRIVE;
  endtask

  // Read one register, holding arvalid until it is taken and rready until the response
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arvalid && s_axi_arready)
        break;
      if (++waited > TIMEOUT)
        fail($sformatf("read of 0x%03h not taken", address));
    end
    #DRIVE;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_rvalid && s_axi_rready)
        break;
      if (++waited > TIMEOUT)
        fail($sformatf("read of 0x%03h not answered", address));
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== OKAY)
      fail($sformatf("read of 0x%03h answered %0d", address, s_axi_rresp));
    #DRIVE;
    s_axi_rready = 1'b0;
  endtask

  task automatic status_check(input logic [31:0] want, input logic [31:0] care, input string what);
    logic [31:0] data;
    reg_read(STATUS_ADDRESS, data);
    checks++;
    if ((data & care) !== (want & care))
      fail($sformatf("STATUS %s reads %h, expected %h under %h", what, data, want, care));
    else
      note($sformatf("STATUS %s reads %h", what, data));
  endtask

  // Offer one load word and hold it until it is taken
  task automatic load_word(input logic [63:0] data, input bit first, input bit last);
    int waited;
    load_valid = 1'b1;
    load_data = data;
    load_first = first;
    load_last = last;
    waited = 0;
    forever begin
      @(posedge clk);
      if (load_valid && load_ready)
        break;
      if (++waited > TIMEOUT)
        fail("load word not taken");
    end
    #DRIVE;
    load_valid = 1'b0;
    load_first = 1'b0;
    load_last = 1'b0;
  endtask

  // Header fields as the interface specification gives them
  function automatic logic [63:0] header(input int stage, input bit entries, input bit first,
                                         input bit final_segment, input int start, input int count);
    logic [63:0] word;
    word = '0;
    word[1:0] = 2'(stage);
    word[2] = entries;
    word[3] = first;
    word[4] = final_segment;
    word[13:5] = 9'(start);
    word[23:14] = 10'(count);
    return word;
  endfunction

  // Both resets change just after an axi_clk edge
  task automatic core_reset(input int edges);
    @(posedge axi_clk);
    #0.1;
    rst_n = 1'b0;
    repeat (edges) @(posedge axi_clk);
    #0.1;
    rst_n = 1'b1;
    #(DRIVE - 0.1);
  endtask

  initial begin
    note("start");

    // Power up with both resets low, then release them together
    repeat (8) @(posedge axi_clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_cycles(10);
    status_check(32'h0, STICKY | LOAD_OPEN | TABLES_VALID, "after start-up");

    // A bad header with the first-segment flag, stage 0, outside a load sets load_error alone
    load_word(header(0, 1'b0, 1'b1, 1'b1, 0, 1), 1'b1, 1'b0);
    cycles(10);
    status_check(LOAD_ERROR, STICKY | LOAD_OPEN | TABLES_VALID, "after a stage 0 header");

    // A data word outside a load is dropped and sets load_drop
    load_word(64'h0123_4567_89ab_cdef, 1'b0, 1'b1);
    cycles(10);
    status_check(LOAD_ERROR | LOAD_DROP, STICKY | LOAD_OPEN | TABLES_VALID, "after a stray word");

    // 256 credits: the counter stops at 255 and the last one sets credit_overflow
    if (!result_up)
      fail("result_up low with result_peer_up high");
    result_credit = 1'b1;
    cycles(256);
    result_credit = 1'b0;
    cycles(4);
    status_check(STICKY | (32'd255 << 8), STICKY | CREDITS | LOAD_OPEN | TABLES_VALID,
                 "after 256 credits");

    // rst_n alone for four axi_clk edges clears all three
    note("rst_n for four axi_clk edges");
    core_reset(4);
    axi_cycles(8);
    status_check(32'h0, STICKY | CREDITS | LOAD_OPEN | TABLES_VALID, "after rst_n");
    axi_cycles(40);
    status_check(32'h0, STICKY | CREDITS | LOAD_OPEN | TABLES_VALID, "40 axi_clk cycles after rst_n");

    if (checks != 6)
      fail($sformatf("%0d STATUS checks made, expected 6", checks));
    $display("BENCH PASS");
    $finish;
  end

endmodule
