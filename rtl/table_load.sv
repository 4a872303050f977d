// Table load parser

module table_load (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_pin_low,

  input  logic        load_valid,
  input  logic [63:0] load_data,
  input  logic        load_first,
  input  logic        load_last,
  output logic        load_ready,

  input  logic        probe_ready,
  input  logic        idle,
  output logic        tables_open,

  input  logic        drop_clear,
  input  logic        error_clear,
  output logic        load_open,
  output logic        tables_valid,
  output logic        load_drop,
  output logic        load_error,

  output logic [2:0]  write_stage,
  output logic        write_table,
  output logic [8:0]  write_index,
  output logic [63:0] write_data,
  output logic        write_active
);

  logic        valid_sample;
  logic [63:0] data_sample;
  logic        first_sample;
  logic        last_sample;
  logic        ready_before;
  logic        word;

  logic [1:0]  header_stage;
  logic        header_table;
  logic        header_first;
  logic        header_final;
  logic [8:0]  header_start;
  logic [9:0]  header_count;
  logic        header_bad;

  logic        load_failed;
  logic        in_segment;
  logic [1:0]  segment_stage;
  logic        segment_table;
  logic        segment_final;
  logic [8:0]  segment_index;
  logic [9:0]  segment_left;

  logic        load_open_next;
  logic        load_failed_next;
  logic        in_segment_next;
  logic [1:0]  segment_stage_next;
  logic        segment_table_next;
  logic        segment_final_next;
  logic [8:0]  segment_index_next;
  logic [9:0]  segment_left_next;
  logic        write;
  logic        drop;
  logic        error;
  logic        clean_end;
  logic        segment_end;
  logic        segment_good;
  logic        ready_next;

  // Sample the pins
  always_ff @(posedge clk) begin
    valid_sample <= load_valid;
    data_sample <= load_data;
    first_sample <= load_first;
    last_sample <= load_last;
  end

  // Count a word only where the gated ready was high at the pin
  assign word = valid_sample & ready_before & ~reset_pin_low;

  // Decode the header fields
  assign header_stage = data_sample[1:0];
  assign header_table = data_sample[2];
  assign header_first = data_sample[3];
  assign header_final = data_sample[4];
  assign header_start = header_table ? data_sample[13:5] : {1'b0, data_sample[12:5]};
  assign header_count = data_sample[23:14];
  assign header_bad = header_stage == 2'd0 | header_count == 10'd0;

  // End a segment on load_last or on its last counted word
  assign segment_end = last_sample | segment_left == 10'd1;
  assign segment_good = last_sample & segment_left == 10'd1;

  // Parse one word
  always_comb begin
    load_open_next = load_open;
    load_failed_next = load_failed;
    in_segment_next = in_segment;
    segment_stage_next = segment_stage;
    segment_table_next = segment_table;
    segment_final_next = segment_final;
    segment_index_next = segment_index;
    segment_left_next = segment_left;
    write = 1'b0;
    drop = 1'b0;
    error = 1'b0;
    clean_end = 1'b0;

    if (word && first_sample) begin
      // Cut the open segment
      if (in_segment) begin
        error = 1'b1;
        load_failed_next = 1'b1;
      end
      in_segment_next = 1'b0;

      // Take the word as a header
      // A bad header never opens or closes a load. Outside a load, one without the
      // first-segment flag is also dropped, as a good one would be.
      if (header_bad) begin
        error = 1'b1;
        if (load_open) begin
          load_failed_next = 1'b1;
        end else if (!header_first) begin
          drop = 1'b1;
        end
      end else if (header_first || load_open) begin
        if (header_first) begin
          load_open_next = 1'b1;
          load_failed_next = 1'b0;
        end
        in_segment_next = 1'b1;
        segment_stage_next = header_stage;
        segment_table_next = header_table;
        segment_final_next = header_final;
        segment_index_next = header_start;
        segment_left_next = header_count;
      end else begin
        error = 1'b1;
        drop = 1'b1;
      end
    end else if (word && in_segment) begin
      // Write a data word and step the index
      write = 1'b1;
      segment_index_next = segment_index + 9'd1;
      if (!segment_table) begin
        segment_index_next[8] = 1'b0;
      end
      segment_left_next = segment_left - 10'd1;

      // Close the segment and, after the final one, the load
      if (segment_end) begin
        in_segment_next = 1'b0;
        if (!segment_good) begin
          error = 1'b1;
          load_failed_next = 1'b1;
        end
        if (segment_final) begin
          load_open_next = 1'b0;
          clean_end = segment_good & ~load_failed;
        end
      end
    end else if (word) begin
      // Drop a word outside a segment
      drop = 1'b1;
      if (load_open) begin
        load_failed_next = 1'b1;
      end
    end
  end

  // Hold the parser state
  always_ff @(posedge clk) begin
    if (reset) begin
      load_open <= 1'b0;
      load_failed <= 1'b0;
      in_segment <= 1'b0;
      segment_stage <= '0;
      segment_table <= 1'b0;
      segment_final <= 1'b0;
      segment_index <= '0;
      segment_left <= '0;
    end else begin
      load_open <= load_open_next;
      load_failed <= load_failed_next;
      in_segment <= in_segment_next;
      segment_stage <= segment_stage_next;
      segment_table <= segment_table_next;
      segment_final <= segment_final_next;
      segment_index <= segment_index_next;
      segment_left <= segment_left_next;
    end
  end

  // Keep the sticky flags, a new event winning over a clear
  always_ff @(posedge clk) begin
    if (reset) begin
      load_drop <= 1'b0;
      load_error <= 1'b0;
    end else begin
      load_drop <= drop | (load_drop & ~drop_clear);
      load_error <= error | (load_error & ~error_clear);
    end
  end

  // Close the tables on any word offered while they are valid
  always_ff @(posedge clk) begin
    if (reset) begin
      tables_valid <= 1'b0;
    end else begin
      tables_valid <= clean_end | (tables_valid & ~valid_sample);
    end
  end

  assign tables_open = tables_valid & ~valid_sample;

  // Open the load port once probe_ready has been low a cycle and the engine is empty
  // write_active is a copy of load_ready that steers the macros to the load port. It stays high
  // in the cycle after a word is taken, which is when that word is written.
  assign ready_next = ~reset_pin_low
                    & ~probe_ready
                    & idle
                    & (~tables_valid | valid_sample);

  always_ff @(posedge clk) begin
    if (reset) begin
      load_ready <= 1'b0;
      ready_before <= 1'b0;
      write_active <= 1'b0;
    end else begin
      load_ready <= ready_next;
      ready_before <= load_ready;
      write_active <= ready_next;
    end
  end

  // Register the write port
  always_ff @(posedge clk) begin
    if (reset) begin
      write_stage <= '0;
      write_table <= 1'b0;
      write_index <= '0;
    end else begin
      write_stage <= {3{write}} & {segment_stage == 2'd3, segment_stage == 2'd2, segment_stage == 2'd1};
      write_table <= segment_table;
      write_index <= segment_index;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= data_sample;
  end

endmodule
