module ifc_spans
  import ifc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        restart,
  input  logic        map_ready,
  output logic [7:0]  map_pair_index,
  input  logic [1:0]  map_pair_bits,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [8:0]  bin_index,
  input  logic [31:0] bin_data,
  input  frame_info_t bin_info,
  input  logic        bin_overflow,
  output logic        record_ready,
  output logic        record_slot,
  input  logic        record_read_request,
  input  logic [5:0]  record_read_address,
  output logic        record_read_grant,
  output logic        record_read_valid,
  output logic [63:0] record_read_data,
  output logic [15:0] overflow_count,
  output logic        busy
);

  localparam int COUNT_BITS = $clog2(MAX_SPANS + 1);
  localparam int PAIRS_PER_WORD = 32;

  // span sets, one for each frame parity
  logic [1:0][MAX_SPANS-1:0][LOG2_POINTS-1:0] span_first;
  logic [1:0][MAX_SPANS-1:0][LOG2_POINTS-1:0] span_last;
  logic [1:0][COUNT_BITS-1:0]                span_count;
  logic [1:0][LOG2_POINTS-1:0]               run_count;
  logic                                      scan_busy;

  ifc_spans_scan u_scan (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .map_ready(map_ready),
    .map_pair_index(map_pair_index),
    .map_pair_bits(map_pair_bits),
    .span_first(span_first),
    .span_last(span_last),
    .span_count(span_count),
    .run_count(run_count),
    .busy(scan_busy)
  );

  // frame start
  // an underrun frame takes no span, so its sent map is empty and every descriptor is zero
  logic                  frame_set;
  logic [COUNT_BITS-1:0] frame_count;
  logic                  frame_start;

  assign frame_start = bin_valid & bin_first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_set <= 1'b0;
      frame_count <= '0;
    end else if (restart) begin
      frame_set <= 1'b0;
      frame_count <= '0;
    end else if (frame_start) begin
      frame_set <= bin_info.frame_number[0];
      frame_count <= bin_info.underrun ? '0 : span_count[bin_info.frame_number[0]];
    end
  end

  logic [MAX_SPANS-1:0][LOG2_POINTS-1:0] frame_first;
  logic [MAX_SPANS-1:0][LOG2_POINTS-1:0] frame_last;
  logic [MAX_SPANS-1:0]                  frame_span;

  always_comb begin
    for (int k = 0; k < MAX_SPANS; k++) begin
      frame_first[k] = span_first[frame_set][k];
      frame_last[k] = span_last[frame_set][k];
      frame_span[k] = COUNT_BITS'(k) < frame_count;
    end
  end

  // stage 1: bin and the upper magnitude bits of I and Q
  // m(x) is x for x >= 0 and ~x otherwise, and only its bits 14 to 11 decide the exponent
  logic             valid_1;
  logic             first_1;
  logic             last_1;
  logic [8:0]       index_1;
  logic [3:0]       magnitude_1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
    end else if (restart) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_1 <= bin_first;
    last_1 <= bin_last;
    index_1 <= bin_index;
    magnitude_1 <= (bin_data[30:27] ^ {4{bin_data[31]}}) | (bin_data[14:11] ^ {4{bin_data[15]}});
  end

  // stage 2: range comparisons against every span of the frame
  logic                 valid_2;
  logic                 first_2;
  logic                 last_2;
  logic [3:0]           magnitude_2;
  logic [MAX_SPANS-1:0] from_first_2;
  logic [MAX_SPANS-1:0] to_last_2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_2 <= 1'b0;
    end else if (restart) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= first_1;
    last_2 <= last_1;
    magnitude_2 <= magnitude_1;
    for (int k = 0; k < MAX_SPANS; k++) begin
      from_first_2[k] <= frame_span[k] & (index_1 >= frame_first[k]);
      to_last_2[k] <= index_1 <= frame_last[k];
    end
  end

  // peak accumulation and block exponents
  logic [MAX_SPANS-1:0][3:0] peak;
  logic [MAX_SPANS-1:0][3:0] peak_next;
  logic [MAX_SPANS-1:0][2:0] exponent;

  function automatic logic [2:0] block_exponent(input logic [3:0] high_bits);
    if (high_bits[3]) begin
      return 3'd4;
    end else if (high_bits[2]) begin
      return 3'd3;
    end else if (high_bits[1]) begin
      return 3'd2;
    end else if (high_bits[0]) begin
      return 3'd1;
    end
    return 3'd0;
  endfunction

  always_comb begin
    for (int k = 0; k < MAX_SPANS; k++) begin
      peak_next[k] = (first_2 ? 4'd0 : peak[k]) | ((from_first_2[k] & to_last_2[k]) ? magnitude_2 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      peak <= peak_next;
    end
    if (valid_2 & last_2) begin
      for (int k = 0; k < MAX_SPANS; k++) begin
        exponent[k] <= block_exponent(peak_next[k]);
      end
    end
  end

  // sent map
  // the walk steps through the bins two at a time with a pointer to the next span, which moves at most once a
  // cycle because a gap of at least one bin separates two spans
  logic                   walk_pending;
  logic                   walk_start;
  logic                   walk_active;
  logic [7:0]             walk_pair;
  logic [COUNT_BITS-1:0]  walk_span;
  logic                   walk_valid;
  logic [8:0]             walk_first;
  logic [8:0]             walk_last;
  logic [8:0]             low_bin;
  logic [8:0]             high_bin;
  logic                   walk_low;
  logic                   walk_high;
  logic                   walk_advance;
  logic                   record_pending;

  // the walk shifts through the record's write data register, so it waits until the previous record is written
  assign walk_start = walk_pending & ~record_pending;
  assign walk_valid = walk_span < frame_count;
  assign walk_first = frame_first[walk_span[COUNT_BITS-2:0]];
  assign walk_last = frame_last[walk_span[COUNT_BITS-2:0]];
  assign low_bin = {walk_pair, 1'b0};
  assign high_bin = {walk_pair, 1'b1};
  assign walk_low = walk_valid & (low_bin >= walk_first) & (low_bin <= walk_last);
  assign walk_high = walk_valid & (high_bin >= walk_first) & (high_bin <= walk_last);
  assign walk_advance = walk_valid & (walk_last <= high_bin);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walk_pending <= 1'b0;
      walk_active <= 1'b0;
      walk_pair <= '0;
      walk_span <= '0;
    end else if (restart) begin
      walk_pending <= 1'b0;
      walk_active <= 1'b0;
      walk_pair <= '0;
      walk_span <= '0;
    end else begin
      if (frame_start) begin
        walk_pending <= 1'b1;
      end else if (walk_start) begin
        walk_pending <= 1'b0;
      end
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_span <= '0;
      end else if (walk_active) begin
        if (walk_pair == '1) begin
          walk_active <= 1'b0;
        end
        if (walk_advance) begin
          walk_span <= walk_span + 1'b1;
        end
      end
      if (walk_active) begin
        walk_pair <= walk_pair + 1'b1;
      end
    end
  end

  // descriptors after the frame's last bin
  logic                  describe_active;
  logic [2:0]            describe_word;
  logic                  describe_last;
  logic                  record_set;
  logic [COUNT_BITS-1:0] record_count;
  logic                  record_finish;
  logic [63:0]           descriptor_pair;

  assign describe_last = describe_active & (describe_word == '1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_pending <= 1'b0;
      describe_active <= 1'b0;
      describe_word <= '0;
      record_set <= 1'b0;
      record_count <= '0;
      record_finish <= 1'b0;
      record_ready <= 1'b0;
      record_slot <= 1'b0;
    end else if (restart) begin
      record_pending <= 1'b0;
      describe_active <= 1'b0;
      describe_word <= '0;
      record_set <= 1'b0;
      record_count <= '0;
      record_finish <= 1'b0;
      record_ready <= 1'b0;
      record_slot <= 1'b0;
    end else begin
      if (bin_valid & bin_last) begin
        record_pending <= 1'b1;
        record_set <= frame_set;
        record_count <= frame_count;
      end else if (describe_last) begin
        record_pending <= 1'b0;
      end
      if (valid_2 & last_2) begin
        describe_active <= 1'b1;
      end else if (describe_last) begin
        describe_active <= 1'b0;
      end
      if (describe_active) begin
        describe_word <= describe_word + 1'b1;
      end
      record_finish <= describe_last;
      record_ready <= record_finish;
      if (record_finish) begin
        record_slot <= record_set;
      end
    end
  end

  always_comb begin
    descriptor_pair = '0;
    for (int half = 0; half < 2; half++) begin
      for (int k = half; k < MAX_SPANS; k += 2) begin
        if ((k / 2 == int'(describe_word)) & (COUNT_BITS'(k) < record_count)) begin
          descriptor_pair[32*half+:9] = span_first[record_set][k];
          descriptor_pair[32*half+16+:9] = span_last[record_set][k];
          descriptor_pair[32*half+28+:3] = exponent[k];
        end
      end
    end
  end

  // record word 1
  logic [63:0] frame_status;

  always_comb begin
    frame_status = '0;
    frame_status[0] = bin_info.underrun;
    frame_status[1] = bin_overflow;
    frame_status[2] = bin_info.parity_enable;
    frame_status[3] = bin_info.skipped;
    frame_status[12:8] = frame_count;
    frame_status[24:16] = bin_info.underrun ? '0 : run_count[frame_set];
    frame_status[47:32] = bin_info.frame_number;
    frame_status[63:48] = bin_info.underrun_count;
  end

  // record writes
  // words 0 to 9 are written while the frame passes, into the slot that the packer left before the frame began,
  // and the descriptors after the last bin
  logic        record_write;
  logic [5:0]  record_write_address;
  logic [63:0] record_write_data;
  logic        write_next;
  logic [5:0]  address_next;
  logic [63:0] data_next;

  always_comb begin
    write_next = walk_active & (walk_pair[4:0] == 5'(PAIRS_PER_WORD - 1));
    address_next = {frame_set, 5'd2 + 5'(walk_pair[7:5])};
    data_next = {walk_high, walk_low, record_write_data[63:2]};
    if (walk_start) begin
      write_next = 1'b1;
      address_next = {frame_set, 5'd0};
      data_next = bin_info.timestamp;
    end else if (bin_valid & bin_last) begin
      write_next = 1'b1;
      address_next = {frame_set, 5'd1};
      data_next = frame_status;
    end else if (describe_active) begin
      write_next = 1'b1;
      address_next = {record_set, 5'd10 + 5'(describe_word)};
      data_next = descriptor_pair;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_write <= 1'b0;
    end else if (restart) begin
      record_write <= 1'b0;
    end else begin
      record_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    record_write_address <= address_next;
    record_write_data <= data_next;
  end

  // record memory, read by the packer between writes
  // a read reaches the macro in its grant cycle, one gate after the packer's registers, so that its data returns
  // two cycles after the grant
  logic       read_taken;
  logic       p_enable;
  logic [5:0] p_address;

  assign record_read_grant = record_read_request & ~record_write;
  assign p_enable = record_write | record_read_request;
  assign p_address = record_write ? record_write_address : record_read_address;

  ifc_sram_1p #(
    .WORDS(64),
    .BITS(64)
  ) u_rec (
    .clk(clk),
    .enable(p_enable),
    .write(record_write),
    .address(p_address),
    .write_data(record_write_data),
    .read_data(record_read_data)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_taken <= 1'b0;
      record_read_valid <= 1'b0;
    end else begin
      read_taken <= record_read_grant;
      record_read_valid <= read_taken;
    end
  end

  // overflow frames, kept through a restart
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow_count <= '0;
    end else if (bin_valid & bin_last & bin_overflow) begin
      overflow_count <= overflow_count + 1'b1;
    end
  end

  assign busy = scan_busy | valid_1 | valid_2 | walk_pending | walk_active | record_pending | record_finish | record_ready |
                read_taken;

endmodule
