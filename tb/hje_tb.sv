// Hash join engine testbench

`timescale 1ns/1ps

module hje_tb;

  localparam realtime DRIVE = 0.2;
  localparam realtime RESET_SKEW = 0.05;
  localparam int MAX_LOAD = 8192;
  localparam int MAX_PROBES = 4096;
  localparam int MAX_RESULTS = 8192;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam logic [31:0] ID_VALUE = 32'h484A_4501;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  // STATUS fields
  localparam logic [31:0] IDLE = 32'h0000_0001;
  localparam logic [31:0] LOAD_OPEN = 32'h0000_0002;
  localparam logic [31:0] TABLES_VALID = 32'h0000_0004;
  localparam logic [31:0] RESULT_UP = 32'h0000_0008;
  localparam logic [31:0] CREDITS = 32'h0000_ff00;
  localparam logic [31:0] LOAD_DROP = 32'h0001_0000;
  localparam logic [31:0] LOAD_ERROR = 32'h0002_0000;
  localparam logic [31:0] CREDIT_OVERFLOW = 32'h0004_0000;
  localparam logic [31:0] STICKY = LOAD_DROP | LOAD_ERROR | CREDIT_OVERFLOW;
  localparam logic [31:0] STATUS_ALL = 32'hffff_ffff;

  // Generate axi_clk on every second clk edge
  real period_ns = 0.909;
  int period_ps = 909;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int unsigned cycle = 0;
  string test_name = "";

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

  // Pins
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic probe_valid = 1'b0;
  logic [127:0] probe_data = '0;
  wire probe_ready;
  wire result_valid;
  wire [223:0] result_data;
  wire result_credit;
  wire result_up;
  wire result_peer_up;
  logic load_valid = 1'b0;
  logic [63:0] load_data = '0;
  logic load_first = 1'b0;
  logic load_last = 1'b0;
  wire load_ready;
  wire s_axi_awvalid;
  wire s_axi_awready;
  wire [11:0] s_axi_awaddr;
  wire s_axi_wvalid;
  wire s_axi_wready;
  wire [31:0] s_axi_wdata;
  wire [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  wire s_axi_bready;
  wire [1:0] s_axi_bresp;
  wire s_axi_arvalid;
  wire s_axi_arready;
  wire [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  wire s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  hje dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .probe_valid    (probe_valid),
    .probe_data     (probe_data),
    .probe_ready    (probe_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_credit  (result_credit),
    .result_up      (result_up),
    .result_peer_up (result_peer_up),
    .load_valid     (load_valid),
    .load_data      (load_data),
    .load_first     (load_first),
    .load_last      (load_last),
    .load_ready     (load_ready),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  east_neighbour east (
    .clk            (clk),
    .cycle          (cycle),
    .result_valid   (result_valid),
    .result_up      (result_up),
    .result_credit  (result_credit),
    .result_peer_up (result_peer_up)
  );

  axi_lite_master axi (
    .axi_clk   (axi_clk),
    .rst_n     (rst_n),
    .axi_rst_n (axi_rst_n),
    .cycle     (cycle),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp)
  );

  // Report progress and failures
  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Draw repeatable random numbers
  int unsigned seed = 32'h9e37_79b9;

  function automatic int unsigned random32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Wait, then step off the edge
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #DRIVE;
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge axi_clk);
    #DRIVE;
  endtask

  // Table sets, loaded and reloaded in turn
  logic [31:0] directory_table [2][3][256];
  logic [63:0] entry_table [2][3][512];
  bit          directory_known [2][3][256];
  bit          entry_known [2][3][512];
  logic [31:0] set_masks [2][3][9];
  int          active_set = 0;

  // Masks held by the engine, as written over AXI
  logic [31:0] mask_shadow [3][9];

  // Case files
  logic [31:0]  file_counts [0:2];
  logic [31:0]  file_masks [0:26];
  logic [67:0]  file_load [0:MAX_LOAD-1];
  logic [127:0] file_probes [0:MAX_PROBES-1];
  logic [223:0] file_expect [0:MAX_RESULTS-1];
  logic [47:0]  file_cost [0:MAX_PROBES-1];
  logic [127:0] case_probes [2][MAX_PROBES];
  int           case_probe_count [2];
  logic [65:0]  case_words [2][$];
  int           load_count = 0;
  int           probe_count = 0;
  int           expect_count = 0;

  initial begin
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 3; s++) begin
        for (int i = 0; i < 256; i++) begin
          directory_table[k][s][i] = '0;
          directory_known[k][s][i] = 1'b0;
        end
        for (int i = 0; i < 512; i++) begin
          entry_table[k][s][i] = '0;
          entry_known[k][s][i] = 1'b0;
        end
        for (int i = 0; i < 9; i++)
          set_masks[k][s][i] = '0;
      end
      case_probe_count[k] = 0;
    end
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++)
        mask_shadow[s][i] = '0;
  end

  // Write a load's words into a table set
  function automatic void parse_load(input logic [65:0] words[$], input int set);
    int stage;
    bit entries;
    int start;
    int n;
    stage = 0;
    entries = 1'b0;
    start = 0;
    n = 0;
    foreach (words[i]) begin
      if (words[i][65]) begin
        stage = int'(words[i][1:0]);
        entries = words[i][2];
        start = int'(words[i][13:5]);
        n = 0;
      end else if (stage != 0) begin
        if (entries) begin
          entry_table[set][stage-1][(start + n) % 512] = words[i][63:0];
          entry_known[set][stage-1][(start + n) % 512] = 1'b1;
        end else begin
          directory_table[set][stage-1][(start + n) % 256] = words[i][31:0];
          directory_known[set][stage-1][(start + n) % 256] = 1'b1;
        end
        n++;
      end
    end
  endfunction

  // Read one case folder into a table set
  task automatic read_case(input string name, input int set, input bit with_cost);
    string folder;
    folder = {"tests/cases/", name, "/"};
    file_counts[0] = '1;
    file_counts[1] = '1;
    file_counts[2] = '1;
    $readmemh({folder, "counts.hex"}, file_counts);
    load_count = int'(file_counts[0]);
    probe_count = int'(file_counts[1]);
    expect_count = int'(file_counts[2]);
    if (load_count < 2 || load_count > MAX_LOAD || probe_count < 1 || probe_count > MAX_PROBES
        || expect_count > MAX_RESULTS)
      fail($sformatf("case %s has counts out of range", name));
    $readmemh({folder, "masks.hex"}, file_masks);
    $readmemh({folder, "load.hex"}, file_load, 0, load_count - 1);
    $readmemh({folder, "probes.hex"}, file_probes, 0, probe_count - 1);
    if (expect_count > 0)
      $readmemh({folder, "expect.hex"}, file_expect, 0, expect_count - 1);
    if (with_cost)
      $readmemh({folder, "cost.hex"}, file_cost, 0, probe_count - 1);

    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 512; i++) begin
        entry_known[set][s][i] = 1'b0;
        if (i < 256)
          directory_known[set][s][i] = 1'b0;
      end
    case_words[set].delete();
    for (int i = 0; i < load_count; i++)
      case_words[set].push_back(file_load[i][65:0]);
    if (!case_words[set][0][65])
      fail($sformatf("case %s load does not start with a header", name));
    parse_load(case_words[set], set);
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++)
        set_masks[set][s][i] = file_masks[9 * s + i];
    for (int i = 0; i < probe_count; i++)
      case_probes[set][i] = file_probes[i];
    case_probe_count[set] = probe_count;
    note($sformatf("case %s: %0d load words, %0d probes, %0d results", name, load_count, probe_count,
                   expect_count));
  endtask

  // Join a probe as the engine should
  logic [31:0]  join_masks [3][9];
  logic [223:0] join_out[$];
  int           join_tuples [3];
  bit           join_unknown;

  function automatic logic [8:0] bucket_of(input int stage, input logic [31:0] key);
    logic [8:0] bucket;
    for (int i = 0; i < 9; i++)
      bucket[i] = ^(key & join_masks[stage][i]);
    return bucket;
  endfunction

  function automatic void run_join(input logic [127:0] probe, input int set);
    logic [223:0] current[$];
    logic [223:0] widened[$];
    logic [223:0] tuple;
    logic [31:0] key;
    logic [31:0] word;
    logic [15:0] half;
    logic [8:0] bucket;
    int slot;
    current.delete();
    current.push_back({96'b0, probe});
    join_unknown = 1'b0;
    for (int s = 0; s < 3; s++) begin
      widened.delete();
      foreach (current[t]) begin
        key = current[t][32 * (s + 1) +: 32];
        bucket = bucket_of(s, key);
        word = directory_table[set][s][bucket[8:1]];
        if (!directory_known[set][s][bucket[8:1]])
          join_unknown = 1'b1;
        half = bucket[0] ? word[31:16] : word[15:0];
        for (int i = 0; i < int'(half[15:9]); i++) begin
          slot = (int'(half[8:0]) + i) % 512;
          if (!entry_known[set][s][slot])
            join_unknown = 1'b1;
          if (entry_table[set][s][slot][31:0] == key) begin
            tuple = current[t];
            tuple[128 + 32 * s +: 32] = entry_table[set][s][slot][63:32];
            widened.push_back(tuple);
          end
        end
      end
      join_tuples[s] = widened.size();
      current = widened;
    end
    join_out = current;
  endfunction

  // Compare the reference join with the case's expect.hex
  task automatic check_reference(input int set);
    int index;
    index = 0;
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++)
        join_masks[s][i] = set_masks[set][s][i];
    for (int p = 0; p < case_probe_count[set]; p++) begin
      run_join(case_probes[set][p], set);
      if (join_unknown)
        fail($sformatf("probe %0d of the case reads a table word that its load never writes", p));
      foreach (join_out[r]) begin
        if (index >= expect_count || join_out[r] !== file_expect[index])
          fail($sformatf("bench reference and expect.hex differ at result %0d (probe %0d)", index, p));
        index++;
      end
    end
    if (index != expect_count)
      fail($sformatf("bench reference gives %0d results, expect.hex %0d", index, expect_count));
    note($sformatf("bench reference agrees with expect.hex on %0d results", index));
  endtask

  // Scoreboard
  logic [223:0] expected[$];
  int unsigned  owner[$];
  int unsigned  accept_edge [int unsigned];
  int unsigned  first_result [int unsigned];
  int unsigned  probe_serial = 0;
  int unsigned  results_seen = 0;
  int           worst_latency = 0;
  int           best_latency = 1000000;
  int unsigned  count_probe [3];
  int unsigned  count_match [3];

  initial begin
    for (int s = 0; s < 3; s++) begin
      count_probe[s] = 0;
      count_match[s] = 0;
    end
  end

  function automatic void accept_probe(input logic [127:0] probe);
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++)
        join_masks[s][i] = mask_shadow[s][i];
    run_join(probe, active_set);
    if (join_unknown)
      fail($sformatf("probe %0d reads a table word that the bench never loaded", probe_serial));
    accept_edge[probe_serial] = cycle;
    foreach (join_out[r]) begin
      expected.push_back(join_out[r]);
      owner.push_back(probe_serial);
    end
    count_probe[0]++;
    count_probe[1] += join_tuples[0];
    count_probe[2] += join_tuples[1];
    for (int s = 0; s < 3; s++)
      count_match[s] += join_tuples[s];
    probe_serial++;
  endfunction

  bit window_on = 1'b0;
  int unsigned window_count = 0;
  int unsigned window_first = 0;
  int unsigned window_last = 0;

  function automatic void take_result(input logic [223:0] data);
    int unsigned serial;
    int latency;
    if (expected.size() == 0)
      fail($sformatf("unexpected result %h", data));
    if (data !== expected[0])
      fail($sformatf("result %0d is %h, expected %h", results_seen, data, expected[0]));
    void'(expected.pop_front());
    serial = owner.pop_front();
    if (!first_result.exists(serial)) begin
      first_result[serial] = cycle;
      latency = int'(cycle - accept_edge[serial]);
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency < best_latency)
        best_latency = latency;
      if (latency < 17)
        fail($sformatf("probe %0d gave its first result %0d cycles after acceptance", serial, latency));
    end
    results_seen++;
    if (window_on) begin
      if (window_count == 0)
        window_first = cycle;
      window_last = cycle;
      window_count++;
    end
  endfunction

  task automatic open_window();
    window_on = 1'b1;
    window_count = 0;
    worst_latency = 0;
    best_latency = 1000000;
  endtask

  function automatic real close_window();
    window_on = 1'b0;
    if (window_count < 2)
      return 0.0;
    return real'(window_count) / real'(window_last - window_first + 1);
  endfunction

  // Drive probes
  logic [127:0] probe_queue[$];
  int probe_gap_percent = 0;
  bit probe_hold = 1'b0;
  bit probe_taken = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      #DRIVE;
      if (!probe_valid || probe_taken) begin
        if (probe_queue.size() > 0 && !probe_hold && !chance(probe_gap_percent)) begin
          probe_data = probe_queue.pop_front();
          probe_valid = 1'b1;
        end else begin
          probe_valid = 1'b0;
        end
      end
    end
  end

  // Drive load words
  logic [65:0] load_queue[$];
  logic [65:0] load_pending[$];
  int load_pending_set = 0;
  int unsigned load_apply_at = 0;
  int unsigned load_taken = 0;
  int load_gap_percent = 0;
  bit load_taken_now = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      #DRIVE;
      if (!load_valid || load_taken_now) begin
        if (load_queue.size() > 0 && !chance(load_gap_percent)) begin
          {load_first, load_last, load_data} = load_queue.pop_front();
          load_valid = 1'b1;
        end else begin
          load_valid = 1'b0;
          load_first = 1'b0;
          load_last = 1'b0;
        end
      end
    end
  end

  // Edge state
  bit checks_on = 1'b0;
  bit tables_valid = 1'b0;
  bit probes_blocked = 1'b1;
  bit load_take_all = 1'b0;
  int engine_credits = 0;
  logic probe_ready_before = 1'b0;
  logic probe_ready_settled = 1'b0;
  int unsigned probes_refused = 0;

  // Sample probe_ready after the edge to catch a change within the cycle
  always @(posedge clk) begin
    #0.1;
    probe_ready_settled = probe_ready;
  end

  // Do every check and all bookkeeping in this one process, so that their order on an edge is fixed
  always @(posedge clk) begin
    probe_taken = probe_valid && probe_ready;
    load_taken_now = load_valid && load_ready;

    if (checks_on) begin
      // Check the reset gating
      if (!rst_n && (probe_ready || load_ready || result_valid || result_up))
        fail("probe_ready, load_ready, result_valid or result_up high while rst_n is low");
      if (!rst_n && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("an AXI ready is high while rst_n is low");
      if (!axi_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("an AXI ready or response is high while axi_rst_n is low");

      // Check the probe link
      if (cycle > 1 && probe_ready !== probe_ready_settled)
        fail("probe_ready changed between edges");
      if (probe_valid && !probe_ready)
        probes_refused++;
      if (probes_blocked && probe_ready)
        fail("probe_ready high while the tables are not valid");
      if (probe_taken)
        accept_probe(probe_data);

      // Check the load link
      if (load_valid && rst_n && tables_valid) begin
        tables_valid = 1'b0;
        probes_blocked = 1'b1;
      end
      if (load_ready && rst_n) begin
        if (probe_ready || (cycle > 1 && probe_ready_before))
          fail("load_ready high before probe_ready has been low for a cycle");
        if (result_valid || expected.size() != 0)
          fail("load_ready high while the engine holds tuples");
      end
      if (load_take_all && load_valid && !load_ready)
        fail("a load word was refused while a load is open");
      if (load_taken_now) begin
        load_taken++;
        load_take_all = 1'b1;
        if (load_apply_at != 0 && load_taken == load_apply_at) begin
          parse_load(load_pending, load_pending_set);
          active_set = load_pending_set;
          load_apply_at = 0;
          load_take_all = 1'b0;
          tables_valid = 1'b1;
          probes_blocked = 1'b0;
        end
      end

      // Check results and mirror the credit count
      if (result_valid && !result_up)
        fail("result_valid while result_up is low");
      if (!result_up) begin
        engine_credits = 0;
      end else begin
        if (result_valid) begin
          if (engine_credits < 1)
            fail("result sent without a credit");
          engine_credits--;
        end
        if (result_credit && engine_credits < 255)
          engine_credits++;
      end
      if (result_valid)
        take_result(result_data);
    end
    probe_ready_before = probe_ready;
  end

  // Build loads
  logic [65:0] build[$];

  function automatic logic [65:0] header(input int stage, input bit entries, input bit first,
                                         input bit last_segment, input int start, input int count);
    logic [63:0] word;
    word = {40'h5a_c3a5_3cc3, 24'h0};
    word[1:0] = 2'(stage);
    word[2] = entries;
    word[3] = first;
    word[4] = last_segment;
    word[13:5] = 9'(start);
    word[23:14] = 10'(count);
    return {1'b1, 1'b0, word};
  endfunction

  function automatic logic [65:0] data_word(input logic [63:0] data, input bit last);
    return {1'b0, last, data};
  endfunction

  // Append a segment whose data come from a table set
  function automatic void build_segment(input int set, input int stage, input bit entries, input bit first,
                                        input bit last_segment, input int start, input int count);
    logic [63:0] data;
    build.push_back(header(stage, entries, first, last_segment, start, count));
    for (int n = 0; n < count; n++) begin
      if (entries)
        data = entry_table[set][stage-1][(start + n) % 512];
      else
        data = {random32(), directory_table[set][stage-1][(start + n) % 256]};

      // Write the complement first where a later word of the segment wraps onto the same index
      if (n + (entries ? 512 : 256) < count)
        data = ~data;
      build.push_back(data_word(data, n == count - 1));
    end
  endfunction

  // Queue the built words. A clean load switches the bench to its table set on its last word.
  task automatic send_load(input bit clean, input int set);
    while (load_queue.size() != 0 || load_valid)
      cycles(1);
    if (clean) begin
      load_pending = build;
      load_pending_set = set;
      load_apply_at = load_taken + build.size();
    end
    foreach (build[i])
      load_queue.push_back(build[i]);
    build.delete();
  endtask

  task automatic wait_load(input int limit);
    int waited;
    waited = 0;
    while (load_queue.size() != 0 || load_valid) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail("load words not taken");
    end
  endtask

  task automatic load_case(input int set);
    build = case_words[set];
    send_load(1'b1, set);
    wait_load(8000);
  endtask

  // Find register addresses
  function automatic logic [11:0] mask_address(input int stage, input int index);
    return 12'(32'h100 * (stage + 1) + 4 * index);
  endfunction

  function automatic logic [11:0] counter_address(input int stage, input int which);
    return 12'(32'h140 + 32'h100 * stage + 4 * which);
  endfunction

  // Serve routine accesses from one process, because Verilator copies a timed task into every
  // caller and the bench would otherwise take minutes to compile.
  logic [48:0] access_queue[$];
  logic [33:0] access_result [int unsigned];
  int unsigned access_issued = 0;
  int unsigned access_done = 0;

  initial begin
    logic [48:0] request;
    logic [31:0] data;
    logic [1:0] response;
    forever begin
      wait (access_queue.size() != 0);
      request = access_queue.pop_front();
      if (request[48])
        axi.write(request[47:36], request[35:4], request[3:0], response);
      else
        axi.read(request[47:36], data, response);
      access_result[access_done] = {response, data};
      access_done++;
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output logic [1:0] response);
    int unsigned ticket;
    ticket = access_issued;
    access_issued++;
    access_queue.push_back({write, address, data, strobe});
    wait (access_done > ticket);
    {response, read_data} = access_result[ticket];
    access_result.delete(ticket);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] want);
    logic [31:0] unused;
    logic [1:0] response;
    access(1'b1, address, data, strobe, unused, response);
    if (response !== want)
      fail($sformatf("write of 0x%03h answered %0d, expected %0d", address, response, want));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] want);
    logic [1:0] response;
    access(1'b0, address, 32'h0, 4'h0, data, response);
    if (response !== want)
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, response, want));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data, OKAY);
    if (data !== want)
      fail($sformatf("%s (0x%03h) reads %h, expected %h", what, address, data, want));
  endtask

  task automatic status_check(input logic [31:0] want, input logic [31:0] care, input string what);
    logic [31:0] data;
    reg_read(STATUS_ADDRESS, data, OKAY);
    if ((data & care) !== (want & care))
      fail($sformatf("STATUS %s reads %h, expected %h under %h", what, data, want, care));
  endtask

  task automatic mask_write(input int stage, input int index, input logic [31:0] value, input logic [3:0] strobe);
    reg_write(mask_address(stage, index), value, strobe, OKAY);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        mask_shadow[stage][index][8 * b +: 8] = value[8 * b +: 8];
  endtask

  task automatic write_masks(input int set);
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++)
        mask_write(s, i, set_masks[set][s][i], 4'b1111);
  endtask

  task automatic check_masks(input string what);
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++)
        reg_check(mask_address(s, i), mask_shadow[s][i], $sformatf("%s S%0dMASK%0d", what, s + 1, i));
  endtask

  task automatic check_counters(input bit stalls_zero);
    for (int s = 0; s < 3; s++) begin
      reg_check(counter_address(s, 0), count_match[s], $sformatf("S%0dMATCH", s + 1));
      reg_check(counter_address(s, 2), count_probe[s], $sformatf("S%0dPROBE", s + 1));
      if (stalls_zero)
        reg_check(counter_address(s, 1), 32'd0, $sformatf("S%0dSTALL", s + 1));
    end
  endtask

  task automatic clear_counters();
    reg_write(CTRL_ADDRESS, 32'h1, 4'b0001, OKAY);
    for (int s = 0; s < 3; s++) begin
      count_probe[s] = 0;
      count_match[s] = 0;
    end
  endtask

  // Assert and release the resets
  task automatic core_reset_on();
    @(posedge axi_clk);
    #RESET_SKEW;
    rst_n = 1'b0;
    expected.delete();
    owner.delete();
    tables_valid = 1'b0;
    probes_blocked = 1'b1;
    load_take_all = 1'b0;
    load_apply_at = 0;
    for (int s = 0; s < 3; s++) begin
      count_probe[s] = 0;
      count_match[s] = 0;
      for (int i = 0; i < 9; i++)
        mask_shadow[s][i] = '0;
    end
    #0.01;
    if (probe_ready || load_ready || result_valid || result_up || s_axi_awready || s_axi_wready || s_axi_arready)
      fail("outputs not gated low as rst_n falls");
  endtask

  // Release rst_n and watch the first live edges
  task automatic core_reset_off(output int unsigned release_edge);
    @(posedge axi_clk);
    release_edge = cycle;
    #RESET_SKEW;
    rst_n = 1'b1;
    fork
      watch_core_release(release_edge);
    join_none
  endtask

  task automatic watch_core_release(input int unsigned release_edge);
    while (cycle < release_edge + 4) begin
      @(posedge clk);
      if (cycle < release_edge + 4 && (load_ready || result_up))
        fail($sformatf("load_ready or result_up high at A + %0d", cycle - release_edge));
    end
    if (!load_ready)
      fail("load_ready low at A + 4");
    if (result_peer_up && !east.in_reset && !result_up)
      fail("result_up low in the cycle before A + 4");
    load_take_all = 1'b1;
  endtask

  task automatic axi_reset_on(input bit at_next_edge);
    if (at_next_edge) begin
      @(posedge axi_clk);
      #RESET_SKEW;
    end
    axi_rst_n = 1'b0;
    axi.abort = 1'b1;
    axi.drop();
    #0.01;
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail("AXI readies or responses not low as axi_rst_n falls");
  endtask

  task automatic axi_reset_off(output int unsigned release_edge);
    @(posedge axi_clk);
    release_edge = cycle;
    #RESET_SKEW;
    axi_rst_n = 1'b1;
    axi.abort = 1'b0;
  endtask

  // Read ID in the background
  bit background_on = 1'b0;

  task automatic background_reads();
    logic [31:0] data;
    logic [1:0] response;
    while (background_on) begin
      if (axi.abort) begin
        cycles(1);
      end else begin
        access(1'b0, ID_ADDRESS, 32'h0, 4'h0, data, response);
        if (!axi.abort && (response !== OKAY || data !== ID_VALUE))
          fail($sformatf("ID read during traffic gave %h, response %0d", data, response));
      end
    end
  endtask

  // Power up with both resets, load set 0 and write its masks
  task automatic start_up(input int buffer_size);
    int unsigned release_edge;
    east.buffer_size = buffer_size;

    // Hold both resets, judging outputs only once the reset has acted
    repeat (4) @(posedge axi_clk);
    checks_on = 1'b1;
    axi.checks_on = 1'b1;
    repeat (4) @(posedge axi_clk);

    // Release both resets with the load already offered
    build = case_words[0];
    send_load(1'b1, 0);
    @(posedge axi_clk);
    release_edge = cycle;
    #RESET_SKEW;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    fork
      watch_core_release(release_edge);
    join_none
    wait_load(8000);
    if (load_taken != case_words[0].size())
      fail("start-up load not taken in full");
    note("tables loaded");

    // Write the masks and check the idle state
    write_masks(0);
    status_check(IDLE | TABLES_VALID | RESULT_UP | (buffer_size << 8), STATUS_ALL, "after start-up");
    check_counters(1'b1);
    note("masks written");
  endtask

  // Send probes from a case and wait for every result
  task automatic push_probes(input int set, input int first, input int count);
    for (int p = first; p < first + count && p < case_probe_count[set]; p++)
      probe_queue.push_back(case_probes[set][p]);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((probe_queue.size() != 0 && !probe_hold) || probe_valid || expected.size() != 0) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("results stopped with %0d outstanding and %0d probes queued", expected.size(),
                       probe_queue.size()));
    end
    cycles(40);
  endtask

  task automatic wait_accepted(input int unsigned serial, input int limit);
    int waited;
    waited = 0;
    while (probe_serial < serial) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("probe %0d not accepted", serial));
    end
  endtask

  task automatic wait_results(input int unsigned count, input int limit);
    int waited;
    waited = 0;
    while (results_seen < count) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("only %0d of %0d results arrived", results_seen, count));
    end
  endtask

  task automatic finish_checks(input bit stalls_zero);
    status_check(IDLE | TABLES_VALID | RESULT_UP | (engine_credits << 8), ~STICKY, "at the end");
    check_counters(stalls_zero);
  endtask

  // Measure rate and latency on the workload (R3)
  task automatic run_workload();
    real rate;
    open_window();
    probes_refused = 0;
    push_probes(0, 0, case_probe_count[0]);
    note($sformatf("streaming %0d probes", case_probe_count[0]));
    drain(20000);
    rate = close_window();
    if (probes_refused != 0)
      fail($sformatf("probe_ready low on %0d edges of an unthrottled stream", probes_refused));
    if (window_last - window_first + 1 < 1000)
      fail("throughput window shorter than 1000 cycles");
    note($sformatf("%0d results in cycles %0d to %0d", window_count, window_first, window_last));
    $display("FIGURE tuples_per_cycle %0.4f", rate);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (rate < 1.0)
      fail($sformatf("throughput %0.4f tuples a cycle, below 1", rate));
    if (worst_latency > 21)
      fail($sformatf("latency %0d cycles, above 21", worst_latency));
    finish_checks(1'b1);
  endtask

  // Measure the rate on randomly filled tables (R3)
  task automatic run_random();
    real rate;
    int unsigned cost_sum [3];
    cost_sum = '{0, 0, 0};
    for (int p = 0; p < probe_count; p++)
      for (int s = 0; s < 3; s++)
        cost_sum[s] += file_cost[p][16 * s +: 16];

    open_window();
    push_probes(0, 0, case_probe_count[0]);
    note($sformatf("streaming %0d probes", case_probe_count[0]));
    drain(20000);
    rate = close_window();
    note($sformatf("%0d results in cycles %0d to %0d, worst latency %0d", window_count, window_first,
                   window_last, worst_latency));
    note($sformatf("model stage costs %0d, %0d and %0d cycles, so at most %0.4f tuples a cycle", cost_sum[0],
                   cost_sum[1], cost_sum[2], real'(expect_count) / real'(cost_sum[0] > cost_sum[1]
                   ? (cost_sum[0] > cost_sum[2] ? cost_sum[0] : cost_sum[2])
                   : (cost_sum[1] > cost_sum[2] ? cost_sum[1] : cost_sum[2]))));
    $display("FIGURE random_tuples_per_cycle %0.4f", rate);
    finish_checks(1'b0);
  endtask

  // Switch cases between streams, masks first while idle
  task automatic switch_case(input string name, input bit with_cost);
    int set;
    set = 1 - active_set;
    read_case(name, set, with_cost);
    check_reference(set);
    write_masks(set);
    load_case(set);
    if (active_set != set)
      fail($sformatf("load of %s did not end cleanly", name));
  endtask

  // Measure how long each costly probe holds stage 1
  task automatic check_spacing(input string name);
    int unsigned base;
    int measured;
    int checked;
    base = probe_serial;
    checked = 0;
    push_probes(active_set, 0, case_probe_count[active_set]);
    drain(20000);
    for (int p = 0; p + 1 < case_probe_count[active_set]; p++) begin
      if (file_cost[p][15:0] > 1) begin
        if (!first_result.exists(base + p) || !first_result.exists(base + p + 1))
          fail($sformatf("%s probe %0d or the next one gave no result", name, p));
        measured = int'(first_result[base + p + 1] - first_result[base + p]);
        note($sformatf("%s probe %0d holds stage 1 for %0d cycles, model says %0d", name, p, measured,
                       file_cost[p][15:0]));
        if (measured != int'(file_cost[p][15:0]))
          fail($sformatf("%s probe %0d holds stage 1 for %0d cycles, model says %0d", name, p, measured,
                         file_cost[p][15:0]));
        checked++;
      end
    end
    if (checked == 0)
      fail($sformatf("%s has no probe that costs more than one cycle", name));
  endtask

  // Check duplicates, false hits, wrap and pair order
  task automatic run_duplicates();
    push_probes(0, 0, case_probe_count[0]);
    note($sformatf("streaming %0d probes", case_probe_count[0]));
    drain(20000);
    finish_checks(1'b0);

    switch_case("split_order", 1'b1);
    check_spacing("split_order");
    switch_case("clustered_order", 1'b1);
    check_spacing("clustered_order");
    finish_checks(1'b0);
  endtask

  // Freeze every stage with random east backpressure (R1, R2)
  task automatic run_backpressure();
    east.drain_percent = 70;
    east.stop_percent = 12;
    east.hold_percent = 15;
    east.credit_delay = 3;

    for (int phase = 0; phase < 4; phase++) begin
      probe_gap_percent = 20 * phase;
      push_probes(0, 0, case_probe_count[0]);
      note($sformatf("pass %0d with %0d%% gaps on the probe link", phase, probe_gap_percent));
      drain(60000);
    end
    finish_checks(1'b0);

    east.drain_percent = 50;
    east.stop_percent = 20;
    probe_gap_percent = 0;
    switch_case("random", 1'b0);
    push_probes(active_set, 0, case_probe_count[active_set]);
    note("random tables under backpressure");
    drain(60000);
    finish_checks(1'b0);
  endtask

  // Load while probes wait and stream, then break the parser (R4, R5)
  task automatic run_load();
    logic [65:0] segments[$];
    int unsigned serial;
    int final_header;
    read_case("reload", 1, 1'b0);
    check_reference(1);

    // Stream, then raise load_valid with probe_valid still high
    push_probes(0, 0, 600);
    wait_accepted(300, 2000);
    note("load offered while probes stream");
    final_header = -1;
    foreach (case_words[1][i])
      if (case_words[1][i][65] && case_words[1][i][4])
        final_header = i;
    if (final_header <= 0)
      fail("reload case has no final segment after the first");
    for (int i = 0; i < final_header; i++)
      build.push_back(case_words[1][i]);
    load_gap_percent = 10;
    send_load(1'b0, 1);
    wait_load(8000);

    // Change masks while the load is open
    status_check(IDLE | LOAD_OPEN, IDLE | LOAD_OPEN | TABLES_VALID, "with the load open");
    write_masks(1);
    cycles(20);
    note("final segment");
    for (int i = final_header; i < case_words[1].size(); i++)
      build.push_back(case_words[1][i]);
    load_pending = case_words[1];
    load_pending_set = 1;
    load_apply_at = load_taken + build.size();
    foreach (build[i])
      load_queue.push_back(build[i]);
    build.delete();
    wait_load(8000);
    load_gap_percent = 0;
    drain(20000);
    if (active_set != 1)
      fail("reload did not end cleanly");
    finish_checks(1'b0);

    // Break each parser rule on the stage 1 directory
    for (int which = 0; which < 12; which++)
      load_error_case(which);

    // Wrap segments past the end of their tables
    note("segments that wrap past the end of their table");
    build_segment(active_set, 1, 1'b0, 1'b1, 1'b0, 300, 20);
    build_segment(active_set, 3, 1'b0, 1'b0, 1'b0, 200, 300);
    build_segment(active_set, 2, 1'b1, 1'b0, 1'b1, 480, 560);
    send_load(1'b1, active_set);
    wait_load(2000);

    // Stream every probe to find a stray write from any load above
    push_probes(active_set, 0, case_probe_count[active_set]);
    drain(20000);
    finish_checks(1'b0);
  endtask

  // Pick a probe with results, and the directory word of its stage 1 bucket
  int error_probe = 0;

  function automatic int target_word(input int set);
    logic [8:0] bucket;
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++)
        join_masks[s][i] = mask_shadow[s][i];
    forever begin
      error_probe = (error_probe + 37) % case_probe_count[set];
      run_join(case_probes[set][error_probe], set);
      if (join_out.size() > 0)
        break;
    end
    bucket = bucket_of(0, case_probes[set][error_probe][63:32]);
    return int'(bucket[8:1]);
  endfunction

  // Follow each failed load with a one-word clean load and a probe through the bucket it aimed at
  task automatic load_error_case(input int which);
    int word;
    int spare;
    bit clean;
    logic [31:0] want;
    logic [31:0] care;
    word = target_word(active_set);
    spare = (word + 128) % 256;
    clean = 1'b0;
    want = LOAD_DROP | LOAD_ERROR;
    care = STICKY | TABLES_VALID;
    case (which)
      0: begin
        note("load_last before the count");
        build.push_back(header(1, 1'b0, 1'b1, 1'b1, (word + 254) % 256, 4));
        build.push_back(data_word({32'b0, directory_table[active_set][0][(word + 254) % 256]}, 1'b0));
        build.push_back(data_word({32'b0, directory_table[active_set][0][(word + 255) % 256]}, 1'b1));
        build.push_back(data_word(64'h0, 1'b0));
        build.push_back(data_word(64'h0, 1'b1));
        care = care | LOAD_OPEN;
      end
      1: begin
        note("count reached without load_last");
        build.push_back(header(1, 1'b0, 1'b1, 1'b1, (word + 253) % 256, 3));
        for (int n = 0; n < 3; n++)
          build.push_back(data_word({32'b0, directory_table[active_set][0][(word + 253 + n) % 256]}, 1'b0));
        build.push_back(data_word(64'h0, 1'b1));
      end
      2: begin
        note("header with stage 0");
        build.push_back(header(0, 1'b0, 1'b1, 1'b1, word, 2));
        build.push_back(data_word(64'h0, 1'b0));
        build.push_back(data_word(64'h0, 1'b1));
      end
      3: begin
        note("header with count 0");
        build.push_back(header(1, 1'b0, 1'b1, 1'b1, word, 0));
        build.push_back(data_word(64'h0, 1'b1));
      end
      4: begin
        note("header without the first-segment flag outside a load");
        build.push_back(header(1, 1'b0, 1'b0, 1'b1, word, 1));
        build.push_back(data_word(64'h0, 1'b1));
        care = care | LOAD_OPEN;
      end
      5: begin
        note("stray words outside a load");
        build.push_back(data_word(64'h0, 1'b0));
        build.push_back(data_word(64'h0, 1'b1));
        want = LOAD_DROP;
        care = STICKY | LOAD_OPEN;
      end
      6: begin
        note("malformed first segment of two");
        build.push_back(header(1, 1'b0, 1'b1, 1'b0, (word + 254) % 256, 4));
        build.push_back(data_word({32'b0, directory_table[active_set][0][(word + 254) % 256]}, 1'b0));
        build.push_back(data_word({32'b0, directory_table[active_set][0][(word + 255) % 256]}, 1'b1));
        build_segment(active_set, 1, 1'b0, 1'b0, 1'b1, spare, 1);
        want = LOAD_ERROR;
        care = STICKY | TABLES_VALID | LOAD_OPEN;
      end
      7: begin
        note("word dropped between two good segments");
        build_segment(active_set, 1, 1'b0, 1'b1, 1'b0, (word + 254) % 256, 2);
        build.push_back(data_word(64'h0, 1'b0));
        build_segment(active_set, 1, 1'b0, 1'b0, 1'b1, spare, 1);
        want = LOAD_DROP;
        care = LOAD_DROP | TABLES_VALID | LOAD_OPEN;
      end
      8: begin
        note("load_first cuts a segment");
        build.push_back(header(1, 1'b0, 1'b1, 1'b0, (word + 255) % 256, 4));
        build.push_back(data_word({32'b0, directory_table[active_set][0][(word + 255) % 256]}, 1'b0));
        build_segment(active_set, 1, 1'b0, 1'b1, 1'b1, spare, 1);
        clean = 1'b1;
        want = LOAD_ERROR | TABLES_VALID;
        care = LOAD_ERROR | TABLES_VALID | LOAD_OPEN;
      end
      10: begin
        note("header with stage 0 and without the first-segment flag outside a load");
        build.push_back(header(0, 1'b0, 1'b0, 1'b1, word, 1));
        care = care | LOAD_OPEN;
      end
      11: begin
        note("header with count 0 and without the first-segment flag outside a load");
        build.push_back(header(1, 1'b0, 1'b0, 1'b0, word, 0));
        care = care | LOAD_OPEN;
      end
      default: begin
        note("first-segment header while a load is open");
        build_segment(active_set, 1, 1'b0, 1'b1, 1'b0, (word + 254) % 256, 2);
        build_segment(active_set, 1, 1'b0, 1'b1, 1'b1, spare, 1);
        clean = 1'b1;
        want = TABLES_VALID;
        care = TABLES_VALID | LOAD_OPEN;
      end
    endcase
    send_load(clean, active_set);
    wait_load(200);
    cycles(20);

    if (!clean) begin
      status_check(want, care, "after a failed load");
      reg_write(STATUS_ADDRESS, STICKY, 4'b0100, OKAY);
      status_check(32'h0, STICKY, "after clearing the sticky bits");

      // Keep probes out until a clean load
      probe_queue.push_back(case_probes[active_set][error_probe]);
      cycles(40);
      if (probe_valid === 1'b0)
        fail("probe taken after a failed load");
      build_segment(active_set, 1, 1'b0, 1'b1, 1'b1, spare, 1);
      send_load(1'b1, active_set);
      wait_load(200);
    end else begin
      status_check(want, care, "after a load that ends cleanly");
      reg_write(STATUS_ADDRESS, STICKY, 4'b0100, OKAY);
      probe_queue.push_back(case_probes[active_set][error_probe]);
    end
    drain(2000);
  endtask

  // Exercise every register, its responses, strobes and ordering
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first_value;
    logic [3:0] strobe;
    logic [1:0] read_response;
    logic [1:0] write_response;
    int unsigned first_edge;
    int unsigned accepted_before;
    int unsigned bound;
    logic [11:0] unmapped [$];

    // Read and write ID
    reg_check(ID_ADDRESS, ID_VALUE, "ID");
    reg_write(ID_ADDRESS, 32'h0, 4'b1111, SLVERR);
    reg_check(ID_ADDRESS, ID_VALUE, "ID after a write");

    // Write masks by byte lane, taking responses late
    note("mask strobes");
    axi.response_delay = 2;
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++) begin
        strobe = 4'(random32());
        mask_write(s, i, random32(), strobe);
        reg_check(mask_address(s, i), mask_shadow[s][i], $sformatf("S%0dMASK%0d after a strobed write", s + 1, i));
      end
    write_masks(0);
    check_masks("restored");
    axi.response_delay = 0;

    // Try unmapped addresses and read-only registers
    note("unmapped addresses");
    unmapped = '{12'h00c, 12'h010, 12'h0fc, 12'h124, 12'h13c, 12'h14c, 12'h1fc, 12'h224, 12'h24c,
                 12'h2fc, 12'h324, 12'h34c, 12'h400, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      if (data !== 32'h0)
        fail($sformatf("unmapped read of 0x%03h returned %h", unmapped[i], data));
      reg_write(unmapped[i], 32'hffff_ffff, 4'b1111, SLVERR);
    end
    for (int s = 0; s < 3; s++)
      for (int w = 0; w < 3; w++)
        reg_write(counter_address(s, w), 32'hffff_ffff, 4'b1111, SLVERR);
    check_masks("after unmapped writes");
    check_counters(1'b1);

    // Read counters that rise every cycle
    note("counters while streaming");
    push_probes(0, 0, 400);
    wait_accepted(100, 2000);
    reg_read(counter_address(0, 2), first_value, OKAY);
    first_edge = axi.ar_edge;
    reg_read(counter_address(0, 2), data, OKAY);
    if (data - first_value != axi.ar_edge - first_edge)
      fail($sformatf("S1PROBE rose by %0d between reads %0d cycles apart", data - first_value,
                     axi.ar_edge - first_edge));
    reg_read(counter_address(2, 0), first_value, OKAY);
    first_edge = axi.ar_edge;
    reg_read(counter_address(2, 0), data, OKAY);
    if (data - first_value != axi.ar_edge - first_edge)
      fail($sformatf("S3MATCH rose by %0d between reads %0d cycles apart", data - first_value,
                     axi.ar_edge - first_edge));
    status_check(32'h0, IDLE, "while streaming");

    // Write a mask while busy
    old_value = mask_shadow[1][4];
    reg_write(mask_address(1, 4), ~old_value, 4'b1111, SLVERR);
    reg_check(mask_address(1, 4), old_value, "S2MASK4 after a refused write");
    drain(5000);
    finish_checks(1'b1);

    // Clear counters through CTRL
    note("counter clear");
    reg_write(CTRL_ADDRESS, 32'h1, 4'b1110, OKAY);
    check_counters(1'b1);
    clear_counters();
    check_counters(1'b1);

    // Clear while every counter rises
    push_probes(0, 400, 800);
    wait_accepted(probe_serial + 300, 2000);
    accepted_before = probe_serial;
    reg_write(CTRL_ADDRESS, 32'h1, 4'b0001, OKAY);
    drain(5000);
    bound = probe_serial - accepted_before + 40;
    for (int s = 0; s < 3; s++) begin
      reg_read(counter_address(s, 2), data, OKAY);
      if (data > bound || data == 0)
        fail($sformatf("S%0dPROBE is %0d after a clear in mid-stream, at most %0d", s + 1, data, bound));
      reg_read(counter_address(s, 0), data, OKAY);
      if (data > bound || data == 0)
        fail($sformatf("S%0dMATCH is %0d after a clear in mid-stream, at most %0d", s + 1, data, bound));
    end
    clear_counters();
    push_probes(0, 1200, 100);
    drain(2000);
    check_counters(1'b1);

    // Offer a read and a write on one edge
    note("read and write on one edge");
    old_value = mask_shadow[1][3];
    new_value = old_value ^ 32'h5a5a_a5a5;
    axi.response_delay = 3;
    fork
      axi.read(mask_address(1, 3), data, read_response);
      axi.write(mask_address(1, 3), new_value, 4'b1111, write_response);
    join
    axi.response_delay = 0;
    if (read_response !== OKAY || write_response !== OKAY)
      fail("read and write on one edge not both OKAY");
    if (data !== old_value)
      fail($sformatf("read beside a write returned %h, expected the old %h", data, old_value));
    if (!(axi.aw_edge > axi.r_edge))
      fail("write taken before the read's data was accepted");
    mask_shadow[1][3] = new_value;
    reg_check(mask_address(1, 3), new_value, "S2MASK3 after the write");

    // Offer AW before W, then W before AW
    note("AW and W apart");
    axi.write_split(mask_address(2, 5), 32'h1234_5678, 4'b1111, 0, 3, 1'b1, write_response);
    if (write_response !== OKAY || axi.aw_edge != axi.w_edge)
      fail("AW ahead of W not taken together with OKAY");
    mask_shadow[2][5] = 32'h1234_5678;
    axi.write_split(mask_address(2, 6), 32'h8765_4321, 4'b1111, 3, 0, 1'b1, write_response);
    if (write_response !== OKAY || axi.aw_edge != axi.w_edge)
      fail("W ahead of AW not taken together with OKAY");
    mask_shadow[2][6] = 32'h8765_4321;
    check_masks("after split writes");
    write_masks(0);

    // Set every sticky bit and clear them by lane
    note("sticky bits");
    east.extra_credits = 255;
    cycles(300);
    engine_credits = 255;
    build.push_back(header(1, 1'b0, 1'b1, 1'b1, 0, 0));
    build.push_back(data_word(64'h0, 1'b1));
    send_load(1'b0, active_set);
    wait_load(200);
    cycles(10);
    status_check(STICKY | (255 << 8), STICKY | CREDITS | TABLES_VALID, "with every sticky bit set");
    reg_write(STATUS_ADDRESS, STICKY, 4'b1011, OKAY);
    status_check(STICKY, STICKY, "after a write without lane 2");
    reg_write(STATUS_ADDRESS, LOAD_DROP, 4'b0100, OKAY);
    status_check(LOAD_ERROR | CREDIT_OVERFLOW, STICKY, "after clearing load_drop");
    reg_write(STATUS_ADDRESS, LOAD_ERROR | CREDIT_OVERFLOW | 32'h0000_000f, 4'b0101, OKAY);
    status_check(32'h0, STICKY, "after clearing the rest");

    // Bring the credit count back in line with the neighbour's buffer
    east.peer_reset(20, 32);
    cycles(60);
    build_segment(active_set, 1, 1'b0, 1'b1, 1'b1, 0, 1);
    send_load(1'b1, active_set);
    wait_load(200);
    push_probes(0, 1300, 200);
    drain(5000);
    finish_checks(1'b1);
  endtask

  // Reset the engine alone in mid-traffic (R6, R7)
  task automatic run_reset_core();
    int unsigned release_edge;
    int unsigned reset_edge;
    int unsigned requests;
    logic [1:0] response;
    real rate;

    // Reset with probes, results and reads in flight
    background_on = 1'b1;
    fork
      background_reads();
    join_none
    push_probes(0, 0, case_probe_count[0]);
    wait_accepted(300, 2000);
    note("rst_n in mid-traffic");
    core_reset_on();
    probe_hold = 1'b1;

    // Send credits that the engine must ignore while in reset
    east.rogue_credits = 10;
    axi_cycles(8);
    build_segment(active_set, 1, 1'b0, 1'b1, 1'b1, 0, 1);
    requests = axi.requests;
    core_reset_off(release_edge);
    send_load(1'b1, active_set);
    wait (axi.requests != requests);
    background_on = 1'b0;
    if (axi.ar_edge != release_edge + 6)
      fail($sformatf("first AXI read after rst_n taken at A + %0d", axi.ar_edge - release_edge));
    wait_load(200);
    note("released, one-word load taken");

    // Check that masks and counters cleared and the tables stayed
    cycles(60);
    drain(2000);
    check_masks("after rst_n");
    status_check(IDLE | TABLES_VALID | RESULT_UP | (32 << 8), STATUS_ALL, "after rst_n");
    check_counters(1'b1);
    write_masks(0);
    probe_hold = 1'b0;
    wait_accepted(probe_serial + 200, 2000);

    // Reset again and write in the first cycle after
    note("rst_n again, write in the first cycle after");
    core_reset_on();
    probe_hold = 1'b1;
    axi_cycles(6);
    core_reset_off(release_edge);
    #(DRIVE - RESET_SKEW);
    mask_write(0, 0, set_masks[0][0][0], 4'b1111);
    if (axi.aw_edge != release_edge + 6)
      fail($sformatf("first AXI write after rst_n taken at A + %0d", axi.aw_edge - release_edge));
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++)
        if (s != 0 || i != 0)
          mask_write(s, i, set_masks[0][s][i], 4'b1111);
    build_segment(active_set, 2, 1'b1, 1'b1, 1'b1, 0, 1);
    send_load(1'b1, active_set);
    wait_load(200);

    // Stream at full rate on the refilled credits
    open_window();
    probe_hold = 1'b0;
    drain(20000);
    rate = close_window();
    note($sformatf("after reset: %0d results at %0.4f tuples a cycle", window_count, rate));
    if (window_count < 500 || rate < 1.0)
      fail($sformatf("after reset the rate is %0.4f over %0d results", rate, window_count));
    finish_checks(1'b1);

    // Take responses across rst_n
    note("AXI responses pending across rst_n");
    axi.response_delay = 5;
    fork
      begin
        logic [31:0] data;
        logic [1:0] response;
        access(1'b0, ID_ADDRESS, 32'h0, 4'h0, data, response);
        if (response !== OKAY || data !== ID_VALUE)
          fail("read response across rst_n wrong");
        access(1'b1, mask_address(0, 1), 32'h1357_9bdf, 4'b1111, data, response);
        if (response !== OKAY)
          fail("write response across rst_n wrong");
      end
    join_none
    requests = axi.requests;
    for (int k = 0; k < 2; k++) begin
      wait (axi.requests > requests + k);
      #DRIVE;
      core_reset_on();
      reset_edge = cycle;
      axi_cycles(8);
      if (k == 0 && !(axi.r_edge > reset_edge && axi.r_edge < cycle))
        fail("read response not given during rst_n");
      if (k == 1 && !(axi.b_edge > reset_edge && axi.b_edge < cycle))
        fail("write response not given during rst_n");
      core_reset_off(release_edge);
      cycles(10);
    end
    axi.response_delay = 0;
    check_masks("after a write cut by rst_n");
  endtask

  // Reset the register interface alone in mid-traffic (R6)
  task automatic run_reset_axi();
    int unsigned release_edge;
    int unsigned requests;
    logic [1:0] response;
    real rate;

    // Reset it while tuples stream
    background_on = 1'b1;
    fork
      background_reads();
    join_none
    open_window();
    push_probes(0, 0, case_probe_count[0]);
    wait_accepted(300, 2000);
    note("axi_rst_n in mid-traffic");
    axi_reset_on(1'b1);
    axi_cycles(8);
    requests = axi.requests;
    axi_reset_off(release_edge);
    wait (axi.requests != requests);
    background_on = 1'b0;
    if (axi.ar_edge != release_edge + 8)
      fail($sformatf("first AXI read after axi_rst_n taken at B + %0d", axi.ar_edge - release_edge));
    drain(20000);
    rate = close_window();
    note($sformatf("%0d results at %0.4f tuples a cycle across the reset", window_count, rate));
    if (rate < 1.0)
      fail("traffic slowed across axi_rst_n");
    check_masks("after axi_rst_n");
    finish_checks(1'b1);

    // Reset between a write and its response
    note("axi_rst_n between a write and its response");
    axi.write_split(mask_address(2, 8), 32'hcafe_f00d, 4'b1111, 0, 0, 1'b0, response);
    axi_reset_on(1'b0);
    mask_shadow[2][8] = 32'hcafe_f00d;
    axi_cycles(6);
    axi_reset_off(release_edge);
    #(DRIVE - RESET_SKEW);
    mask_write(2, 7, 32'h0f0f_1234, 4'b1111);
    if (axi.aw_edge != release_edge + 8)
      fail($sformatf("first AXI write after axi_rst_n taken at B + %0d", axi.aw_edge - release_edge));
    check_masks("after the second axi_rst_n");

    // Pulse axi_rst_n for one and two edges, then access in the first cycle after it
    for (int length = 1; length <= 2; length++)
      for (int kind = 0; kind < 4; kind++)
        short_axi_reset(length, kind);
    check_masks("after the short axi_rst_n pulses");
    write_masks(0);
    push_probes(0, 0, 300);
    drain(5000);
    finish_checks(1'b1);
  endtask

  // Pulse axi_rst_n with a response waiting (kinds 0 and 1) or a request offered (kinds 2 and 3)
  task automatic short_axi_reset(input int length, input int kind);
    int unsigned release_edge;
    bit write;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    write = kind % 2 == 0;
    value = random32();
    case (kind)
      0: note($sformatf("axi_rst_n low for %0d edges with a write response waiting", length));
      1: note($sformatf("axi_rst_n low for %0d edges with a read response waiting", length));
      2: note($sformatf("axi_rst_n low for %0d edges with a write offered", length));
      default: note($sformatf("axi_rst_n low for %0d edges with a read offered", length));
    endcase
    axi_cycles(1);
    if (kind < 2) begin
      axi.response_delay = 100;
      fork
        access(write, write ? mask_address(1, 4) : ID_ADDRESS, value, 4'b1111, data, response);
      join_none
      while (!(write ? s_axi_bvalid : s_axi_rvalid))
        axi_cycles(1);
      if (write)
        mask_shadow[1][4] = value;
    end else begin
      fork
        access(write, write ? mask_address(1, 4) : ID_ADDRESS, value, 4'b1111, data, response);
      join_none
      #0.01;
      if (!(write ? s_axi_awvalid : s_axi_arvalid))
        fail("request not offered");
    end
    axi_reset_on(1'b1);
    repeat (length - 1)
      @(posedge axi_clk);
    axi_reset_off(release_edge);
    axi.response_delay = 0;
    fork
      watch_axi_release(release_edge);
    join_none
    #(DRIVE - RESET_SKEW);
    if (write) begin
      mask_write(1, 5, value, 4'b1111);
      if (axi.aw_edge != release_edge + 8)
        fail($sformatf("first AXI write after a short axi_rst_n taken at B + %0d", axi.aw_edge - release_edge));
    end else begin
      reg_check(ID_ADDRESS, ID_VALUE, "ID after a short axi_rst_n");
      if (axi.ar_edge != release_edge + 8)
        fail($sformatf("first AXI read after a short axi_rst_n taken at B + %0d", axi.ar_edge - release_edge));
    end
  endtask

  task automatic watch_axi_release(input int unsigned release_edge);
    while (cycle < release_edge + 8) begin
      @(posedge axi_clk);
      if (cycle < release_edge + 8 && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("AXI ready high at B + %0d after a short axi_rst_n", cycle - release_edge));
      if (cycle < release_edge + 8 && (s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("AXI response at B + %0d after a short axi_rst_n", cycle - release_edge));
    end
  endtask

  // Reset in mid-segment while the DMA keeps sending (R8)
  task automatic run_reset_load();
    int unsigned release_edge;
    int unsigned start_taken;
    int word;
    int stage;
    logic [31:0] trap;
    push_probes(0, 0, 200);
    drain(5000);

    // Fill the segment with words that read as stage 2 directory headers, so that a parser that
    // resyncs on them corrupts a bucket in use
    word = target_word(active_set);
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++)
        join_masks[s][i] = mask_shadow[s][i];
    run_join(case_probes[active_set][error_probe], active_set);
    begin
      logic [223:0] tuple;
      logic [8:0] bucket;
      tuple = join_out[0];
      bucket = bucket_of(1, tuple[95:64]);
      word = int'(bucket[8:1]);
    end
    trap = 32'(header(2, 1'b0, 1'b1, 1'b1, word, 1));
    build.push_back(header(1, 1'b1, 1'b1, 1'b1, 0, 100));
    for (int n = 0; n < 100; n++)
      build.push_back(data_word({32'h0, trap}, n == 99));
    start_taken = load_taken;
    send_load(1'b0, active_set);
    while (load_taken < start_taken + 41)
      cycles(1);
    note("rst_n after word 40 of a 100-word segment");
    core_reset_on();
    axi_cycles(6);
    core_reset_off(release_edge);
    wait_load(400);
    if (load_taken != start_taken + 101)
      fail($sformatf("%0d words of the cut segment taken, expected 101", load_taken - start_taken));
    cycles(20);
    status_check(LOAD_DROP, LOAD_DROP | TABLES_VALID, "after the cut segment");

    // Hold probes until the stage 1 entries are reloaded
    probe_queue.push_back(case_probes[active_set][error_probe]);
    cycles(40);
    if (probe_valid === 1'b0)
      fail("probe taken after the cut segment");
    write_masks(0);
    build_segment(active_set, 1, 1'b1, 1'b1, 1'b1, 0, 512);
    send_load(1'b1, active_set);
    wait_load(1000);
    drain(2000);
    push_probes(0, 200, case_probe_count[0]);
    drain(20000);
    finish_checks(1'b1);
  endtask

  // Reset the east neighbour alone with tuples in its buffer (R7)
  task automatic run_peer_reset();
    int unsigned fall_edge;
    east.drain_percent = 60;
    push_probes(0, 0, case_probe_count[0]);

    for (int round = 0; round < 3; round++) begin
      wait_accepted(probe_serial + 300, 4000);
      if (round == 2) begin
        note("neighbour stops draining");
        east.drain_percent = 0;
        cycles(60);
      end
      note($sformatf("neighbour reset with %0d tuples in its buffer", east.count));
      fall_edge = cycle;
      fork
        east.peer_reset(40, 16);
      join_none
      while (result_up) begin
        cycles(1);
        if (cycle > fall_edge + 4)
          fail("result_up still high 4 cycles after result_peer_up fell");
      end
      note($sformatf("result_up fell %0d edges after result_peer_up, %0d tuples sent into the reset so far",
                     cycle - fall_edge, east.dropped_in_reset));
      east.rogue_credits = 5;
      cycles(8);
      status_check(32'h0, CREDITS | RESULT_UP, "while the neighbour is in reset");
      while (!result_peer_up)
        cycles(1);
      east.drain_percent = 60;
    end
    drain(30000);
    finish_checks(1'b0);
  endtask

  // Starve, overflow and read back the credits
  task automatic run_credits();
    logic [31:0] first_value [3];
    logic [31:0] data;
    int unsigned first_edge [3];
    int unsigned held [2];
    int unsigned served;
    real rate;

    // Hold credits back until the stages freeze
    note("credits held back");
    served = results_seen;
    east.hold_credits = 1'b1;
    push_probes(0, 0, 300);
    wait_results(served + 32, 2000);
    cycles(200);
    if (results_seen != served + 32)
      fail($sformatf("%0d results sent on 32 credits", results_seen - served));
    status_check(32'h0, IDLE | CREDITS, "with no credits");
    for (int s = 0; s < 3; s++) begin
      reg_read(counter_address(s, 1), first_value[s], OKAY);
      first_edge[s] = axi.ar_edge;
    end
    axi_cycles(10);
    for (int s = 0; s < 3; s++) begin
      reg_read(counter_address(s, 1), data, OKAY);
      if (data - first_value[s] != axi.ar_edge - first_edge[s])
        fail($sformatf("S%0dSTALL rose by %0d in %0d frozen cycles", s + 1, data - first_value[s],
                       axi.ar_edge - first_edge[s]));
    end
    reg_read(counter_address(0, 2), first_value[0], OKAY);
    axi_cycles(10);
    reg_check(counter_address(0, 2), first_value[0], "S1PROBE while frozen");

    // Count what the frozen engine holds: two probes ahead of stage 1, and equal queues
    if (probe_ready || probe_serial - first_value[0] != 2)
      fail($sformatf("frozen engine holds %0d probes ahead of stage 1, probe_ready %b",
                     probe_serial - first_value[0], probe_ready));
    for (int s = 0; s < 3; s++)
      reg_read(counter_address(s, 0), first_value[s], OKAY);
    reg_read(counter_address(1, 2), data, OKAY);
    held[0] = first_value[0] - data;
    reg_read(counter_address(2, 2), data, OKAY);
    held[1] = first_value[1] - data;
    note($sformatf("frozen queues hold %0d and %0d tuples", held[0], held[1]));
    if (held[0] != held[1] || held[0] == 0)
      fail($sformatf("frozen queues 1 and 2 hold %0d and %0d tuples", held[0], held[1]));
    east.hold_credits = 1'b0;
    drain(5000);
    finish_checks(1'b0);

    // Count credits up to 255, then one more
    note("credit overflow");
    east.extra_credits = 255 - engine_credits;
    cycles(300);
    engine_credits = 255;
    status_check(255 << 8, CREDITS | CREDIT_OVERFLOW, "at 255 credits");
    east.extra_credits = 1;
    cycles(10);
    status_check((255 << 8) | CREDIT_OVERFLOW, CREDITS | CREDIT_OVERFLOW, "after a credit past 255");
    reg_write(STATUS_ADDRESS, CREDIT_OVERFLOW, 4'b0100, OKAY);
    status_check(32'h0, CREDIT_OVERFLOW, "after clearing credit_overflow");

    // Stream on four credits more than the neighbour's delay
    for (int delay = 1; delay <= 3; delay += 2) begin
      east.credit_delay = delay;
      east.peer_reset(20, delay + 4);
      cycles(40);
      status_check((delay + 4) << 8, CREDITS, "after the neighbour came up");
      open_window();
      push_probes(0, 300 + 400 * delay, 600);
      drain(5000);
      rate = close_window();
      note($sformatf("%0d credits, delay %0d: %0d results at %0.4f tuples a cycle", delay + 4, delay,
                     window_count, rate));
      if (rate < 1.0)
        fail($sformatf("rate %0.4f with %0d credits for a delay of %0d", rate, delay + 4, delay));
    end
    finish_checks(1'b0);
  endtask

  // Stop a hung run
  initial begin
    wait (cycle > WATCHDOG_CYCLES);
    fail("watchdog");
  end

  // Select the run
  initial begin
    string name;
    int buffer_size;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note("start");
    name = "workload";
    buffer_size = 32;
    if (test_name == "random")
      name = "random";
    if (test_name == "duplicates" || test_name == "backpressure")
      name = "duplicates";
    if (test_name == "backpressure")
      buffer_size = 12;
    if (test_name == "peer_reset")
      buffer_size = 16;
    read_case(name, 0, test_name == "random");
    check_reference(0);
    start_up(buffer_size);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "duplicates": run_duplicates();
      "backpressure": run_backpressure();
      "load": run_load();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_load": run_reset_load();
      "peer_reset": run_peer_reset();
      "credits": run_credits();
      default: fail("unknown test");
    endcase
    note($sformatf("%0d probes, %0d results", probe_serial, results_seen));
    $display("BENCH PASS");
    $finish;
  end

endmodule
