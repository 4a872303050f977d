// AXI4-Lite registers

module axi_regs (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_pin_low,
  input  logic                   axi_clk,
  input  logic                   axi_reset,
  input  logic                   axi_reset_pin_low,

  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  input  logic                   idle,
  input  logic [31:0]            status,
  input  logic [2:0][31:0]       match_count,
  input  logic [2:0][31:0]       stall_count,
  input  logic [2:0][31:0]       probe_count,
  output logic [2:0][8:0][31:0]  masks,
  output logic                   counter_clear,
  output logic [2:0]             sticky_clear
);

  localparam logic [31:0] ID_VALUE = 32'h484A4501;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  typedef struct packed {
    logic       id;
    logic       control;
    logic       status;
    logic       mask;
    logic       counter;
    logic [1:0] stage;
    logic [3:0] index;
  } decoded_t;

  logic          awvalid_sample;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]   awaddr_sample;
  logic          wvalid_sample;
  logic [31:0]   wdata_sample;
  logic [3:0]    wstrb_sample;
  logic          arvalid_sample;
  logic [11:0]   araddr_sample;
  decoded_t      write_decoded;
  /* verilator lint_on UNUSEDSIGNAL */

  logic          axi_live;
  logic          slave_idle;
  logic          read_offer;
  logic          write_offer;
  logic          read_check;
  logic          write_check;
  logic          read_accept;
  logic          write_accept;
  logic          write_request;
  logic          write_seen;
  logic          write_pulse;
  logic          write_refused;

  decoded_t      read_decoded;
  logic [1:0]    read_stage;
  logic [3:0]    read_index;
  logic [1:0]    write_stage;
  logic [3:0]    write_index;
  logic          read_mapped;
  logic          write_allowed;
  logic [31:0]   read_value;
  logic [31:0]   readout;
  logic [26:0]   mask_write;
  logic [26:0][31:0] mask_words;
  logic [4:0]    read_word;
  logic [4:0]    write_word;

  // Decode a word address
  // The two low byte-address bits are not decoded.
  function automatic decoded_t decode(input logic [9:0] word);
    decoded_t result;
    logic [3:0] page;
    logic [5:0] offset;
    page = word[9:6];
    offset = word[5:0];
    result = '0;
    result.id = word == 10'h000;
    result.control = word == 10'h001;
    result.status = word == 10'h002;
    if (page >= 4'd1 && page <= 4'd3) begin
      result.stage = 2'(page - 4'd1);
      result.mask = offset <= 6'd8;
      result.counter = offset >= 6'h10 && offset <= 6'h12;
      result.index = offset[3:0];
    end
    return result;
  endfunction

  assign read_decoded = decode(araddr_sample[11:2]);
  assign write_decoded = decode(awaddr_sample[11:2]);
  assign read_stage = read_decoded.stage;
  assign read_index = read_decoded.index;
  assign write_stage = write_decoded.stage;
  assign write_index = write_decoded.index;

  // Number the masks 0 to 26 across the stages
  assign read_word = 5'(9 * read_stage) + 5'(read_index);
  assign write_word = 5'(9 * write_stage) + 5'(write_index);
  assign mask_words = masks;

  // Classify the addresses
  assign read_mapped = read_decoded.id | read_decoded.control | read_decoded.status
                     | read_decoded.mask | read_decoded.counter;
  assign write_allowed = write_decoded.control | write_decoded.status | write_decoded.mask;

  // Sample the pins
  always_ff @(posedge axi_clk) begin
    awvalid_sample <= s_axi_awvalid;
    awaddr_sample <= s_axi_awaddr;
    wvalid_sample <= s_axi_wvalid;
    wdata_sample <= s_axi_wdata;
    wstrb_sample <= s_axi_wstrb;
    arvalid_sample <= s_axi_arvalid;
    araddr_sample <= s_axi_araddr;
  end

  // Offer a ready only when both domains have been out of reset for two samples
  // The clk stages are read on axi_clk edges, where they show rst_n on the last two clk edges.
  assign axi_live = ~axi_reset & ~axi_reset_pin_low & ~reset & ~reset_pin_low;
  assign slave_idle = ~(read_offer | write_offer | read_check | write_check | s_axi_rvalid | s_axi_bvalid);

  // Check the pin handshake in the cycle after each offer
  // On the axi_clk edge that ends the check, the second clk stage shows rst_n as sampled on the
  // handshake edge, and the first axi stage still shows axi_rst_n from that edge.
  assign read_accept = read_check & arvalid_sample & ~axi_reset_pin_low & ~reset;
  assign write_accept = write_check & awvalid_sample & wvalid_sample & ~axi_reset_pin_low & ~reset;

  // Run one transaction at a time, read first
  // rready and bready reach the valid flops through one gate, because a source must drop valid
  // on the edge after the handshake and a registered ready would answer twice.
  // Either axi_clk reset stage clears the state, so state loaded on the edge that samples a
  // short axi_rst_n is cleared on the next edge, while the outputs are still gated.
  always_ff @(posedge axi_clk) begin
    if (axi_reset || axi_reset_pin_low) begin
      read_offer <= 1'b0;
      write_offer <= 1'b0;
      read_check <= 1'b0;
      write_check <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_bresp <= OKAY;
    end else begin
      read_offer <= slave_idle & axi_live & arvalid_sample;
      write_offer <= slave_idle & axi_live & ~arvalid_sample & awvalid_sample & wvalid_sample;
      read_check <= read_offer;
      write_check <= write_offer;
      s_axi_rvalid <= read_accept | (s_axi_rvalid & ~s_axi_rready);
      s_axi_bvalid <= write_accept | (s_axi_bvalid & ~s_axi_bready);
      if (read_accept) begin
        s_axi_rresp <= read_mapped ? OKAY : SLVERR;
      end
      if (write_accept) begin
        s_axi_bresp <= (write_allowed & ~write_refused) ? OKAY : SLVERR;
      end
    end
  end

  assign s_axi_arready = read_offer;
  assign s_axi_awready = write_offer;
  assign s_axi_wready = write_offer;

  // Hold the read data for the response
  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      s_axi_rdata <= readout;
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (read_decoded.id) begin
      read_value = ID_VALUE;
    end else if (read_decoded.status) begin
      read_value = status;
    end else if (read_decoded.mask) begin
      read_value = mask_words[read_word];
    end else if (read_decoded.counter) begin
      case (read_index[1:0])
        2'd0: read_value = match_count[read_stage];
        2'd1: read_value = stall_count[read_stage];
        default: read_value = probe_count[read_stage];
      endcase
    end
  end

  // Register the read value on clk
  // It is loaded on every clk edge. The copy taken on the edge after the handshake reaches rdata,
  // so the crossing to axi_clk is register to register.
  always_ff @(posedge clk) begin
    readout <= read_value;
  end

  // Turn an accepted write into one clk pulse
  // The write samples stay for two clk cycles. write_seen blocks the second one.
  assign write_request = write_check & awvalid_sample & wvalid_sample & ~axi_reset_pin_low;
  assign write_pulse = write_request & ~write_seen & ~reset_pin_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= write_request & ~write_seen;
    end
  end

  // Refuse a mask write while the engine holds a tuple
  // Loaded on every clk edge, so the copy on the write's edge decides the response.
  always_ff @(posedge clk) begin
    write_refused <= write_decoded.mask & ~idle;
  end

  // Write the masks
  always_comb begin
    mask_write = '0;
    if (write_pulse && write_decoded.mask && idle) begin
      mask_write[write_word] = 1'b1;
    end
  end

  for (genvar stage = 0; stage < 3; stage++) begin : stage_masks
    for (genvar index = 0; index < 9; index++) begin : mask_words
      for (genvar lane = 0; lane < 4; lane++) begin : byte_lanes
        always_ff @(posedge clk) begin
          if (reset) begin
            masks[stage][index][8*lane +: 8] <= '0;
          end else if (mask_write[9 * stage + index] && wstrb_sample[lane]) begin
            masks[stage][index][8*lane +: 8] <= wdata_sample[8*lane +: 8];
          end
        end
      end
    end
  end

  // Pass on counter clear and sticky clears
  always_ff @(posedge clk) begin
    if (reset) begin
      counter_clear <= 1'b0;
      sticky_clear <= '0;
    end else begin
      counter_clear <= write_pulse & write_decoded.control & wstrb_sample[0] & wdata_sample[0];
      sticky_clear <= {3{write_pulse & write_decoded.status & wstrb_sample[2]}} & wdata_sample[18:16];
    end
  end

endmodule
