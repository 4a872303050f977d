// Hash join engine

module hje #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         probe_valid,
  input  logic [127:0] probe_data,
  output logic         probe_ready,

  output logic         result_valid,
  output logic [223:0] result_data,
  input  logic         result_credit,
  output logic         result_up,
  input  logic         result_peer_up,

  input  logic         load_valid,
  input  logic [63:0]  load_data,
  input  logic         load_first,
  input  logic         load_last,
  output logic         load_ready,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets
  logic reset;
  logic reset_pin_low;
  logic axi_reset;
  logic axi_reset_pin_low;
  logic axi_slave_held;

  // Probe path
  logic         probe_ready_reg;
  logic         probe_busy;
  logic         skid_valid;
  logic [127:0] skid_data;

  // Stages
  logic         stage1_take;
  logic         stage1_valid;
  logic [159:0] stage1_data;
  logic         stage2_take;
  logic         stage2_valid;
  logic [191:0] stage2_data;
  logic         stage3_take;
  logic         result_take;
  logic         stage3_valid;
  logic [223:0] stage3_data;
  logic [2:0]   stage_busy;
  logic [2:0][31:0] match_count;
  logic [2:0][31:0] stall_count;
  logic [2:0][31:0] probe_count;
  logic [2:0][8:0][31:0] masks;
  logic         counter_clear;

  // Result path
  logic         result_valid_reg;
  logic         result_up_reg;
  logic         result_busy;
  logic [7:0]   credits;
  logic         credit_overflow;

  // Table load
  logic         load_ready_reg;
  logic         tables_open;
  logic         tables_valid;
  logic         load_open;
  logic         load_drop;
  logic         load_error;
  logic [2:0]   write_stage;
  logic         write_table;
  logic [8:0]   write_index;
  logic [63:0]  write_data;
  logic         write_active;

  // Registers
  logic         awready_reg;
  logic         wready_reg;
  logic         arready_reg;
  logic         bvalid_reg;
  logic         rvalid_reg;
  logic [2:0]   sticky_clear;
  logic         idle;
  logic [31:0]  status;

  // Synchronize the resets
  reset_sync engine_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .pin_low (reset_pin_low),
    .reset   (reset)
  );

  reset_sync register_reset (
    .clk     (axi_clk),
    .reset_n (axi_rst_n),
    .pin_low (axi_reset_pin_low),
    .reset   (axi_reset)
  );

  // Gate the handshake outputs with the reset pins
  // The clk-domain outputs need the pin alone: a reset spans at least two clk edges, so their
  // registers see the first stage before the pin rises again. The AXI slave's outputs are also
  // gated by both axi_clk stages, which cover the edges until its state has been cleared, so an
  // axi_rst_n as short as one axi_clk edge shows no old response and no early ready.
  assign axi_slave_held = ~axi_rst_n | axi_reset_pin_low | axi_reset;
  assign probe_ready = probe_ready_reg & rst_n;
  assign load_ready = load_ready_reg & rst_n;
  assign result_valid = result_valid_reg & rst_n;
  assign result_up = result_up_reg & rst_n;
  assign s_axi_awready = awready_reg & rst_n & ~axi_slave_held;
  assign s_axi_wready = wready_reg & rst_n & ~axi_slave_held;
  assign s_axi_arready = arready_reg & rst_n & ~axi_slave_held;
  assign s_axi_bvalid = bvalid_reg & ~axi_slave_held;
  assign s_axi_rvalid = rvalid_reg & ~axi_slave_held;

  // Tie off scan until insertion
  assign scan_out = '0;

  // Probe input
  probe_input probe (
    .clk           (clk),
    .reset         (reset),
    .reset_pin_low (reset_pin_low),
    .probe_valid   (probe_valid),
    .probe_data    (probe_data),
    .probe_ready   (probe_ready_reg),
    .load_valid    (load_valid),
    .tables_open   (tables_open),
    .out_valid     (skid_valid),
    .out_data      (skid_data),
    .out_take      (stage1_take),
    .busy          (probe_busy)
  );

  // Join stages
  join_stage #(
    .STAGE       (1),
    .IN_WIDTH    (128),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) stage1 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .in_valid      (skid_valid),
    .in_data       (skid_data),
    .in_take       (stage1_take),
    .out_valid     (stage1_valid),
    .out_data      (stage1_data),
    .out_take      (stage2_take),
    .masks         (masks[0]),
    .load_active   (write_active),
    .load_write    (write_stage[0]),
    .load_table    (write_table),
    .load_index    (write_index),
    .load_data     (write_data),
    .counter_clear (counter_clear),
    .match_count   (match_count[0]),
    .stall_count   (stall_count[0]),
    .probe_count   (probe_count[0]),
    .busy          (stage_busy[0])
  );

  join_stage #(
    .STAGE       (2),
    .IN_WIDTH    (160),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) stage2 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .in_valid      (stage1_valid),
    .in_data       (stage1_data),
    .in_take       (stage2_take),
    .out_valid     (stage2_valid),
    .out_data      (stage2_data),
    .out_take      (stage3_take),
    .masks         (masks[1]),
    .load_active   (write_active),
    .load_write    (write_stage[1]),
    .load_table    (write_table),
    .load_index    (write_index),
    .load_data     (write_data),
    .counter_clear (counter_clear),
    .match_count   (match_count[1]),
    .stall_count   (stall_count[1]),
    .probe_count   (probe_count[1]),
    .busy          (stage_busy[1])
  );

  join_stage #(
    .STAGE       (3),
    .IN_WIDTH    (192),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) stage3 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .in_valid      (stage2_valid),
    .in_data       (stage2_data),
    .in_take       (stage3_take),
    .out_valid     (stage3_valid),
    .out_data      (stage3_data),
    .out_take      (result_take),
    .masks         (masks[2]),
    .load_active   (write_active),
    .load_write    (write_stage[2]),
    .load_table    (write_table),
    .load_index    (write_index),
    .load_data     (write_data),
    .counter_clear (counter_clear),
    .match_count   (match_count[2]),
    .stall_count   (stall_count[2]),
    .probe_count   (probe_count[2]),
    .busy          (stage_busy[2])
  );

  // Result output
  result_output result (
    .clk             (clk),
    .reset           (reset),
    .reset_pin_low   (reset_pin_low),
    .result_valid    (result_valid_reg),
    .result_data     (result_data),
    .result_credit   (result_credit),
    .result_up       (result_up_reg),
    .result_peer_up  (result_peer_up),
    .in_valid        (stage3_valid),
    .in_data         (stage3_data),
    .in_take         (result_take),
    .overflow_clear  (sticky_clear[2]),
    .credits         (credits),
    .credit_overflow (credit_overflow),
    .busy            (result_busy)
  );

  // Table load
  table_load loader (
    .clk           (clk),
    .reset         (reset),
    .reset_pin_low (reset_pin_low),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .load_first    (load_first),
    .load_last     (load_last),
    .load_ready    (load_ready_reg),
    .probe_ready   (probe_ready_reg),
    .idle          (idle),
    .tables_open   (tables_open),
    .drop_clear    (sticky_clear[0]),
    .error_clear   (sticky_clear[1]),
    .load_open     (load_open),
    .tables_valid  (tables_valid),
    .load_drop     (load_drop),
    .load_error    (load_error),
    .write_stage   (write_stage),
    .write_table   (write_table),
    .write_index   (write_index),
    .write_data    (write_data),
    .write_active  (write_active)
  );

  // Collect STATUS
  assign idle = ~probe_busy & ~|stage_busy & ~result_busy;

  always_comb begin
    status = '0;
    status[0] = idle;
    status[1] = load_open;
    status[2] = tables_valid;
    status[3] = result_up_reg;
    status[15:8] = credits;
    status[16] = load_drop;
    status[17] = load_error;
    status[18] = credit_overflow;
  end

  // Registers
  axi_regs registers (
    .clk               (clk),
    .reset             (reset),
    .reset_pin_low     (reset_pin_low),
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .axi_reset_pin_low (axi_reset_pin_low),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (awready_reg),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (wready_reg),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (bvalid_reg),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (arready_reg),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (rvalid_reg),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .idle              (idle),
    .status            (status),
    .match_count       (match_count),
    .stall_count       (stall_count),
    .probe_count       (probe_count),
    .masks             (masks),
    .counter_clear     (counter_clear),
    .sticky_clear      (sticky_clear)
  );

endmodule
