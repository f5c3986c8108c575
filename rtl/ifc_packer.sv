module ifc_packer
  import ifc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        restart,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [8:0]  bin_index,
  input  logic [31:0] bin_data,
  input  logic [31:0] stream_id,
  input  logic        record_ready,
  input  logic        record_slot,
  output logic        record_read_request,
  output logic [5:0]  record_read_address,
  input  logic        record_read_grant,
  input  logic        record_read_valid,
  input  logic [63:0] record_read_data,
  output logic        egress_write,
  output logic [63:0] egress_write_data,
  input  logic [9:0]  egress_free_beats,
  output logic [15:0] frames_sent,
  output logic [15:0] frames_dropped,
  output logic        busy
);

  // record words
  localparam logic [4:0] WORD_TIMESTAMP = 5'd0;
  localparam logic [4:0] WORD_HEADER = 5'd1;
  localparam logic [4:0] WORD_MAP = 5'd2;
  localparam logic [4:0] WORD_SPANS = 5'd10;
  localparam logic [4:0] WORD_LAST_SPANS = 5'd17;

  // packet words
  localparam logic [31:0] CONTEXT_HEADER = 32'h4010_0000;
  localparam logic [31:0] DATA_HEADER = 32'h1110_0000;
  localparam logic [15:0] CONTEXT_WORDS = 16'd24;
  localparam logic [9:0] CONTEXT_BEATS = 10'd12;
  localparam logic [3:0] LAST_CONTEXT_BEAT = 4'd11;

  // beats of a span: three header beats and two bins a beat
  function automatic logic [9:0] span_beats(input logic [8:0] first, input logic [8:0] last);
    logic [9:0] bins_plus_one;
    bins_plus_one = 10'(last) - 10'(first) + 10'd2;
    return 10'd3 + (bins_plus_one >> 1);
  endfunction

  // 16-bit part to a 12-bit value sign-extended to 16 bits
  function automatic logic [15:0] scale_part(input logic [15:0] part, input logic [2:0] exponent);
    logic signed [11:0] kept;
    kept = 12'($signed(part) >>> exponent);
    return 16'(kept);
  endfunction

  function automatic logic [31:0] scale_bin(input logic [31:0] bin, input logic [2:0] exponent);
    return {scale_part(bin[31:16], exponent), scale_part(bin[15:0], exponent)};
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    MEASURE,
    DECIDE,
    CONTEXT,
    SPANS
  } state_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_HEADER,
    READ_PAIR,
    READ_CONTEXT
  } read_kind_t;

  // frame sequencing
  state_t     state;
  logic       record_pending;
  logic       pending_slot;
  logic       active_slot;

  // record reads
  read_kind_t request_kind;
  read_kind_t taken1_kind;
  read_kind_t taken2_kind;
  logic [63:0] record_word;
  logic        measure_word_valid;
  logic [2:0]  measure_pair;
  logic [3:0]  pairs_summed;
  logic [9:0]  frame_beats;
  logic        pair_valid;

  // frame header from the record
  logic        frame_underrun;
  logic        frame_overflow;
  logic        frame_skipped;
  logic [4:0]  span_count;
  logic [8:0]  runs_found;
  logic [15:0] frame_number;
  logic [15:0] frame_underrun_count;

  // beat launch
  logic [3:0] context_beat;
  logic [3:0] span_index;
  logic [1:0] span_phase;
  logic [8:0] current_first;
  logic [8:0] current_last;
  logic [2:0] current_exponent;
  logic [8:0] read_address;

  // beat pipeline, three stages to match the bin frame read
  logic       slot1_valid;
  logic       slot1_context;
  logic [3:0] slot1_beat;
  logic       slot1_odd;
  logic       slot2_valid;
  logic       slot2_context;
  logic [3:0] slot2_beat;
  logic       slot2_odd;
  logic       slot3_valid;
  logic       slot3_context;
  logic [3:0] slot3_beat;
  logic       slot3_odd;

  // bin frame buffer ports
  logic       write_parity;
  logic [1:0] frame_a_enable;
  logic [1:0] frame_a_write;
  logic [8:0] frame0_a_address;
  logic [8:0] frame1_a_address;
  logic [31:0] frame_write_data;
  logic [1:0] frame_b_enable;
  logic [8:0] frame_b_address;
  logic [31:0] frame0_a_data;
  logic [31:0] frame0_b_data;
  logic [31:0] frame1_a_data;
  logic [31:0] frame1_b_data;

  // packet composition
  logic [63:0] timestamp;
  logic [8:0]  packet_first;
  logic [9:0]  packet_length;
  logic [2:0]  packet_exponent;
  logic [3:0]  packet_span;
  logic [3:0]  context_count;
  logic [3:0]  data_count;
  logic        dropped_flag;

  // launch conditions
  logic read_taken;
  logic context_read;
  logic context_launch;
  logic span_launch;
  logic data_launch;
  logic odd_end;
  logic span_end;
  logic [8:0] next_first;
  logic [8:0] next_last;
  logic [2:0] next_exponent;
  logic frame_fits;

  assign read_taken = record_read_request && record_read_grant;
  assign context_read = context_beat == 4'd1 || (context_beat >= 4'd3 && context_beat <= 4'd10);
  assign context_launch = state == CONTEXT && (!context_read || read_taken);
  assign span_launch = state == SPANS && (span_phase != 2'd0 || pair_valid);
  assign data_launch = span_launch && span_phase == 2'd3;
  assign odd_end = read_address == current_last;
  assign span_end = odd_end || read_address + 9'd1 == current_last;
  assign next_first = span_index[0] ? record_word[40:32] : record_word[8:0];
  assign next_last = span_index[0] ? record_word[56:48] : record_word[24:16];
  assign next_exponent = span_index[0] ? record_word[62:60] : record_word[30:28];
  assign frame_fits = frame_beats <= egress_free_beats;

  // word and kind of the next record read
  logic [4:0] next_context_word;

  always_comb begin
    next_context_word = context_beat == 4'd0 ? WORD_TIMESTAMP : WORD_MAP + 5'(context_beat) - 5'd2;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_read_request <= 1'b0;
      record_read_address <= '0;
      request_kind <= READ_NONE;
    end else if (state == IDLE && record_pending && !restart) begin
      record_read_request <= 1'b1;
      record_read_address <= {pending_slot, WORD_HEADER};
      request_kind <= READ_HEADER;
    end else if (state == MEASURE && read_taken) begin
      record_read_request <= record_read_address[4:0] != WORD_LAST_SPANS;
      record_read_address[4:0] <= record_read_address[4:0] == WORD_HEADER ? WORD_SPANS : record_read_address[4:0] + 5'd1;
      request_kind <= READ_PAIR;
    end else if (context_launch) begin
      // the next beat's read, or after the last beat the first pair of descriptors
      if (context_beat == LAST_CONTEXT_BEAT) begin
        record_read_request <= span_count != '0;
        record_read_address[4:0] <= WORD_SPANS;
        request_kind <= READ_PAIR;
      end else begin
        record_read_request <= context_beat == 4'd0 || (context_beat >= 4'd2 && context_beat <= 4'd9);
        record_read_address[4:0] <= next_context_word;
        request_kind <= READ_CONTEXT;
      end
    end else if (span_launch && span_phase == 2'd0 && span_index[0] && 5'(span_index) + 5'd1 != span_count) begin
      // the pair after this one, fetched while this span is sent
      record_read_request <= 1'b1;
      record_read_address[4:0] <= WORD_SPANS + 5'(span_index[3:1]) + 5'd1;
      request_kind <= READ_PAIR;
    end else if (read_taken) begin
      record_read_request <= 1'b0;
    end
  end

  // kind of each read in flight, so that its data goes to the right place
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      taken1_kind <= READ_NONE;
      taken2_kind <= READ_NONE;
    end else begin
      taken1_kind <= read_taken ? request_kind : READ_NONE;
      taken2_kind <= taken1_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (record_read_valid) begin
      record_word <= record_read_data;
    end
    if (record_read_valid && taken2_kind == READ_HEADER) begin
      frame_underrun <= record_read_data[0];
      frame_overflow <= record_read_data[1];
      frame_skipped <= record_read_data[3];
      span_count <= record_read_data[12:8];
      runs_found <= record_read_data[24:16];
      frame_number <= record_read_data[47:32];
      frame_underrun_count <= record_read_data[63:48];
    end
  end

  // frame length in beats, summed a descriptor pair a cycle
  logic [9:0] pair_beats;

  always_comb begin
    pair_beats = '0;
    if ({1'b0, measure_pair, 1'b0} < span_count) begin
      pair_beats = span_beats(record_word[8:0], record_word[24:16]);
    end
    if ({1'b0, measure_pair, 1'b1} < span_count) begin
      pair_beats = pair_beats + span_beats(record_word[40:32], record_word[56:48]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      record_pending <= 1'b0;
      pending_slot <= 1'b0;
      active_slot <= 1'b0;
      measure_word_valid <= 1'b0;
      measure_pair <= '0;
      pairs_summed <= '0;
      frame_beats <= '0;
      pair_valid <= 1'b0;
      context_beat <= '0;
      span_index <= '0;
      span_phase <= '0;
    end else begin
      if (restart) begin
        record_pending <= 1'b0;
      end else if (record_ready) begin
        record_pending <= 1'b1;
        pending_slot <= record_slot;
      end else if (state == IDLE) begin
        record_pending <= 1'b0;
      end

      // descriptor pairs arrive in order while the frame is measured, and one at a time while it is sent
      measure_word_valid <= record_read_valid && taken2_kind == READ_PAIR && state == MEASURE;
      if (measure_word_valid) begin
        measure_pair <= measure_pair + 3'd1;
        pairs_summed <= pairs_summed + 4'd1;
        frame_beats <= frame_beats + pair_beats;
      end
      if (record_read_valid && taken2_kind == READ_PAIR && state == SPANS) begin
        pair_valid <= 1'b1;
      end

      if (state == IDLE) begin
        if (record_pending && !restart) begin
          state <= MEASURE;
          active_slot <= pending_slot;
          measure_pair <= '0;
          pairs_summed <= '0;
          frame_beats <= CONTEXT_BEATS;
        end
      end else if (state == MEASURE) begin
        if (pairs_summed == 4'd8) begin
          state <= DECIDE;
        end
      end else if (state == DECIDE) begin
        state <= frame_fits ? CONTEXT : IDLE;
        context_beat <= '0;
        span_index <= '0;
        span_phase <= '0;
        pair_valid <= 1'b0;
      end else if (state == CONTEXT) begin
        if (context_launch) begin
          context_beat <= context_beat + 4'd1;
          if (context_beat == LAST_CONTEXT_BEAT) begin
            state <= span_count == '0 ? IDLE : SPANS;
          end
        end
      end else if (span_launch) begin
        if (span_phase == 2'd0 && span_index[0]) begin
          pair_valid <= 1'b0;
        end
        if (span_phase != 2'd3) begin
          span_phase <= span_phase + 2'd1;
        end else if (span_end) begin
          span_phase <= 2'd0;
          span_index <= span_index + 4'd1;
          if (5'(span_index) + 5'd1 == span_count) begin
            state <= IDLE;
          end
        end
      end
    end
  end

  // current span, taken from the descriptor pair at its first header beat
  always_ff @(posedge clk) begin
    if (span_launch && span_phase == 2'd0) begin
      current_first <= next_first;
      current_last <= next_last;
      current_exponent <= next_exponent;
      read_address <= next_first;
    end else if (data_launch) begin
      read_address <= read_address + 9'd2;
    end
  end

  // beat pipeline
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot1_valid <= 1'b0;
      slot2_valid <= 1'b0;
      slot3_valid <= 1'b0;
    end else begin
      slot1_valid <= context_launch || span_launch;
      slot2_valid <= slot1_valid;
      slot3_valid <= slot2_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot1_context <= state == CONTEXT;
    slot1_beat <= state == CONTEXT ? context_beat : {2'b00, span_phase};
    slot1_odd <= odd_end;
    slot2_context <= slot1_context;
    slot2_beat <= slot1_beat;
    slot2_odd <= slot1_odd;
    slot3_context <= slot2_context;
    slot3_beat <= slot2_beat;
    slot3_odd <= slot2_odd;
  end

  // bins of frame n go to F[n mod 2] through port A, and the packer reads the other buffer through both
  // ports. a bin write wins port A, which the frame schedule never lets meet a read.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_parity <= 1'b0;
      frame_a_enable <= '0;
      frame_a_write <= '0;
      frame_b_enable <= '0;
    end else begin
      if (restart) begin
        write_parity <= 1'b0;
      end else if (bin_valid && bin_last) begin
        write_parity <= !write_parity;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        frame_a_write[buffer] <= bin_valid && write_parity == buffer[0];
        frame_a_enable[buffer] <= (bin_valid && write_parity == buffer[0]) || (data_launch && active_slot == buffer[0]);
        frame_b_enable[buffer] <= data_launch && active_slot == buffer[0] && !odd_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    frame0_a_address <= bin_valid && !write_parity ? bin_index : read_address;
    frame1_a_address <= bin_valid && write_parity ? bin_index : read_address;
    frame_b_address <= read_address + 9'd1;
    frame_write_data <= bin_data;
  end

  ifc_sram_2p #(
    .WORDS(POINTS),
    .BITS(32)
  ) u_f0 (
    .clk(clk),
    .a_enable(frame_a_enable[0]),
    .a_write(frame_a_write[0]),
    .a_address(frame0_a_address),
    .a_write_data(frame_write_data),
    .a_read_data(frame0_a_data),
    .b_enable(frame_b_enable[0]),
    .b_write(1'b0),
    .b_address(frame_b_address),
    .b_write_data('0),
    .b_read_data(frame0_b_data)
  );

  ifc_sram_2p #(
    .WORDS(POINTS),
    .BITS(32)
  ) u_f1 (
    .clk(clk),
    .a_enable(frame_a_enable[1]),
    .a_write(frame_a_write[1]),
    .a_address(frame1_a_address),
    .a_write_data(frame_write_data),
    .a_read_data(frame1_a_data),
    .b_enable(frame_b_enable[1]),
    .b_write(1'b0),
    .b_address(frame_b_address),
    .b_write_data('0),
    .b_read_data(frame1_b_data)
  );

  // packet words
  // the span fields are copied from the launch side at the span's first header beat, when the launch side
  // is at most three beats ahead and so still on the same span
  logic [9:0]  launch_length;
  logic [31:0] status_word;
  logic [31:0] even_bin;
  logic [31:0] odd_bin;
  logic [63:0] beat;

  assign launch_length = 10'(current_last) - 10'(current_first) + 10'd1;
  assign status_word = {7'd0, runs_found, 3'd0, span_count, 3'd0, 1'b0, frame_skipped, dropped_flag, frame_overflow, frame_underrun};
  assign even_bin = active_slot ? frame1_a_data : frame0_a_data;
  assign odd_bin = active_slot ? frame1_b_data : frame0_b_data;

  always_comb begin
    beat = record_word;
    if (slot3_context) begin
      case (slot3_beat)
        4'd0: beat = {stream_id, CONTEXT_HEADER | {12'd0, context_count, CONTEXT_WORDS}};
        4'd1: beat = {record_word[31:0], record_word[63:32]};
        4'd2: beat = {status_word, 32'd0};
        4'd11: beat = {16'd0, frame_number, frames_dropped, frame_underrun_count};
        default: beat = record_word;
      endcase
    end else begin
      case (slot3_beat[1:0])
        2'd0: beat = {stream_id, DATA_HEADER | {12'd0, data_count, 6'd0, launch_length + 10'd6}};
        2'd1: beat = {timestamp[31:0], timestamp[63:32]};
        2'd2: beat = {4'd0, packet_span, 3'd0, span_count, 8'd0, 5'd0, packet_exponent, 7'd0, packet_first, 6'd0, packet_length};
        default: beat = {slot3_odd ? 32'd0 : scale_bin(odd_bin, packet_exponent), scale_bin(even_bin, packet_exponent)};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    egress_write_data <= beat;
    if (slot3_valid && slot3_context && slot3_beat == 4'd1) begin
      timestamp <= record_word;
    end
    if (slot3_valid && !slot3_context && slot3_beat[1:0] == 2'd0) begin
      packet_first <= current_first;
      packet_length <= launch_length;
      packet_exponent <= current_exponent;
      packet_span <= span_index;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      egress_write <= 1'b0;
    end else begin
      egress_write <= slot3_valid;
    end
  end

  // packet counts and frame counters, cleared by a core reset only
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      context_count <= '0;
      data_count <= '0;
      frames_sent <= '0;
      frames_dropped <= '0;
      dropped_flag <= 1'b0;
    end else begin
      if (slot3_valid && slot3_context && slot3_beat == 4'd0) begin
        context_count <= context_count + 4'd1;
        frames_sent <= frames_sent + 16'd1;
      end
      if (slot3_valid && !slot3_context && slot3_beat[1:0] == 2'd0) begin
        data_count <= data_count + 4'd1;
      end
      if (state == DECIDE && !frame_fits) begin
        frames_dropped <= frames_dropped + 16'd1;
        dropped_flag <= 1'b1;
      end else if (slot3_valid && slot3_context && slot3_beat == 4'd2) begin
        dropped_flag <= 1'b0;
      end
    end
  end

  assign busy = record_pending || state != IDLE || slot1_valid || slot2_valid || slot3_valid || egress_write ||
                frame_a_write != '0;

endmodule
